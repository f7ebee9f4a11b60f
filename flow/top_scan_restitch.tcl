# ============================================================================
# top_scan_restitch.tcl    top scan chains restitched by lane and leaf
# ============================================================================

# Sourced in the top's clock tree session once the lane trees are balanced
# and before any timing repair. Each chain keeps its ports and walks whole
# lanes, and within a lane whole leaves, so that a chain changes lane once
# per lane it holds and changes leaf once per leaf.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean_point {points} {
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Shortest open path found from start through every point to end: nearest
# neighbour first, then 2-opt. Returns the point indices in path order.
proc order_path {points start end} {
    set left {}
    for {set index 0} {$index < [llength $points]} {incr index} {
        lappend left $index
    }
    set order {}
    set here $start
    while {$left ne ""} {
        set best_position 0
        set best_length inf
        set position 0
        foreach index $left {
            set length [distance $here [lindex $points $index]]
            if {$length < $best_length} {
                set best_length $length
                set best_position $position
            }
            incr position
        }
        set index [lindex $left $best_position]
        lappend order $index
        set left [lreplace $left $best_position $best_position]
        set here [lindex $points $index]
    }

    set count [llength $order]
    set improved 1
    while {$improved} {
        set improved 0
        set path [list $start]
        foreach index $order {
            lappend path [lindex $points $index]
        }
        lappend path $end
        for {set first 1} {$first < $count} {incr first} {
            for {set last [expr {$first + 1}]} {$last <= $count} {incr last} {
                set before [lindex $path [expr {$first - 1}]]
                set after  [lindex $path [expr {$last + 1}]]
                set gain [expr {[distance $before [lindex $path $first]] + [distance [lindex $path $last] $after]
                              - [distance $before [lindex $path $last]] - [distance [lindex $path $first] $after]}]
                if {$gain > 0} {
                    set order [lreplace $order [expr {$first - 1}] [expr {$last - 1}] \
                        {*}[lreverse [lrange $order [expr {$first - 1}] [expr {$last - 1}]]]]
                    set path [lreplace $path $first $last {*}[lreverse [lrange $path $first $last]]]
                    set improved 1
                }
            }
        }
    }
    return $order
}

# ----------------------------------------------------------------------------
# Ports and flops
# ----------------------------------------------------------------------------

set scan_inputs {}
foreach term [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$term getName] -> bit]} {
        lappend scan_inputs [list $bit $term]
    }
}
set scan_inputs [lmap entry [lsort -integer -index 0 $scan_inputs] {lindex $entry 1}]
set scan_outputs [lmap term $scan_inputs {$block findBTerm [string map {scan_in scan_out} [$term getName]]}]
if {$scan_inputs eq "" || "NULL" in $scan_outputs} {
    error "top_scan_restitch: scan_in and scan_out ports do not pair up"
}
set in_pins  [lmap term $scan_inputs {centre [[lindex [$term getBPins] 0] getBBox]}]
set out_pins [lmap term $scan_outputs {centre [[lindex [$term getBPins] 0] getBBox]}]

set registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend registers $inst
        set place($inst) [centre [$inst getBBox]]
        set leaf($inst) [[$inst findITerm CLK] getNet]
    }
}

# ----------------------------------------------------------------------------
# Leaves and lanes
# ----------------------------------------------------------------------------

# A leaf belongs to the lane root (lane_clock_N) found by walking up the
# tree through buffers, clock gates and balance delays. The registers
# outside the lanes were hung on their nearest lane root with the tree.
proc lane_of_net {leaf_net} {
    set net $leaf_net
    for {set level 0} {$level < 64} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[regexp {^lane_clock_(\d+)$} [$driver getName] -> index]} {
            return $index
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    error "top_scan_restitch: leaf net [$leaf_net getName] reaches no lane root"
}

set leaves [dict create]
foreach inst $registers {
    dict lappend leaves $leaf($inst) $inst
}
set lanes [dict create]
dict for {net members} $leaves {
    set lane_index [lane_of_net $net]
    dict lappend lanes $lane_index $net
    foreach inst $members {
        set lane_of($inst) $lane_index
    }
    set leaf_centre($net) [mean_point [lmap inst $members {set place($inst)}]]
}

set lane_list {}
dict for {lane_index nets} $lanes {
    set points {}
    foreach net $nets {
        foreach inst [dict get $leaves $net] {
            lappend points $place($inst)
        }
    }
    set lane_centre($lane_index) [mean_point $points]
    set lane_size($lane_index) [llength $points]
    lappend lane_list $lane_index
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# Per chain: flops, neighbours under one leaf, lane crossings, SI wire
# between flops, and the end flops' distances from their ports.
proc chain_figures {chain} {
    set net [[lindex $::scan_inputs $chain] getNet]
    set flops {}
    while {$net ne "NULL"} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
    set same_leaf 0
    set crossings 0
    set wire 0
    foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
        if {$::leaf($previous) eq $::leaf($next)} {
            incr same_leaf
        }
        if {$::lane_of($previous) != $::lane_of($next)} {
            incr crossings
        }
        set wire [expr {$wire + [distance $::place($previous) $::place($next)]}]
    }
    set head [distance [lindex $::in_pins $chain] $::place([lindex $flops 0])]
    set tail [distance [lindex $::out_pins $chain] $::place([lindex $flops end])]
    list [llength $flops] $same_leaf $crossings [expr {double($wire) / $::dbu}] \
        [expr {double($head) / $::dbu}] [expr {double($tail) / $::dbu}]
}

proc report_chains {label} {
    set total_same 0
    set total_pairs 0
    for {set chain 0} {$chain < [llength $::scan_inputs]} {incr chain} {
        lassign [chain_figures $chain] flops same_leaf crossings wire head tail
        puts [format "top_scan_restitch: %s chain %d: %4d flops, %4d of %4d neighbours share a leaf, %3d lane crossings,%s" \
            $label $chain $flops $same_leaf [expr {$flops - 1}] $crossings \
            [format " %5.0f um SI wire, first flop %3.0f um from scan_in, last %3.0f um from scan_out" $wire $head $tail]]
        incr total_same $same_leaf
        incr total_pairs [expr {$flops - 1}]
    }
    puts [format "top_scan_restitch: %s, %d of %d neighbours share a leaf" $label $total_same $total_pairs]
}

report_chains "as stitched"

# ----------------------------------------------------------------------------
# Lanes into chains
# ----------------------------------------------------------------------------

# Each chain's scan_in and scan_out pins sit under the lanes that it
# serves (flow/top_macros.py), and each lane goes to the chain with the pin
# nearest to it in x.
set chain_count [llength $scan_inputs]
foreach lane_index $lane_list {
    set best_chain -1
    set best_distance inf
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        foreach pin [list [lindex $in_pins $chain] [lindex $out_pins $chain]] {
            set gap [expr {abs([lindex $pin 0] - [lindex $lane_centre($lane_index) 0])}]
            if {$gap < $best_distance} {
                set best_distance $gap
                set best_chain $chain
            }
        }
    }
    lappend chain_lanes($best_chain) $lane_index
}

set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {![info exists chain_lanes($chain)]} {
        error "top_scan_restitch: chain $chain has no lane"
    }
    set length 0
    foreach lane_index $chain_lanes($chain) {
        incr length $lane_size($lane_index)
    }
    lappend lengths $length
}
if {[tcl::mathfunc::max {*}$lengths] > 1.1 * [tcl::mathfunc::min {*}$lengths]} {
    error "top_scan_restitch: chains of $lengths flops differ by more than 10%"
}

# ----------------------------------------------------------------------------
# Order within each chain
# ----------------------------------------------------------------------------

# A chain takes its lanes in order from its scan_in pin toward its
# scan_out pin, so that its first flop lies near scan_in and its last near
# scan_out, and it crosses between lanes once per lane. Leaves in a lane run
# from the previous flop toward the next lane, and the flops in a leaf
# toward the next leaf.
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set start [lindex $in_pins $chain]
    set end   [lindex $out_pins $chain]
    set walk_lanes [lmap entry [lsort -real -index 1 [lmap lane_index $chain_lanes($chain) {
        list $lane_index [expr {[distance $lane_centre($lane_index) $start] - [distance $lane_centre($lane_index) $end]}]
    }]] {lindex $entry 0}]

    set order($chain) {}
    set here $start
    foreach lane_index $walk_lanes next_lane [lrange $walk_lanes 1 end] {
        set lane_end [expr {$next_lane eq "" ? $end : $lane_centre($next_lane)}]
        set nets [dict get $lanes $lane_index]
        set points [lmap net $nets {set leaf_centre($net)}]
        set walk [order_path $points $here $lane_end]
        foreach index $walk next [lrange $walk 1 end] {
            set toward [expr {$next eq "" ? $lane_end : [lindex $points $next]}]
            set members [dict get $leaves [lindex $nets $index]]
            set flop_points [lmap inst $members {set place($inst)}]
            foreach position [order_path $flop_points $here $toward] {
                lappend order($chain) [lindex $members $position]
            }
            set here $place([lindex $order($chain) end])
        }
    }
    puts "top_scan_restitch: chain $chain walks lanes [join $walk_lanes { then }]"
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

foreach inst $registers {
    [$inst findITerm SI] disconnect
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[lindex $scan_inputs $chain] getNet]
    foreach inst $order($chain) {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            set new_net [odb::dbNet_create $block scan_[$inst getName]_q]
            $output connect $new_net
        }
        set net [$output getNet]
    }
    set last_net($chain) $net
}

# A net left with its driver alone, once the port has moved on, goes with
# that driver.
set removed 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [lindex $scan_outputs $chain]
    set old [$port getNet]
    $port disconnect
    $port connect $last_net($chain)
    if {$old ne "NULL" && $old ne $last_net($chain) && [$old getBTerms] eq ""} {
        set loaded 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                set loaded 1
            }
        }
        if {!$loaded} {
            foreach iterm [$old getITerms] {
                set inst [$iterm getInst]
                if {![string match SDFH* [[$inst getMaster] getName]]} {
                    odb::dbInst_destroy $inst
                    incr removed
                }
            }
            if {[$old getITerms] eq ""} {
                odb::dbNet_destroy $old
            }
        }
    }
}

puts [format "top_scan_restitch: %d chains of %d to %d flops over %d lanes and %d leaves, %d cells removed" \
    $chain_count [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [dict size $lanes] \
    [dict size $leaves] $removed]
report_chains "restitched"
