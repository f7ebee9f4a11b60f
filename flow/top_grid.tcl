# ============================================================================
# top_grid.tcl    magnesite_siso taps and power grid
# ============================================================================

source flow/load.tcl
read_db $build/floorplan_macros.odb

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

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# M8 and M9 carry the supplies from the bump sites, 50 um apart on each rail,
# which sit on M9 straps of their net. Only the grid uses these layers, so
# each rail has a strap of the widest allowed (2 um) every 12.5 um: with one
# of 1.6 um every 25 um, the spread from each bump along M9 and M8 cost
# about 1.3% of drop (R18).
define_pdn_grid -name core -pins M9
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe  -grid core -layer M8 -width 2.0   -spacing 1.6   -pitch 12.5 -offset 5.0
add_pdn_stripe  -grid core -layer M9 -width 2.0   -spacing 1.6   -pitch 12.5 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# The default via arrays break the deck's cut spacing on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tiles take the supply on their M6 straps from the M7 straps above them.
define_pdn_grid -name tiles -macro -cells siso_tile -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe  -grid tiles -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}

# Memories have M4 supply rails, reached by M5 to M7 straps over them. The M7
# pitch is below the block buffer's width, so that every buffer gets a pair.
define_pdn_grid -name memories -macro -cells {fakeram7_64x256 fakeregfile_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe  -grid memories -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe  -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe  -grid memories -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memories -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/floorplan_grid.odb
