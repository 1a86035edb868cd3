# Before the clock tree
# The platform's clock wire figure (51 ohm/um) is far above M5's, where the trunks run.
set_wire_rc -clock -layer M5

# SRAM clock pins leave the tree builder, which would put them on a macro tree of their
# own and clock them far from their registers; post_cts.tcl gives each a leaf buffer on
# the register tree instead.
set block [ord::get_db_block]
set ::sram_clock_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    lappend ::sram_clock_nets [list [$inst getName] [[$pin getNet] getName]]
    $pin disconnect
}
puts "Clock pins of [llength $::sram_clock_nets] SRAMs taken off the tree"
