# ============================================================================
# load.tcl    views and settings common to the OpenROAD stages
# ============================================================================

source flow/platform.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

set level  $::env(LEVEL)
set build  build/$level
set tile   build/siso_tile

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {$level eq "magnesite_siso"} {
    foreach lef $sram_lefs {
        read_lef $lef
    }
    read_lef $tile/siso_tile.lef
}

# ----------------------------------------------------------------------------
# Timing views of one corner
# ----------------------------------------------------------------------------

set corners SS
if {[info exists ::env(CORNER)]} {
    set corners $::env(CORNER)
}
set corner [lindex $corners 0]

# Repair stages load a slow and a fast corner together; every other stage,
# and each timing view, reads exactly one.
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach analysis $corners {
    set option {}
    if {[llength $corners] > 1} {
        set option [list -corner $analysis]
    }
    foreach lib [cell_libs $analysis] {
        read_liberty {*}$option $lib
    }
    if {$level eq "magnesite_siso"} {
        foreach lib $sram_libs {
            read_liberty {*}$option $lib
        }
        read_liberty {*}$option $tile/siso_tile_$analysis.lib
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if {$level eq "siso_tile"} {
    set top_routing_layer M6
} else {
    set top_routing_layer M7
}
