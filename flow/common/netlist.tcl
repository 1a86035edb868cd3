# Netlist of a stage: NETLIST_STAGE, NETLIST_DIR, and NETLIST_REMOVE_PORTS for a second
# copy without those ports, whose drivers then stay as open wires
set dir $::env(NETLIST_DIR)
set design $::env(DESIGN_NAME)
file mkdir $dir

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_db $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).odb

# Taps, fill and decap have no function.
set physical {TAPCELL* FILLER* DECAP*}
write_verilog -remove_cells $physical $dir/$design.v

set block [ord::get_db_block]
set removed 0
foreach pattern $::env(NETLIST_REMOVE_PORTS) {
    foreach port [$block getBTerms] {
        if {[string match $pattern [$port getName]]} {
            odb::dbBTerm_destroy $port
            incr removed
        }
    }
}
if {!$removed} {
    error "no port matches $::env(NETLIST_REMOVE_PORTS)"
}
write_verilog -remove_cells $physical $dir/${design}_functional.v
puts "netlist of $::env(NETLIST_STAGE): $removed ports left out of the functional copy"
