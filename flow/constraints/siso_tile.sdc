# ============================================================================
# siso_tile.sdc    siso_tile port budgets by interface
# ============================================================================

# Every port is registered next to its pin, so the tile keeps 40% of the
# period for one pin-to-register wire and hands 60% to the top, whose side
# holds the memories' clock-to-output and the long channel wires.
set period   [get_property [get_clocks clk] period]
set outside  [expr {0.60 * $period}]

set memory_outputs [get_ports {fmem_wdata[*] fmem0_addr[*] fmem0_ce fmem0_we fmem1_addr[*] fmem1_ce fmem1_we}]
set other_outputs  [get_ports {out_* cfg_out_* scan_out[*]}]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

# The timing views are written without a driver on clk, because
# write_timing_model would add its delay to every arc of the model.
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
}

# Each memory output drives both banks of its tile (5 fF a pin).
set_load 10 $memory_outputs
set_load 4  $other_outputs

source /opt/signoff/sdc.tcl
set clock_reference [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Slot control, streams, reset and scan (south)
# ----------------------------------------------------------------------------

set south_inputs [get_ports {rst_n scan_en scan_in[*] slot_* fwd_llr[*] acq_llr[*] bwd_llr[*]}]
set_input_delay  {*}$clock_reference -max $outside $south_inputs
set_input_delay  {*}$clock_reference -min 0        $south_inputs

set south_outputs [get_ports {out_* scan_out[*]}]
set_output_delay {*}$clock_reference -max $outside $south_outputs
set_output_delay {*}$clock_reference -min 0        $south_outputs

# ----------------------------------------------------------------------------
# Forward-metric memories (north)
# ----------------------------------------------------------------------------

set memory_inputs [get_ports {fmem0_rdata[*] fmem1_rdata[*]}]
set_input_delay  {*}$clock_reference -max $outside $memory_inputs
set_input_delay  {*}$clock_reference -min 0        $memory_inputs

set_output_delay {*}$clock_reference -max $outside $memory_outputs
set_output_delay {*}$clock_reference -min 0        $memory_outputs

# ----------------------------------------------------------------------------
# Configuration chain (west in, east out)
# ----------------------------------------------------------------------------

set chain_inputs [get_ports cfg_in_*]
set_input_delay  {*}$clock_reference -max $outside $chain_inputs
set_input_delay  {*}$clock_reference -min 0        $chain_inputs

set chain_outputs [get_ports cfg_out_*]
set_output_delay {*}$clock_reference -max $outside $chain_outputs
set_output_delay {*}$clock_reference -min 0        $chain_outputs
