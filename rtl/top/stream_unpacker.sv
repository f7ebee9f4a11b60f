// ============================================================================
// stream_unpacker.sv    one LLR stream from buffer words, with prefetch
// ============================================================================

module stream_unpacker #(
    parameter bit DESCENDING = 1'b0,
    parameter bit LOOKAHEAD  = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [3:0]  write_window,
    input  logic [5:0]  write_step,
    input  logic [1:0]  write_track,
    input  logic [4:0]  window_last,

    output logic        request,
    output logic [1:0]  occupancy,
    output logic [6:0]  fetch_address,
    input  logic        grant,
    input  logic [59:0] read_data_inverted,

    input  logic        slot_start,
    input  logic        window_active,
    input  logic [2:0]  window_bay,
    input  logic        stream_run,
    input  logic        stream_last,
    output logic        ready,
    output logic [5:0]  llr
);

    localparam int         DEPTH      = 3;
    localparam logic [4:0] START_WORD = DESCENDING ? (LOOKAHEAD ? 5'd12 : 5'd6) : 5'd0;
    localparam logic [3:0] WORD_END   = DESCENDING ? 4'd0 : 4'd9;
    localparam logic [3:0] WORD_START = DESCENDING ? 4'd9 : 4'd0;

    // A window is complete once the writer is past step 63 of its track.
    // The writer is never more than five windows ahead.
    function automatic logic complete(input logic [3:0] window, input logic [1:0] track);
        logic [3:0] distance;
        distance = write_window - window;
        return (distance != 4'd0 && !distance[3])
            || (distance == 4'd0 && write_step == 6'd63 && write_track > track);
    endfunction

    // ========================================================================
    // Fetch position
    // ========================================================================

    logic [3:0] fetch_window;
    logic [2:0] fetch_bay;
    logic [1:0] fetch_track;
    logic [4:0] fetch_word;
    logic [3:0] fetch_left;
    logic [1:0] filled;
    logic       pending;

    logic [2:0] previous_bay;
    logic [2:0] following_bay;
    logic [4:0] following_first_word;
    logic [4:0] following_last_word;
    logic [3:0] following_count;
    logic       permitted;

    assign previous_bay  = fetch_bay == 3'd0 ? 3'd4 : fetch_bay - 3'd1;
    assign following_bay = fetch_track != 2'd3 ? fetch_bay : fetch_bay == 3'd4 ? 3'd0 : fetch_bay + 3'd1;

    // Only the next window's first and last words are needed here
    /* verilator lint_off PINCONNECTEMPTY */
    bay_layout u_fetch_layout (
        .bay         (following_bay),
        .first_word  (following_first_word),
        .first_field (),
        .last_word   (following_last_word),
        .last_field  (),
        .word_count  (following_count)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // The acquisition window after a data set's last window is never used,
    // so it is fetched without waiting for data. This is always_comb rather
    // than an assign because complete() reads the writer's position, which
    // an assign's sensitivity does not include in every simulator.
    always_comb begin
        permitted = complete(fetch_window, fetch_track)
                 || (LOOKAHEAD && complete(fetch_window - 4'd1, fetch_track) && window_last[previous_bay]);
    end

    assign occupancy     = filled + {1'b0, pending};
    assign request       = permitted && occupancy < 2'(DEPTH);
    assign fetch_address = {fetch_track, fetch_word};

    logic fetch_clk;

    clock_gate u_fetch_gate (
        .clk         (clk),
        .enable      (grant || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (fetch_clk)
    );

    always_ff @(posedge fetch_clk) begin
        if (!rst_n) begin
            fetch_window <= LOOKAHEAD ? 4'd1 : 4'd0;
            fetch_bay    <= LOOKAHEAD ? 3'd1 : 3'd0;
            fetch_track  <= 2'd0;
            fetch_word   <= START_WORD;
            fetch_left   <= 4'd7;
        end else begin
            if (fetch_left == 4'd1) begin
                fetch_track <= fetch_track + 2'd1;
                fetch_bay   <= following_bay;
                fetch_word  <= DESCENDING ? following_last_word : following_first_word;
                fetch_left  <= following_count;
                if (fetch_track == 2'd3) begin
                    fetch_window <= fetch_window + 4'd1;
                end
            end else begin
                fetch_word <= DESCENDING ? fetch_word - 5'd1 : fetch_word + 5'd1;
                fetch_left <= fetch_left - 4'd1;
            end
        end
    end

    // ========================================================================
    // Word ring
    // ========================================================================

    logic [1:0]  write_index;
    logic [1:0]  read_index;
    logic        active;
    logic [3:0]  field;
    logic [3:0]  words_left;
    logic        consuming;
    logic        word_done;
    logic [59:0] stored [DEPTH];

    assign consuming = stream_run && active;
    assign word_done = consuming && (stream_last || field == WORD_END);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending     <= 1'b0;
            filled      <= 2'd0;
            write_index <= 2'd0;
            read_index  <= 2'd0;
        end else begin
            pending <= grant;
            filled  <= filled + {1'b0, pending} - {1'b0, word_done};
            if (pending) begin
                write_index <= write_index == 2'(DEPTH - 1) ? 2'd0 : write_index + 2'd1;
            end
            if (word_done) begin
                read_index <= read_index == 2'(DEPTH - 1) ? 2'd0 : read_index + 2'd1;
            end
        end
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic        entry_clk;
        logic [59:0] word;

        clock_gate u_gate (
            .clk         (clk),
            .enable      ((pending && write_index == 2'(entry)) || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word <= read_data_inverted;
        end

        assign stored[entry] = ~word;
    end

    // ========================================================================
    // Stream output
    // ========================================================================

    logic [3:0]  start_field;
    logic [3:0]  start_count;
    logic [3:0]  first_field;
    logic [3:0]  last_field;
    logic [59:0] current;

    /* verilator lint_off PINCONNECTEMPTY */
    bay_layout u_window_layout (
        .bay         (window_bay),
        .first_word  (),
        .first_field (first_field),
        .last_word   (),
        .last_field  (last_field),
        .word_count  (start_count)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign start_field = DESCENDING ? last_field : first_field;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active     <= 1'b0;
            field      <= 4'd0;
            words_left <= 4'd0;
        end else begin
            if (slot_start) begin
                active <= window_active;
            end else if (consuming && stream_last) begin
                active <= 1'b0;
            end

            if (slot_start && window_active) begin
                field      <= start_field;
                words_left <= start_count;
            end else if (word_done) begin
                field      <= WORD_START;
                words_left <= words_left - 4'd1;
            end else if (consuming) begin
                field <= DESCENDING ? field - 4'd1 : field + 4'd1;
            end
        end
    end

    // The next window's first word must be in the ring behind the words the
    // current window still needs.
    assign ready = {2'b00, occupancy} > words_left;

    assign current = read_index == 2'd2 ? stored[2] : read_index == 2'd1 ? stored[1] : stored[0];

    always_comb begin
        llr = current[5:0];
        for (int index = 1; index < 10; index++) begin
            if (field == 4'(index)) begin
                llr = current[6*index +: 6];
            end
        end
    end

endmodule
