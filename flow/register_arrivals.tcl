# ============================================================================
# register_arrivals.tcl    clock arrivals of register groups at one corner
# ============================================================================

source flow/load.tcl
source flow/timing.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_timing_constraints
read_spef $::env(SPEF)

# A register is gated when its clock comes through an ICG, however many tree
# buffers lie after the gate.
proc clock_branch {pin} {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
    for {set depth 0} {$depth < 20 && $driver ne ""} {incr depth} {
        set cell [get_cells -of_objects $driver]
        if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
            return gated
        }
        set inputs [get_pins -quiet -of_objects $cell -filter "direction==input"]
        if {[llength $inputs] != 1} {
            return free
        }
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $inputs] -filter "direction==output"] 0]
    }
    return free
}

set group stored_metric*
if {[info exists ::env(GROUP)]} {
    set group $::env(GROUP)
}
foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property [get_lib_cells -of_objects $cell] name]]} {
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
        continue
    }
    lappend arrivals(all) $arrival
    lappend arrivals([clock_branch $pin]) $arrival
    if {[string match $group [get_full_name $cell]]} {
        lappend arrivals($group) $arrival
    }
}

foreach name [list all gated free $group] {
    if {![info exists arrivals($name)]} {
        continue
    }
    set sorted [lsort -real $arrivals($name)]
    puts [format "%s %-16s %5d registers  min %6.1f  mean %6.1f  max %6.1f ps" $::env(CORNER) $name \
        [llength $sorted] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] [lindex $sorted end]]
}

# Hold cells whose output drives a register of the group
set count 0
foreach cell [get_cells -quiet hold*] {
    set output [get_pins -of_objects $cell -filter "direction==output"]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
        if {[string match $group [get_full_name [get_cells -of_objects $load]]]} {
            incr count
        }
    }
}
puts "hold cells on $group inputs: $count"
