// ============================================================================
// arming_counter.sv    quiet-edge count that arms the block after reset
// ============================================================================

module arming_counter #(
    parameter int LANES     = 8,
    parameter int ARM_QUIET = 128
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [LANES-1:0] marker_seen,
    output logic             armed
);

    logic       settled;
    logic [7:0] quiet;
    logic       any_marker;

    assign any_marker = |marker_seen;

    // The input registers hold a dropped symbol in the first edge after
    // reset, so counting starts one edge later, with the first symbol kept.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            settled <= 1'b0;
            quiet   <= '0;
            armed   <= 1'b0;
        end else begin
            settled <= 1'b1;
            if (settled) begin
                if (any_marker) begin
                    quiet <= '0;
                end else if (quiet != 8'(ARM_QUIET)) begin
                    quiet <= quiet + 8'd1;
                end
                if (!any_marker && quiet >= 8'(ARM_QUIET - 1)) begin
                    armed <= 1'b1;
                end
            end
        end
    end

endmodule
