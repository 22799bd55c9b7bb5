// ==============================================================
// dde_outpack.v : output gearbox, skid buffer and stream port
// ==============================================================

module dde_outpack #(
    parameter LANES = 2
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                scan_en,
    input  wire                advance,

    input  wire                in_valid,
    input  wire                in_stream,
    input  wire                in_first,
    input  wire                in_row_last,
    input  wire                in_frame_last,
    input  wire [12*LANES-1:0] in_pixel,

    output wire [63:0]         m_axis_tdata,
    output wire                m_axis_tvalid,
    input  wire                m_axis_tready,
    output wire                m_axis_tlast,
    output wire [1:0]          m_axis_tuser,

    output wire                out_hold,
    output wire                frame_done
);

    localparam BEAT_SLOTS = 4 / LANES;

    // Beat: pixels[48], first, stream, last, frame last
    localparam BEAT_W     = 52;

    // Every advancing cycle can complete a beat at LANES = 4, every
    // second one at LANES = 2. At LANES = 2 the hold is seen by the
    // pipeline two cycles after it is computed, so the buffer keeps room
    // for the beats completed meanwhile.
    localparam DEPTH      = (BEAT_SLOTS == 2) ? 4 : 2;
    localparam HOLD_AT    = 3;
    localparam POINTER_W  = (DEPTH > 4) ? 3 : 2;
    localparam [POINTER_W-1:0] LAST_ENTRY = POINTER_W'(DEPTH - 1);

    // ==========================================================
    // Gearbox
    // ==========================================================

    wire pipe_clk;

    dde_clock_gate pipe_gate (
        .clk         (clk),
        .enable      (advance | rst),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    reg               beat_valid;
    reg  [BEAT_W-1:0] beat;
    wire              beat_complete;
    wire [BEAT_W-1:0] beat_next;

    generate
        if (BEAT_SLOTS == 2) begin : pair
            reg        half_phase;
            reg [23:0] half_pixels;
            reg        half_first;
            reg        half_stream;

            always @(posedge clk) begin
                if (rst)
                    half_phase <= 1'b0;
                else if (advance & in_valid)
                    half_phase <= ~half_phase;
            end

            always @(posedge pipe_clk) begin
                half_pixels <= in_pixel;
                half_first  <= in_first;
                half_stream <= in_stream;
            end

            assign beat_complete = advance & in_valid & half_phase;
            assign beat_next     = {in_frame_last, in_row_last, half_stream, half_first, in_pixel, half_pixels};
        end else begin : single
            assign beat_complete = advance & in_valid;
            assign beat_next     = {in_frame_last, in_row_last, in_stream, in_first, in_pixel};
        end
    endgenerate

    always @(posedge pipe_clk) begin
        beat <= beat_next;
    end

    always @(posedge clk) begin
        if (rst)
            beat_valid <= 1'b0;
        else
            beat_valid <= beat_complete;
    end

    // ==========================================================
    // Skid buffer and port registers
    // ==========================================================

    reg  [BEAT_W-1:0] buffer [0:DEPTH-1];
    reg  [POINTER_W-1:0] head;
    reg  [POINTER_W-1:0] tail;
    reg  [2:0]        count;
    reg               port_valid;
    reg  [47:0]       port_pixels;
    reg  [3:0]        port_flags;
    reg               hold;
    reg               done;

    wire port_free  = ~port_valid | m_axis_tready;
    wire from_skid  = port_free & (count != 3'd0);
    wire from_beat  = port_free & (count == 3'd0) & beat_valid;
    wire push       = beat_valid & ~from_beat;
    wire [2:0] count_next = count + {2'd0, push} - {2'd0, from_skid};

    always @(posedge clk) begin
        if (rst) begin
            head       <= {POINTER_W{1'b0}};
            tail       <= {POINTER_W{1'b0}};
            count      <= 3'd0;
            port_valid <= 1'b0;
            port_flags <= 4'd0;
            hold       <= 1'b0;
            done       <= 1'b0;
        end else begin
            if (push)
                tail <= (tail == LAST_ENTRY) ? {POINTER_W{1'b0}} : tail + 1'b1;
            if (from_skid)
                head <= (head == LAST_ENTRY) ? {POINTER_W{1'b0}} : head + 1'b1;
            count <= count_next;
            if (port_free)
                port_valid <= from_skid | from_beat;
            if (from_skid)
                port_flags <= buffer[head][51:48];
            else if (from_beat)
                port_flags <= beat[51:48];
            hold <= count_next >= HOLD_AT;
            done <= port_valid & m_axis_tready & port_flags[3];
        end
    end

    always @(posedge clk) begin
        if (push)
            buffer[tail] <= beat;
        if (from_skid)
            port_pixels <= buffer[head][47:0];
        else if (from_beat)
            port_pixels <= beat[47:0];
    end

    // ==========================================================
    // Stream port
    // ==========================================================

    assign m_axis_tdata  = {4'd0, port_pixels[47:36], 4'd0, port_pixels[35:24], 4'd0, port_pixels[23:12], 4'd0, port_pixels[11:0]};
    assign m_axis_tvalid = port_valid & ~rst;
    assign m_axis_tlast  = port_flags[2];
    assign m_axis_tuser  = {port_flags[0] & port_flags[1], port_flags[0]};
    assign frame_done    = done;

    // At LANES = 4 no cycle is free to drain a buffered beat, so the
    // pipeline stops in the next cycle for every buffered beat that no
    // gap already on its way drains. This makes a path from m_axis_tready
    // to the front end's registers.
    generate
        if (BEAT_SLOTS == 2) begin : registered_hold
            assign out_hold = hold;
        end else begin : direct_hold
            assign out_hold = count_next > {2'd0, ~beat_complete};
        end
    endgenerate

endmodule
