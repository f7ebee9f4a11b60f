# ============================================================================
# top_floorplan.tcl    magnesite_siso die, bands and rows
# ============================================================================

source flow/load.tcl

read_verilog $build/synth.v
link_design magnesite_siso

set db     [ord::get_db]
set tile_master [$db findMaster siso_tile]
set ram_master  [$db findMaster fakeram7_64x256]
set buffer_master [$db findMaster fakeregfile_128x64]
set dbu    [[ord::get_db_block] getDbUnitsPerMicron]

proc width_of {master}  { return [expr {double([$master getWidth]) / $::dbu}] }
proc height_of {master} { return [expr {double([$master getHeight]) / $::dbu}] }

# ----------------------------------------------------------------------------
# Bands from south to north
# ----------------------------------------------------------------------------

# Tile origins sit on a 0.432 um grid in x (sites, M3 and M5 tracks) and
# 2.16 um in y (rows and M4 tracks), so the tile pins land on top tracks.
set x_grid        0.432
set y_grid        2.16
set margin        2.16
set tile_channel  5.0
set memory_channel 33.0
set routing_band  10.0
set buffer_halo   5.4

set tile_width    [width_of $tile_master]
set tile_height   [height_of $tile_master]
set tile_pitch    [expr {$x_grid * ceil(($tile_width + $tile_channel) / $x_grid)}]
set pair_width    [expr {2 * [width_of $ram_master] + $memory_channel}]
set side_margin   [expr {$x_grid * ceil(max($margin, ($pair_width - $tile_width) / 2 + $margin) / $x_grid)}]

# The tile row sits on an 8.64 um grid, the least common multiple of the
# row height and the M6 pitch, so that the M6 tracks a tile leaves free line
# up with the top's own tracks.
set tile_grid     8.64
set feeder_band   [expr {$y_grid * ceil(([height_of $buffer_master] + 2 * $buffer_halo) / $y_grid)}]
set tile_row      [expr {$tile_grid * ceil(($margin + $feeder_band) / $tile_grid)}]
set feeder_band   [expr {$tile_row - $margin}]
set memory_row    [expr {$y_grid * ceil(($tile_row + $tile_height + $routing_band) / $y_grid)}]
set die_height    [expr {$y_grid * ceil(($memory_row + [height_of $ram_master] + $margin) / $y_grid)}]
set die_width     [expr {$x_grid * ceil((2 * $side_margin + 7 * $tile_pitch + $tile_width) / $x_grid)}]

# The core leaves the margin free for the ports on the south edge. Its east
# edge mirrors the west one about the tile row, so no strip too narrow for
# the M6 straps is left beside the last tile (PDN-0179 with a 0.27 um
# strip).
set core_east     [expr {2 * $side_margin - $margin + 7 * $tile_pitch + $tile_width}]
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin $core_east [expr {$die_height - $margin}]] \
    -site      $site_name

source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Plan for the macro script
# ----------------------------------------------------------------------------

set plan [open $build/floorplan_plan.txt w]
foreach name {x_grid side_margin tile_pitch tile_row memory_row memory_channel feeder_band} {
    puts $plan [format "%-16s %10.3f" $name [set $name]]
}
close $plan

set report [open $build/floorplan.rpt w]
puts $report [format "%-20s %10.3f um" die_width $die_width]
puts $report [format "%-20s %10.3f um" die_height $die_height]
puts $report [format "%-20s %10.3f um" tile_pitch $tile_pitch]
puts $report [format "%-20s %10.3f um" tile_channel [expr {$tile_pitch - $tile_width}]]
puts $report [format "%-20s %10.3f um" feeder_band $feeder_band]
puts $report [format "%-20s %10.3f um" routing_band [expr {$memory_row - $tile_row - $tile_height}]]
puts $report [format "%-20s %10.3f um" memory_channel $memory_channel]
close $report

write_db $build/floorplan_die.odb
