// ============================================================================
// slot_scheduler.sv    slot order, start rule and descriptors of one lane
// ============================================================================

module slot_scheduler (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    input  logic [3:0]      write_window,
    input  logic [5:0]      write_step,
    input  logic [1:0]      write_track,
    input  logic            write_enable,
    input  logic [4:0]      window_last,
    input  logic [4:0][8:0] window_count,
    input  logic [4:0][9:0] window_set,
    output logic [3:0]      free_window,
    input  logic [9:0]      packet_ready,

    input  logic            fwd_ready,
    input  logic            acq_ready,
    input  logic            bwd_ready,
    output logic            stream_run,
    output logic            stream_last,
    output logic            fwd_active,
    output logic [2:0]      fwd_bay,
    output logic            acq_active,
    output logic [2:0]      acq_bay,
    output logic            bwd_active,
    output logic [2:0]      bwd_bay,

    output logic            slot_start,
    output logic [1:0]      slot_track,
    output logic [7:0]      slot_window,
    output logic [9:0]      slot_set,
    output logic            slot_first,
    output logic [6:0]      slot_fwd_steps,
    output logic            slot_fwd_last,
    output logic [6:0]      slot_acq_steps,
    output logic            slot_acq_last
);

    // Real steps of a track in a window that holds count symbols, where a
    // partial window holds {steps, tracks} and a full one 256
    function automatic logic [6:0] track_steps(input logic [8:0] count, input logic [1:0] track);
        return count[8] ? 7'd64 : {1'b0, count[7:2]} + {6'd0, track < count[1:0]};
    endfunction

    // ========================================================================
    // Next slot
    // ========================================================================

    logic [3:0] next_window;
    logic [2:0] next_bay;
    logic [1:0] next_track;
    logic [7:0] next_number;
    logic       next_first;
    logic       next_flush;
    logic [3:0] previous_fwd_window;
    logic [2:0] previous_fwd_bay;
    logic       running;
    logic [5:0] step;

    logic [2:0] after_bay;
    logic [2:0] later_bay;
    logic [3:0] distance_a;
    logic [3:0] distance_b;
    logic [3:0] distance_closing;
    logic       writer_moved;
    logic       written_a;
    logic       written_b;
    logic       written_c;
    logic       last_a;
    logic       last_b;
    logic       last_c;
    logic       closed;
    logic       closing_now;
    logic       data_ready;
    logic       bwd_needed;
    logic       streams_ready;
    logic       slot_free;
    logic       packet_wait;
    logic       start;

    assign after_bay        = next_bay == 3'd4 ? 3'd0 : next_bay + 3'd1;
    assign later_bay        = after_bay == 3'd4 ? 3'd0 : after_bay + 3'd1;
    assign writer_moved     = write_step != 6'd0 || write_track != 2'd0;
    assign distance_a       = write_window - next_window;
    assign distance_b       = write_window - next_window - 4'd1;
    assign distance_closing = write_window - next_window - 4'd2;

    // The writer is never more than five windows ahead, so a distance of 8
    // to 15 means it is behind.
    assign written_a = (distance_a != 4'd0 && !distance_a[3]) || (distance_a == 4'd0 && writer_moved);
    assign written_b = (distance_b != 4'd0 && !distance_b[3]) || (distance_b == 4'd0 && writer_moved);
    assign written_c = (distance_closing != 4'd0 && !distance_closing[3]) || (distance_closing == 4'd0 && writer_moved);
    assign last_a    = window_last[next_bay];
    assign last_b    = written_b && window_last[after_bay];
    assign last_c    = written_c && window_last[later_bay];

    // Window n+1 of track k is closed once the track has a step in window
    // n+2, or its data set has ended. Only then is slot_acq_last known.
    assign closed      = (distance_closing != 4'd0 && !distance_closing[3])
                      || (distance_closing == 4'd0 && (write_step != 6'd0 || write_track > next_track));
    assign closing_now = write_enable && distance_closing == 4'd0 && write_step == 6'd0
                      && write_track == next_track;

    assign data_ready    = next_flush || (written_a && (last_a || last_b || closed || closing_now));
    assign bwd_needed    = next_flush || !next_first || next_track != 2'd0;
    assign streams_ready = (next_flush || (fwd_ready && acq_ready)) && (!bwd_needed || bwd_ready);
    assign slot_free     = !slot_start && (!running || step >= 6'd62);
    assign start         = slot_free && data_ready && streams_ready && !packet_wait;

    // ========================================================================
    // Packet wait
    // ========================================================================

    // The first slot of a data set waits until lane 0's packet for it has
    // reached every tile, which a data set ended at once by an early marker
    // can outrun. Counts 1 to 511 ahead of the last delivered packet are
    // taken as not yet sent, the rest as sent. A first slot starts less
    // than 1,800 cycles after the lane 0 marker that ends its data set (the
    // skew, and four slots and a flush slot for each of the five buffer
    // windows), and 512 markers take at least 3,072 cycles, so however many
    // packets follow a data set's own, it never looks unsent. The wait is registered:
    // the slot order only changes at a start, and a window's record is
    // written cycles before its slot can be ready.
    logic [9:0] delivered;
    logic [9:0] packet_ahead;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            delivered <= '1;
        end else begin
            delivered <= packet_ready;
        end
    end

    assign packet_ahead = window_set[next_bay] - delivered;

    always_ff @(posedge clk) begin
        packet_wait <= !next_flush && next_first && next_track == 2'd0
                    && packet_ahead != 10'd0 && !packet_ahead[9];
    end

    // ========================================================================
    // Descriptor
    // ========================================================================

    logic [6:0] fwd_steps;
    logic [6:0] acq_steps;
    logic       acq_last;

    assign fwd_steps = last_a ? track_steps(window_count[next_bay], next_track) : 7'd64;
    assign acq_steps = last_a ? 7'd0 : last_b ? track_steps(window_count[after_bay], next_track) : 7'd64;

    // Window n+1 is also the track's last when the data set's last window
    // holds no step of this track.
    assign acq_last = acq_steps != 7'd0
                   && (last_b || (last_c && track_steps(window_count[later_bay], next_track) == 7'd0));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_start <= 1'b0;
        end else begin
            slot_start <= start;
        end
    end

    // Descriptor and slot order change only when a slot starts
    logic start_clk;

    clock_gate u_start_gate (
        .clk         (clk),
        .enable      (start || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (start_clk)
    );

    // The flush slot has no forward or acquisition window. Its track 0 keeps
    // the tile's banks alternating after track 3.
    always_ff @(posedge start_clk) begin
        slot_track     <= next_flush ? 2'd0 : next_track;
        slot_window    <= next_flush ? next_number + 8'd1 : next_number;
        slot_set       <= window_set[next_bay];
        slot_first     <= !next_flush && next_first;
        slot_fwd_steps <= next_flush ? 7'd0 : fwd_steps;
        slot_fwd_last  <= !next_flush && fwd_steps != 7'd0 && acq_steps == 7'd0;
        slot_acq_steps <= next_flush ? 7'd0 : acq_steps;
        slot_acq_last  <= !next_flush && acq_last;
        fwd_active     <= !next_flush;
        fwd_bay        <= next_bay;
        acq_active     <= !next_flush;
        acq_bay        <= after_bay;
        bwd_active     <= bwd_needed;
        bwd_bay        <= previous_fwd_bay;
    end

    // ========================================================================
    // Slot order
    // ========================================================================

    // The window number wraps at 256 and only tags the outputs. A data set's
    // first window is marked by a flag of its own, because a long data set
    // has windows 256, 512 and so on, which must not restart the recursion.

    always_ff @(posedge start_clk) begin
        if (!rst_n) begin
            next_window         <= 4'd0;
            next_bay            <= 3'd0;
            next_track          <= 2'd0;
            next_number         <= 8'd0;
            next_first          <= 1'b1;
            next_flush          <= 1'b0;
            previous_fwd_window <= 4'd0;
            previous_fwd_bay    <= 3'd0;
            free_window         <= 4'd0;
        end else begin
            if (next_flush) begin
                next_flush  <= 1'b0;
                next_window <= next_window + 4'd1;
                next_bay    <= after_bay;
                next_track  <= 2'd0;
                next_number <= 8'd0;
                next_first  <= 1'b1;
            end else if (next_track == 2'd3) begin
                if (last_a) begin
                    next_flush <= 1'b1;
                end else begin
                    next_window <= next_window + 4'd1;
                    next_bay    <= after_bay;
                    next_track  <= 2'd0;
                    next_number <= next_number + 8'd1;
                    next_first  <= 1'b0;
                end
            end else begin
                next_track <= next_track + 2'd1;
            end

            // Windows before the previous slot's forward window have had
            // their backward pass once this slot starts.
            previous_fwd_window <= next_flush ? next_window + 4'd1 : next_window;
            previous_fwd_bay    <= next_bay;
            free_window         <= previous_fwd_window;
        end
    end

    // ========================================================================
    // Stream steps
    // ========================================================================

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            step    <= 6'd0;
        end else if (slot_start) begin
            running <= 1'b1;
            step    <= 6'd0;
        end else if (running) begin
            running <= step != 6'd63;
            step    <= step + 6'd1;
        end
    end

    assign stream_run  = running;
    assign stream_last = step == 6'd63;

endmodule
