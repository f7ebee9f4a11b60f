// ============================================================================
// step_history.sv    reset-state validity and reference stacks, two banks
// ============================================================================

module step_history (
    input  logic        clk,
    input  logic        rst,
    input  logic        test_enable,
    input  logic        push,
    input  logic        push_bank,
    input  logic        push_first,
    input  logic [3:0]  push_bits,
    input  logic [4:0]  push_state,
    input  logic [27:0] history_in,
    output logic [19:0] recent_bits,
    input  logic        pop,
    input  logic        pop_bank,
    output logic [31:0] window_bits,
    output logic [4:0]  window_state
);

    // Each bank is a stack. The forward pass pushes one entry a step and the
    // backward pass of the next slot pops them in reverse. Seven entries of
    // the previous window sit below the 64 of the window itself, so that the
    // top eight always hold R(t) down to R(t-7).
    localparam int DEPTH       = 71;
    localparam int STATE_DEPTH = 64;

    logic [1:0][31:0] top_bits;
    logic [1:0][19:0] top_recent;
    logic [1:0][4:0]  top_state;

    for (genvar b = 0; b < 2; b++) begin : gen_bank
        logic                        push_here;
        logic                        pop_here;
        logic                        gated_clk;
        logic [DEPTH-1:0][3:0]       bits;
        logic [STATE_DEPTH-1:0][4:0] state;

        assign push_here = push & (push_bank == 1'(b));
        assign pop_here  = pop & (pop_bank == 1'(b));

        clock_gate u_gate (
            .clk         (clk),
            .enable      (push_here | pop_here | rst),
            .test_enable (test_enable),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            if (push_here) begin
                bits[0]  <= push_bits;
                state[0] <= push_state;
                for (int i = 1; i < DEPTH; i++) begin
                    bits[i] <= bits[i-1];
                end
                for (int i = 1; i < STATE_DEPTH; i++) begin
                    state[i] <= state[i-1];
                end
                if (push_first) begin
                    for (int i = 1; i < 8; i++) begin
                        bits[i] <= history_in[4*(i-1) +: 4];
                    end
                end
            end else begin
                for (int i = 0; i < DEPTH - 1; i++) begin
                    bits[i] <= bits[i+1];
                end
                for (int i = 0; i < STATE_DEPTH - 1; i++) begin
                    state[i] <= state[i+1];
                end
            end
        end

        assign top_bits[b]   = bits[7:0];
        assign top_recent[b] = bits[4:0];
        assign top_state[b]  = state[0];
    end

    // ------------------------------------------------------------------------
    // Read ports
    // ------------------------------------------------------------------------

    assign window_bits  = top_bits[pop_bank];
    assign window_state = top_state[pop_bank];
    assign recent_bits  = top_recent[push_bank];

endmodule
