// ============================================================================
// packet_decoder.sv    configuration chain, packet parse and banks
// ============================================================================

module packet_decoder (
    input  logic            clk,
    input  logic            rst,
    input  logic            test_enable,
    input  logic            cfg_in_valid,
    input  logic [5:0]      cfg_in_data,
    input  logic [9:0]      cfg_in_set,
    output logic            cfg_out_valid,
    output logic [5:0]      cfg_out_data,
    output logic [9:0]      cfg_out_set,
    output logic [3:0]       bank_valid,
    output logic [3:0][9:0]  bank_set,
    output logic [3:0][7:0]  bank_length,
    output logic [3:0][15:0] bank_pattern,
    output logic [3:0][7:0]  bank_offset
);

    localparam logic [5:0] MARKER     = 6'b100000;
    localparam logic [7:0] MIN_LENGTH = 8'd16;
    localparam logic [7:0] ACQUIRE    = 8'd127;

    // ------------------------------------------------------------------------
    // Chain register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (rst) begin
            cfg_out_valid <= 1'b0;
        end else begin
            cfg_out_valid <= cfg_in_valid;
        end
        cfg_out_data <= cfg_in_data;
        cfg_out_set  <= cfg_in_set;
    end

    // ------------------------------------------------------------------------
    // Packet parse
    // ------------------------------------------------------------------------

    // Payload symbols are counted whatever their value, so a marker code
    // inside a payload is taken as a malformed payload symbol.
    logic        collecting;
    logic [2:0]  count;
    logic [19:0] payload;
    logic        malformed;
    logic [9:0]  packet_set;
    logic        complete;
    logic        accept;

    assign complete = collecting & cfg_out_valid & (count == 3'd4);
    assign accept   = complete & ~malformed & ~cfg_out_data[5]
                    & (payload[7:0] >= MIN_LENGTH);

    always_ff @(posedge clk) begin
        if (rst) begin
            collecting <= 1'b0;
        end else if (cfg_out_valid) begin
            if (!collecting) begin
                collecting <= cfg_out_data == MARKER;
            end else if (count == 3'd4) begin
                collecting <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (cfg_out_valid) begin
            if (!collecting) begin
                count      <= '0;
                malformed  <= 1'b0;
                packet_set <= cfg_out_set;
            end else begin
                count     <= count + 3'd1;
                malformed <= malformed | cfg_out_data[5];
                payload   <= {cfg_out_data[4:0], payload[19:5]};
            end
        end
    end

    // The fifth payload symbol is used straight from the chain register in
    // the cycle that completes the packet. It holds the top of the pattern
    // and the reserved bit.
    logic [7:0]  packet_length;
    logic [15:0] packet_pattern;

    assign packet_length  = payload[7:0];
    assign packet_pattern = {cfg_out_data[3:0], payload[19:8]};

    // ------------------------------------------------------------------------
    // Configuration banks
    // ------------------------------------------------------------------------

    // Each good packet takes the next of four banks in turn, with its data
    // set count as tag, and a data set's first slot looks for its tag.
    // Good packets come at least 1,024 cycles apart, so the fourth good
    // packet after a data set's own, the first that can rewrite its bank,
    // comes at least 3,072 cycles after the marker that ends the data set,
    // later than its first slot (specification, section 4). A dropped
    // packet writes no bank. Every packet clears a bank whose tag equals
    // its own count: that bank holds a data set 1,024 counts older, whose
    // first slot has long passed.
    logic [1:0] next_bank;

    always_ff @(posedge clk) begin
        if (rst) begin
            next_bank <= 2'd0;
        end else if (accept) begin
            next_bank <= next_bank + 2'd1;
        end
    end

    for (genvar b = 0; b < 4; b++) begin : gen_bank
        logic        write;
        logic        stale;
        logic        gated_clk;
        logic        valid_reg;
        logic [9:0]  set_reg;
        logic [7:0]  length_reg;
        logic [15:0] pattern_reg;
        logic [7:0]  offset_reg;

        assign write = accept & (next_bank == 2'(b));
        assign stale = complete & valid_reg & (set_reg == packet_set);

        always_ff @(posedge clk) begin
            if (rst) begin
                valid_reg <= 1'b0;
            end else if (write) begin
                valid_reg <= 1'b1;
            end else if (stale) begin
                valid_reg <= 1'b0;
            end
        end

        clock_gate u_gate (
            .clk         (clk),
            .enable      (write),
            .test_enable (test_enable),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            set_reg     <= packet_set;
            length_reg  <= packet_length;
            pattern_reg <= packet_pattern;
        end

        // 127 mod L, reduced by one subtract a cycle after each write. The
        // first slot that uses the bank comes at least 16 cycles later.
        always_ff @(posedge clk) begin
            if (write) begin
                offset_reg <= ACQUIRE;
            end else if (offset_reg >= length_reg) begin
                offset_reg <= offset_reg - length_reg;
            end
        end

        assign bank_valid[b]   = valid_reg;
        assign bank_set[b]     = set_reg;
        assign bank_length[b]  = length_reg;
        assign bank_pattern[b] = pattern_reg;
        assign bank_offset[b]  = offset_reg;
    end

endmodule
