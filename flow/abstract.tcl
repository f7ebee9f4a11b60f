# ============================================================================
# abstract.tcl    siso_tile abstract LEF, timing models and SDC
# ============================================================================

source flow/load.tcl
read_db $build/final.odb

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------

# The top may route over a tile on every third M6 track and on M7. The core is
# closed on M1 to M5, and on M6 all but the top's tracks are closed, so the
# abstract keeps that reservation whatever the tile has routed yet.
if {$::env(VIEW) eq "lef"} {
    set tech [ord::get_db_tech]
    foreach name {M1 M2 M3 M4 M5} {
        odb::dbObstruction_create $block [$tech findLayer $name] \
            [$core xMin] [$core yMin] [$core xMax] [$core yMax]
    }

    set m6      [$tech findLayer M6]
    set half    [expr {[$m6 getWidth] / 2}]
    set tracks  [[$block findTrackGrid $m6] getGridY]
    for {set index 0} {$index < [llength $tracks]} {incr index} {
        set track [lindex $tracks $index]
        if {$index % 3 == 0 || $track - $half < [$core yMin] || $track + $half > [$core yMax]} {
            continue
        }
        odb::dbObstruction_create $block $m6 \
            [$core xMin] [expr {$track - $half}] [$core xMax] [expr {$track + $half}]
    }

    write_abstract_lef -bloat_factor 0 $build/siso_tile.lef
    exit
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

# Without a driving cell on clk the model's arcs start at the clock pin.
set ::writing_views 1
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
read_sdc flow/constraints/siso_tile.sdc
read_spef $build/final.spef
write_timing_model -library_name siso_tile_$corner $build/siso_tile_$corner.lib

if {$corner eq "SS"} {
    write_sdc -no_timestamp $build/siso_tile.sdc
}
