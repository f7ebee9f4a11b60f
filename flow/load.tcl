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

set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}

foreach lib [cell_libs $corner] {
    read_liberty $lib
}
if {$level eq "magnesite_siso"} {
    foreach lib $sram_libs {
        read_liberty $lib
    }
    read_liberty $tile/siso_tile_$corner.lib
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

if {$level eq "siso_tile"} {
    set top_routing_layer M6
} else {
    set top_routing_layer M7
}
