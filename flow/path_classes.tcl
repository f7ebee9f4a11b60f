# ============================================================================
# path_classes.tcl    setup slack at one corner by path class
# ============================================================================

source flow/load.tcl
source flow/timing.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_timing_constraints
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# A database before routing is timed on placement parasitics, a routed one
# on its extracted SPEF.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Ports come first, by the interface they serve, then registers by the unit
# that holds the capturing flop. The trellis arrays' metric vectors are
# registers of the tile itself.
proc path_class {start end} {
    if {[string match fmem*_rdata* $start]} { return "SRAM read bus in" }
    if {[string match fmem* $end]}          { return "SRAM bus out" }
    if {[string first / $start] < 0}        { return "port in" }
    if {[string first / $end] < 0}          { return "port out" }
    switch -glob $end {
        u_forward*     -
        forward_metric* { return "forward ACS" }
        u_backward*    -
        backward_metric* { return "backward ACS" }
        u_acquisition* { return "acquisition ACS" }
        u_combiner*    { return "combiner max trees" }
        u_track*       { return "track state" }
        u_history*     { return "step history" }
        stored_metric* { return "stored forward vector" }
        default        { return "control and other" }
    }
}

set limit 30.0
if {[info exists ::env(SLACK_LIMIT)]} {
    set limit $::env(SLACK_LIMIT)
}
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $limit]

foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set class [path_class $start $end]
    foreach bin {0 10 20 30} {
        if {![info exists count($class,$bin)]} { set count($class,$bin) 0 }
    }
    foreach bin {0 10 20 30} {
        if {$slack < $bin} { incr count($class,$bin) }
    }
    if {![info exists worst($class)] || $slack < $worst($class)} {
        set worst($class) $slack
        set worst_path($class) "$start -> $end"
    }
    if {$slack < 0} {
        if {![info exists tns($class)]} { set tns($class) 0.0 }
        set tns($class) [expr {$tns($class) + $slack}]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set corner [lindex $::corners 0]
puts [format "path classes at %s, period %.2f ps, endpoints with slack under %.0f ps" \
    $corner [get_property [get_clocks clk] period] $limit]
puts [format "%-22s %9s %9s %7s %7s %7s %7s  %s" class worst_ps tns_ps "<0" "<10" "<20" "<30" "worst path"]
foreach class [lsort [array names worst]] {
    set class_tns 0.0
    if {[info exists tns($class)]} { set class_tns $tns($class) }
    puts [format "%-22s %9.1f %9.1f %7d %7d %7d %7d  %s" $class $worst($class) $class_tns \
        $count($class,0) $count($class,10) $count($class,20) $count($class,30) $worst_path($class)]
}

report_checks -path_delay max -group_path_count 6 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1
