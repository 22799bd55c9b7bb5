// ==============================================================
// dde_boxsum1.v : first-pass box sums and variance
// ==============================================================

// Tag to the coefficient unit (bs1_tag), low bits first:
//   right[EDGE], left[EDGE], slot[7], stream, coef[18], centre pixels[14*LANES]
// with EDGE = (LANES+2)/LANES, so TAG_W = 14*LANES + 26 + 2*((LANES+2)/LANES),
// which is 58 at LANES = 2.

module dde_boxsum1 #(
    parameter LANES = 2
) (
    input  wire                                       clk,
    input  wire                                       rst,
    input  wire                                       scan_en,
    input  wire                                       advance,

    input  wire [14*LANES-1:0]                        fe_pixel,
    input  wire                                       fe_sum_enable,
    input  wire                                       fe_sum_first,
    input  wire                                       fe_sum_double,
    input  wire                                       fe_history_write,
    input  wire [2:0]                                 fe_write_select,
    input  wire                                       fe_enter_history,
    input  wire [2:0]                                 fe_enter_select,
    input  wire [2:0]                                 fe_leave_select,
    input  wire                                       fe_centre_read,
    input  wire [2:0]                                 fe_centre_select,
    input  wire [6:0]                                 fe_slot,
    input  wire [(LANES+2)/LANES-1:0]                 fe_left,
    input  wire [(LANES+2)/LANES-1:0]                 fe_right,
    input  wire                                       fe_stream,
    input  wire [17:0]                                fe_coef,

    output wire                                       bs1_stream,
    output wire [40*LANES-1:0]                        bs1_v,
    output wire [20*LANES-1:0]                        bs1_s1,
    output wire [14*LANES+26+2*((LANES+2)/LANES)-1:0] bs1_tag
);

    localparam EDGE       = (LANES + 2) / LANES;
    localparam WAIT       = EDGE;
    localparam BEAT_SLOTS = 4 / LANES;
    localparam HALF_BITS  = (BEAT_SLOTS == 2) ? 1 : 0;
    localparam LANE_BITS  = 16 * LANES;
    localparam CARRY_W    = 26 + 2 * EDGE;

    // Stage that holds the centre slot while its window is summed
    localparam S1_STAGE   = 3 + WAIT;
    localparam S2_STAGE   = 5 + WAIT;
    localparam LATENCY    = 8 + WAIT;

    localparam SUM1_W     = 17 * LANES;
    localparam SUM2_W     = 31 * LANES;
    localparam PIXELS_W   = 14 * LANES;

    genvar lane;
    genvar bank;
    genvar tap;
    integer select_lane;
    integer square_lane;

    // ==========================================================
    // Clock gate
    // ==========================================================

    wire pipe_clk;

    dde_clock_gate pipe_gate (
        .clk         (clk),
        .enable      (advance | rst),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    // ==========================================================
    // Control pipeline
    // ==========================================================

    // Stage s of a delay line sits at index s-1
    reg  [LATENCY*CARRY_W-1:0] carry;
    wire [CARRY_W-1:0]         carry_in = {fe_coef, fe_stream, fe_slot, fe_left, fe_right};

    reg  [4:0] sum_enable;
    reg  [3:0] sum_first;
    reg  [3:0] sum_double;
    reg  [1:0] history_write;
    reg  [5:0] write_select;
    reg        enter_history;
    reg  [2:0] enter_select;
    reg  [2:0] leave_select;
    reg  [2:0] centre_select;

    always @(posedge pipe_clk) begin
        if (rst) begin
            carry         <= {(LATENCY*CARRY_W){1'b0}};
            sum_enable    <= 5'd0;
            sum_first     <= 4'd0;
            sum_double    <= 4'd0;
            history_write <= 2'd0;
            write_select  <= 6'd0;
            enter_history <= 1'b0;
            enter_select  <= 3'd0;
            leave_select  <= 3'd0;
            centre_select <= 3'd0;
        end else begin
            carry         <= {carry[(LATENCY-1)*CARRY_W-1:0], carry_in};
            sum_enable    <= {sum_enable[3:0], fe_sum_enable};
            sum_first     <= {sum_first[2:0], fe_sum_first};
            sum_double    <= {sum_double[2:0], fe_sum_double};
            history_write <= {history_write[0], fe_history_write};
            write_select  <= {write_select[2:0], fe_write_select};
            enter_history <= fe_enter_history;
            enter_select  <= fe_enter_select;
            leave_select  <= fe_leave_select;
            centre_select <= fe_centre_select;
        end
    end

    wire [6:0]      slot_p2  = carry[CARRY_W + 2*EDGE +: 7];
    wire [6:0]      slot_p5  = carry[4*CARRY_W + 2*EDGE +: 7];
    wire [EDGE-1:0] right_s1 = carry[(S1_STAGE-1)*CARRY_W +: EDGE];
    wire [EDGE-1:0] left_s1  = carry[(S1_STAGE-1)*CARRY_W + EDGE +: EDGE];
    wire [EDGE-1:0] right_s2 = carry[(S2_STAGE-1)*CARRY_W +: EDGE];
    wire [EDGE-1:0] left_s2  = carry[(S2_STAGE-1)*CARRY_W + EDGE +: EDGE];

    wire leave_p2 = ~sum_first[1] & ~sum_double[1];
    wire leave_p4 = ~sum_first[3] & ~sum_double[3];

    // ==========================================================
    // Intensity history
    // ==========================================================

    // Reads leave with the front end's slot in cycle t and are selected
    // into stage 2. A slot writes its pixels from stage 2, after both
    // slots of its word have read the leaving row at that address.
    wire [5:0] history_read_address  = fe_slot[5+HALF_BITS:HALF_BITS];
    wire [5:0] history_write_address = slot_p2[5+HALF_BITS:HALF_BITS];
    wire       leave_read            = fe_sum_enable & ~fe_sum_first & ~fe_sum_double;

    reg  [PIXELS_W-1:0]  enter_pixels;
    wire [LANE_BITS-1:0] write_lanes;
    wire [63:0]          history_write_mask;
    wire [7*64-1:0]      history_words;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : write_lane
            assign write_lanes[16*lane +: 16] = {2'b00, enter_pixels[14*lane +: 14]};
        end

        if (BEAT_SLOTS == 2) begin : half_mask
            assign history_write_mask = slot_p2[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
        end else begin : full_mask
            assign history_write_mask = {64{1'b1}};
        end

        for (bank = 0; bank < 7; bank = bank + 1) begin : history
            wire read_enable  = advance
                              & ((leave_read & (fe_leave_select == bank))
                               | (fe_enter_history & (fe_enter_select == bank))
                               | (fe_centre_read & (fe_centre_select == bank)));
            wire write_enable = advance & history_write[1] & (write_select[5:3] == bank);

            dde_ram_2p_64x64 ram (
                .clk           (clk),
                .read_enable   (read_enable),
                .read_address  (history_read_address),
                .read_data     (history_words[64*bank +: 64]),
                .write_enable  (write_enable),
                .write_address (history_write_address),
                .write_data    ({BEAT_SLOTS{write_lanes}}),
                .write_mask    (history_write_mask)
            );
        end
    endgenerate

    // ==========================================================
    // Pass-1 column sum memories
    // ==========================================================

    // Each window sees columns LANES*k-3 to LANES*k+LANES+2, so only
    // EDGE_LANES lanes of its newest and oldest slots. sum1_middle holds
    // stages 4 to 2+2*WAIT and sum1_oldest stage 3+2*WAIT, which is full
    // width when it is also stage 5 and feeds the memory.
    localparam EDGE_LANES   = LANES + 3 - WAIT * LANES;
    localparam MIDDLE       = 2 * WAIT - 1;
    localparam OLDEST_LANES = (WAIT == 1) ? LANES : EDGE_LANES;

    reg  [SUM1_W-1:0]          sum1_p3;
    reg  [SUM2_W-1:0]          sum2_p5;
    reg  [MIDDLE*SUM1_W-1:0]   sum1_middle;
    reg  [MIDDLE*SUM2_W-1:0]   sum2_middle;
    reg  [OLDEST_LANES*17-1:0] sum1_oldest;
    reg  [EDGE_LANES*31-1:0]   sum2_oldest;
    wire [SUM1_W-1:0]          sum1_p5;
    wire [64*LANES-1:0]        column_words;

    generate
        if (WAIT == 1) begin : oldest_is_p5
            assign sum1_p5 = sum1_oldest;
        end else begin : middle_has_p5
            assign sum1_p5 = sum1_middle[SUM1_W +: SUM1_W];
        end
    endgenerate

    wire colsum_read  = advance & fe_sum_enable & ~fe_sum_first;
    wire colsum_write = advance & sum_enable[4];

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : colsum
            wire [63:0] write_data = {16'd0, sum2_p5[31*lane +: 31], sum1_p5[17*lane +: 17]};

            if (LANES == 2) begin : deep
                dde_ram_2p_128x64 ram (
                    .clk           (clk),
                    .read_enable   (colsum_read),
                    .read_address  (fe_slot),
                    .read_data     (column_words[64*lane +: 64]),
                    .write_enable  (colsum_write),
                    .write_address (slot_p5),
                    .write_data    (write_data),
                    .write_mask    ({64{1'b1}})
                );
            end else begin : shallow
                dde_ram_2p_64x64 ram (
                    .clk           (clk),
                    .read_enable   (colsum_read),
                    .read_address  (fe_slot[5:0]),
                    .read_data     (column_words[64*lane +: 64]),
                    .write_enable  (colsum_write),
                    .write_address (slot_p5[5:0]),
                    .write_data    (write_data),
                    .write_mask    ({64{1'b1}})
                );
            end
        end
    endgenerate

    // ==========================================================
    // Stages 1 and 2: slot pixels, history words
    // ==========================================================

    reg [PIXELS_W-1:0] pixel_p1;

    always @(posedge pipe_clk) begin
        pixel_p1 <= fe_pixel;
    end

    wire [63:0] leave_word  = history_words[64*leave_select +: 64];
    wire [63:0] enter_word  = history_words[64*enter_select +: 64];
    wire [63:0] centre_word = history_words[64*centre_select +: 64];

    wire [LANE_BITS-1:0] leave_lanes;
    wire [LANE_BITS-1:0] enter_lanes;
    wire [LANE_BITS-1:0] centre_lanes;

    generate
        if (BEAT_SLOTS == 2) begin : half_select
            wire upper_half = carry[2*EDGE];

            assign leave_lanes  = upper_half ? leave_word[63:32]  : leave_word[31:0];
            assign enter_lanes  = upper_half ? enter_word[63:32]  : enter_word[31:0];
            assign centre_lanes = upper_half ? centre_word[63:32] : centre_word[31:0];
        end else begin : full_select
            assign leave_lanes  = leave_word;
            assign enter_lanes  = enter_word;
            assign centre_lanes = centre_word;
        end
    endgenerate

    reg [PIXELS_W-1:0] leave_pixels;
    reg [PIXELS_W-1:0] centre_p2;
    reg [SUM1_W-1:0]   old1_p2;
    reg [SUM2_W-1:0]   old2_p2;

    always @(posedge pipe_clk) begin
        for (select_lane = 0; select_lane < LANES; select_lane = select_lane + 1) begin
            leave_pixels[14*select_lane +: 14] <= leave_lanes[16*select_lane +: 14];
            centre_p2[14*select_lane +: 14]    <= centre_lanes[16*select_lane +: 14];
            enter_pixels[14*select_lane +: 14] <= enter_history ? enter_lanes[16*select_lane +: 14]
                                                                : pixel_p1[14*select_lane +: 14];
            old1_p2[17*select_lane +: 17]      <= column_words[64*select_lane +: 17];
            old2_p2[31*select_lane +: 31]      <= column_words[64*select_lane+17 +: 31];
        end
    end

    // ==========================================================
    // Stage 3: column sum of I, squares in carry-save form
    // ==========================================================

    wire [SUM1_W-1:0]   sum1_next;
    wire [56*LANES-1:0] enter_square_next;
    wire [56*LANES-1:0] leave_square_next;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : pass1_sum
            wire [16:0] enter_value = {3'd0, enter_pixels[14*lane +: 14]};
            wire [16:0] leave_value = {3'd0, leave_pixels[14*lane +: 14]};
            wire [16:0] base        = sum_first[1] ? 17'd0 : old1_p2[17*lane +: 17];
            wire [16:0] addend      = sum_double[1] ? {enter_value[15:0], 1'b0} : enter_value;
            wire [16:0] subtrahend  = leave_p2 ? ~leave_value : 17'd0;
            wire [15:0] majority    = (base[15:0] & addend[15:0]) | (base[15:0] & subtrahend[15:0]) | (addend[15:0] & subtrahend[15:0]);

            assign sum1_next[17*lane +: 17] = (base ^ addend ^ subtrahend) + {majority, leave_p2};

            dde_square #(.WIDTH(14)) enter_square (
                .value (enter_pixels[14*lane +: 14]),
                .sum   (enter_square_next[56*lane      +: 28]),
                .carry (enter_square_next[56*lane + 28 +: 28])
            );

            dde_square #(.WIDTH(14)) leave_square (
                .value (leave_pixels[14*lane +: 14]),
                .sum   (leave_square_next[56*lane      +: 28]),
                .carry (leave_square_next[56*lane + 28 +: 28])
            );
        end
    endgenerate

    reg [56*LANES-1:0] enter_square_rows;
    reg [56*LANES-1:0] leave_square_rows;
    reg [SUM2_W-1:0]   old2_p3;
    reg [PIXELS_W-1:0] centre_p3;

    always @(posedge pipe_clk) begin
        sum1_p3           <= sum1_next;
        enter_square_rows <= enter_square_next;
        leave_square_rows <= leave_square_next;
        old2_p3           <= old2_p2;
        centre_p3         <= centre_p2;
    end

    // ==========================================================
    // Stage 4: squares
    // ==========================================================

    reg [28*LANES-1:0] enter_square;
    reg [28*LANES-1:0] leave_square;
    reg [SUM2_W-1:0]   old2_p4;
    reg [PIXELS_W-1:0] centre_p4;

    always @(posedge pipe_clk) begin
        for (square_lane = 0; square_lane < LANES; square_lane = square_lane + 1) begin
            enter_square[28*square_lane +: 28] <= enter_square_rows[56*square_lane +: 28]
                                                + enter_square_rows[56*square_lane+28 +: 28];
            leave_square[28*square_lane +: 28] <= leave_square_rows[56*square_lane +: 28]
                                                + leave_square_rows[56*square_lane+28 +: 28];
        end
        old2_p4   <= old2_p3;
        centre_p4 <= centre_p3;
    end

    // ==========================================================
    // Stage 5: column sum of I^2
    // ==========================================================

    wire [SUM2_W-1:0] sum2_next;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : pass1_square_sum
            wire [30:0] enter_value = {3'd0, enter_square[28*lane +: 28]};
            wire [30:0] leave_value = {3'd0, leave_square[28*lane +: 28]};
            wire [30:0] base        = sum_first[3] ? 31'd0 : old2_p4[31*lane +: 31];
            wire [30:0] addend      = sum_double[3] ? {enter_value[29:0], 1'b0} : enter_value;
            wire [30:0] subtrahend  = leave_p4 ? ~leave_value : 31'd0;
            wire [29:0] majority    = (base[29:0] & addend[29:0]) | (base[29:0] & subtrahend[29:0]) | (addend[29:0] & subtrahend[29:0]);

            assign sum2_next[31*lane +: 31] = (base ^ addend ^ subtrahend) + {majority, leave_p4};
        end
    endgenerate

    reg [PIXELS_W-1:0] centre_p5;

    always @(posedge pipe_clk) begin
        sum2_p5   <= sum2_next;
        centre_p5 <= centre_p4;
    end

    // ==========================================================
    // Window columns
    // ==========================================================

    generate
        if (MIDDLE > 1) begin : shift_middle
            always @(posedge pipe_clk) begin
                sum1_middle <= {sum1_middle[(MIDDLE-1)*SUM1_W-1:0], sum1_p3};
                sum2_middle <= {sum2_middle[(MIDDLE-1)*SUM2_W-1:0], sum2_p5};
            end
        end else begin : load_middle
            always @(posedge pipe_clk) begin
                sum1_middle <= sum1_p3;
                sum2_middle <= sum2_p5;
            end
        end
    endgenerate

    always @(posedge pipe_clk) begin
        sum1_oldest <= sum1_middle[(MIDDLE-1)*SUM1_W + (LANES-OLDEST_LANES)*17 +: OLDEST_LANES*17];
        sum2_oldest <= sum2_middle[(MIDDLE-1)*SUM2_W + (LANES-EDGE_LANES)*31 +: EDGE_LANES*31];
    end

    wire [(LANES+6)*17-1:0] sum1_columns;
    wire [(LANES+6)*31-1:0] sum2_columns;

    assign sum1_columns[EDGE_LANES*17-1:0] = sum1_oldest[(OLDEST_LANES-EDGE_LANES)*17 +: EDGE_LANES*17];
    assign sum2_columns[EDGE_LANES*31-1:0] = sum2_oldest;

    generate
        for (bank = 0; bank < MIDDLE; bank = bank + 1) begin : reorder
            assign sum1_columns[(EDGE_LANES+bank*LANES)*17 +: SUM1_W] = sum1_middle[(MIDDLE-1-bank)*SUM1_W +: SUM1_W];
            assign sum2_columns[(EDGE_LANES+bank*LANES)*31 +: SUM2_W] = sum2_middle[(MIDDLE-1-bank)*SUM2_W +: SUM2_W];
        end
    endgenerate

    assign sum1_columns[(EDGE_LANES+MIDDLE*LANES)*17 +: EDGE_LANES*17] = sum1_p3[EDGE_LANES*17-1:0];
    assign sum2_columns[(EDGE_LANES+MIDDLE*LANES)*31 +: EDGE_LANES*31] = sum2_p5[EDGE_LANES*31-1:0];

    // ==========================================================
    // S1 window
    // ==========================================================

    wire [7*SUM1_W-1:0] s1_taps;

    dde_window7 #(
        .LANES (LANES),
        .WIDTH (17)
    ) s1_window (
        .columns (sum1_columns),
        .left    (left_s1),
        .right   (right_s1),
        .taps    (s1_taps)
    );

    reg  [40*LANES-1:0] s1_rows;
    wire [40*LANES-1:0] s1_rows_next;
    wire [20*LANES-1:0] s1_next;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : s1_sum
            wire [7*20-1:0] operands;

            for (tap = 0; tap < 7; tap = tap + 1) begin : extend
                assign operands[20*tap +: 20] = {3'd0, s1_taps[(7*lane+tap)*17 +: 17]};
            end

            dde_compress #(.ROWS(7), .WIDTH(20), .OUT_ROWS(2)) window_tree (
                .rows    (operands),
                .reduced (s1_rows_next[40*lane +: 40])
            );

            assign s1_next[20*lane +: 20] = s1_rows[40*lane +: 20] + s1_rows[40*lane + 20 +: 20];
        end
    endgenerate

    // s1_line holds S1 from stage S2_STAGE to the output
    reg [(LATENCY-S2_STAGE+1)*20*LANES-1:0] s1_line;

    always @(posedge pipe_clk) begin
        s1_rows <= s1_rows_next;
        s1_line <= {s1_line[(LATENCY-S2_STAGE)*20*LANES-1:0], s1_next};
    end

    wire [20*LANES-1:0] s1_at_s2 = s1_line[20*LANES-1:0];

    // ==========================================================
    // S2 window, S1 squared and V
    // ==========================================================

    wire [7*SUM2_W-1:0] s2_taps;

    dde_window7 #(
        .LANES (LANES),
        .WIDTH (31)
    ) s2_window (
        .columns (sum2_columns),
        .left    (left_s2),
        .right   (right_s2),
        .taps    (s2_taps)
    );

    reg  [80*LANES-1:0]  s2_rows;
    reg  [80*LANES-1:0]  s1_square_rows;
    reg  [80*LANES-1:0]  v_rows;
    reg  [40*LANES-1:0]  v;
    wire [80*LANES-1:0]  s2_rows_next;
    wire [80*LANES-1:0]  s1_square_next;
    wire [80*LANES-1:0]  v_rows_next;
    wire [40*LANES-1:0]  v_next;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : variance
            wire [7*40-1:0] operands;

            // Rows are kept 40 bits wide so that 49 times their sum
            // modulo 2^40 is exact.
            for (tap = 0; tap < 7; tap = tap + 1) begin : extend
                assign operands[40*tap +: 40] = {9'd0, s2_taps[(7*lane+tap)*31 +: 31]};
            end

            dde_compress #(.ROWS(7), .WIDTH(40), .OUT_ROWS(2)) window_tree (
                .rows    (operands),
                .reduced (s2_rows_next[80*lane +: 80])
            );

            dde_square #(.WIDTH(20)) s1_square (
                .value (s1_at_s2[20*lane +: 20]),
                .sum   (s1_square_next[80*lane      +: 40]),
                .carry (s1_square_next[80*lane + 40 +: 40])
            );

            // 49 S2 - S1^2 = 32 S2 + 16 S2 + S2 + ~sum + ~carry + 2
            wire [39:0] row0 = s2_rows[80*lane      +: 40];
            wire [39:0] row1 = s2_rows[80*lane + 40 +: 40];
            wire [9*40-1:0] v_operands = {
                40'd2,
                ~s1_square_rows[80*lane + 40 +: 40],
                ~s1_square_rows[80*lane      +: 40],
                row1 << 5, row1 << 4, row1,
                row0 << 5, row0 << 4, row0
            };

            dde_compress #(.ROWS(9), .WIDTH(40), .OUT_ROWS(2)) v_tree (
                .rows    (v_operands),
                .reduced (v_rows_next[80*lane +: 80])
            );

            assign v_next[40*lane +: 40] = v_rows[80*lane +: 40] + v_rows[80*lane + 40 +: 40];
        end
    endgenerate

    always @(posedge pipe_clk) begin
        s2_rows        <= s2_rows_next;
        s1_square_rows <= s1_square_next;
        v_rows         <= v_rows_next;
        v              <= v_next;
    end

    // ==========================================================
    // Centre pixels to the output
    // ==========================================================

    reg [(LATENCY-5)*PIXELS_W-1:0] centre_line;

    always @(posedge pipe_clk) begin
        centre_line <= {centre_line[(LATENCY-6)*PIXELS_W-1:0], centre_p5};
    end

    // ==========================================================
    // Outputs
    // ==========================================================

    wire [CARRY_W-1:0] carry_out = carry[(LATENCY-1)*CARRY_W +: CARRY_W];

    assign bs1_v      = v;
    assign bs1_s1     = s1_line[(LATENCY-S2_STAGE)*20*LANES +: 20*LANES];
    assign bs1_stream = carry_out[2*EDGE+7];
    assign bs1_tag    = {centre_line[(LATENCY-6)*PIXELS_W +: PIXELS_W], carry_out};

endmodule
