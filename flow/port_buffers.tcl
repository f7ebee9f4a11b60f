# ============================================================================
# port_buffers.tcl    buffers at ports
# ============================================================================

# The tile's ports each get a buffer of their own beside the pin, before the
# first timing repair: an input drives one buffer and nothing else, and an
# output is driven by one buffer and nothing else. The buffers and the nets
# between them and the pins are dont_touch, so sizing leaves the buffer's
# drive fixed and hold repair puts its delay cells behind the buffer. The
# tile's timing views then see at each pin the buffer's own input or output,
# as flat timing does. In R27 hold repair had put a delay cell straight on
# each configuration-chain input, and the views and flat timing differed by
# 15 to 16.6 ps there.
#
# The top keeps the rule below (a buffer where a port meets logic) and gets
# the tile's kind of buffer on its scan outputs only.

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

# ----------------------------------------------------------------------------
# A buffer of its own for each port
# ----------------------------------------------------------------------------

set port_input_buffer  BUFx2_ASAP7_75t_L
set port_output_buffer BUFx4_ASAP7_75t_L

# The instance name of a port's own buffer
proc port_buffer_name {term} {
    set name [string map {[ _ ] _} [$term getName]]
    return [expr {[$term getIoType] eq "INPUT" ? "port_in_$name" : "port_out_$name"}]
}

# Puts an instance in the core beside a port's pin, on the nearest row.
proc place_beside_pin {inst term} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set pin   [[lindex [$term getBPins] 0] getBBox]
    set master [$inst getMaster]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Gives every signal port matching pattern (all but the clock by default) a
# buffer of its own beside its pin, and marks buffer and port net
# dont_touch. Inputs come first, so that a port fed straight through to an
# output gets both buffers. Returns the number of buffers inserted.
proc buffer_every_port {{pattern *}} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set terms {}
    foreach term [$block getBTerms] {
        if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND CLOCK} || [$term getName] eq "clk"
            || ![string match $pattern [$term getName]]} {
            continue
        }
        lappend terms [list [expr {[$term getIoType] eq "INPUT" ? 0 : 1}] $term]
    }
    set count 0
    set undriven {}
    set touched {}
    foreach entry [lsort -integer -index 0 $terms] {
        set term [lindex $entry 1]
        set net  [$term getNet]
        set name [port_buffer_name $term]
        if {[$block findInst $name] ne "NULL"} {
            error "port_buffers: [$term getName] has its buffer already"
        }
        set input [expr {[$term getIoType] eq "INPUT"}]
        if {!$input} {
            set drivers 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    incr drivers
                }
            }
            set fed 0
            foreach other [$net getBTerms] {
                if {[$other getIoType] eq "INPUT"} {
                    set fed 1
                }
            }
            if {$drivers == 0 && !$fed} {
                lappend undriven [$term getName]
                continue
            }
        }
        set master [$db findMaster [expr {$input ? $::port_input_buffer : $::port_output_buffer}]]
        set buffer [odb::dbInst_create $block $master $name]
        set inner  [odb::dbNet_create $block ${name}_net]
        # Everything on the port's net but the port itself moves to the
        # inner net, and the buffer joins the two.
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        foreach other [$net getBTerms] {
            if {$other ne $term} {
                $other disconnect
                $other connect $inner
            }
        }
        if {$input} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }
        place_beside_pin $buffer $term
        lappend touched $buffer $net
        incr count
    }
    # global_connect skips dont_touch instances, so the supplies come first.
    global_connect
    foreach {buffer net} $touched {
        $buffer setDoNotTouch 1
        $net setDoNotTouch 1
    }
    if {$undriven ne ""} {
        puts "port_buffers: outputs without a driver, left alone: $undriven"
    }
    puts "port_buffers: $count ports with a buffer of their own"
    return $count
}

# Ports that break the rule of buffer_every_port: each entry is a port and
# what is wrong with it.
proc ports_without_own_buffer {{pattern *}} {
    set block [ord::get_db_block]
    set found {}
    foreach term [$block getBTerms] {
        if {[$term getNet] eq "NULL" || [$term getSigType] in {POWER GROUND CLOCK} || [$term getName] eq "clk"
            || ![string match $pattern [$term getName]]} {
            continue
        }
        set net [$term getNet]
        set name [port_buffer_name $term]
        set iterms [$net getITerms]
        set wrong {}
        if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
            lappend wrong "[llength $iterms] cell pins and [llength [$net getBTerms]] ports on its net"
        }
        foreach iterm $iterms {
            if {[[$iterm getInst] getName] ne $name} {
                lappend wrong "[$iterm getName] on its net"
            }
        }
        if {![$net isDoNotTouch]} {
            lappend wrong "its net is not dont_touch"
        }
        if {$wrong ne ""} {
            lappend found [list $term $wrong]
        }
    }
    return $found
}
