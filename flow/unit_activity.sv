// ============================================================================
// unit_activity.sv    register word changes against existing enables
// ============================================================================

module unit_activity_count #(
    parameter string NAME   = "",
    parameter string ENABLE = "",
    parameter int    WIDTH  = 1
) (
    input logic             clk,
    input logic [WIDTH-1:0] value,
    input logic             enable
);

    longint unsigned  cycles  = 0;
    longint unsigned  changed = 0;
    longint unsigned  enabled = 0;
    longint unsigned  outside = 0;
    longint           first   = -1;
    logic [WIDTH-1:0] last_value;
    logic             last_enable;
    logic             started = 1'b0;

    // The value seen at an edge was loaded at the edge before, so a change
    // is held against the enable seen one edge earlier.
    always @(posedge clk) begin
        if (started) begin
            cycles++;
            if (value != last_value) begin
                changed++;
                if (!last_enable) begin
                    if (outside == 0) begin
                        first = longint'(cycles);
                    end
                    outside++;
                end
            end
            if (enable) begin
                enabled++;
            end
        end
        last_value  <= value;
        last_enable <= enable;
        started     <= 1'b1;
    end

    final begin
        $display("UNIT_ACTIVITY %m %s %s %0d %0d %0d %0d %0d", NAME, ENABLE, cycles, changed, enabled, outside, first);
    end

endmodule

module unit_activity (
    input logic         clk,
    input logic [287:0] forward_word,
    input logic         forward_step,
    input logic [287:0] acquisition_word,
    input logic         acquisition_step,
    input logic [287:0] backward_word,
    input logic         backward_step,
    input logic [255:0] write_word,
    input logic         write_enable,
    input logic [255:0] read_word,
    input logic         read_step,
    input logic [255:0] first_backward,
    input logic [31:0]  first_column,
    input logic         step_valid,
    input logic [255:0] second_forward,
    input logic [255:0] second_backward,
    input logic         first_valid,
    input logic [79:0]  third_zero,
    input logic [35:0]  third_one,
    input logic         second_valid
);

    unit_activity_count #(.NAME("u_forward.metric_now"), .ENABLE("forward_load|~forward_identity"), .WIDTH(288))
        u_forward (.clk(clk), .value(forward_word), .enable(forward_step));

    unit_activity_count #(.NAME("u_acquisition.metric_now"), .ENABLE("acquisition_load|~acquisition_identity"), .WIDTH(288))
        u_acquisition (.clk(clk), .value(acquisition_word), .enable(acquisition_step));

    unit_activity_count #(.NAME("u_backward.metric_now"), .ENABLE("backward_load|~backward_identity"), .WIDTH(288))
        u_backward (.clk(clk), .value(backward_word), .enable(backward_step));

    unit_activity_count #(.NAME("fmem_wdata"), .ENABLE("write_enable"), .WIDTH(256))
        u_write (.clk(clk), .value(write_word), .enable(write_enable));

    unit_activity_count #(.NAME("stored_metric"), .ENABLE("u_control.second_running"), .WIDTH(256))
        u_read (.clk(clk), .value(read_word), .enable(read_step));

    unit_activity_count #(.NAME("u_combiner.first_backward"), .ENABLE("step_valid"), .WIDTH(256))
        u_first_backward (.clk(clk), .value(first_backward), .enable(step_valid));

    unit_activity_count #(.NAME("u_combiner.first_column"), .ENABLE("step_valid"), .WIDTH(32))
        u_first_column (.clk(clk), .value(first_column), .enable(step_valid));

    unit_activity_count #(.NAME("u_combiner.second_forward"), .ENABLE("u_combiner.first_valid"), .WIDTH(256))
        u_second_forward (.clk(clk), .value(second_forward), .enable(first_valid));

    unit_activity_count #(.NAME("u_combiner.second_backward"), .ENABLE("u_combiner.first_valid"), .WIDTH(256))
        u_second_backward (.clk(clk), .value(second_backward), .enable(first_valid));

    unit_activity_count #(.NAME("u_combiner.third_zero"), .ENABLE("u_combiner.second_valid"), .WIDTH(80))
        u_third_zero (.clk(clk), .value(third_zero), .enable(second_valid));

    unit_activity_count #(.NAME("u_combiner.third_one"), .ENABLE("u_combiner.second_valid"), .WIDTH(36))
        u_third_one (.clk(clk), .value(third_one), .enable(second_valid));

endmodule

bind siso_tile unit_activity u_unit_activity (
    .clk              (clk),
    .forward_word     ({u_forward.metric_now, u_forward.mask_now}),
    .forward_step     (forward_load | ~forward_identity),
    .acquisition_word ({u_acquisition.metric_now, u_acquisition.mask_now}),
    .acquisition_step (acquisition_load | ~acquisition_identity),
    .backward_word    ({u_backward.metric_now, u_backward.mask_now}),
    .backward_step    (backward_load | ~backward_identity),
    .write_word       (fmem_wdata),
    .write_enable     (write_enable),
    .read_word        (stored_metric),
    .read_step        (u_control.second_running),
    .first_backward   (u_combiner.first_backward),
    .first_column     (u_combiner.first_column),
    .step_valid       (output_valid),
    .second_forward   (u_combiner.second_forward),
    .second_backward  (u_combiner.second_backward),
    .first_valid      (u_combiner.first_valid),
    .third_zero       (u_combiner.third_zero),
    .third_one        (u_combiner.third_one),
    .second_valid     (u_combiner.second_valid)
);
