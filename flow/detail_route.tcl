# ============================================================================
# detail_route.tcl    detailed route and antenna check
# ============================================================================

source flow/load.tcl
read_db $build/route_global.odb

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set stage_start [clock seconds]
detailed_route \
    -output_drc $build/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
set detail_seconds [expr {[clock seconds] - $stage_start}]
set violations [detailed_route_num_drvs]

check_antennas -report_file $build/route_antenna.rpt

# The M6 reservation is a routing rule of the tile only, and the abstract
# writes its own copy, so it leaves the database here.
if {$level eq "siso_tile"} {
    foreach obstruction [[ord::get_db_block] getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
            odb::dbObstruction_destroy $obstruction
        }
    }
}
write_db $build/route.odb

set report [open $build/route.rpt w]
puts $report [format "%-24s %10d"   drc_violations $violations]
puts $report [format "%-24s %10d s" detailed_route $detail_seconds]
close $report

if {$violations > 0} {
    error "detailed route leaves $violations violations"
}
