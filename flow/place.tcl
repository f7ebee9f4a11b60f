# ============================================================================
# place.tcl    timing-driven placement, electrical repair and legalisation
# ============================================================================

source flow/load.tcl
read_db $build/floorplan.odb
read_sdc flow/constraints/func.sdc
read_sdc flow/constraints/$level.sdc

# The flow leaves scan_en free, so that repair buffers its fanout to every SE
# pin and hold repair later sees the shift paths and the enable's own. Its
# setup is false here, because the flow times the functional period, at
# which scan_en does not switch. Sign-off's shift mode times it against
# 10 ns.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Routing resources
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25

# The top owns every third M6 track over a tile, so the tile plans with two
# thirds of the M6 capacity that the other layers get.
if {$level eq "siso_tile"} {
    set_global_routing_layer_adjustment M6 [expr {1 - (1 - 0.25) * 2.0 / 3}]
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set stage_start [clock seconds]
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1
set global_seconds [expr {[clock seconds] - $stage_start}]

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

set stage_start [clock seconds]
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
set repair_seconds [expr {[clock seconds] - $stage_start}]

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------

set stage_start [clock seconds]
detailed_placement
optimize_mirroring
check_placement -verbose

# Scan flops and repair buffers came after the grid, so their supply pins are
# joined to it here.
global_connect
set detail_seconds [expr {[clock seconds] - $stage_start}]

# ----------------------------------------------------------------------------
# Reports at SS with ideal clocks
# ----------------------------------------------------------------------------

estimate_parasitics -placement
write_db $build/place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set count(all) 0
foreach kind {flop gate buffer tap slvt macro} {
    set count($kind) 0
}
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
        incr count(macro)
        set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        continue
    }
    incr count(all)
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    switch -glob $name {
        SDF*       { incr count(flop) }
        DFF*       { incr count(flop) }
        ICG*       { incr count(gate) }
        TAPCELL*   { incr count(tap) }
        BUF*       { incr count(buffer) }
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr count(slvt)
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $build/place.rpt w]
puts $report [format "%-20s %10.1f ps" wns [worst_slack -max]]
puts $report [format "%-20s %10.1f ps" tns [total_negative_slack -max]]
puts $report [format "%-20s %10d"      cells $count(all)]
puts $report [format "%-20s %10d"      flip_flops $count(flop)]
puts $report [format "%-20s %10d"      clock_gates $count(gate)]
puts $report [format "%-20s %10d"      buffers $count(buffer)]
puts $report [format "%-20s %10d"      taps $count(tap)]
puts $report [format "%-20s %10d"      macros $count(macro)]
puts $report [format "%-20s %10.1f %%" slvt_share [expr {100.0 * $count(slvt) / max(1, $count(all) - $count(tap))}]]
puts $report [format "%-20s %10.1f um2" cell_area $cell_area]
puts $report [format "%-20s %10.1f um2" macro_area $macro_area]
puts $report [format "%-20s %10.1f %%" utilisation [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-20s %10d s"    global_place $global_seconds]
puts $report [format "%-20s %10d s"    repair $repair_seconds]
puts $report [format "%-20s %10d s"    detail_place $detail_seconds]
close $report

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $build/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt
