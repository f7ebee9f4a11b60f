# ============================================================================
# global_route.tcl    global route and repair on its parasitics
# ============================================================================

source flow/load.tcl
source flow/timing.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_timing_constraints

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Routing resources
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
if {$level eq "siso_tile"} {
    source flow/tile_tracks.tcl
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The tile's ports got their own buffers in the clock tree stage; here the
# rule is only checked. The top buffers its ports where they meet logic.
source flow/port_buffers.tcl
if {$level eq "siso_tile"} {
    set wrong [ports_without_own_buffer]
    if {$wrong ne ""} {
        error "global_route: [llength $wrong] ports break the port buffer rule, first [[lindex $wrong 0 0] getName]: [lindex $wrong 0 1]"
    }
} elseif {[buffer_ports_meeting_logic] > 0} {
    detailed_placement
    global_connect
}

# ----------------------------------------------------------------------------
# Global route and repair
# ----------------------------------------------------------------------------

set stage_start [clock seconds]
pin_access
if {[catch {global_route -congestion_report_file $build/route_congestion.rpt -verbose} message]} {
    write_db $build/route_global_failed.odb
    error $message
}
set global_seconds [expr {[clock seconds] - $stage_start}]

estimate_parasitics -global_routing
report_stage $build/route_global_before.rpt [list global_route $global_seconds]

# The estimate here runs low on long nets with many loads: a 72-load net
# met 10% and missed the limit by 6% once routed (R25), and a 110-load net
# estimated at 237 ps reached 333 ps against 320 ps in the tile (R47). The
# tile's repair therefore keeps a 35% margin, the top's 20%.
set stage_start [clock seconds]
repair_design -slew_margin [expr {$level eq "siso_tile" ? 35 : 20}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -skip_pin_swap
unset_dont_use [get_lib_cells $hold_cells]
set hold_repair [catch {repair_timing -hold -hold_margin 8 -allow_setup_violations -max_buffer_percent 20} message]
set_dont_use $dont_use_cells
if {$hold_repair} {
    puts "global_route: hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_repair.rpt
global_connect
set repair_seconds [expr {[clock seconds] - $stage_start}]

estimate_parasitics -global_routing
report_stage $build/route_global.rpt [list global_route $global_seconds repair $repair_seconds]
report_tree $build/route_tree.rpt
write_db $build/route_global.odb
