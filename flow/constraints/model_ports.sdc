# ============================================================================
# model_ports.sdc    clock slew for writing the tile's timing model
# ============================================================================

# The model's arcs are scalars, so they hold one clock slew. The top's tree
# delivers about 18 ps at each tile's clock pin at every corner (R17); with
# no slew on the clock pin, the tile's first clock buffer was a few
# picoseconds fast.
set_input_transition 18 [get_ports clk]
