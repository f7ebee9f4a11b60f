// ============================================================================
// buffer_reader.sv    read port sharing of the three tile streams
// ============================================================================

module buffer_reader (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [3:0]  write_window,
    input  logic [5:0]  write_step,
    input  logic [1:0]  write_track,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [4:0]  window_last,

    output logic        read_enable,
    output logic [6:0]  read_address,
    input  logic [59:0] read_data,

    input  logic        slot_start,
    input  logic        stream_run,
    input  logic        stream_last,
    input  logic        fwd_active,
    input  logic [2:0]  fwd_bay,
    input  logic        acq_active,
    input  logic [2:0]  acq_bay,
    input  logic        bwd_active,
    input  logic [2:0]  bwd_bay,
    output logic        fwd_ready,
    output logic        acq_ready,
    output logic        bwd_ready,
    output logic [5:0]  fwd_llr,
    output logic [5:0]  acq_llr,
    output logic [5:0]  bwd_llr
);

    // Stream order also breaks ties in the arbiter
    localparam int ACQ     = 0;
    localparam int BWD     = 1;
    localparam int FWD     = 2;
    localparam int STREAMS = 3;

    logic [STREAMS-1:0]      request;
    logic [STREAMS-1:0]      grant;
    logic [STREAMS-1:0]      eligible;
    logic [STREAMS-1:0][1:0] occupancy;
    logic [STREAMS-1:0][6:0] fetch_address;
    logic [59:0]             read_data_inverted;

    // The rings store inverted words. The library flop has only an inverted
    // output, so the inverters sit here, once for the three rings.
    assign read_data_inverted = ~read_data;

    // ========================================================================
    // Streams
    // ========================================================================

    stream_unpacker #(
        .DESCENDING (1'b1),
        .LOOKAHEAD  (1'b1)
    ) u_acq (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .write_window       (write_window),
        .write_step         (write_step),
        .write_track        (write_track),
        .window_last        (window_last),
        .request            (request[ACQ]),
        .occupancy          (occupancy[ACQ]),
        .fetch_address      (fetch_address[ACQ]),
        .grant              (grant[ACQ]),
        .read_data_inverted (read_data_inverted),
        .slot_start         (slot_start),
        .window_active      (acq_active),
        .window_bay         (acq_bay),
        .stream_run         (stream_run),
        .stream_last        (stream_last),
        .ready              (acq_ready),
        .llr                (acq_llr)
    );

    stream_unpacker #(
        .DESCENDING (1'b1),
        .LOOKAHEAD  (1'b0)
    ) u_bwd (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .write_window       (write_window),
        .write_step         (write_step),
        .write_track        (write_track),
        .window_last        (window_last),
        .request            (request[BWD]),
        .occupancy          (occupancy[BWD]),
        .fetch_address      (fetch_address[BWD]),
        .grant              (grant[BWD]),
        .read_data_inverted (read_data_inverted),
        .slot_start         (slot_start),
        .window_active      (bwd_active),
        .window_bay         (bwd_bay),
        .stream_run         (stream_run),
        .stream_last        (stream_last),
        .ready              (bwd_ready),
        .llr                (bwd_llr)
    );

    stream_unpacker #(
        .DESCENDING (1'b0),
        .LOOKAHEAD  (1'b0)
    ) u_fwd (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .write_window       (write_window),
        .write_step         (write_step),
        .write_track        (write_track),
        .window_last        (window_last),
        .request            (request[FWD]),
        .occupancy          (occupancy[FWD]),
        .fetch_address      (fetch_address[FWD]),
        .grant              (grant[FWD]),
        .read_data_inverted (read_data_inverted),
        .slot_start         (slot_start),
        .window_active      (fwd_active),
        .window_bay         (fwd_bay),
        .stream_run         (stream_run),
        .stream_last        (stream_last),
        .ready              (fwd_ready),
        .llr                (fwd_llr)
    );

    // ========================================================================
    // Arbiter
    // ========================================================================

    // A read of the word being written in the same cycle waits a cycle. The
    // emptiest ring goes first.
    always_comb begin
        for (int stream = 0; stream < STREAMS; stream++) begin
            eligible[stream] = request[stream] && !(write_enable && fetch_address[stream] == write_address);
        end

        grant = '0;
        for (int level = 2; level >= 0; level--) begin
            for (int stream = STREAMS - 1; stream >= 0; stream--) begin
                if (eligible[stream] && occupancy[stream] == 2'(level)) begin
                    grant         = '0;
                    grant[stream] = 1'b1;
                end
            end
        end
    end

    always_comb begin
        read_address = '0;
        for (int stream = 0; stream < STREAMS; stream++) begin
            read_address |= grant[stream] ? fetch_address[stream] : 7'd0;
        end
    end

    assign read_enable = |grant;

endmodule
