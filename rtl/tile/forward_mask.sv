// ============================================================================
// forward_mask.sv    forward validity mask rebuilt for the combiner
// ============================================================================

module forward_mask (
    input  logic        clk,
    input  logic [31:0] window_bits,
    input  logic [4:0]  window_state,
    input  logic [7:0]  position,
    output logic [31:0] mask,
    output logic [4:0]  reference_state
);

    // State (r, p) at step t is valid when (0, p) was valid at step t-r and,
    // for p other than 0, no codeword end lies between, that is r <= c(t).
    // Bit 4r+p of the window holds R(t-r) bit p, the same index as the state.
    localparam logic [31:0] END_KEEP = 32'h1111_1111;

    logic [31:0] window_reg;
    logic [4:0]  state_reg;
    logic [31:0] run_inside;

    always_ff @(posedge clk) begin
        window_reg <= window_bits;
        state_reg  <= window_state;
    end

    always_comb begin
        for (int r = 0; r < 8; r++) begin
            run_inside[4*r +: 4] = {4{position >= 8'(r)}};
        end
    end

    always_ff @(posedge clk) begin
        mask            <= window_reg & (END_KEEP | run_inside);
        reference_state <= state_reg;
    end

endmodule
