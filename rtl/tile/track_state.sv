// ============================================================================
// track_state.sv    saved forward state of four tracks, start vector
// ============================================================================

module track_state #(
    parameter int SM_WIDTH = 8
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   test_enable,
    input  logic                   save,
    input  logic [1:0]             save_track,
    input  logic [32*SM_WIDTH-1:0] save_metric,
    input  logic [31:0]            save_mask,
    input  logic [7:0]             save_position,
    input  logic [27:0]            save_history,
    input  logic                   load,
    input  logic [1:0]             load_track,
    input  logic                   load_first,
    output logic [32*SM_WIDTH-1:0] start_metric,
    output logic [31:0]            start_mask,
    output logic [7:0]             start_position,
    output logic [7:0]             held_position,
    output logic [27:0]            held_history
);

    localparam int WORD = 32*SM_WIDTH + 32 + 8 + 28;

    // Data-set start: metrics 0, (r, 0) valid, position 0, and only (0, 0)
    // valid before the first step
    localparam logic [WORD-1:0] DATA_SET_START = {{(32*SM_WIDTH){1'b0}}, 32'h1111_1111, 8'd0, {7{4'b0001}}};

    // The registers below have no reset value. Their gates still open
    // during reset, which only rewrites contents that are never used.
    logic [WORD-1:0]      save_word;
    logic [3:0][WORD-1:0] saved;
    logic [WORD-1:0]      start;

    assign save_word = {save_metric, save_mask, save_position, save_history};

    // ------------------------------------------------------------------------
    // Per-track end state
    // ------------------------------------------------------------------------

    for (genvar k = 0; k < 4; k++) begin : gen_track
        logic            gated_clk;
        logic [WORD-1:0] word;

        clock_gate u_gate (
            .clk         (clk),
            .enable      ((save & (save_track == 2'(k))) | rst),
            .test_enable (test_enable),
            .gated_clk   (gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            word <= save_word;
        end

        assign saved[k] = word;
    end

    // ------------------------------------------------------------------------
    // Start of the next forward window
    // ------------------------------------------------------------------------

    logic [27:0] start_history;

    assign start = load_first ? DATA_SET_START : saved[load_track];

    assign {start_metric, start_mask, start_position, start_history} = start;

    // Position and history are used again two cycles into the window
    logic held_clk;

    clock_gate u_held_gate (
        .clk         (clk),
        .enable      (load | rst),
        .test_enable (test_enable),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk) begin
        held_position <= start_position;
        held_history  <= start_history;
    end

endmodule
