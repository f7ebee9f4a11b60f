# ============================================================================
# top_eco.tcl    the top's final stage: flow/eco.tcl with a full detailed route
# ============================================================================

# In a fresh session, detailed_route routes every net that has a guide, and
# a routed database keeps every net's guides, so the repair round's route
# laid new wires over the old ones: its first pass held 1.19 million
# markers (R15), and its track assignment took all 300,000 wires (R17).
# Here every signal wire goes before the round's detailed route, which then
# routes the whole top from its guides, the repaired nets from their new
# ones, as the route stage did.
#
# The tile's final stage runs flow/eco.tcl unchanged: its layout is signed
# off, and it takes no repair round while its timing is met.

rename detailed_route detailed_route_on_guides

proc detailed_route {args} {
    set destroyed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "top_eco: $destroyed signal nets lose their wires before the detailed route"
    detailed_route_on_guides {*}$args
}

# That full route moves every wire a little: on the R15 top the one round
# fixed its worst hold path with 4 ps of margin and the route left it at
# -5.9 ps (R18). The top's round keeps 12 ps of hold margin.
rename repair_timing repair_timing_with_margins

proc repair_timing {args} {
    set index [lsearch -exact $args -hold_margin]
    if {$index >= 0} {
        lset args [expr {$index + 1}] 12
    }
    repair_timing_with_margins {*}$args
}

source flow/eco.tcl
