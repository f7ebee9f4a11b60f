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

module unit_gate_activity (
    input logic         clk,
    input logic [287:0] forward_word,
    input logic         forward_enable,
    input logic [287:0] acquisition_word,
    input logic         acquisition_enable,
    input logic [287:0] backward_word,
    input logic         backward_enable,
    input logic [255:0] stored_word,
    input logic         stored_enable,
    input logic [255:0] first_word,
    input logic         first_enable,
    input logic [511:0] second_word,
    input logic         second_enable,
    input logic [119:0] third_word,
    input logic         third_enable,
    input logic [19:0]  fourth_word,
    input logic         fourth_enable
);

    unit_activity_count #(.NAME("u_forward.u_gate"), .ENABLE("forward_load|~forward_identity"), .WIDTH(288))
        u_forward (.clk(clk), .value(forward_word), .enable(forward_enable));

    unit_activity_count #(.NAME("u_acquisition.u_gate"), .ENABLE("acquisition_load|~acquisition_identity"), .WIDTH(288))
        u_acquisition (.clk(clk), .value(acquisition_word), .enable(acquisition_enable));

    unit_activity_count #(.NAME("u_backward.u_gate"), .ENABLE("backward_load|~backward_identity"), .WIDTH(288))
        u_backward (.clk(clk), .value(backward_word), .enable(backward_enable));

    unit_activity_count #(.NAME("u_stored_gate"), .ENABLE("output_valid"), .WIDTH(256))
        u_stored (.clk(clk), .value(stored_word), .enable(stored_enable));

    unit_activity_count #(.NAME("u_combiner.u_first_gate"), .ENABLE("step_valid"), .WIDTH(256))
        u_first (.clk(clk), .value(first_word), .enable(first_enable));

    unit_activity_count #(.NAME("u_combiner.u_second_gate"), .ENABLE("u_combiner.first_valid"), .WIDTH(512))
        u_second (.clk(clk), .value(second_word), .enable(second_enable));

    unit_activity_count #(.NAME("u_combiner.u_third_gate"), .ENABLE("u_combiner.second_valid"), .WIDTH(120))
        u_third (.clk(clk), .value(third_word), .enable(third_enable));

    unit_activity_count #(.NAME("u_combiner.u_fourth_gate"), .ENABLE("u_combiner.third_valid"), .WIDTH(20))
        u_fourth (.clk(clk), .value(fourth_word), .enable(fourth_enable));

endmodule

// Release 1.1 gates the vectors that 1.0.1 loads every cycle. Build the
// bench with GATED_VECTORS defined for 1.1, since the gate instances do not
// exist in 1.0.1 and the 1.0.1 groups are no longer free-running in 1.1.
`ifndef GATED_VECTORS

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

`else

bind siso_tile unit_gate_activity u_unit_activity (
    .clk                (clk),
    .forward_word       ({u_forward.metric_now, u_forward.mask_now}),
    .forward_enable     (u_forward.u_gate.enable),
    .acquisition_word   ({u_acquisition.metric_now, u_acquisition.mask_now}),
    .acquisition_enable (u_acquisition.u_gate.enable),
    .backward_word      ({u_backward.metric_now, u_backward.mask_now}),
    .backward_enable    (u_backward.u_gate.enable),
    .stored_word        (stored_metric),
    .stored_enable      (u_stored_gate.enable),
    .first_word         (u_combiner.first_backward),
    .first_enable       (u_combiner.u_first_gate.enable),
    .second_word        ({u_combiner.second_forward, u_combiner.second_backward}),
    .second_enable      (u_combiner.u_second_gate.enable),
    .third_word         ({u_combiner.third_zero, u_combiner.third_one}),
    .third_enable       (u_combiner.u_third_gate.enable),
    .fourth_word        ({u_combiner.fourth_zero, u_combiner.fourth_one}),
    .fourth_enable      (u_combiner.u_fourth_gate.enable)
);

`endif
