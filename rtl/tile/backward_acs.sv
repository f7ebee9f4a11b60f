// ============================================================================
// backward_acs.sv    backward ACS array for acquisition and backward passes
// ============================================================================

module backward_acs #(
    parameter int SM_WIDTH = 8
) (
    input  logic                   clk,
    input  logic                   test_enable,
    input  logic                   load,
    input  logic                   identity,
    input  logic                   end_flag,
    input  logic                   group_high,
    input  logic [SM_WIDTH-1:0]    branch,
    input  logic [32*SM_WIDTH-1:0] start_metric,
    input  logic [31:0]            start_mask,
    output logic [32*SM_WIDTH-1:0] step_metric,
    output logic [31:0]            step_mask,
    output logic [32*SM_WIDTH-1:0] end_metric,
    output logic [31:0]            end_mask
);

    localparam logic [31:0] END_KEEP = 32'h1111_1111;

    logic [31:0][SM_WIDTH-1:0] metric_now;
    logic [31:0][SM_WIDTH-1:0] metric_next;
    logic [31:0]               mask_now;
    logic [31:0]               mask_used;
    logic [31:0]               mask_next;

    assign mask_used = end_flag ? (mask_now & END_KEEP) : mask_now;

    // ------------------------------------------------------------------------
    // Compare and select
    // ------------------------------------------------------------------------

    logic [3:0][SM_WIDTH-1:0] reset_sum;
    logic [3:0]               reset_valid;

    assign reset_valid = mask_used[3:0];

    always_comb begin
        for (int q = 0; q < 4; q++) begin
            reset_sum[q] = metric_now[q] + branch;
        end
    end

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            logic [1:0]          source;
            logic [SM_WIDTH-1:0] entry;
            logic                entry_valid;

            source      = group_high ? 2'(p ^ 2) : 2'(p ^ 1);
            entry       = reset_sum[source];
            entry_valid = reset_valid[source];

            for (int r = 0; r < 7; r++) begin
                logic [SM_WIDTH-1:0] stay;
                logic [SM_WIDTH-1:0] difference;
                logic                stay_valid;
                logic                keep_stay;

                stay        = metric_now[4*(r+1)+p];
                stay_valid  = mask_used[4*(r+1)+p];
                difference  = stay - entry;
                keep_stay   = stay_valid & (~entry_valid | ~difference[SM_WIDTH-1]);

                metric_next[4*r+p] = keep_stay ? stay : entry;
                mask_next[4*r+p]   = stay_valid | entry_valid;
            end

            metric_next[28+p] = entry;
            mask_next[28+p]   = entry_valid;
        end

        if (identity) begin
            metric_next = metric_now;
            mask_next   = mask_now;
        end
    end

    // The start vector is loaded in the cycle before the first step, which
    // is also the last step of the previous window. Its result leaves on the
    // end outputs, where the acquisition result is handed over.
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
    assign step_mask   = mask_used;
    assign end_metric  = metric_next;
    assign end_mask    = mask_next;

endmodule
