// ============================================================================
// fakeram7_64x256.sv    simulation model of the 64 x 256 SRAM
// ============================================================================

module fakeram7_64x256 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [5:0]   addr_in,
    input  logic [255:0] wd_in,
    output logic [255:0] rd_out
);

    logic [255:0] memory [64];

    // A write cycle drives the inverted write data, so nothing can rely on
    // the read bus after a write.
    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
                rd_out          <= ~wd_in;
            end else begin
                rd_out <= memory[addr_in];
            end
        end
    end

endmodule
