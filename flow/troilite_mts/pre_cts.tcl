# Before the clock tree
# The platform's clock wire figure (51 ohm/um) is far above M5's, where the trunks run.
set_wire_rc -clock -layer M5

# The reorder SRAMs' clock pins leave the tree builder, which would put them on a macro tree
# with the partitions and clock them far from their registers; post_cts.tcl gives each a
# leaf buffer on the register tree. The partitions stay on the tree, which balances their
# clock pins against the latency in their timing views.
set block [ord::get_db_block]
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
        continue
    }
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        error "SRAM [$inst getName] has no clock net"
    }
    lappend ::sram_clock_nets [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "Clock pins of [llength $::sram_clock_nets] SRAMs taken off the tree"

# Settings of the repair that belong to the tools
if {[info exists ::env(TOOL_REPAIR_TCL)]} {
    source $::env(TOOL_REPAIR_TCL)
}
