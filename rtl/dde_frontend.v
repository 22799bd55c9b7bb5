// ==============================================================
// dde_frontend.v : input stream, row sequencer and mirror tags
// ==============================================================

module dde_frontend #(
    parameter LANES = 2
) (
    input  wire                         clk,
    input  wire                         rst,
    input  wire                         scan_en,

    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]                  s_axis_tdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                         s_axis_tvalid,
    output wire                         s_axis_tready,
    input  wire                         s_axis_tlast,
    input  wire [1:0]                   s_axis_tuser,

    input  wire                         ctrl_enable,
    output wire                         copy_request,
    input  wire                         copy_done,
    input  wire [8:0]                   width_visible,
    input  wire [12:0]                  height_visible,
    input  wire [6:0]                   count_visible,
    input  wire [8:0]                   width_thermal,
    input  wire [12:0]                  height_thermal,
    input  wire [6:0]                   count_thermal,
    input  wire                         tone_busy,
    input  wire                         out_hold,
    input  wire                         frame_done,
    output wire                         advance,
    output wire                         stream_error,
    output wire                         core_busy,

    output wire [14*LANES-1:0]          fe_pixel,
    output wire                         fe_sum_enable,
    output wire                         fe_sum_first,
    output wire                         fe_sum_double,
    output wire                         fe_history_write,
    output wire [2:0]                   fe_write_select,
    output wire                         fe_enter_history,
    output wire [2:0]                   fe_enter_select,
    output wire [2:0]                   fe_leave_select,
    output wire                         fe_centre_read,
    output wire [2:0]                   fe_centre_select,
    output wire [6:0]                   fe_slot,
    output wire [(LANES+2)/LANES-1:0]   fe_left,
    output wire [(LANES+2)/LANES-1:0]   fe_right,
    output wire                         fe_stream,
    output wire [17:0]                  fe_coef
);

    localparam EDGE       = (LANES + 2) / LANES;
    localparam BEAT_SLOTS = 4 / LANES;
    localparam [0:0] LAST_PHASE = (BEAT_SLOTS == 2) ? 1'b1 : 1'b0;

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] DISCARD = 2'd1;
    localparam [1:0] COPY    = 2'd2;
    localparam [1:0] RUN     = 2'd3;

    function [2:0] ring_add;
        input [2:0] index;
        input [2:0] offset;
        reg   [3:0] total;
        begin
            total    = {1'b0, index} + {1'b0, offset};
            ring_add = (total >= 4'd7) ? total[2:0] - 3'd7 : total[2:0];
        end
    endfunction

    // ==========================================================
    // Registers
    // ==========================================================

    reg  [1:0]  state;
    reg         ready;
    reg         advance_reg;
    reg         request;
    reg         busy;
    reg         error_pulse;

    reg         skid_full;
    reg  [55:0] skid_pixels;

    reg         stream;
    reg  [5:0]  beats_last;
    reg  [11:0] rows_last;
    reg  [5:0]  strips_last;

    reg         phase;
    reg         in_real;
    reg         in_virtual;
    reg  [5:0]  beat;
    reg  [11:0] row;
    reg  [2:0]  virtual_row;
    reg  [5:0]  strip;
    reg  [2:0]  history_head;
    reg  [2:0]  coef_head;

    // ==========================================================
    // Beat sequencer
    // ==========================================================

    wire beat_load         = advance_reg & (phase == LAST_PHASE);
    wire load_real         = beat_load & in_real & skid_full;
    wire load_virtual      = beat_load & in_virtual;
    wire load_row          = load_real | load_virtual;
    wire beat_end          = beat == beats_last;
    wire row_end           = load_row & beat_end;
    wire strip_real_end    = in_real & (row == rows_last);
    wire strip_virtual_end = in_virtual & (virtual_row == 3'd5);

    // Row classes of the beat being loaded
    wire row_small     = (row[11:4] == 8'd0);
    wire row_0         = row_small & (row[3:0] == 4'd0);
    wire row_3         = row_small & (row[3:0] == 4'd3);
    wire row_6         = row_small & (row[3:0] == 4'd6);
    wire row_1to3      = row_small & (row[3:0] >= 4'd1) & (row[3:0] <= 4'd3);
    wire row_4to6      = row_small & (row[3:0] >= 4'd4) & (row[3:0] <= 4'd6);
    wire row_from3     = ~row_small | (row[3:0] >= 4'd3);
    wire row_from6     = ~row_small | (row[3:0] >= 4'd6);
    wire virtual_early = virtual_row <= 3'd2;

    // Pass 1 works on input row r, pass 2 on coefficient row r-3
    wire p1_sum    = load_real | (load_virtual & virtual_early);
    wire p1_first  = load_real & row_0;
    wire p1_double = load_real & row_1to3;
    wire p1_enter  = load_virtual & virtual_early;
    wire p1_centre = (load_real & row_from6) | load_virtual;
    wire p2_sum    = (load_real & row_from3) | load_virtual;
    wire p2_first  = load_real & row_3;
    wire p2_double = load_real & row_4to6;
    wire p2_write  = (load_real & row_from3) | (load_virtual & virtual_early);
    wire p2_enter  = load_virtual & ~virtual_early;
    wire out_valid = p1_centre;
    wire out_first = load_real & row_6 & (strip == 6'd0);
    wire out_final = load_virtual & (virtual_row == 3'd5) & (strip == strips_last);

    // History offsets: a row written d rows before the next write sits
    // at head - d modulo 7. Rows 4 to 6 leave the mirrors of rows -3 to
    // -1, that is rows 3, 2 and 1.
    reg [2:0] p1_leave_offset;
    reg [2:0] p2_leave_offset;

    always @(*) begin
        if (in_virtual)
            p1_leave_offset = virtual_row;
        else if (~row_small | (row[3:0] >= 4'd7))
            p1_leave_offset = 3'd0;
        else if (row[3:0] == 4'd4)
            p1_leave_offset = 3'd6;
        else if (row[3:0] == 4'd5)
            p1_leave_offset = 3'd4;
        else
            p1_leave_offset = 3'd2;

        if (in_virtual)
            p2_leave_offset = virtual_early ? 3'd0 : virtual_row - 3'd3;
        else if (~row_small | (row[3:0] >= 4'd10))
            p2_leave_offset = 3'd0;
        else if (row[3:0] == 4'd7)
            p2_leave_offset = 3'd6;
        else if (row[3:0] == 4'd8)
            p2_leave_offset = 3'd4;
        else
            p2_leave_offset = 3'd2;
    end

    wire [2:0] p1_enter_select  = ring_add(history_head, 3'd5 - virtual_row);
    wire [2:0] p1_leave_select  = ring_add(history_head, p1_leave_offset);
    wire [2:0] p1_centre_select = ring_add(history_head, in_virtual ? virtual_row + 3'd1 : 3'd1);
    wire [2:0] p2_enter_select  = ring_add(coef_head, 3'd5 - (virtual_row - 3'd3));
    wire [2:0] p2_leave_select  = ring_add(coef_head, p2_leave_offset);

    // ==========================================================
    // Next state
    // ==========================================================

    wire accept  = ready & s_axis_tvalid;
    wire running = state == RUN;

    reg  [1:0]  state_next;
    reg         request_next;
    reg         busy_next;
    reg         in_real_next;
    reg         in_virtual_next;
    reg  [5:0]  beat_next;
    reg  [11:0] row_next;
    reg  [2:0]  virtual_row_next;
    reg  [5:0]  strip_next;

    always @(*) begin
        state_next       = state;
        request_next     = request;
        busy_next        = busy & ~frame_done;
        in_real_next     = in_real;
        in_virtual_next  = in_virtual;
        beat_next        = beat;
        row_next         = row;
        virtual_row_next = virtual_row;
        strip_next       = strip;

        case (state)
            IDLE: begin
                if (ctrl_enable & ~tone_busy & ~busy & s_axis_tvalid) begin
                    if (s_axis_tuser[0]) begin
                        state_next   = COPY;
                        request_next = 1'b1;
                        busy_next    = 1'b1;
                    end else begin
                        state_next   = DISCARD;
                    end
                end
            end
            DISCARD: begin
                if (accept)
                    state_next = IDLE;
            end
            COPY: begin
                if (copy_done) begin
                    state_next   = RUN;
                    request_next = 1'b0;
                    in_real_next = 1'b1;
                    beat_next    = 6'd0;
                    row_next     = 12'd0;
                    strip_next   = 6'd0;
                end
            end
            default: begin
                if (load_row)
                    beat_next = beat_end ? 6'd0 : beat + 6'd1;
                if (row_end) begin
                    if (strip_real_end) begin
                        in_real_next     = 1'b0;
                        in_virtual_next  = 1'b1;
                        virtual_row_next = 3'd0;
                    end else if (in_real) begin
                        row_next = row + 12'd1;
                    end else if (strip_virtual_end) begin
                        in_virtual_next = 1'b0;
                        if (strip == strips_last) begin
                            state_next = IDLE;
                        end else begin
                            in_real_next = 1'b1;
                            row_next     = 12'd0;
                            strip_next   = strip + 6'd1;
                        end
                    end else begin
                        virtual_row_next = virtual_row + 3'd1;
                    end
                end
            end
        endcase
    end

    // ==========================================================
    // Acceptance and advance
    // ==========================================================

    // A beat is taken only when the next advancing cycle loads the
    // gearbox, so every beat sees the same latency. Inside a row a
    // missing beat freezes the pipeline for the next cycle.
    wire phase_next     = advance_reg ? ((BEAT_SLOTS == 2) ? ~phase : 1'b0) : phase;
    wire skid_full_next = (accept & running) | (skid_full & ~load_real);
    wire inside_row     = in_real_next & (beat_next != 6'd0);
    wire starved        = ready & ~s_axis_tvalid & running & inside_row;
    wire advance_next   = ~starved & ~out_hold;
    wire run_next       = (state_next == RUN) & in_real_next;

    wire ready_run;

    generate
        if (BEAT_SLOTS == 2) begin : two_slots
            assign ready_run = run_next & ~skid_full_next & (advance_next ? ~phase_next : phase_next);
        end else begin : one_slot
            wire strip_last_beat = (beat_next == beats_last) & (row_next == rows_last);

            // The next strip's first beat is taken while the last virtual
            // slot loads, so that it fills the slot right after it.
            wire last_virtual_next = (state_next == RUN) & in_virtual_next & (virtual_row_next == 3'd5)
                                     & (beat_next == beats_last) & (strip_next != strips_last);

            assign ready_run = (run_next & (~skid_full_next | advance_next) & ~(skid_full_next & strip_last_beat))
                               | (last_virtual_next & advance_next);
        end
    endgenerate

    wire ready_next = ready_run | (state_next == DISCARD);

    // Stream checks on the accepted beat
    wire frame_first_beat = (strip_next == 6'd0) & (row_next == 12'd0) & (beat_next == 6'd0);
    wire format_error     = (s_axis_tlast != (beat_next == beats_last)) | (s_axis_tuser[0] & ~frame_first_beat);
    wire error_next       = accept & ((running & format_error) | (state == DISCARD));

    // Geometry of the frame's bank. The decrements wrap width 256 and the
    // held zeros of 4096 rows and 64 strips to the right counts, so width
    // bit 8, height bit 12 and count bit 6 are not needed. Widths are
    // multiples of 4.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8:0]  width  = stream ? width_thermal  : width_visible;
    wire [12:0] height = stream ? height_thermal : height_visible;
    wire [6:0]  count  = stream ? count_thermal  : count_visible;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk) begin
        if (rst) begin
            state        <= IDLE;
            ready        <= 1'b0;
            advance_reg  <= 1'b0;
            request      <= 1'b0;
            busy         <= 1'b0;
            error_pulse  <= 1'b0;
            skid_full    <= 1'b0;
            stream       <= 1'b0;
            beats_last   <= 6'd0;
            rows_last    <= 12'd0;
            strips_last  <= 6'd0;
            phase        <= 1'b0;
            in_real      <= 1'b0;
            in_virtual   <= 1'b0;
            beat         <= 6'd0;
            row          <= 12'd0;
            virtual_row  <= 3'd0;
            strip        <= 6'd0;
            history_head <= 3'd0;
            coef_head    <= 3'd0;
        end else begin
            state        <= state_next;
            ready        <= ready_next;
            advance_reg  <= advance_next;
            request      <= request_next;
            busy         <= busy_next;
            error_pulse  <= error_next;
            skid_full    <= skid_full_next;
            phase        <= phase_next;
            in_real      <= in_real_next;
            in_virtual   <= in_virtual_next;
            beat         <= beat_next;
            row          <= row_next;
            virtual_row  <= virtual_row_next;
            strip        <= strip_next;

            if ((state == IDLE) & (state_next == COPY))
                stream <= s_axis_tuser[1];

            // The shadow banks hold the new values in the copy_done cycle
            if ((state == COPY) & copy_done) begin
                beats_last  <= width[7:2] - 6'd1;
                rows_last   <= height[11:0] - 12'd1;
                strips_last <= count[5:0] - 6'd1;
            end

            if (row_end & in_real)
                history_head <= ring_add(history_head, 3'd1);
            if (row_end & p2_write)
                coef_head <= ring_add(coef_head, 3'd1);
        end
    end

    // Bits 15:14 of each input field are ignored
    always @(posedge clk) begin
        if (accept)
            skid_pixels <= {s_axis_tdata[61:48], s_axis_tdata[45:32], s_axis_tdata[29:16], s_axis_tdata[13:0]};
    end

    assign s_axis_tready = ready & ~rst;
    assign advance       = advance_reg;
    assign copy_request  = request;
    assign core_busy     = busy;
    assign stream_error  = error_pulse;

    // ==========================================================
    // Gearbox and slot registers
    // ==========================================================

    wire pipe_clk;

    dde_clock_gate pipe_gate (
        .clk         (clk),
        .enable      (advance_reg | rst),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    // Beat tags, one beat of BEAT_SLOTS slots
    localparam BEAT_W = 44;

    wire [BEAT_W-1:0] beat_tags = {
        beat == 6'd0, beat_end, beat, stream,
        out_first, out_final, out_valid,
        p2_leave_select, p2_enter_select, p2_enter, coef_head, p2_write, p2_double, p2_first, p2_sum,
        p1_centre_select, p1_centre, p1_leave_select, p1_enter_select, p1_enter,
        history_head, load_real, p1_double, p1_first, p1_sum
    };

    reg [55:0]       gear_pixels;
    reg [BEAT_W-1:0] gear_tags;

    always @(posedge pipe_clk) begin
        if (rst)
            gear_tags <= {BEAT_W{1'b0}};
        else if (phase == LAST_PHASE)
            gear_tags <= beat_tags;
    end

    always @(posedge pipe_clk) begin
        if (phase == LAST_PHASE)
            gear_pixels <= skid_pixels;
    end

    wire       gear_first_beat = gear_tags[43];
    wire       gear_last_beat  = gear_tags[42];
    wire [5:0] gear_beat       = gear_tags[41:36];
    wire       gear_out_first  = gear_tags[34];
    wire       gear_out_final  = gear_tags[33];
    wire       gear_out_valid  = gear_tags[32];

    wire                slot_start = phase == 1'b0;
    wire                slot_end   = phase == LAST_PHASE;
    wire [6:0]          slot_index;
    wire [EDGE-1:0]     slot_left;
    wire [EDGE-1:0]     slot_right;
    wire [14*LANES-1:0] slot_pixels;

    genvar position;

    generate
        if (BEAT_SLOTS == 2) begin : pair
            assign slot_index  = {gear_beat, phase};
            assign slot_pixels = phase ? gear_pixels[55:28] : gear_pixels[27:0];
        end else begin : single
            assign slot_index  = {1'b0, gear_beat};
            assign slot_pixels = gear_pixels;
        end

        for (position = 0; position < EDGE; position = position + 1) begin : edges
            assign slot_left[position]  = gear_first_beat & (phase == position);
            assign slot_right[position] = gear_last_beat & (phase == LAST_PHASE - position);
        end
    endgenerate

    // Pass-2 control carried to the second box sum, low bits first:
    // sum, first, double, write, write select[3], enter, enter select[3],
    // leave select[3], output valid, first, row last, frame last
    wire [17:0] slot_coef = {
        gear_out_final & gear_last_beat & slot_end,
        gear_out_valid & gear_last_beat & slot_end,
        gear_out_first & gear_first_beat & slot_start,
        gear_out_valid,
        gear_tags[31:18]
    };

    reg [14*LANES-1:0] out_pixel;
    reg [17:0]         out_p1;
    reg [6:0]          out_slot;
    reg [EDGE-1:0]     out_left;
    reg [EDGE-1:0]     out_right;
    reg                out_stream;
    reg [17:0]         out_coef;

    always @(posedge pipe_clk) begin
        if (rst) begin
            out_p1     <= 18'd0;
            out_slot   <= 7'd0;
            out_left   <= {EDGE{1'b0}};
            out_right  <= {EDGE{1'b0}};
            out_stream <= 1'b0;
            out_coef   <= 18'd0;
        end else begin
            out_p1     <= gear_tags[17:0];
            out_slot   <= slot_index;
            out_left   <= slot_left;
            out_right  <= slot_right;
            out_stream <= gear_tags[35];
            out_coef   <= slot_coef;
        end
    end

    always @(posedge pipe_clk) begin
        out_pixel <= slot_pixels;
    end

    assign fe_pixel         = out_pixel;
    assign fe_sum_enable    = out_p1[0];
    assign fe_sum_first     = out_p1[1];
    assign fe_sum_double    = out_p1[2];
    assign fe_history_write = out_p1[3];
    assign fe_write_select  = out_p1[6:4];
    assign fe_enter_history = out_p1[7];
    assign fe_enter_select  = out_p1[10:8];
    assign fe_leave_select  = out_p1[13:11];
    assign fe_centre_read   = out_p1[14];
    assign fe_centre_select = out_p1[17:15];
    assign fe_slot          = out_slot;
    assign fe_left          = out_left;
    assign fe_right         = out_right;
    assign fe_stream        = out_stream;
    assign fe_coef          = out_coef;

endmodule
