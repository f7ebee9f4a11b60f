# ============================================================================
# magnesite_siso.sdc    magnesite_siso port budgets by interface
# ============================================================================

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

# Both memory masters have a typical view only, so their arcs carry 10% of
# variation at every corner in place of the cells' 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_128x64}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clock_reference [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Detector lanes
# ----------------------------------------------------------------------------

set_input_delay  {*}$clock_reference -max 480 [get_ports {det_valid[*] det_llr[*]}]
set_input_delay  {*}$clock_reference -min 0   [get_ports {det_valid[*] det_llr[*]}]

# ----------------------------------------------------------------------------
# LDPC lanes
# ----------------------------------------------------------------------------

set ldpc_outputs [get_ports {ldpc_valid[*] ldpc_llr[*] ldpc_track[*] ldpc_window[*]}]
set_output_delay {*}$clock_reference -max 530 $ldpc_outputs
set_output_delay {*}$clock_reference -min 0   $ldpc_outputs

# ----------------------------------------------------------------------------
# Reset and scan
# ----------------------------------------------------------------------------

# These come from and go to the same chip-level registers as the lanes, so
# they take the detector and LDPC budgets.
set control_inputs [get_ports {rst_n scan_en scan_in[*] scan_tile_in[*]}]
set_input_delay  {*}$clock_reference -max 480 $control_inputs
set_input_delay  {*}$clock_reference -min 0   $control_inputs

set scan_outputs [get_ports {scan_out[*] scan_tile_out[*]}]
set_output_delay {*}$clock_reference -max 530 $scan_outputs
set_output_delay {*}$clock_reference -min 0   $scan_outputs
