// ============================================================================
// magnesite_siso.sv    eight-lane soft-input decoder, top level
// ============================================================================

module magnesite_siso (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [7:0]   det_valid,
    input  logic [47:0]  det_llr,

    output logic [7:0]   ldpc_valid,
    output logic [47:0]  ldpc_llr,
    output logic [15:0]  ldpc_track,
    output logic [63:0]  ldpc_window,

    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]   scan_out,
    input  logic [63:0]  scan_tile_in,
    output logic [63:0]  scan_tile_out
);

    localparam int LANES = 8;

    // The top's chains are stitched by the flow
    assign scan_out = '0;

    // ========================================================================
    // Reset pipeline
    // ========================================================================

    logic reset_top_n;
    logic arming_stage_n;
    logic arming_reset_n;

    always_ff @(posedge clk) begin
        reset_top_n    <= rst_n;
        arming_stage_n <= reset_top_n;
        arming_reset_n <= arming_stage_n;
    end

    // ========================================================================
    // Arming
    // ========================================================================

    logic [LANES-1:0] marker_seen;
    logic             armed;

    arming_counter #(
        .LANES (LANES)
    ) u_arming (
        .clk         (clk),
        .rst_n       (arming_reset_n),
        .marker_seen (marker_seen),
        .armed       (armed)
    );

    // ========================================================================
    // Configuration chain
    // ========================================================================

    // Tile 7 passes the chain east to nothing
    /* verilator lint_off UNUSEDSIGNAL */
    logic       cfg_valid [LANES+1];
    logic [5:0] cfg_data  [LANES+1];
    logic [9:0] cfg_set   [LANES+1];
    logic [9:0] packet_ready;
    /* verilator lint_on UNUSEDSIGNAL */

    // ========================================================================
    // Lanes
    // ========================================================================

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

        // Reset: the tile registers its rst_n once more inside
        logic lane_stage_n;
        logic lane_reset_n;
        logic tile_reset_n;

        always_ff @(posedge clk) begin
            lane_stage_n <= reset_top_n;
            lane_reset_n <= lane_stage_n;
            tile_reset_n <= reset_top_n;
        end

        // Feeder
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
        /* verilator lint_off UNUSEDSIGNAL */
        logic            feeder_cfg_valid;
        logic [5:0]      feeder_cfg_data;
        logic [9:0]      feeder_cfg_set;
        logic [9:0]      feeder_packet_ready;
        /* verilator lint_on UNUSEDSIGNAL */

        lane_feeder #(
            .PACKET_LANE (lane == 0)
        ) u_feeder (
            .clk           (clk),
            .rst_n         (lane_reset_n),
            .scan_en       (scan_en),
            .det_valid     (det_valid[lane]),
            .det_llr       (det_llr[6*lane +: 6]),
            .armed         (armed),
            .marker_seen   (marker_seen[lane]),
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
            .cfg_valid     (feeder_cfg_valid),
            .cfg_data      (feeder_cfg_data),
            .cfg_set       (feeder_cfg_set),
            .packet_ready  (feeder_packet_ready)
        );

        if (lane == 0) begin : g_packet
            assign cfg_valid[0] = feeder_cfg_valid;
            assign cfg_data[0]  = feeder_cfg_data;
            assign cfg_set[0]   = feeder_cfg_set;
            assign packet_ready = feeder_packet_ready;
        end

        // Block LLR buffer
        logic        read_enable;
        logic [6:0]  read_address;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [63:0] read_data;
        /* verilator lint_on UNUSEDSIGNAL */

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

        // Slot scheduler and streams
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
            .scan_en        (scan_en),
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
            .scan_en       (scan_en),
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

        // Tile and its forward-metric memories
        logic         out_valid;
        logic [5:0]   out_llr;
        logic [1:0]   out_track;
        logic [7:0]   out_window;
        logic [255:0] fmem_wdata;
        logic [5:0]   fmem0_addr;
        logic         fmem0_ce;
        logic         fmem0_we;
        logic [255:0] fmem0_rdata;
        logic [5:0]   fmem1_addr;
        logic         fmem1_ce;
        logic         fmem1_we;
        logic [255:0] fmem1_rdata;

        siso_tile u_tile (
            .clk            (clk),
            .rst_n          (tile_reset_n),
            .scan_en        (scan_en),
            .scan_in        (scan_tile_in[8*lane +: 8]),
            .scan_out       (scan_tile_out[8*lane +: 8]),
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
            .cfg_in_valid   (cfg_valid[lane]),
            .cfg_in_data    (cfg_data[lane]),
            .cfg_in_set     (cfg_set[lane]),
            .cfg_out_valid  (cfg_valid[lane+1]),
            .cfg_out_data   (cfg_data[lane+1]),
            .cfg_out_set    (cfg_set[lane+1])
        );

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

        // Output register
        logic       ldpc_valid_reg;
        logic [5:0] ldpc_llr_reg;
        logic [1:0] ldpc_track_reg;
        logic [7:0] ldpc_window_reg;

        always_ff @(posedge clk) begin
            if (!lane_reset_n) begin
                ldpc_valid_reg <= 1'b0;
            end else begin
                ldpc_valid_reg <= out_valid;
            end
            ldpc_llr_reg    <= out_llr;
            ldpc_track_reg  <= out_track;
            ldpc_window_reg <= out_window;
        end

        assign ldpc_valid[lane]          = ldpc_valid_reg;
        assign ldpc_llr[6*lane +: 6]     = ldpc_llr_reg;
        assign ldpc_track[2*lane +: 2]   = ldpc_track_reg;
        assign ldpc_window[8*lane +: 8]  = ldpc_window_reg;
    end

endmodule
