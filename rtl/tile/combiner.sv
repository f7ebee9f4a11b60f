// ============================================================================
// combiner.sv    extrinsic LLR from forward and backward metrics
// ============================================================================

module combiner #(
    parameter int SM_WIDTH  = 8,
    parameter int TAG_WIDTH = 10
) (
    input  logic                   clk,
    input  logic                   test_enable,
    input  logic                   rst,
    input  logic [32*SM_WIDTH-1:0] backward_metric,
    input  logic [31:0]            backward_mask,
    input  logic                   group_high,
    input  logic                   step_valid,
    input  logic [TAG_WIDTH-1:0]   step_tag,
    input  logic [32*SM_WIDTH-1:0] forward_metric,
    input  logic [31:0]            forward_mask,
    input  logic [4:0]             reference_state,
    output logic                   out_valid,
    output logic [5:0]             out_llr,
    output logic [TAG_WIDTH-1:0]   out_tag
);

    localparam int KEY_WIDTH = SM_WIDTH + 2;
    localparam int SHIFT     = 10 - SM_WIDTH;
    localparam int LIMIT     = 31 >> SHIFT;

    typedef logic [SM_WIDTH-1:0]  metric_t;
    typedef logic [KEY_WIDTH-1:0] key_t;

    function automatic logic at_least(input metric_t a, input metric_t b);
        metric_t difference;
        difference = a - b;
        return ~difference[SM_WIDTH-1];
    endfunction

    // Keys are a masked flag above a full-width unsigned sum, so a masked
    // entry loses every plain compare against a valid one.
    function automatic key_t smaller(input key_t a, input key_t b);
        return (a <= b) ? a : b;
    endfunction

    function automatic key_t smallest(input key_t a, input key_t b, input key_t c, input key_t d);
        return smaller(smaller(a, b), smaller(c, d));
    endfunction

    // ========================================================================
    // Stage 1: backward vector
    // ========================================================================

    // A backward metric never rises with run length and validity in a
    // column is a prefix from run length 0, so entry (0, q) is the maximum
    // of column q and its mask bit the column's validity.
    logic [31:0][SM_WIDTH-1:0] backward_value;

    assign backward_value = backward_metric;

`ifndef SYNTHESIS
    // Column order, on steps that carry an output only, since the backward
    // arrays have no reset and hold unknown metrics for a slot after reset.
    // Before the first reset step_valid itself is a random start value.
    logic reset_seen = 1'b0;

    always @(posedge clk) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end
        if (reset_seen & ~rst & step_valid) begin
            for (int q = 0; q < 4; q++) begin
                for (int r = 1; r < 8; r++) begin
                    if (backward_mask[4*r+q] & ~backward_mask[4*r-4+q]) begin
                        $fatal(1, "combiner: backward state (%0d, %0d) is valid and (%0d, %0d) is masked",
                               r, q, r - 1, q);
                    end
                    if (backward_mask[4*r+q] & ~at_least(backward_value[q], backward_value[4*r+q])) begin
                        $fatal(1, "combiner: backward state (%0d, %0d) is ahead of (0, %0d)", r, q, q);
                    end
                end
            end
        end
    end
`endif

    logic [31:0][SM_WIDTH-1:0] first_backward;
    logic [31:0]               first_backward_mask;
    logic                      first_group;
    logic                      first_valid;
    logic [TAG_WIDTH-1:0]      first_tag;

    logic first_clk;

    clock_gate u_first_gate (
        .clk         (clk),
        .enable      (step_valid),
        .test_enable (test_enable),
        .gated_clk   (first_clk)
    );

    always_ff @(posedge first_clk) begin
        first_backward      <= backward_value;
        first_backward_mask <= backward_mask;
        first_group         <= group_high;
        first_tag           <= step_tag;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            first_valid <= 1'b0;
        end else begin
            first_valid <= step_valid;
        end
    end

    // ========================================================================
    // Stage 2: references and distances
    // ========================================================================

    // Backward reference, max2(max2(C0, C1), max2(C2, C3)) with the final
    // compare picked from the four cross compares
    logic          lower_left;
    logic          upper_left;
    logic          cross_ahead;
    logic          final_left;
    logic [3:0]    best_column;
    metric_t       backward_reference;
    metric_t [3:0] first_column;
    logic [3:0]    first_column_valid;

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            first_column[q]       = first_backward[q];
            first_column_valid[q] = first_backward_mask[q];
        end
        lower_left = first_column_valid[0]
                   & (~first_column_valid[1] | at_least(first_column[0], first_column[1]));
        upper_left = first_column_valid[2]
                   & (~first_column_valid[3] | at_least(first_column[2], first_column[3]));
        case ({lower_left, upper_left})
            2'b11:   cross_ahead = at_least(first_column[0], first_column[2]);
            2'b10:   cross_ahead = at_least(first_column[0], first_column[3]);
            2'b01:   cross_ahead = at_least(first_column[1], first_column[2]);
            default: cross_ahead = at_least(first_column[1], first_column[3]);
        endcase
        final_left = (first_column_valid[0] | first_column_valid[1])
                   & (~(first_column_valid[2] | first_column_valid[3]) | cross_ahead);
        best_column = {~final_left & ~upper_left, ~final_left & upper_left,
                       final_left & ~lower_left, final_left & lower_left};
        backward_reference = '0;
        for (int q = 0; q < 4; q++) begin
            backward_reference = backward_reference | ({SM_WIDTH{best_column[q]}} & first_column[q]);
        end
    end

    // Forward reference, read at the state found by the forward array
    logic [31:0][SM_WIDTH-1:0] forward_value;
    metric_t                   forward_reference;

    assign forward_value     = forward_metric;
    assign forward_reference = forward_value[reference_state];

    logic [31:0][SM_WIDTH-1:0] forward_distance;
    logic [31:0][SM_WIDTH-1:0] backward_distance;

    always_comb begin
        for (int s = 0; s < 32; s++) begin
            forward_distance[s]  = forward_reference - forward_value[s];
            backward_distance[s] = backward_reference - first_backward[s];
        end
    end

    logic [31:0][SM_WIDTH-1:0] second_forward;
    logic [31:0]               second_forward_mask;
    logic [31:0][SM_WIDTH-1:0] second_backward;
    logic [31:0]               second_backward_mask;
    logic                      second_group;
    logic                      second_valid;
    logic [TAG_WIDTH-1:0]      second_tag;

    logic second_clk;

    clock_gate u_second_gate (
        .clk         (clk),
        .enable      (first_valid),
        .test_enable (test_enable),
        .gated_clk   (second_clk)
    );

    always_ff @(posedge second_clk) begin
        second_forward       <= forward_distance;
        second_forward_mask  <= forward_mask;
        second_backward      <= backward_distance;
        second_backward_mask <= first_backward_mask;
        second_group         <= first_group;
        second_tag           <= first_tag;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            second_valid <= 1'b0;
        end else begin
            second_valid <= first_valid;
        end
    end

    // ========================================================================
    // Stage 3: transition sums and partial minima
    // ========================================================================

    // Bit-0 transitions (r, p) to (r+1, p), seven a column, in two groups
    key_t [7:0] zero_partial;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            key_t [6:0] zero_key;
            for (int r = 0; r < 7; r++) begin
                zero_key[r] = {~(second_forward_mask[4*r+p] & second_backward_mask[4*r+4+p]),
                               {1'b0, second_forward[4*r+p]} + {1'b0, second_backward[4*r+4+p]}};
            end
            zero_partial[2*p]   = smallest(zero_key[0], zero_key[1], zero_key[2], zero_key[3]);
            zero_partial[2*p+1] = smallest(zero_key[4], zero_key[5], zero_key[6], zero_key[6]);
        end
    end

    // Bit-1 transitions all end in (0, p XOR m), so the forward side is
    // reduced to one minimum a column before the backward distance is added
    key_t [3:0] one_column;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            key_t [7:0] source_key;
            for (int r = 0; r < 8; r++) begin
                source_key[r] = {~second_forward_mask[4*r+p], 1'b0, second_forward[4*r+p]};
            end
            one_column[p] = smaller(smallest(source_key[0], source_key[1], source_key[2], source_key[3]),
                                    smallest(source_key[4], source_key[5], source_key[6], source_key[7]));
        end
    end

    key_t [7:0]               third_zero;
    key_t [3:0]               third_one;
    logic [3:0][SM_WIDTH-1:0] third_entry;
    logic [3:0]               third_entry_valid;
    logic                     third_group;
    logic                     third_valid;
    logic [TAG_WIDTH-1:0]     third_tag;

    logic third_clk;

    clock_gate u_third_gate (
        .clk         (clk),
        .enable      (second_valid),
        .test_enable (test_enable),
        .gated_clk   (third_clk)
    );

    always_ff @(posedge third_clk) begin
        third_zero  <= zero_partial;
        third_one   <= one_column;
        third_group <= second_group;
        third_tag   <= second_tag;
        for (int q = 0; q < 4; q++) begin
            third_entry[q]       <= second_backward[q];
            third_entry_valid[q] <= second_backward_mask[q];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            third_valid <= 1'b0;
        end else begin
            third_valid <= second_valid;
        end
    end

    // ========================================================================
    // Stage 4: minima S0 and S1
    // ========================================================================

    key_t sum_zero;
    key_t sum_one;

    always_comb begin
        key_t [3:0] one_key;
        for (int p = 0; p < 4; p++) begin
            logic [1:0] destination;
            key_t       source;
            destination = third_group ? 2'(p ^ 2) : 2'(p ^ 1);
            source      = third_one[p];
            one_key[p]  = {source[KEY_WIDTH-1] | ~third_entry_valid[destination],
                           source[KEY_WIDTH-2:0] + {1'b0, third_entry[destination]}};
        end
        sum_zero = smaller(smallest(third_zero[0], third_zero[1], third_zero[2], third_zero[3]),
                           smallest(third_zero[4], third_zero[5], third_zero[6], third_zero[7]));
        sum_one  = smallest(one_key[0], one_key[1], one_key[2], one_key[3]);
    end

    key_t                 fourth_zero;
    key_t                 fourth_one;
    logic                 fourth_valid;
    logic [TAG_WIDTH-1:0] fourth_tag;

    logic fourth_clk;

    clock_gate u_fourth_gate (
        .clk         (clk),
        .enable      (third_valid),
        .test_enable (test_enable),
        .gated_clk   (fourth_clk)
    );

    always_ff @(posedge fourth_clk) begin
        fourth_zero <= sum_zero;
        fourth_one  <= sum_one;
        fourth_tag  <= third_tag;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fourth_valid <= 1'b0;
        end else begin
            fourth_valid <= third_valid;
        end
    end

    // ========================================================================
    // Stage 5: scaled difference and output register
    // ========================================================================

    localparam logic [5:0]           PLUS_FULL   = 6'd31;
    localparam logic [5:0]           MINUS_FULL  = 6'b100001;
    localparam logic [KEY_WIDTH-1:0] UPPER_LIMIT = KEY_WIDTH'(LIMIT);
    localparam logic [KEY_WIDTH-1:0] LOWER_LIMIT = KEY_WIDTH'(-LIMIT);

    logic       zero_masked;
    logic       one_masked;
    key_t       difference;
    logic [5:0] result;

    always_comb begin
        zero_masked = fourth_zero[KEY_WIDTH-1];
        one_masked  = fourth_one[KEY_WIDTH-1];
        difference  = {1'b0, fourth_zero[KEY_WIDTH-2:0]} - {1'b0, fourth_one[KEY_WIDTH-2:0]};
        if (zero_masked & one_masked) begin
            result = 6'd0;
        end else if (one_masked) begin
            result = MINUS_FULL;
        end else if (zero_masked) begin
            result = PLUS_FULL;
        end else if (~difference[KEY_WIDTH-1] & (difference > UPPER_LIMIT)) begin
            result = PLUS_FULL;
        end else if (difference[KEY_WIDTH-1] & (difference < LOWER_LIMIT)) begin
            result = MINUS_FULL;
        end else begin
            result = 6'(difference << SHIFT);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_llr   <= '0;
            out_tag   <= '0;
        end else begin
            out_valid <= fourth_valid;
            out_llr   <= fourth_valid ? result : 6'd0;
            out_tag   <= fourth_valid ? fourth_tag : '0;
        end
    end

endmodule
