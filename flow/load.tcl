# ============================================================================
# load.tcl    views and settings common to the OpenROAD stages
# ============================================================================

source flow/platform.tcl
source $platform_dir/liberty_suppressions.tcl
set_thread_count $::env(THREADS)

set level  $::env(LEVEL)
# Each speed grade builds into folders of its own: build/siso_tile and
# build/magnesite_siso at 937.5 MHz, build/siso_tile_1000 and
# build/magnesite_siso_1000 at 1000 MHz (GRADE=1000).
set grade ""
if {[info exists ::env(GRADE)]} {
    set grade $::env(GRADE)
}
switch -- $grade {
    ""      { set grade_suffix "" }
    1000    { set grade_suffix _1000 }
    default { error "load.tcl: GRADE is 1000 or empty, not '$grade'" }
}
set build  build/$level$grade_suffix
set tile   build/siso_tile$grade_suffix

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
