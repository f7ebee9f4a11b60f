// ============================================================================
// forward_acs.sv    forward ACS array, one trellis step a cycle
// ============================================================================

module forward_acs #(
    parameter int SM_WIDTH = 8
) (
    input  logic                   clk,
    input  logic                   test_enable,
    input  logic                   load,
    input  logic                   identity,
    input  logic                   end_flag,
    input  logic                   group_high,
    input  logic [5:0]             llr,
    input  logic [32*SM_WIDTH-1:0] start_metric,
    input  logic [31:0]            start_mask,
    output logic [32*SM_WIDTH-1:0] step_metric,
    output logic [3:0]             step_bits,
    output logic [32*SM_WIDTH-1:0] end_metric,
    output logic [31:0]            end_mask,
    output logic [3:0]             history_bits,
    output logic [4:0]             reference_state
);

    localparam logic [31:0] END_KEEP = 32'h1111_1111;

    function automatic logic at_least(input logic [SM_WIDTH-1:0] a, input logic [SM_WIDTH-1:0] b);
        logic [SM_WIDTH-1:0] difference;
        difference = a - b;
        return ~difference[SM_WIDTH-1];
    endfunction

    logic [31:0][SM_WIDTH-1:0] metric_now;
    logic [31:0][SM_WIDTH-1:0] metric_next;
    logic [31:0][SM_WIDTH-1:0] sum;
    logic [31:0]               mask_now;
    logic [31:0]               mask_next;

    // ------------------------------------------------------------------------
    // Branch sums
    // ------------------------------------------------------------------------

    logic [SM_WIDTH-1:0] branch;

    branch_metric #(
        .SM_WIDTH (SM_WIDTH)
    ) u_branch (
        .llr    (llr),
        .branch (branch)
    );

    // Every state gets the branch metric before the trees, which takes the
    // add off the loop. The trees compare the plain metrics, whose order is
    // the same.
    always_comb begin
        for (int s = 0; s < 32; s++) begin
            sum[s] = metric_now[s] + branch;
        end
    end

    // ------------------------------------------------------------------------
    // Column trees
    // ------------------------------------------------------------------------

    logic [3:0][SM_WIDTH-1:0] column_sum;
    logic [3:0]               column_valid;
    logic [3:0][2:0]          column_run;

    for (genvar q = 0; q < 4; q++) begin : gen_column
        logic [7:0][SM_WIDTH-1:0] leaf_metric;
        logic [7:0]               leaf_valid;
        logic [7:0]               winner;

        for (genvar r = 0; r < 8; r++) begin : gen_leaf
            assign leaf_metric[r] = metric_now[4*r+q];
            assign leaf_valid[r]  = mask_now[4*r+q];
        end

        column_maximum #(
            .SM_WIDTH (SM_WIDTH)
        ) u_tree (
            .metric    (leaf_metric),
            .valid     (leaf_valid),
            .winner    (winner),
            .any_valid (column_valid[q])
        );

        always_comb begin
            column_sum[q] = '0;
            for (int r = 0; r < 8; r++) begin
                column_sum[q] = column_sum[q] | ({SM_WIDTH{winner[r]}} & sum[4*r+q]);
            end
        end

        assign column_run[q] = {|winner[7:4],
                                winner[2] | winner[3] | winner[6] | winner[7],
                                winner[1] | winner[3] | winner[5] | winner[7]};
    end

    // ------------------------------------------------------------------------
    // Update
    // ------------------------------------------------------------------------

    always_comb begin
        for (int s = 4; s < 32; s++) begin
            metric_next[s] = metric_now[s-4];
            mask_next[s]   = mask_now[s-4] & (END_KEEP[s] | ~end_flag);
        end
        for (int q = 0; q < 4; q++) begin
            metric_next[q] = group_high ? column_sum[q ^ 2] : column_sum[q ^ 1];
            mask_next[q]   = (group_high ? column_valid[q ^ 2] : column_valid[q ^ 1])
                           & (END_KEEP[q] | ~end_flag);
        end
        if (identity) begin
            metric_next = metric_now;
            mask_next   = mask_now;
        end
    end

    // The start vector of the next window is loaded in the same cycle as the
    // last step of the previous one, whose result leaves on the end outputs.
    // An identity step keeps the vector, so the vector registers are
    // clocked only on loads and real steps.
    logic vector_clk;

    clock_gate u_gate (
        .clk         (clk),
        .enable      (load | ~identity),
        .test_enable (test_enable),
        .gated_clk   (vector_clk)
    );

    always_ff @(posedge vector_clk) begin
        metric_now <= load ? start_metric : metric_next;
        mask_now   <= load ? start_mask   : mask_next;
    end

    assign step_metric = metric_now;
    assign step_bits   = mask_now[3:0];
    assign end_metric  = metric_next;
    assign end_mask    = mask_next;

    // ------------------------------------------------------------------------
    // Reference state, one cycle later
    // ------------------------------------------------------------------------

    logic [3:0][SM_WIDTH-1:0] maximum_sum;
    logic [3:0]               maximum_valid;
    logic [3:0][2:0]          maximum_run;

    always_ff @(posedge clk) begin
        history_bits  <= mask_now[3:0];
        maximum_sum   <= column_sum;
        maximum_valid <= column_valid;
        maximum_run   <= column_run;
    end

    // Column maxima of one vector are always within modulo range of each
    // other, and the branch metric shifts all four alike.
    logic                lower_left;
    logic                upper_left;
    logic                final_left;
    logic                lower_valid;
    logic                upper_valid;
    logic [SM_WIDTH-1:0] lower_sum;
    logic [SM_WIDTH-1:0] upper_sum;
    logic [1:0]          best_column;

    always_comb begin
        lower_left  = maximum_valid[0] & (~maximum_valid[1] | at_least(maximum_sum[0], maximum_sum[1]));
        upper_left  = maximum_valid[2] & (~maximum_valid[3] | at_least(maximum_sum[2], maximum_sum[3]));
        lower_valid = maximum_valid[0] | maximum_valid[1];
        upper_valid = maximum_valid[2] | maximum_valid[3];
        lower_sum   = lower_left ? maximum_sum[0] : maximum_sum[1];
        upper_sum   = upper_left ? maximum_sum[2] : maximum_sum[3];
        final_left  = lower_valid & (~upper_valid | at_least(lower_sum, upper_sum));
        best_column = final_left ? {1'b0, ~lower_left} : {1'b1, ~upper_left};
    end

    assign reference_state = {maximum_run[best_column], best_column};

endmodule
