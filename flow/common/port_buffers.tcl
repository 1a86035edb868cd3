# Port buffers after global placement
# The timing-driven placement may take out buffers that buffer_ports has just put on the
# ports, and every signal port must keep one. A port left without one gets it again,
# and each port's buffer is then held through the later repairs. Ports into a clock gate
# are clocks, which buffer_ports leaves alone too.
set block [ord::get_db_block]
set added 0
set held 0

foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set buffers {}
    set loads 0
    set clock 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
            lappend buffers [$iterm getInst]
        } else {
            incr loads
        }
        if {[string match ICG* [$master getName]]} {
            set clock 1
        }
    }
    if {$clock || ($loads == 0 && [llength $buffers] == 0)} {
        continue
    }
    if {[llength $buffers] == 0} {
        set name [$term getName]
        set buffer [insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -net $name \
                        -buffer_name port_buffer -net_name port_net]
        puts "Port $name had no buffer, now [$buffer getName]"
        lappend buffers $buffer
        incr added
    } elseif {$loads > 0} {
        error "port [$term getName] drives a buffer and other cells too"
    }
    foreach buffer $buffers {
        $buffer setDoNotTouch 1
        incr held
    }
}
puts "Port buffers: $added added, $held held"
