# ============================================================================
# scan_restitch.tcl    scan chains restitched by clock leaf
# ============================================================================

# Sourced in the clock tree session once the tree is built and before any
# timing repair. Each chain keeps its ports and walks whole leaves, so that
# almost every QN-to-SI path stays under one tree buffer.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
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
    error "scan_restitch: scan_in and scan_out ports do not pair up"
}

set registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend registers $inst
        set place($inst) [centre [$inst getBBox]]
        set leaf($inst) [[$inst findITerm CLK] getNet]
    }
}

# ----------------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------------

# Neighbours under one leaf and SI wire length, for the summary
proc chain_figures {inputs} {
    set same_leaf 0
    set pairs 0
    set wire 0
    foreach term $inputs {
        set net [$term getNet]
        set previous ""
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
            if {$previous ne ""} {
                incr pairs
                if {$::leaf($previous) eq $::leaf($next)} {
                    incr same_leaf
                }
                set wire [expr {$wire + [distance $::place($previous) $::place($next)]}]
            }
            set previous $next
            set net [[$next findITerm QN] getNet]
        }
    }
    list $same_leaf $pairs [expr {double($wire) / $::dbu}]
}

lassign [chain_figures $scan_inputs] same_leaf pairs wire
puts [format "scan_restitch: as stitched, %d of %d neighbours share a leaf, %.0f um of flop-to-flop SI wire" \
    $same_leaf $pairs $wire]

# ----------------------------------------------------------------------------
# Leaves into stripes
# ----------------------------------------------------------------------------

# Leaves are taken west to east and dealt out to the chains by their
# running flop count, so a chain is a vertical stripe of whole leaves and
# the lengths differ by at most about one leaf.
set leaves [dict create]
foreach inst $registers {
    dict lappend leaves $leaf($inst) $inst
}
set leaf_places {}
dict for {net members} $leaves {
    set x 0
    set y 0
    foreach inst $members {
        set x [expr {$x + [lindex $place($inst) 0]}]
        set y [expr {$y + [lindex $place($inst) 1]}]
    }
    set count [llength $members]
    lappend leaf_places [list $net [expr {$x / $count}] [expr {$y / $count}] $count]
}
set leaf_places [lsort -integer -index 1 $leaf_places]

set chain_count [llength $scan_inputs]
set total       [llength $registers]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set stripe($chain) {}
}
set running 0
foreach entry $leaf_places {
    set count [lindex $entry 3]
    set chain [expr {min($chain_count - 1, int(($running + $count / 2.0) * $chain_count / $total))}]
    lappend stripe($chain) $entry
    incr running $count
}

# ----------------------------------------------------------------------------
# Order within each chain
# ----------------------------------------------------------------------------

# Leaves are walked from the chain's scan_in pin to its scan_out pin. Inside
# a leaf the flops run from the one nearest the previous flop toward the
# next leaf.
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set start [centre [[lindex [[lindex $scan_inputs $chain] getBPins] 0] getBBox]]
    set end   [centre [[lindex [[lindex $scan_outputs $chain] getBPins] 0] getBBox]]
    set points {}
    foreach entry $stripe($chain) {
        lappend points [lrange $entry 1 2]
    }
    set walk [order_path $points $start $end]

    set order($chain) {}
    set here $start
    foreach index $walk next [lrange $walk 1 end] {
        set toward [expr {$next eq "" ? $end : [lindex $points $next]}]
        set members [dict get $leaves [lindex $stripe($chain) $index 0]]
        set flop_points {}
        foreach inst $members {
            lappend flop_points $place($inst)
        }
        foreach position [order_path $flop_points $here $toward] {
            lappend order($chain) [lindex $members $position]
        }
        set here $place([lindex $order($chain) end])
    }
    lappend lengths [llength $order($chain)]
}
if {[tcl::mathfunc::max {*}$lengths] > 1.1 * [tcl::mathfunc::min {*}$lengths]} {
    error "scan_restitch: chains of $lengths flops differ by more than 10%"
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------

foreach inst $registers {
    [$inst findITerm SI] disconnect
}

set removed 0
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

lassign [chain_figures $scan_inputs] same_leaf pairs wire
puts [format "scan_restitch: %d chains of %d to %d flops over %d leaves, %d cells removed" $chain_count \
    [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [dict size $leaves] $removed]
puts [format "scan_restitch: restitched, %d of %d neighbours share a leaf, %.0f um of flop-to-flop SI wire" \
    $same_leaf $pairs $wire]
