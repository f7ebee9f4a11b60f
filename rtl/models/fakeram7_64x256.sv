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

    // ========================================================================
    // Access order
    // ========================================================================

    // The block uses this memory only as a forward-metric bank. A write run
    // stores steps 0 to 63 of a window at addresses 0 to 63, and the read run
    // of the next slot takes them back from address 63 down to 0. The check
    // arms after 16 idle cycles, so that state from before the first reset
    // (random in gate-level runs) is not judged.
    localparam int ARM_IDLE = 16;

    logic       order_armed   = 1'b0;
    int         idle_cycles   = 0;
    logic       last_write    = 1'b0;
    logic       last_read     = 1'b0;
    logic [5:0] last_address  = '0;

    always @(posedge clk) begin
        logic write;
        logic read;

        write = (ce_in === 1'b1) && (we_in === 1'b1);
        read  = (ce_in === 1'b1) && (we_in === 1'b0);

        if (order_armed) begin
            if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in})))
                $error("%m: unknown memory control ce %b we %b address %b", ce_in, we_in, addr_in);
            if (write && last_write && addr_in != last_address + 6'd1)
                $error("%m: write to address %0d after a write to %0d", addr_in, last_address);
            if (write && !last_write && addr_in != 6'd0)
                $error("%m: write to address %0d after no write", addr_in);
            if (read && last_read && addr_in != last_address - 6'd1)
                $error("%m: read of address %0d after a read of %0d", addr_in, last_address);
            if (read && !last_read && addr_in != 6'd63)
                $error("%m: read of address %0d after no read", addr_in);
        end

        idle_cycles  = (ce_in === 1'b0) ? idle_cycles + 1 : 0;
        order_armed  = order_armed || idle_cycles >= ARM_IDLE;
        last_write   = write;
        last_read    = read;
        last_address = addr_in;
    end

endmodule
