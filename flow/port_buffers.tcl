# ============================================================================
# port_buffers.tcl    buffers at ports that meet logic
# ============================================================================

# Every port that switches needs a buffer next to it. The port's net may hold
# a buffer or inverter as its driver, and flip-flops or buffers as loads; a
# flip-flop that drives an output port directly counts as logic at sign-off.
# Each entry is a port and the pins on its net that break the rule.
proc ports_meeting_logic {} {
    set found {}
    foreach term [[ord::get_db_block] getBTerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getSigType] in {POWER GROUND CLOCK} || [$term getName] eq "clk"} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isOutputSignal]} {
                set allowed {^(BUF|INV|HB)}
            } else {
                set allowed {^(SDF|DFF|BUF|HB)}
            }
            # A scan flop's SE pin selects its data mux, so it is logic.
            set select [expr {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SE"}]
            if {![regexp $allowed $master] || $select} {
                lappend pins [$iterm getName]
            }
        }
        if {$pins ne ""} {
            lappend found [list $term $pins]
        }
    }
    return $found
}

# An input gets a buffer ahead of all its loads. An output keeps its driver,
# the loads that its net also feeds are moved behind a buffer, and a driver
# of other logic gets a buffer between it and the port.
proc buffer_ports_meeting_logic {} {
    set index 0
    foreach entry [ports_meeting_logic] {
        lassign $entry term pins
        set net [get_nets [[$term getNet] getName]]
        if {[$term getIoType] eq "INPUT"} {
            insert_buffer -net $net -buffer_cell $::port_buffer \
                -buffer_name port_buffer_$index -net_name port_net_$index
            incr index
            continue
        }
        set loads {}
        foreach pin $pins {
            if {[get_property [get_pins $pin] direction] eq "input"} {
                lappend loads $pin
            }
        }
        if {$loads ne ""} {
            insert_buffer -load_pins [get_pins $loads] -buffer_cell $::port_buffer \
                -buffer_name port_buffer_$index -net_name port_net_$index
            incr index
        }
        if {[llength $loads] < [llength $pins]} {
            insert_buffer -net $net -buffer_cell $::port_buffer \
                -buffer_name port_buffer_$index -net_name port_net_$index
            incr index
        }
    }
    puts "port_buffers: $index buffers at ports"
    return $index
}
