# ============================================================================
# tile_floorplan.tcl    siso_tile outline, rows, taps and power grid
# ============================================================================

source flow/load.tcl

read_verilog $build/synth.v
link_design siso_tile

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

# Each DFFHQN becomes the SDFH of its drive later in this stage, so the core
# is sized for the scan flops' area.
set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set scan_area [expr {$scan_area + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    }
}

# The core of release 1.1 is held: 2,179 sites by 291 rows, sized then
# from that release's area at 52% utilisation as a 3:2 rectangle. A later
# netlist thus keeps the tile's outline and pins, the top's die and its
# bump plan. check-floorplan holds the utilisation to 52 +- 2%.
set site_width    0.054
set row_height    0.270
set margin        1.08

set core_width  [expr {$site_width * 2179}]
set core_height [expr {$row_height * 291}]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site      $site_name

source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set ::env(TAP_CELL_NAME)     $tap_master
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
source $platform_dir/openRoad/tapcell.tcl

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# M6 straps are the tile's supply pins, so the top reaches them from M7.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins M6
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $build/floorplan.rpt w]
puts $report [format "%-20s %12.2f um2" cell_area $cell_area]
puts $report [format "%-20s %12.2f um2" scan_area $scan_area]
puts $report [format "%-20s %12.2f um2" core_area [expr {$core_width * $core_height}]]
puts $report [format "%-20s %12.3f um"  core_width $core_width]
puts $report [format "%-20s %12.3f um"  core_height $core_height]
puts $report [format "%-20s %12.3f um"  die_width $die_width]
puts $report [format "%-20s %12.3f um"  die_height $die_height]
puts $report [format "%-20s %12.1f %%"  utilisation [expr {100 * ($cell_area + $scan_area) / ($core_width * $core_height)}]]
puts $report [format "%-20s %12d"       instances [llength [$block getInsts]]]
close $report

write_db $build/floorplan_grid.odb
