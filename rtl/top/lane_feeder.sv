// ============================================================================
// lane_feeder.sv    detector lane input, marker handling and buffer writes
// ============================================================================

module lane_feeder #(
    parameter bit PACKET_LANE = 1'b0
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            scan_en,

    input  logic            det_valid,
    input  logic [5:0]      det_llr,
    input  logic            armed,
    output logic            marker_seen,
    input  logic [3:0]      free_window,

    output logic            write_enable,
    output logic [6:0]      write_address,
    output logic [63:0]     write_data,
    output logic [63:0]     write_mask,

    output logic [3:0]      write_window,
    output logic [5:0]      write_step,
    output logic [1:0]      write_track,
    output logic [4:0]      window_last,
    output logic [4:0][8:0] window_count,
    output logic [4:0][9:0] window_set,

    output logic            cfg_valid,
    output logic [5:0]      cfg_data,
    output logic [9:0]      cfg_set,
    output logic [9:0]      packet_ready
);

    localparam logic [5:0]  MARKER         = 6'b100000;
    localparam logic [10:0] MARKER_SPACING = 11'd1024;
    localparam int          BAYS           = 5;
    localparam int          PAYLOAD        = 5;
    localparam int          PACKET_DELAY   = 20;

    // ========================================================================
    // Input register
    // ========================================================================

    logic       in_valid;
    logic [5:0] in_llr;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= det_valid;
        end
        in_llr <= det_llr;
    end

    // ========================================================================
    // Symbol classes
    // ========================================================================

    logic            synced;
    logic            dropping;
    logic            has_data;
    logic [9:0]      set_count;
    logic [9:0]      next_set_count;
    logic [2:0]      payload_left;
    logic            early_packet;
    logic [10:0]     since_marker;
    logic [2:0]      write_bay;
    logic [4:0]      write_word;
    logic [3:0]      write_field;

    logic            marker_code;
    logic            in_payload;
    logic            payload_symbol;
    logic            marker;
    logic            early;
    logic            data_symbol;
    logic            window_opening;
    logic [3:0]      window_distance;
    logic            bay_free;
    logic            overflow;
    logic            set_end;

    assign marker_code    = in_valid && in_llr == MARKER;
    assign marker_seen    = marker_code;
    assign in_payload     = PACKET_LANE && payload_left != 3'd0;
    assign payload_symbol = in_valid && in_payload;
    assign marker         = marker_code && !in_payload && armed;
    assign early          = PACKET_LANE && since_marker < MARKER_SPACING;
    assign data_symbol    = in_valid && !marker_code && !in_payload && synced && !dropping;
    assign next_set_count = synced ? set_count + 10'd1 : 10'd0;

    // A window may open only once the scheduler has freed the bay that it
    // reuses. Otherwise the rest of the data set is dropped.
    assign window_opening  = write_step == 6'd0 && write_track == 2'd0;
    assign window_distance = write_window - free_window;
    assign bay_free        = window_distance < 4'(BAYS);
    assign overflow        = data_symbol && window_opening && !bay_free;
    assign write_enable    = data_symbol && !overflow;
    assign set_end         = (marker && synced) || overflow;

    // ========================================================================
    // Buffer write
    // ========================================================================

    assign write_address = {write_track, write_word};
    assign write_data    = {4'b0000, {10{in_llr}}};

    always_comb begin
        write_mask = '0;
        for (int field = 0; field < 10; field++) begin
            write_mask[6*field +: 6] = {6{write_field == 4'(field)}};
        end
    end

    // ========================================================================
    // Writer position
    // ========================================================================

    // Window a lies in bay a mod 5 of every track region. The four tracks
    // share one step position.
    logic [2:0] next_bay;
    logic [2:0] previous_bay;
    logic [4:0] jump_word;
    logic [3:0] jump_field;

    assign next_bay     = write_bay == 3'd4 ? 3'd0 : write_bay + 3'd1;
    assign previous_bay = write_bay == 3'd0 ? 3'd4 : write_bay - 3'd1;

    // Only the start of the next bay is needed here
    /* verilator lint_off PINCONNECTEMPTY */
    bay_layout u_jump_layout (
        .bay         (next_bay),
        .first_word  (jump_word),
        .first_field (jump_field),
        .last_word   (),
        .last_field  (),
        .word_count  ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            synced    <= 1'b0;
            dropping  <= 1'b0;
            has_data  <= 1'b0;
            set_count <= 10'd0;
        end else begin
            if (marker) begin
                synced    <= 1'b1;
                dropping  <= 1'b0;
                set_count <= next_set_count;
            end else if (overflow) begin
                dropping <= 1'b1;
            end

            if (set_end) begin
                has_data <= 1'b0;
            end else if (write_enable) begin
                has_data <= 1'b1;
            end
        end
    end

    // At a data-set end the writer moves on to the next window, so that the
    // next data set starts on a window boundary.
    logic position_clk;

    clock_gate u_position_gate (
        .clk         (clk),
        .enable      (write_enable || (set_end && !window_opening) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
        if (!rst_n) begin
            write_window <= 4'd0;
            write_bay    <= 3'd0;
            write_step   <= 6'd0;
            write_track  <= 2'd0;
            write_word   <= 5'd0;
            write_field  <= 4'd0;
        end else if (!write_enable) begin
            write_window <= write_window + 4'd1;
            write_bay    <= next_bay;
            write_step   <= 6'd0;
            write_track  <= 2'd0;
            write_word   <= jump_word;
            write_field  <= jump_field;
        end else begin
            write_track <= write_track + 2'd1;
            if (write_track == 2'd3) begin
                write_step <= write_step + 6'd1;
                if (write_field == 4'd9) begin
                    write_field <= 4'd0;
                    write_word  <= write_word + 5'd1;
                end else begin
                    write_field <= write_field + 4'd1;
                end
                if (write_step == 6'd63) begin
                    write_window <= write_window + 4'd1;
                    write_bay    <= next_bay;
                end
            end
        end
    end

    // ========================================================================
    // Window records
    // ========================================================================

    // The scheduler reads a record only once the writer has been in its
    // window, so the records need no reset.
    logic [4:0] record_end;

    always_comb begin
        record_end = '0;
        if (set_end && !window_opening) begin
            record_end[write_bay] = 1'b1;
        end else if (set_end && has_data) begin
            record_end[previous_bay] = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        for (int bay = 0; bay < BAYS; bay++) begin
            if (record_end[bay]) begin
                window_last[bay] <= 1'b1;
            end else if (write_enable && window_opening && write_bay == 3'(bay)) begin
                window_last[bay] <= 1'b0;
                window_set[bay]  <= set_count;
            end
        end
    end

    for (genvar bay = 0; bay < BAYS; bay++) begin : g_record
        logic       count_clk;
        logic [8:0] count;

        clock_gate u_count_gate (
            .clk         (clk),
            .enable      (record_end[bay] || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (count_clk)
        );

        always_ff @(posedge count_clk) begin
            count <= window_opening ? 9'd256 : {1'b0, write_step, write_track};
        end

        assign window_count[bay] = count;
    end

    // ========================================================================
    // Configuration packet
    // ========================================================================

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            payload_left <= 3'd0;
            early_packet <= 1'b0;
            since_marker <= MARKER_SPACING;
            cfg_valid    <= 1'b0;
        end else begin
            if (marker && PACKET_LANE) begin
                payload_left <= 3'(PAYLOAD);
                early_packet <= early;
            end else if (payload_symbol) begin
                payload_left <= payload_left - 3'd1;
            end

            if (marker) begin
                since_marker <= 11'd1;
            end else if (since_marker != MARKER_SPACING) begin
                since_marker <= since_marker + 11'd1;
            end

            cfg_valid <= PACKET_LANE && (marker || payload_symbol);
        end
    end

    // The packet of an early marker is sent with bit 5 set in every payload
    // symbol, so each tile drops it as malformed. The data set count goes
    // with every symbol, so each tile tags its banks with it.
    always_ff @(posedge clk) begin
        cfg_data <= {in_llr[5] | early_packet, in_llr[4:0]};
        cfg_set  <= marker ? next_set_count : set_count;
    end

    // ========================================================================
    // Packet delivery
    // ========================================================================

    // The count of the last packet that every tile has had for at least 16
    // edges before a slot that the scheduler starts on it can be sampled.
    // The last payload symbol reaches tile t one edge a tile after tile 0,
    // and the count crosses to each scheduler through two more registers.
    logic [PACKET_DELAY-1:0] packet_line;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            packet_line  <= '0;
            packet_ready <= '1;
        end else begin
            packet_line <= {packet_line[PACKET_DELAY-2:0], PACKET_LANE && payload_symbol && payload_left == 3'd1};
            if (packet_line[PACKET_DELAY-1]) begin
                packet_ready <= packet_ready + 10'd1;
            end
        end
    end

endmodule
