// ============================================================================
// siso_tile.sv    hardened max-log BCJR tile of one lane
// ============================================================================

module siso_tile #(
    parameter int SM_WIDTH = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]   scan_out,
    input  logic         slot_start,
    input  logic [1:0]   slot_track,
    input  logic [7:0]   slot_window,
    input  logic [9:0]   slot_set,
    input  logic         slot_first,
    input  logic [6:0]   slot_fwd_steps,
    input  logic         slot_fwd_last,
    input  logic [6:0]   slot_acq_steps,
    input  logic         slot_acq_last,
    input  logic [5:0]   fwd_llr,
    input  logic [5:0]   acq_llr,
    input  logic [5:0]   bwd_llr,
    output logic         out_valid,
    output logic [5:0]   out_llr,
    output logic [1:0]   out_track,
    output logic [7:0]   out_window,
    output logic [255:0] fmem_wdata,
    output logic [5:0]   fmem0_addr,
    output logic         fmem0_ce,
    output logic         fmem0_we,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [255:0] fmem0_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [5:0]   fmem1_addr,
    output logic         fmem1_ce,
    output logic         fmem1_we,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [255:0] fmem1_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         cfg_in_valid,
    input  logic [5:0]   cfg_in_data,
    input  logic [9:0]   cfg_in_set,
    output logic         cfg_out_valid,
    output logic [5:0]   cfg_out_data,
    output logic [9:0]   cfg_out_set
);

    localparam int VECTOR = 32 * SM_WIDTH;

    // Scan chains are stitched by the flow, and scan_en only drives the
    // clock-gate test enables here, so neither is registered. The read
    // buses are wider than a word at SM_WIDTH 7.
    assign scan_out = '0;

    // ========================================================================
    // Port registers
    // ========================================================================

    logic       rst_n_reg;
    logic       rst;
    logic       slot_start_reg;
    logic [1:0] slot_track_reg;
    logic [7:0] slot_window_reg;
    logic [9:0] slot_set_reg;
    logic       slot_first_reg;
    logic [6:0] slot_fwd_steps_reg;
    logic       slot_fwd_last_reg;
    logic [6:0] slot_acq_steps_reg;
    logic       slot_acq_last_reg;
    logic [5:0] fwd_llr_reg;
    logic [5:0] acq_llr_reg;
    logic [5:0] bwd_llr_reg;

    always_ff @(posedge clk) begin
        rst_n_reg <= rst_n;
    end

    assign rst = ~rst_n_reg;

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_start_reg <= 1'b0;
        end else begin
            slot_start_reg <= slot_start;
        end
        slot_track_reg     <= slot_track;
        slot_window_reg    <= slot_window;
        slot_set_reg       <= slot_set;
        slot_first_reg     <= slot_first;
        slot_fwd_steps_reg <= slot_fwd_steps;
        slot_fwd_last_reg  <= slot_fwd_last;
        slot_acq_steps_reg <= slot_acq_steps;
        slot_acq_last_reg  <= slot_acq_last;
        fwd_llr_reg        <= fwd_llr;
        acq_llr_reg        <= acq_llr;
        bwd_llr_reg        <= bwd_llr;
    end

    // ========================================================================
    // Configuration
    // ========================================================================

    logic [3:0]       bank_valid;
    logic [3:0][9:0]  bank_set;
    logic [3:0][7:0]  bank_length;
    logic [3:0][15:0] bank_pattern;
    logic [3:0][7:0]  bank_offset;

    packet_decoder u_packet (
        .clk           (clk),
        .rst           (rst),
        .test_enable   (scan_en),
        .cfg_in_valid  (cfg_in_valid),
        .cfg_in_data   (cfg_in_data),
        .cfg_in_set    (cfg_in_set),
        .cfg_out_valid (cfg_out_valid),
        .cfg_out_data  (cfg_out_data),
        .cfg_out_set   (cfg_out_set),
        .bank_valid    (bank_valid),
        .bank_set      (bank_set),
        .bank_length   (bank_length),
        .bank_pattern  (bank_pattern),
        .bank_offset   (bank_offset)
    );

    // ========================================================================
    // Slot control
    // ========================================================================

    logic       forward_load;
    logic       forward_identity;
    logic       forward_end;
    logic       forward_group_high;
    logic [7:0] forward_next_position;
    logic       write_enable;
    logic       write_bank;
    logic [5:0] write_address;
    logic       read_enable;
    logic       read_bank;
    logic [5:0] read_address;
    logic       push;
    logic       push_bank;
    logic       push_first;
    logic       save;
    logic [1:0] save_track;
    logic       acquisition_load;
    logic       acquisition_identity;
    logic       acquisition_end;
    logic       acquisition_group_high;
    logic       backward_load;
    logic       backward_identity;
    logic       backward_end;
    logic       backward_group_high;
    logic       backward_boundary;
    logic [7:0] backward_position;
    logic       output_valid;
    logic [1:0] output_track;
    logic [7:0] output_window;
    logic [7:0] start_position;
    logic [7:0] held_position;

    slot_control u_control (
        .clk                    (clk),
        .rst                    (rst),
        .slot_start             (slot_start_reg),
        .slot_track             (slot_track_reg),
        .slot_window            (slot_window_reg),
        .slot_set               (slot_set_reg),
        .slot_first             (slot_first_reg),
        .slot_fwd_steps         (slot_fwd_steps_reg),
        .slot_fwd_last          (slot_fwd_last_reg),
        .slot_acq_steps         (slot_acq_steps_reg),
        .slot_acq_last          (slot_acq_last_reg),
        .bank_valid             (bank_valid),
        .bank_set               (bank_set),
        .bank_length            (bank_length),
        .bank_pattern           (bank_pattern),
        .bank_offset            (bank_offset),
        .start_position         (start_position),
        .held_position          (held_position),
        .forward_load           (forward_load),
        .forward_identity       (forward_identity),
        .forward_end            (forward_end),
        .forward_group_high     (forward_group_high),
        .forward_next_position  (forward_next_position),
        .write_enable           (write_enable),
        .write_bank             (write_bank),
        .write_address          (write_address),
        .read_enable            (read_enable),
        .read_bank              (read_bank),
        .read_address           (read_address),
        .push                   (push),
        .push_bank              (push_bank),
        .push_first             (push_first),
        .save                   (save),
        .save_track             (save_track),
        .acquisition_load       (acquisition_load),
        .acquisition_identity   (acquisition_identity),
        .acquisition_end        (acquisition_end),
        .acquisition_group_high (acquisition_group_high),
        .backward_load          (backward_load),
        .backward_identity      (backward_identity),
        .backward_end           (backward_end),
        .backward_group_high    (backward_group_high),
        .backward_boundary      (backward_boundary),
        .backward_position      (backward_position),
        .output_valid           (output_valid),
        .output_track           (output_track),
        .output_window          (output_window)
    );

    // ========================================================================
    // Forward recursion
    // ========================================================================

    logic [VECTOR-1:0] start_metric;
    logic [31:0]       start_mask;
    logic [27:0]       held_history;
    logic [VECTOR-1:0] forward_metric;
    logic [3:0]        forward_bits;
    logic [VECTOR-1:0] forward_end_metric;
    logic [31:0]       forward_end_mask;
    logic [3:0]        history_bits;
    logic [4:0]        reference_state;
    logic [19:0]       recent_bits;

    track_state #(
        .SM_WIDTH (SM_WIDTH)
    ) u_track (
        .clk            (clk),
        .rst            (rst),
        .test_enable    (scan_en),
        .save           (save),
        .save_track     (save_track),
        .save_metric    (forward_end_metric),
        .save_mask      (forward_end_mask),
        .save_position  (forward_next_position),
        .save_history   ({recent_bits, history_bits, forward_bits}),
        .load           (slot_start_reg),
        .load_track     (slot_track_reg),
        .load_first     (slot_first_reg),
        .start_metric   (start_metric),
        .start_mask     (start_mask),
        .start_position (start_position),
        .held_position  (held_position),
        .held_history   (held_history)
    );

    forward_acs #(
        .SM_WIDTH (SM_WIDTH)
    ) u_forward (
        .clk             (clk),
        .test_enable     (scan_en),
        .load            (forward_load),
        .identity        (forward_identity),
        .end_flag        (forward_end),
        .group_high      (forward_group_high),
        .llr             (fwd_llr_reg),
        .start_metric    (start_metric),
        .start_mask      (start_mask),
        .step_metric     (forward_metric),
        .step_bits       (forward_bits),
        .end_metric      (forward_end_metric),
        .end_mask        (forward_end_mask),
        .history_bits    (history_bits),
        .reference_state (reference_state)
    );

    // ========================================================================
    // Forward-metric memories
    // ========================================================================

    // Both banks are busy in every cycle of back-to-back slots, so a write
    // and a read never meet on one bank. Should they, the write is kept.

    logic read_pop;
    logic read_pop_bank;
    logic read_data_bank;

    always_ff @(posedge clk) begin
        if (rst) begin
            fmem0_ce <= 1'b0;
            fmem0_we <= 1'b0;
            fmem1_ce <= 1'b0;
            fmem1_we <= 1'b0;
            read_pop <= 1'b0;
        end else begin
            fmem0_ce <= (write_enable & ~write_bank) | (read_enable & ~read_bank);
            fmem0_we <= write_enable & ~write_bank;
            fmem1_ce <= (write_enable & write_bank) | (read_enable & read_bank);
            fmem1_we <= write_enable & write_bank;
            read_pop <= read_enable;
        end
        fmem0_addr     <= (write_enable & ~write_bank) ? write_address : read_address;
        fmem1_addr     <= (write_enable & write_bank) ? write_address : read_address;
        fmem_wdata     <= {{(256 - VECTOR){1'b0}}, forward_metric};
        read_pop_bank  <= read_bank;
        read_data_bank <= read_pop_bank;
    end

    // The two read buses share one register behind a select that is itself
    // registered, which keeps the read port at a single mux level.
    logic [VECTOR-1:0] stored_metric;

    // It is read only on steps that carry an output, in the combiner's
    // second stage.
    logic stored_clk;

    clock_gate u_stored_gate (
        .clk         (clk),
        .enable      (output_valid),
        .test_enable (scan_en),
        .gated_clk   (stored_clk)
    );

    always_ff @(posedge stored_clk) begin
        stored_metric <= read_data_bank ? fmem1_rdata[VECTOR-1:0] : fmem0_rdata[VECTOR-1:0];
    end

    // ========================================================================
    // Forward masks and reference states
    // ========================================================================

    logic [31:0] window_bits;
    logic [4:0]  window_state;
    logic [31:0] stored_mask;
    logic [4:0]  stored_reference;

    step_history u_history (
        .clk          (clk),
        .rst          (rst),
        .test_enable  (scan_en),
        .push         (push),
        .push_bank    (push_bank),
        .push_first   (push_first),
        .push_bits    (history_bits),
        .push_state   (reference_state),
        .history_in   (held_history),
        .recent_bits  (recent_bits),
        .pop          (read_pop),
        .pop_bank     (read_pop_bank),
        .window_bits  (window_bits),
        .window_state (window_state)
    );

    forward_mask u_mask (
        .clk             (clk),
        .window_bits     (window_bits),
        .window_state    (window_state),
        .position        (backward_position),
        .mask            (stored_mask),
        .reference_state (stored_reference)
    );

    // ========================================================================
    // Acquisition and backward recursions
    // ========================================================================

    logic [5:0]          acq_llr_delay;
    logic [5:0]          bwd_llr_delay;
    logic [SM_WIDTH-1:0] acq_branch_now;
    logic [SM_WIDTH-1:0] bwd_branch_now;
    logic [SM_WIDTH-1:0] acq_branch;
    logic [SM_WIDTH-1:0] bwd_branch;

    branch_metric #(
        .SM_WIDTH (SM_WIDTH)
    ) u_acq_branch (
        .llr    (acq_llr_delay),
        .branch (acq_branch_now)
    );

    branch_metric #(
        .SM_WIDTH (SM_WIDTH)
    ) u_bwd_branch (
        .llr    (bwd_llr_delay),
        .branch (bwd_branch_now)
    );

    always_ff @(posedge clk) begin
        acq_llr_delay <= acq_llr_reg;
        bwd_llr_delay <= bwd_llr_reg;
        acq_branch    <= acq_branch_now;
        bwd_branch    <= bwd_branch_now;
    end

    logic [VECTOR-1:0] acquisition_end_metric;
    logic [31:0]       acquisition_end_mask;
    logic [VECTOR-1:0] backward_metric;
    logic [31:0]       backward_mask;

    // The acquisition result is handed over straight from the last step of
    // the acquisition pass, in the cycle before the backward pass starts
    /* verilator lint_off PINCONNECTEMPTY */
    backward_acs #(
        .SM_WIDTH (SM_WIDTH)
    ) u_acquisition (
        .clk          (clk),
        .test_enable  (scan_en),
        .load         (acquisition_load),
        .identity     (acquisition_identity),
        .end_flag     (acquisition_end),
        .group_high   (acquisition_group_high),
        .branch       (acq_branch),
        .start_metric ('0),
        .start_mask   ('1),
        .step_metric  (),
        .step_mask    (),
        .end_metric   (acquisition_end_metric),
        .end_mask     (acquisition_end_mask)
    );

    backward_acs #(
        .SM_WIDTH (SM_WIDTH)
    ) u_backward (
        .clk          (clk),
        .test_enable  (scan_en),
        .load         (backward_load),
        .identity     (backward_identity),
        .end_flag     (backward_end),
        .group_high   (backward_group_high),
        .branch       (bwd_branch),
        .start_metric (backward_boundary ? '0 : acquisition_end_metric),
        .start_mask   (backward_boundary ? '1 : acquisition_end_mask),
        .step_metric  (backward_metric),
        .step_mask    (backward_mask),
        .end_metric   (),
        .end_mask     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // ========================================================================
    // Combiner and output registers
    // ========================================================================

    combiner #(
        .SM_WIDTH  (SM_WIDTH),
        .TAG_WIDTH (10)
    ) u_combiner (
        .clk             (clk),
        .test_enable     (scan_en),
        .rst             (rst),
        .backward_metric (backward_metric),
        .backward_mask   (backward_mask),
        .group_high      (backward_group_high),
        .step_valid      (output_valid),
        .step_tag        ({output_track, output_window}),
        .forward_metric  (stored_metric),
        .forward_mask    (stored_mask),
        .reference_state (stored_reference),
        .out_valid       (out_valid),
        .out_llr         (out_llr),
        .out_tag         ({out_track, out_window})
    );

endmodule
