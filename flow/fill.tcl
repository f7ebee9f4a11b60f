# ============================================================================
# fill.tcl    filler cells in every free site
# ============================================================================

source flow/load.tcl
read_db $build/route.odb

# Plain fillers only, because decaps placed after routing can break the
# spacing to wires already on M1.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $build/fill.odb
