// ============================================================================
// slot_control.sv    slot sequencing, step controls and memory addressing
// ============================================================================

module slot_control (
    input  logic             clk,
    input  logic             rst,
    input  logic             slot_start,
    input  logic [1:0]       slot_track,
    input  logic [7:0]       slot_window,
    input  logic [9:0]       slot_set,
    input  logic             slot_first,
    input  logic [6:0]       slot_fwd_steps,
    input  logic             slot_fwd_last,
    input  logic [6:0]       slot_acq_steps,
    input  logic             slot_acq_last,
    input  logic [3:0]       bank_valid,
    input  logic [3:0][9:0]  bank_set,
    input  logic [3:0][7:0]  bank_length,
    input  logic [3:0][15:0] bank_pattern,
    input  logic [3:0][7:0]  bank_offset,
    input  logic [7:0]       start_position,
    input  logic [7:0]       held_position,
    output logic             forward_load,
    output logic             forward_identity,
    output logic             forward_end,
    output logic             forward_group_high,
    output logic [7:0]       forward_next_position,
    output logic             write_enable,
    output logic             write_bank,
    output logic [5:0]       write_address,
    output logic             read_enable,
    output logic             read_bank,
    output logic [5:0]       read_address,
    output logic             push,
    output logic             push_bank,
    output logic             push_first,
    output logic             save,
    output logic [1:0]       save_track,
    output logic             acquisition_load,
    output logic             acquisition_identity,
    output logic             acquisition_end,
    output logic             acquisition_group_high,
    output logic             backward_load,
    output logic             backward_identity,
    output logic             backward_end,
    output logic             backward_group_high,
    output logic             backward_boundary,
    output logic [7:0]       backward_position,
    output logic             output_valid,
    output logic [1:0]       output_track,
    output logic [7:0]       output_window
);

    // Step j of a slot runs the forward step j in the cycle after the
    // descriptor register, and the acquisition and backward steps 63-j two
    // cycles later, in line with the forward-metric read. Each stage keeps its
    // own copy of the slot context because the next slot can start while the
    // later stages of this one still run.

    // ========================================================================
    // Step counter
    // ========================================================================

    logic       running;
    logic [5:0] step;

    always_ff @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            step    <= '0;
        end else if (slot_start) begin
            running <= 1'b1;
            step    <= '0;
        end else if (running) begin
            running <= step != 6'd63;
            step    <= step + 6'd1;
        end
    end

    // ========================================================================
    // Forward context and step
    // ========================================================================

    logic [1:0]  forward_track;
    logic [7:0]  forward_window;
    logic [6:0]  forward_steps;
    logic        forward_last;
    logic [6:0]  forward_acq_steps;
    logic        forward_acq_last;
    logic        forward_bank;
    logic        forward_has_steps;
    logic        forward_enable;
    logic        set_configured;
    logic        set_take;
    logic [7:0]  forward_length;
    logic [7:0]  forward_last_position;
    logic [15:0] forward_pattern;
    logic [7:0]  forward_offset;

    // The first slot of a data set takes its configuration from the bank
    // that holds its count, and the tile keeps it for the rest of the data
    // set. A data set without such a bank is decoded without output.
    logic [3:0]  bank_match;
    logic        match_valid;
    logic [7:0]  match_length;
    logic [15:0] match_pattern;
    logic [7:0]  match_offset;

    always_comb begin
        match_length  = '0;
        match_pattern = '0;
        match_offset  = '0;
        for (int b = 0; b < 4; b++) begin
            bank_match[b] = bank_valid[b] & (bank_set[b] == slot_set);
            match_length  = match_length  | ({8{bank_match[b]}}  & bank_length[b]);
            match_pattern = match_pattern | ({16{bank_match[b]}} & bank_pattern[b]);
            match_offset  = match_offset  | ({8{bank_match[b]}}  & bank_offset[b]);
        end
    end

    assign match_valid = |bank_match;
    assign set_take    = slot_first & (slot_track == 2'd0);

    always_ff @(posedge clk) begin
        if (slot_start) begin
            forward_track         <= slot_track;
            forward_window        <= slot_window;
            forward_steps         <= slot_fwd_steps;
            forward_last          <= slot_fwd_last;
            forward_acq_steps     <= slot_acq_steps;
            forward_acq_last      <= slot_acq_last;
            forward_bank          <= slot_track[0];
            forward_has_steps     <= slot_fwd_steps != 7'd0;
            forward_enable        <= (slot_fwd_steps != 7'd0) & (set_take ? match_valid : set_configured);
        end
    end

    always_ff @(posedge clk) begin
        if (slot_start && set_take) begin
            set_configured        <= match_valid;
            forward_length        <= match_length;
            forward_last_position <= match_length - 8'd1;
            forward_pattern       <= match_pattern;
            forward_offset        <= match_offset;
        end
    end

    logic [7:0] forward_position;
    logic       forward_codeword_end;

    // The position counter and the forward array load their start values in
    // the descriptor cycle, which can be the last step of the previous slot.
    codeword_position #(
        .DOWN (1'b0)
    ) u_forward_position (
        .clk            (clk),
        .load           (slot_start),
        .advance        (running),
        .start_position (start_position),
        .last_position  (forward_last_position),
        .pattern        (forward_pattern),
        .position       (forward_position),
        .next_position  (forward_next_position),
        .group_high     (forward_group_high),
        .codeword_end   (forward_codeword_end)
    );

    assign forward_load     = slot_start;
    assign forward_identity = ~running | ({1'b0, step} >= forward_steps);
    assign forward_end      = forward_codeword_end
                            | (forward_last & ({1'b0, step} == forward_steps - 7'd1));

    assign write_enable  = running & forward_has_steps;
    assign write_bank    = forward_bank;
    assign write_address = step;

    // ========================================================================
    // Finished forward window
    // ========================================================================

    logic [1:0]  done_track;
    logic [7:0]  done_window;
    logic [6:0]  done_steps;
    logic        done_last;
    logic        done_bank;
    logic        done_has_steps;
    logic        done_enable;
    logic [7:0]  done_last_position;
    logic [15:0] done_pattern;
    logic [7:0]  done_position;

    always_ff @(posedge clk) begin
        if (rst) begin
            done_has_steps <= 1'b0;
            done_enable    <= 1'b0;
        end else if (running && step == 6'd63) begin
            done_has_steps <= forward_has_steps;
            done_enable    <= forward_enable;
        end
    end

    always_ff @(posedge clk) begin
        if (running && step == 6'd63) begin
            done_track         <= forward_track;
            done_window        <= forward_window;
            done_steps         <= forward_steps;
            done_last          <= forward_last;
            done_bank          <= forward_bank;
            done_last_position <= forward_last_position;
            done_pattern       <= forward_pattern;
            done_position      <= forward_position;
        end
    end

    assign save       = running & forward_has_steps & (step == 6'd63);
    assign save_track = forward_track;

    // The previous window is read back in the same slot offsets as it was
    // written, in reverse order
    assign read_enable  = running & done_has_steps;
    assign read_bank    = done_bank;
    assign read_address = ~step;

    // ========================================================================
    // One cycle after the forward step
    // ========================================================================

    logic       first_running;
    logic [5:0] first_step;

    always_ff @(posedge clk) begin
        if (rst) begin
            first_running <= 1'b0;
            push          <= 1'b0;
        end else begin
            first_running <= running;
            push          <= running & forward_has_steps;
        end
        first_step <= step;
        push_bank  <= forward_bank;
        push_first <= step == 6'd0;
    end

    // ------------------------------------------------------------------------
    // Acquisition and backward contexts
    // ------------------------------------------------------------------------

    logic        capture;
    logic [8:0]  acquisition_sum;
    logic [8:0]  acquisition_wrapped;
    logic [7:0]  acquisition_start;

    assign capture             = first_running & (first_step == 6'd0);
    assign acquisition_sum     = {1'b0, held_position} + {1'b0, forward_offset};
    assign acquisition_wrapped = acquisition_sum - {1'b0, forward_length};
    assign acquisition_start   = acquisition_wrapped[8] ? acquisition_sum[7:0] : acquisition_wrapped[7:0];

    logic [6:0]  acquisition_steps;
    logic        acquisition_last;
    logic [7:0]  acquisition_last_position;
    logic [15:0] acquisition_pattern;

    logic [1:0]  backward_track;
    logic [7:0]  backward_window;
    logic [6:0]  backward_steps;
    logic        backward_last;
    logic        backward_enable;
    logic [7:0]  backward_last_position;
    logic [15:0] backward_pattern;

    always_ff @(posedge clk) begin
        if (rst) begin
            backward_enable <= 1'b0;
        end else if (capture) begin
            backward_enable <= done_enable;
        end
    end

    always_ff @(posedge clk) begin
        if (capture) begin
            acquisition_steps          <= forward_acq_steps;
            acquisition_last           <= forward_acq_last;
            acquisition_last_position  <= forward_last_position;
            acquisition_pattern        <= forward_pattern;
            backward_track             <= done_track;
            backward_window            <= done_window;
            backward_steps             <= done_steps;
            backward_last              <= done_last;
            backward_last_position     <= done_last_position;
            backward_pattern           <= done_pattern;
        end
    end

    // ========================================================================
    // Acquisition and backward steps
    // ========================================================================

    logic       second_running;
    logic [5:0] second_step;
    logic [6:0] reverse_step;

    always_ff @(posedge clk) begin
        if (rst) begin
            second_running <= 1'b0;
        end else begin
            second_running <= first_running;
        end
        second_step <= first_step;
    end

    assign reverse_step = {1'b0, ~second_step};

    logic acquisition_codeword_end;
    logic backward_codeword_end;

    /* verilator lint_off PINCONNECTEMPTY */
    codeword_position #(
        .DOWN (1'b1)
    ) u_acquisition_position (
        .clk            (clk),
        .load           (capture),
        .advance        (second_running),
        .start_position (acquisition_start),
        .last_position  (acquisition_last_position),
        .pattern        (acquisition_pattern),
        .position       (),
        .next_position  (),
        .group_high     (acquisition_group_high),
        .codeword_end   (acquisition_codeword_end)
    );

    codeword_position #(
        .DOWN (1'b1)
    ) u_backward_position (
        .clk            (clk),
        .load           (capture),
        .advance        (second_running),
        .start_position (done_position),
        .last_position  (backward_last_position),
        .pattern        (backward_pattern),
        .position       (backward_position),
        .next_position  (),
        .group_high     (backward_group_high),
        .codeword_end   (backward_codeword_end)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign acquisition_load     = capture;
    assign acquisition_identity = ~second_running | (reverse_step >= acquisition_steps);
    assign acquisition_end      = acquisition_codeword_end
                                | (acquisition_last & (reverse_step == acquisition_steps - 7'd1));

    assign backward_load     = acquisition_load;
    assign backward_identity = ~second_running | (reverse_step >= backward_steps);
    assign backward_end      = backward_codeword_end
                             | (backward_last & (reverse_step == backward_steps - 7'd1));
    assign backward_boundary = done_last;

    assign output_valid  = ~backward_identity & backward_enable;
    assign output_track  = backward_track;
    assign output_window = backward_window;

endmodule
