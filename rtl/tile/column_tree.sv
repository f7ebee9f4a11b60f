// ============================================================================
// column_tree.sv    maximum of an eight-state balanced tree with masks
// ============================================================================

module column_tree #(
    parameter int SM_WIDTH = 8
) (
    input  logic [8*SM_WIDTH-1:0] metric,
    input  logic [7:0]            valid,
    output logic [SM_WIDTH-1:0]   maximum,
    output logic                  any_valid
);

    // The second level picks its compare from the four cross compares of
    // each half, as the full tree would compare the two first-level winners.
    // The third level is a plain compare and select.

    typedef logic [SM_WIDTH-1:0] metric_t;

    function automatic logic at_least(input metric_t a, input metric_t b);
        metric_t difference;
        difference = a - b;
        return ~difference[SM_WIDTH-1];
    endfunction

    logic [7:0][SM_WIDTH-1:0] value;

    assign value = metric;

    logic [3:0]    first_left;
    logic [3:0]    first_valid;
    logic [1:0]    second_left;
    logic [1:0]    second_valid;
    metric_t [1:0] second_value;
    logic          third_left;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            first_left[k]  = valid[2*k] & (~valid[2*k+1] | at_least(value[2*k], value[2*k+1]));
            first_valid[k] = valid[2*k] | valid[2*k+1];
        end

        for (int h = 0; h < 2; h++) begin
            logic cross_ahead;
            case ({first_left[2*h], first_left[2*h+1]})
                2'b11:   cross_ahead = at_least(value[4*h],   value[4*h+2]);
                2'b10:   cross_ahead = at_least(value[4*h],   value[4*h+3]);
                2'b01:   cross_ahead = at_least(value[4*h+1], value[4*h+2]);
                default: cross_ahead = at_least(value[4*h+1], value[4*h+3]);
            endcase
            second_left[h]  = first_valid[2*h] & (~first_valid[2*h+1] | cross_ahead);
            second_valid[h] = first_valid[2*h] | first_valid[2*h+1];
            if (second_left[h]) begin
                second_value[h] = first_left[2*h] ? value[4*h] : value[4*h+1];
            end else begin
                second_value[h] = first_left[2*h+1] ? value[4*h+2] : value[4*h+3];
            end
        end

        third_left = second_valid[0] & (~second_valid[1] | at_least(second_value[0], second_value[1]));
        maximum    = third_left ? second_value[0] : second_value[1];
        any_valid  = second_valid[0] | second_valid[1];
    end

endmodule
