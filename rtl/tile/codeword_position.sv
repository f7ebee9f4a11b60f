// ============================================================================
// codeword_position.sv    codeword position, parity group and end flag
// ============================================================================

module codeword_position #(
    parameter bit DOWN = 1'b0
) (
    input  logic        clk,
    input  logic        load,
    input  logic        advance,
    input  logic [7:0]  start_position,
    input  logic [7:0]  last_position,
    input  logic [15:0] pattern,
    output logic [7:0]  position,
    output logic [7:0]  next_position,
    output logic        group_high,
    output logic        codeword_end
);

    logic [7:0] following;
    assign codeword_end = position == last_position;
    assign group_high   = pattern[position[3:0]];

    if (DOWN) begin : gen_down
        assign following = (position == 8'd0) ? last_position : position - 8'd1;
    end else begin : gen_up
        assign following = codeword_end ? 8'd0 : position + 8'd1;
    end

    // Loading wins over the last advance of the previous window, whose
    // following position is still available on next_position.
    always_ff @(posedge clk) begin
        if (load) begin
            position <= start_position;
        end else if (advance) begin
            position <= following;
        end
    end

    assign next_position = following;

endmodule
