// ============================================================================
// reset_x_tb.sv    four-state reset test of the control outputs
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

    localparam int LANES         = 8;
    localparam int RESET_CYCLES  = 16;
    localparam int RESET_SETTLE  = 3;
    localparam int QUIET_CYCLES  = 140;
    localparam int DATA_SYMBOLS  = 1100;
    localparam int FLUSH_GAP     = 320;
    localparam int FLUSH_CYCLES  = 1400;
    localparam int SIGNALS       = 6;
    localparam logic [5:0] MARKER = 6'b100000;

    // ========================================================================
    // Device under test
    // ========================================================================

    logic        clk = 1'b0;
    logic        rst_n;
    logic [7:0]  det_valid;
    logic [47:0] det_llr;
    logic [7:0]  ldpc_valid;
    logic [47:0] ldpc_llr;
    logic [15:0] ldpc_track;
    logic [63:0] ldpc_window;
    logic [3:0]  scan_out;
    logic [63:0] scan_tile_out;

    magnesite_siso dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .det_valid     (det_valid),
        .det_llr       (det_llr),
        .ldpc_valid    (ldpc_valid),
        .ldpc_llr      (ldpc_llr),
        .ldpc_track    (ldpc_track),
        .ldpc_window   (ldpc_window),
        .scan_en       (1'b0),
        .scan_in       (4'b0),
        .scan_out      (scan_out),
        .scan_tile_in  (64'b0),
        .scan_tile_out (scan_tile_out)
    );

    always #0.5333 clk = ~clk;

    // ========================================================================
    // Control outputs
    // ========================================================================

    logic [LANES-1:0]   out_valid;
    logic [2*LANES-1:0] fmem_ce;
    logic [2*LANES-1:0] fmem_we;
    logic [LANES-1:0]   cfg_out_valid;
    logic [LANES-1:0]   slot_start;
    logic [LANES-1:0]   lane_valid;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_probe
        assign out_valid[lane]     = dut.g_lane[lane].u_tile.out_valid;
        assign fmem_ce[2*lane]     = dut.g_lane[lane].u_tile.fmem0_ce;
        assign fmem_ce[2*lane+1]   = dut.g_lane[lane].u_tile.fmem1_ce;
        assign fmem_we[2*lane]     = dut.g_lane[lane].u_tile.fmem0_we;
        assign fmem_we[2*lane+1]   = dut.g_lane[lane].u_tile.fmem1_we;
        assign cfg_out_valid[lane] = dut.g_lane[lane].u_tile.cfg_out_valid;
        assign slot_start[lane]    = dut.g_lane[lane].u_tile.slot_start;
        assign lane_valid[lane]    = ldpc_valid[lane];
    end

    // ========================================================================
    // X count by signal and phase
    // ========================================================================

    string names [SIGNALS] = '{"ldpc_valid", "out_valid", "fmem_ce", "fmem_we", "cfg_out_valid", "slot_start"};
    int    in_reset    [SIGNALS];
    int    after_reset [SIGNALS];
    int    first_x     [SIGNALS];
    int    cycle = 0;
    int    release_cycle = -1;
    int    outputs_seen = 0;

    function automatic logic [SIGNALS-1:0] unknown();
        return {$isunknown(slot_start), $isunknown(cfg_out_valid), $isunknown(fmem_we), $isunknown(fmem_ce),
                $isunknown(out_valid), $isunknown(lane_valid)};
    endfunction

    initial begin
        for (int index = 0; index < SIGNALS; index++) begin
            in_reset[index]    = 0;
            after_reset[index] = 0;
            first_x[index]     = -1;
        end
    end

    // Sampled mid-cycle. The top's three reset stages and the tile's own
    // reach every register at the fourth edge, so from then on no X may show.
    always @(negedge clk) begin
        logic [SIGNALS-1:0] flags;
        cycle++;
        flags = unknown();
        if (!$isunknown(ldpc_valid) && ldpc_valid != '0) outputs_seen++;
        if (cycle > RESET_SETTLE) begin
            for (int index = 0; index < SIGNALS; index++) begin
                if (flags[index]) begin
                    if (release_cycle < 0) in_reset[index]++;
                    else after_reset[index]++;
                    if (first_x[index] < 0) first_x[index] = cycle;
                end
            end
        end
    end

    // ========================================================================
    // Stimulus
    // ========================================================================

    task automatic idle(int cycles);
        repeat (cycles) begin
            @(posedge clk);
            #0.1;
            det_valid = '0;
            det_llr   = '0;
        end
    endtask

    task automatic send(logic [7:0] valid, logic [47:0] llr);
        @(posedge clk);
        #0.1;
        det_valid = valid;
        det_llr   = llr;
    endtask

    // Marker on every lane, then the packet on lane 0 (L = 32, pattern 0x00ff)
    task automatic marker_group();
        logic [5:0] payload [5] = '{6'd0, 6'd25, 6'd31, 6'd1, 6'd0};
        send(8'hff, {8{MARKER}});
        for (int index = 0; index < 5; index++) begin
            send(8'h01, {42'b0, payload[index]});
        end
    endtask

    function automatic logic [5:0] llr_symbol(int seed);
        int value = ((seed * 37 + 11) % 63) - 31;
        return value[5:0];
    endfunction

    initial begin
        rst_n     = 1'b0;
        det_valid = '0;
        det_llr   = '0;
        repeat (RESET_CYCLES) @(posedge clk);
        #0.1;
        rst_n = 1'b1;
        release_cycle = cycle;

        idle(QUIET_CYCLES);
        marker_group();
        idle(FLUSH_GAP);
        for (int symbol = 0; symbol < DATA_SYMBOLS; symbol++) begin
            logic [47:0] llr;
            for (int lane = 0; lane < LANES; lane++) llr[6*lane +: 6] = llr_symbol(symbol + 97 * lane);
            send(8'hff, llr);
        end
        marker_group();
        idle(FLUSH_CYCLES);

        for (int index = 0; index < SIGNALS; index++) begin
            $display("XCOUNT %s %0d %0d %0d", names[index], in_reset[index], after_reset[index], first_x[index]);
        end
        $display("XDONE %0d %0d %0d", cycle, release_cycle, outputs_seen);
        $finish;
    end

endmodule
