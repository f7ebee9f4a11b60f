# ============================================================================
# handoff_liberty.tcl    block port slacks, routed or with its model
# ============================================================================

source flow/platform.tcl

set view   $::env(VIEW)
set corner $::env(CORNER)
set result [open $::env(RESULT) w]

# ----------------------------------------------------------------------------
# Netlist and parasitics, or the model in its context
# ----------------------------------------------------------------------------

foreach lib [cell_libs $corner] {
    read_liberty $lib
}
if {$view eq "netlist"} {
    foreach lib $sram_libs {
        read_liberty $lib
    }
    read_liberty $::env(TILE_LIBERTY)
    read_verilog $::env(NETLIST)
    link_design $::env(DESIGN)
    read_spef $::env(SPEF)
} else {
    read_liberty $::env(MODEL)
    read_verilog $::env(CONTEXT)
    link_design $::env(DESIGN)_context
}

# ----------------------------------------------------------------------------
# Context, alike in both views
# ----------------------------------------------------------------------------

# The block's own budgets count from one of its registers, which the model
# does not hold. Both views take every port delay from the clock's edge at
# clk instead, so that a slack differs only by what the model gets wrong.
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
puts $result "period [get_property [get_clocks clk] period]"
set memories [get_lib_cells -quiet {*/fakeram7_64x256 */fakeregfile_128x64}]
if {[llength $memories]} {
    set_timing_derate -early -cell_delay 0.90 $memories
    set_timing_derate -late  -cell_delay 1.10 $memories
}
set clock [get_clocks clk]
set_driving_cell -lib_cell $port_buffer -pin Y [all_inputs]
set_load 4 [all_outputs]
set_input_delay  0 -clock $clock [all_inputs -no_clocks]
set_output_delay 0 -clock $clock [all_outputs]

# ----------------------------------------------------------------------------
# Worst setup and hold slack of every port
# ----------------------------------------------------------------------------

proc slack {port property} {
    set value [get_property $port $property]
    if {$value eq "" || abs($value) >= 1e20} {
        return none
    }
    return [format %.3f $value]
}

if {[catch {get_property [get_ports clk] slew_max_rise} clock_slew]} {
    set clock_slew none
}
puts $result "clock_slew $clock_slew"
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts $result "port [get_full_name $port] [get_property $port direction] [slack $port slack_max] [slack $port slack_min]"
}
puts $result "end"
close $result
