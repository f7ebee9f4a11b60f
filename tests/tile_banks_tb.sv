// ============================================================================
// tile_banks_tb.sv    tile configuration banks under packets run ahead
// ============================================================================

// One lane of the top around a tile, with the configuration chain fed from
// a packet lane of its own. Its markers are not tied to the data lane's, so
// packets of later data sets can reach the tile before a data set's first
// slot, which rule S2 keeps from happening at the block's ports.
module bank_lane #(
    parameter int SM_WIDTH = 8
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       packet_valid,
    input  logic [5:0] packet_llr,
    input  logic       data_valid,
    input  logic [5:0] data_llr,
    output logic       out_valid,
    output logic [5:0] out_llr,
    output logic [1:0] out_track,
    output logic [7:0] out_window
);

    // ------------------------------------------------------------------------
    // Resets and arming
    // ------------------------------------------------------------------------

    logic reset_top_n;
    logic arming_stage_n;
    logic arming_reset_n;
    logic lane_stage_n;
    logic lane_reset_n;
    logic tile_reset_n;

    always_ff @(posedge clk) begin
        reset_top_n    <= rst_n;
        arming_stage_n <= reset_top_n;
        arming_reset_n <= arming_stage_n;
        lane_stage_n   <= reset_top_n;
        lane_reset_n   <= lane_stage_n;
        tile_reset_n   <= reset_top_n;
    end

    logic [1:0] marker_seen;
    logic       armed;

    arming_counter #(
        .LANES (2)
    ) u_arming (
        .clk         (clk),
        .rst_n       (arming_reset_n),
        .marker_seen (marker_seen),
        .armed       (armed)
    );

    // ------------------------------------------------------------------------
    // Packet lane
    // ------------------------------------------------------------------------

    logic       cfg_valid;
    logic [5:0] cfg_data;
    logic [9:0] cfg_set;
    logic [9:0] packet_ready;

    /* verilator lint_off PINCONNECTEMPTY */
    lane_feeder #(
        .PACKET_LANE (1'b1)
    ) u_packet_feeder (
        .clk           (clk),
        .rst_n         (lane_reset_n),
        .scan_en       (1'b0),
        .det_valid     (packet_valid),
        .det_llr       (packet_llr),
        .armed         (armed),
        .marker_seen   (marker_seen[0]),
        .free_window   (4'd0),
        .write_enable  (),
        .write_address (),
        .write_data    (),
        .write_mask    (),
        .write_window  (),
        .write_step    (),
        .write_track   (),
        .window_last   (),
        .window_count  (),
        .window_set    (),
        .cfg_valid     (cfg_valid),
        .cfg_data      (cfg_data),
        .cfg_set       (cfg_set),
        .packet_ready  (packet_ready)
    );

    // ------------------------------------------------------------------------
    // Data lane, as in the top
    // ------------------------------------------------------------------------

    logic            write_enable;
    logic [6:0]      write_address;
    logic [63:0]     write_data;
    logic [63:0]     write_mask;
    logic [3:0]      write_window;
    logic [5:0]      write_step;
    logic [1:0]      write_track;
    logic [4:0]      window_last;
    logic [4:0][8:0] window_count;
    logic [4:0][9:0] window_set;
    logic [3:0]      free_window;

    lane_feeder #(
        .PACKET_LANE (1'b0)
    ) u_feeder (
        .clk           (clk),
        .rst_n         (lane_reset_n),
        .scan_en       (1'b0),
        .det_valid     (data_valid),
        .det_llr       (data_llr),
        .armed         (armed),
        .marker_seen   (marker_seen[1]),
        .free_window   (free_window),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    (write_mask),
        .write_window  (write_window),
        .write_step    (write_step),
        .write_track   (write_track),
        .window_last   (window_last),
        .window_count  (window_count),
        .window_set    (window_set),
        .cfg_valid     (),
        .cfg_data      (),
        .cfg_set       (),
        .packet_ready  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    logic        read_enable;
    logic [6:0]  read_address;
    logic [63:0] read_data;

    llr_buffer_ram u_buffer (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    (write_mask)
    );

    logic       fwd_ready;
    logic       acq_ready;
    logic       bwd_ready;
    logic       stream_run;
    logic       stream_last;
    logic       fwd_active;
    logic [2:0] fwd_bay;
    logic       acq_active;
    logic [2:0] acq_bay;
    logic       bwd_active;
    logic [2:0] bwd_bay;
    logic       slot_start;
    logic [1:0] slot_track;
    logic [7:0] slot_window;
    logic [9:0] slot_set;
    logic       slot_first;
    logic [6:0] slot_fwd_steps;
    logic       slot_fwd_last;
    logic [6:0] slot_acq_steps;
    logic       slot_acq_last;
    logic [5:0] fwd_llr;
    logic [5:0] acq_llr;
    logic [5:0] bwd_llr;

    slot_scheduler u_scheduler (
        .clk            (clk),
        .rst_n          (lane_reset_n),
        .scan_en        (1'b0),
        .write_window   (write_window),
        .write_step     (write_step),
        .write_track    (write_track),
        .write_enable   (write_enable),
        .window_last    (window_last),
        .window_count   (window_count),
        .window_set     (window_set),
        .packet_ready   (packet_ready),
        .free_window    (free_window),
        .fwd_ready      (fwd_ready),
        .acq_ready      (acq_ready),
        .bwd_ready      (bwd_ready),
        .stream_run     (stream_run),
        .stream_last    (stream_last),
        .fwd_active     (fwd_active),
        .fwd_bay        (fwd_bay),
        .acq_active     (acq_active),
        .acq_bay        (acq_bay),
        .bwd_active     (bwd_active),
        .bwd_bay        (bwd_bay),
        .slot_start     (slot_start),
        .slot_track     (slot_track),
        .slot_window    (slot_window),
        .slot_set       (slot_set),
        .slot_first     (slot_first),
        .slot_fwd_steps (slot_fwd_steps),
        .slot_fwd_last  (slot_fwd_last),
        .slot_acq_steps (slot_acq_steps),
        .slot_acq_last  (slot_acq_last)
    );

    buffer_reader u_reader (
        .clk           (clk),
        .rst_n         (lane_reset_n),
        .scan_en       (1'b0),
        .write_window  (write_window),
        .write_step    (write_step),
        .write_track   (write_track),
        .write_enable  (write_enable),
        .write_address (write_address),
        .window_last   (window_last),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[59:0]),
        .slot_start    (slot_start),
        .stream_run    (stream_run),
        .stream_last   (stream_last),
        .fwd_active    (fwd_active),
        .fwd_bay       (fwd_bay),
        .acq_active    (acq_active),
        .acq_bay       (acq_bay),
        .bwd_active    (bwd_active),
        .bwd_bay       (bwd_bay),
        .fwd_ready     (fwd_ready),
        .acq_ready     (acq_ready),
        .bwd_ready     (bwd_ready),
        .fwd_llr       (fwd_llr),
        .acq_llr       (acq_llr),
        .bwd_llr       (bwd_llr)
    );

    // ------------------------------------------------------------------------
    // Tile and its forward-metric memories
    // ------------------------------------------------------------------------

    logic [255:0] fmem_wdata;
    logic [5:0]   fmem0_addr;
    logic         fmem0_ce;
    logic         fmem0_we;
    logic [255:0] fmem0_rdata;
    logic [5:0]   fmem1_addr;
    logic         fmem1_ce;
    logic         fmem1_we;
    logic [255:0] fmem1_rdata;

    /* verilator lint_off PINCONNECTEMPTY */
    siso_tile #(
        .SM_WIDTH (SM_WIDTH)
    ) u_tile (
        .clk            (clk),
        .rst_n          (tile_reset_n),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (),
        .slot_start     (slot_start),
        .slot_track     (slot_track),
        .slot_window    (slot_window),
        .slot_set       (slot_set),
        .slot_first     (slot_first),
        .slot_fwd_steps (slot_fwd_steps),
        .slot_fwd_last  (slot_fwd_last),
        .slot_acq_steps (slot_acq_steps),
        .slot_acq_last  (slot_acq_last),
        .fwd_llr        (fwd_llr),
        .acq_llr        (acq_llr),
        .bwd_llr        (bwd_llr),
        .out_valid      (out_valid),
        .out_llr        (out_llr),
        .out_track      (out_track),
        .out_window     (out_window),
        .fmem_wdata     (fmem_wdata),
        .fmem0_addr     (fmem0_addr),
        .fmem0_ce       (fmem0_ce),
        .fmem0_we       (fmem0_we),
        .fmem0_rdata    (fmem0_rdata),
        .fmem1_addr     (fmem1_addr),
        .fmem1_ce       (fmem1_ce),
        .fmem1_we       (fmem1_we),
        .fmem1_rdata    (fmem1_rdata),
        .cfg_in_valid   (cfg_valid),
        .cfg_in_data    (cfg_data),
        .cfg_in_set     (cfg_set),
        .cfg_out_valid  (),
        .cfg_out_data   (),
        .cfg_out_set    ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    fmem_ram u_fmem0 (
        .clk        (clk),
        .enable     (fmem0_ce),
        .write      (fmem0_we),
        .address    (fmem0_addr),
        .write_data (fmem_wdata),
        .read_data  (fmem0_rdata)
    );

    fmem_ram u_fmem1 (
        .clk        (clk),
        .enable     (fmem1_ce),
        .write      (fmem1_we),
        .address    (fmem1_addr),
        .write_data (fmem_wdata),
        .read_data  (fmem1_rdata)
    );

endmodule


module tile_banks_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int WIDTHS       = 2;
    localparam int CASES        = 4;
    localparam int RESET_CYCLES = 8;
    localparam int ARM_IDLE     = 200;
    localparam int SPACING      = 1100;
    localparam int DATA_GAP     = 20;
    localparam int DATA_SYMBOLS = 200;
    localparam int END_LEAD     = 100;
    localparam int TAIL         = 1500;

    localparam logic [5:0] MARKER = 6'b100000;

    // Cases, each on a tile of its own beside the others
    localparam int OWN           = 0;
    localparam int THREE_LATER   = 1;
    localparam int FOUR_LATER    = 2;
    localparam int OTHER_PATTERN = 3;

    // Configuration of each data set's packet: length and pattern
    localparam int SETS = 5;
    localparam logic [7:0]  LENGTH  [SETS] = '{8'd37, 8'd200, 8'd16, 8'd101, 8'd64};
    localparam logic [15:0] PATTERN [SETS] = '{16'hA5C3, 16'h1234, 16'hFFFF, 16'h0F0F, 16'h6DB6};

    // ========================================================================
    // Clock and stimulus
    // ========================================================================

    real  period_ns = 1.06667;
    logic clk       = 1'b0;
    logic rst_n     = 1'b0;

    logic             data_valid = 1'b0;
    logic [5:0]       data_llr   = '0;
    logic [CASES-1:0] packet_valid = '0;
    logic [5:0]       packet_llr [CASES];

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // Later data sets whose packets each case sends before the data set ends
    function automatic int later_packets(input int test);
        case (test)
            THREE_LATER:   return 3;
            FOUR_LATER:    return 4;
            OTHER_PATTERN: return 3;
            default:       return 0;
        endcase
    endfunction

    function automatic logic [24:0] packet_value(input int test, input int set);
        logic [15:0] pattern;
        pattern = PATTERN[set];
        if (test == OTHER_PATTERN && set == 0) begin
            pattern = pattern ^ 16'h5555;
        end
        return {1'b0, pattern, LENGTH[set]};
    endfunction

    // Symbols go in at the falling edge
    task automatic next_cycle();
        @(negedge clk);
        data_valid   = 1'b0;
        packet_valid = '0;
    endtask

    // ========================================================================
    // Tiles
    // ========================================================================

    logic       out_valid  [WIDTHS][CASES];
    logic [5:0] out_llr    [WIDTHS][CASES];
    logic [1:0] out_track  [WIDTHS][CASES];
    logic [7:0] out_window [WIDTHS][CASES];

    for (genvar width = 0; width < WIDTHS; width++) begin : g_width
        for (genvar test = 0; test < CASES; test++) begin : g_case
            bank_lane #(
                .SM_WIDTH (8 - width)
            ) u_lane (
                .clk          (clk),
                .rst_n        (rst_n),
                .packet_valid (packet_valid[test]),
                .packet_llr   (packet_llr[test]),
                .data_valid   (data_valid),
                .data_llr     (data_llr),
                .out_valid    (out_valid[width][test]),
                .out_llr      (out_llr[width][test]),
                .out_track    (out_track[width][test]),
                .out_window   (out_window[width][test])
            );
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    int outputs    [WIDTHS][CASES];
    int mismatches [WIDTHS][CASES];
    int errors = 0;

    initial begin
        for (int width = 0; width < WIDTHS; width++) begin
            for (int test = 0; test < CASES; test++) begin
                outputs[width][test]    = 0;
                mismatches[width][test] = 0;
            end
        end
    end

    // Every case sends the data lane's outputs in the same cycles as the
    // case with no later packet, and the same values unless its own packet
    // differs.
    always @(posedge clk) begin
        for (int width = 0; width < WIDTHS; width++) begin
            for (int test = 0; test < CASES; test++) begin
                if (out_valid[width][test] === 1'b1) begin
                    outputs[width][test]++;
                end
                if (out_valid[width][test] !== out_valid[width][OWN]
                    || (out_valid[width][OWN] === 1'b1
                        && {out_llr[width][test], out_track[width][test], out_window[width][test]}
                           !== {out_llr[width][OWN], out_track[width][OWN], out_window[width][OWN]})) begin
                    mismatches[width][test]++;
                end
            end
        end
    end

    task automatic expect_count(input string text, input int value, input int wanted);
        if (value != wanted) begin
            $display("ERROR %s: %0d, expected %0d", text, value, wanted);
            errors++;
        end
    endtask

    task automatic final_checks();
        for (int width = 0; width < WIDTHS; width++) begin
            string name;
            name = $sformatf("SM_WIDTH %0d", 8 - width);
            $display("%s: outputs %0d own, %0d three later, %0d four later, %0d other pattern; mismatches %0d, %0d",
                     name, outputs[width][OWN], outputs[width][THREE_LATER], outputs[width][FOUR_LATER],
                     outputs[width][OTHER_PATTERN], mismatches[width][THREE_LATER],
                     mismatches[width][OTHER_PATTERN]);
            expect_count({name, " outputs with the own packet only"}, outputs[width][OWN], DATA_SYMBOLS);
            expect_count({name, " outputs after three later packets"}, outputs[width][THREE_LATER], DATA_SYMBOLS);
            expect_count({name, " cycles that differ after three later packets"}, mismatches[width][THREE_LATER], 0);
            expect_count({name, " outputs after four later packets"}, outputs[width][FOUR_LATER], 0);
            expect_count({name, " outputs with another pattern"}, outputs[width][OTHER_PATTERN], DATA_SYMBOLS);
            if (mismatches[width][OTHER_PATTERN] == 0) begin
                $display("ERROR %s: another pattern gives the same outputs, so the comparison sees no configuration",
                         name);
                errors++;
            end
        end
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    int unsigned state = 32'h2545F491;

    function automatic logic [5:0] random_llr();
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return 6'(int'(state % 63) - 31);
    endfunction

    task automatic idle(input int count);
        repeat (count) next_cycle();
    endtask

    // A marker on the packet lane of each case that sends set's packet,
    // followed by its five payload symbols
    task automatic packet_markers(input int set);
        logic [24:0] value;
        for (int test = 0; test < CASES; test++) begin
            if (set <= later_packets(test)) begin
                packet_valid[test] = 1'b1;
                packet_llr[test]   = MARKER;
            end
        end
        next_cycle();
        for (int symbol = 0; symbol < 5; symbol++) begin
            for (int test = 0; test < CASES; test++) begin
                if (set <= later_packets(test)) begin
                    value = packet_value(test, set);
                    packet_valid[test] = 1'b1;
                    packet_llr[test]   = {1'b0, value[5 * symbol +: 5]};
                end
            end
            next_cycle();
        end
    endtask

    initial begin
        for (int test = 0; test < CASES; test++) begin
            packet_llr[test] = '0;
        end
        next_cycle();
        idle(RESET_CYCLES);
        rst_n = 1'b1;
        idle(ARM_IDLE);

        // Data set 0 opens on both lanes
        data_valid = 1'b1;
        data_llr   = MARKER;
        packet_markers(0);
        idle(DATA_GAP);
        for (int symbol = 0; symbol < DATA_SYMBOLS; symbol++) begin
            data_valid = 1'b1;
            data_llr   = random_llr();
            next_cycle();
        end

        // Later packets while data set 0 stays open on the data lane, so
        // that its first slot waits for the marker that ends it
        for (int set = 1; set < SETS; set++) begin
            idle(SPACING - 6 - (set == 1 ? DATA_GAP + DATA_SYMBOLS : 0));
            packet_markers(set);
        end
        idle(END_LEAD);
        data_valid = 1'b1;
        data_llr   = MARKER;
        next_cycle();
        idle(TAIL);

        final_checks();
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
