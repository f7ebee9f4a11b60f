// ============================================================================
// branch_metric.sv    bit-1 branch metric from a channel LLR
// ============================================================================

module branch_metric #(
    parameter int SM_WIDTH = 8
) (
    input  logic [5:0]          llr,
    output logic [SM_WIDTH-1:0] branch
);

    localparam int SHIFT = 10 - SM_WIDTH;

    // Negative values are biased before the arithmetic shift so that the
    // quotient is truncated toward zero, as the model does.
    localparam logic [5:0] BIAS = 6'((1 << SHIFT) - 1);

    logic signed [5:0] biased;
    logic signed [5:0] quotient;

    assign biased   = llr + (llr[5] ? BIAS : 6'd0);
    assign quotient = biased >>> SHIFT;
    assign branch   = {{(SM_WIDTH - 6){quotient[5]}}, quotient};

endmodule
