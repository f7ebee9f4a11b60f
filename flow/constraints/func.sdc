# ============================================================================
# func.sdc    functional mode clock, variation and case analysis
# ============================================================================

# ----------------------------------------------------------------------------
# Clock clk
# ----------------------------------------------------------------------------

# Speed grade: release 1.1's 937.5 MHz unless GRADE is 1000, which the flow
# sets for make GRADE=1000 and sign-off for the grade's configurations. Any
# other value stops, so that no run of a grade takes the wrong period.
if {![info exists ::env(GRADE)] || $::env(GRADE) eq ""} {
    set grade_period_ps 1066.67
} elseif {$::env(GRADE) eq "1000"} {
    set grade_period_ps 1000.0
} else {
    error "func.sdc: GRADE is 1000 or empty, not '$::env(GRADE)'"
}
create_clock -name clk -period $grade_period_ps [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan flops take D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
