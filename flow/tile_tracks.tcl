# ============================================================================
# tile_tracks.tcl    M6 tracks kept free for the top
# ============================================================================

# Every third M6 track, counted as in the abstract, belongs to the top. An
# obstruction on each keeps the tile's own M6 wires off it. Tracks under the
# supply straps are skipped, since the straps already fill them.
set tech    [ord::get_db_tech]
set block   [ord::get_db_block]
set die     [$block getDieArea]
set m6      [$tech findLayer M6]
set half    [expr {[$m6 getWidth] / 2}]
set spacing [$m6 getSpacing]

set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $m6} {
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
}

set tracks [[$block findTrackGrid $m6] getGridY]
set reserved 0
for {set index 0} {$index < [llength $tracks]} {incr index 3} {
    set low  [expr {[lindex $tracks $index] - $half}]
    set high [expr {[lindex $tracks $index] + $half}]
    if {$low < [$die yMin] || $high > [$die yMax]} {
        continue
    }
    set covered 0
    foreach strap $straps {
        if {$low < [lindex $strap 1] + $spacing && $high > [lindex $strap 0] - $spacing} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] $high
        incr reserved
    }
}
puts "tile_tracks: $reserved M6 tracks reserved for the top"
