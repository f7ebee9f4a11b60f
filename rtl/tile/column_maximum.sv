// ============================================================================
// column_maximum.sv    winner of an eight-state balanced max tree
// ============================================================================

module column_maximum #(
    parameter int SM_WIDTH = 8
) (
    input  logic [8*SM_WIDTH-1:0] metric,
    input  logic [7:0]            valid,
    output logic [7:0]            winner,
    output logic                  any_valid
);

    // All 28 pairs are compared at once and the decisions of the lower
    // levels select which compare each upper level uses. A selected compare
    // is always between the two subtree winners that the balanced tree
    // compares, so the modulo range of those pairs is never exceeded where
    // it matters. Unselected compares may be out of range and are ignored.

    typedef logic [SM_WIDTH-1:0] metric_t;

    function automatic logic at_least(input metric_t a, input metric_t b);
        metric_t difference;
        difference = a - b;
        return ~difference[SM_WIDTH-1];
    endfunction

    logic [7:0][SM_WIDTH-1:0] value;
    logic [63:0]              ahead;

    assign value = metric;

    // ------------------------------------------------------------------------
    // Pairwise modulo compares
    // ------------------------------------------------------------------------

    // Bit 8x+y is set when state x is at least state y, for x < y
    always_comb begin
        ahead = '0;
        for (int x = 0; x < 8; x++) begin
            for (int y = 0; y < 8; y++) begin
                if (y > x) begin
                    ahead[8*x+y] = at_least(value[x], value[y]);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Tree decisions
    // ------------------------------------------------------------------------

    logic [3:0] first_left;
    logic [3:0] first_valid;
    logic [7:0] first_winner;
    logic [1:0] second_ahead;
    logic [1:0] second_left;
    logic [1:0] second_valid;
    logic [7:0] second_winner;
    logic       third_ahead;
    logic       third_left;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            first_left[k]       = valid[2*k] & (~valid[2*k+1] | ahead[18*k+1]);
            first_valid[k]      = valid[2*k] | valid[2*k+1];
            first_winner[2*k]   = first_left[k];
            first_winner[2*k+1] = ~first_left[k];
        end

        for (int h = 0; h < 2; h++) begin
            second_ahead[h] = 1'b0;
            for (int i = 0; i < 2; i++) begin
                for (int j = 2; j < 4; j++) begin
                    second_ahead[h] = second_ahead[h]
                                    | (first_winner[4*h+i] & first_winner[4*h+j] & ahead[8*(4*h+i)+4*h+j]);
                end
            end
            second_left[h]  = first_valid[2*h] & (~first_valid[2*h+1] | second_ahead[h]);
            second_valid[h] = first_valid[2*h] | first_valid[2*h+1];
            for (int i = 0; i < 4; i++) begin
                second_winner[4*h+i] = first_winner[4*h+i]
                                     & (i < 2 ? second_left[h] : ~second_left[h]);
            end
        end

        third_ahead = 1'b0;
        for (int x = 0; x < 4; x++) begin
            for (int y = 4; y < 8; y++) begin
                third_ahead = third_ahead | (second_winner[x] & second_winner[y] & ahead[8*x+y]);
            end
        end
        third_left = second_valid[0] & (~second_valid[1] | third_ahead);

        for (int i = 0; i < 8; i++) begin
            winner[i] = second_winner[i] & (i < 4 ? third_left : ~third_left);
        end
        any_valid = second_valid[0] | second_valid[1];
    end

endmodule
