// ==============================================================
// dde_boxsum2.v : second-pass box sums and base
// ==============================================================

module dde_boxsum2 #(
    parameter LANES = 2
) (
    input  wire                                       clk,
    input  wire                                       rst,
    input  wire                                       scan_en,
    input  wire                                       advance,

    input  wire [14*LANES-1:0]                        in_a,
    input  wire [18*LANES-1:0]                        in_b,
    input  wire [14*LANES+26+2*((LANES+2)/LANES)-1:0] in_tag,

    output wire                                       bs2_valid,
    output wire                                       bs2_stream,
    output wire                                       bs2_first,
    output wire                                       bs2_row_last,
    output wire                                       bs2_frame_last,
    output wire [18*LANES-1:0]                        bs2_base,
    output wire [14*LANES-1:0]                        bs2_pixel
);

    localparam EDGE       = (LANES + 2) / LANES;
    localparam WAIT       = EDGE;
    localparam EDGE_LANES = LANES + 3 - WAIT * LANES;
    localparam MIDDLE     = 2 * WAIT - 1;
    localparam PARTS      = LANES / 2;

    // Stage that holds the centre slot while the finished columns of
    // its window are summed
    localparam OLD_STAGE  = 2 + WAIT;
    localparam LATENCY    = 7 + WAIT;

    localparam SUMA_W     = 17 * LANES;
    localparam SUMB_W     = 21 * LANES;
    localparam PIXELS_W   = 14 * LANES;

    // Widths of SA * 21400 and SB * 21400. The mean of the first pass is
    // at most 262133, so b is too and SB * 21400 stays below 2^38.
    localparam PRODUCT_A  = 34;
    localparam PRODUCT_B  = 38;

    genvar lane;
    genvar bank;
    genvar part;
    genvar tap;
    integer select_lane;

    // ==========================================================
    // Tag fields
    // ==========================================================

    wire [EDGE-1:0]     tag_right   = in_tag[EDGE-1:0];
    wire [EDGE-1:0]     tag_left    = in_tag[2*EDGE-1:EDGE];
    wire [6:0]          tag_slot    = in_tag[2*EDGE +: 7];
    wire                tag_stream  = in_tag[2*EDGE+7];
    wire [17:0]         tag_coef    = in_tag[2*EDGE+8 +: 18];
    wire [PIXELS_W-1:0] tag_centre  = in_tag[2*EDGE+26 +: PIXELS_W];

    wire       tag_sum          = tag_coef[0];
    wire       tag_first        = tag_coef[1];
    wire       tag_double       = tag_coef[2];
    wire       tag_write        = tag_coef[3];
    wire [2:0] tag_write_select = tag_coef[6:4];
    wire       tag_enter        = tag_coef[7];
    wire [2:0] tag_enter_select = tag_coef[10:8];
    wire [2:0] tag_leave_select = tag_coef[13:11];
    wire [3:0] tag_markers      = tag_coef[17:14];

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
    reg [5*LATENCY-1:0]    markers;
    reg [2*EDGE*OLD_STAGE-1:0] edges;
    reg [EDGE-1:0]         right_new;
    reg [20:0]             slot;
    reg [2:0]              sum_enable;
    reg [1:0]              sum_first;
    reg [1:0]              sum_double;
    reg                    write;
    reg [2:0]              write_select;
    reg                    enter;
    reg [2:0]              enter_select;
    reg [2:0]              leave_select;

    always @(posedge pipe_clk) begin
        if (rst) begin
            markers      <= {(5*LATENCY){1'b0}};
            edges        <= {(2*EDGE*OLD_STAGE){1'b0}};
            right_new    <= {EDGE{1'b0}};
            slot         <= 21'd0;
            sum_enable   <= 3'd0;
            sum_first    <= 2'd0;
            sum_double   <= 2'd0;
            write        <= 1'b0;
            write_select <= 3'd0;
            enter        <= 1'b0;
            enter_select <= 3'd0;
            leave_select <= 3'd0;
        end else begin
            markers      <= {markers[5*(LATENCY-1)-1:0], tag_stream, tag_markers};
            edges        <= {edges[2*EDGE*(OLD_STAGE-1)-1:0], tag_left, tag_right};
            right_new    <= edges[2*EDGE*(OLD_STAGE-1) +: EDGE];
            slot         <= {slot[13:0], tag_slot};
            sum_enable   <= {sum_enable[1:0], tag_sum};
            sum_first    <= {sum_first[0], tag_first};
            sum_double   <= {sum_double[0], tag_double};
            write        <= tag_write;
            write_select <= tag_write_select;
            enter        <= tag_enter;
            enter_select <= tag_enter_select;
            leave_select <= tag_leave_select;
        end
    end

    wire [6:0]      slot_p1   = slot[6:0];
    wire [6:0]      slot_p3   = slot[20:14];
    wire [EDGE-1:0] right_old = edges[2*EDGE*(OLD_STAGE-1) +: EDGE];
    wire [EDGE-1:0] left_old  = edges[2*EDGE*(OLD_STAGE-1) + EDGE +: EDGE];

    wire leave_read = tag_sum & ~tag_first & ~tag_double;
    wire leave_p2   = ~sum_first[1] & ~sum_double[1];

    // ==========================================================
    // Coefficient history
    // ==========================================================

    // Reads leave with the input slot and are selected into stage 2.
    // The slot writes its own word from stage 1, one cycle after its
    // leaving row was read from the same address.
    reg  [14*LANES-1:0] a_p1;
    reg  [18*LANES-1:0] b_p1;
    wire [32*LANES-1:0] write_word;
    wire [7*32*LANES-1:0] history_words;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : pack
            assign write_word[32*lane +: 32] = {b_p1[18*lane +: 18], a_p1[14*lane +: 14]};
        end

        for (bank = 0; bank < 7; bank = bank + 1) begin : history
            wire read_enable  = advance
                              & ((leave_read & (tag_leave_select == bank))
                               | (tag_enter & (tag_enter_select == bank)));
            wire write_enable = advance & write & (write_select == bank);

            for (part = 0; part < PARTS; part = part + 1) begin : word
                dde_ram_2p_128x64 ram (
                    .clk           (clk),
                    .read_enable   (read_enable),
                    .read_address  (tag_slot),
                    .read_data     (history_words[(bank*PARTS+part)*64 +: 64]),
                    .write_enable  (write_enable),
                    .write_address (slot_p1),
                    .write_data    (write_word[64*part +: 64]),
                    .write_mask    ({64{1'b1}})
                );
            end
        end
    endgenerate

    // ==========================================================
    // Pass-2 column sum memories
    // ==========================================================

    reg  [SUMA_W-1:0]          suma_p3;
    reg  [SUMB_W-1:0]          sumb_p3;
    wire [64*LANES-1:0]        column_words;

    wire colsum_read  = advance & tag_sum & ~tag_first;
    wire colsum_write = advance & sum_enable[2];

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : colsum
            wire [63:0] write_data = {26'd0, sumb_p3[21*lane +: 21], suma_p3[17*lane +: 17]};

            if (LANES == 2) begin : deep
                dde_ram_2p_128x64 ram (
                    .clk           (clk),
                    .read_enable   (colsum_read),
                    .read_address  (tag_slot),
                    .read_data     (column_words[64*lane +: 64]),
                    .write_enable  (colsum_write),
                    .write_address (slot_p3),
                    .write_data    (write_data),
                    .write_mask    ({64{1'b1}})
                );
            end else begin : shallow
                dde_ram_2p_64x64 ram (
                    .clk           (clk),
                    .read_enable   (colsum_read),
                    .read_address  (tag_slot[5:0]),
                    .read_data     (column_words[64*lane +: 64]),
                    .write_enable  (colsum_write),
                    .write_address (slot_p3[5:0]),
                    .write_data    (write_data),
                    .write_mask    ({64{1'b1}})
                );
            end
        end
    endgenerate

    // ==========================================================
    // Stages 1 and 2: coefficients, history words
    // ==========================================================

    reg [LATENCY*PIXELS_W-1:0] centre;

    always @(posedge pipe_clk) begin
        a_p1   <= in_a;
        b_p1   <= in_b;
        centre <= {centre[(LATENCY-1)*PIXELS_W-1:0], tag_centre};
    end

    wire [32*LANES-1:0] leave_word = history_words[32*LANES*leave_select +: 32*LANES];
    wire [32*LANES-1:0] enter_word = history_words[32*LANES*enter_select +: 32*LANES];

    reg [14*LANES-1:0] enter_a;
    reg [18*LANES-1:0] enter_b;
    reg [14*LANES-1:0] leave_a;
    reg [18*LANES-1:0] leave_b;
    reg [SUMA_W-1:0]   olda_p2;
    reg [SUMB_W-1:0]   oldb_p2;

    always @(posedge pipe_clk) begin
        for (select_lane = 0; select_lane < LANES; select_lane = select_lane + 1) begin
            enter_a[14*select_lane +: 14] <= enter ? enter_word[32*select_lane +: 14]    : a_p1[14*select_lane +: 14];
            enter_b[18*select_lane +: 18] <= enter ? enter_word[32*select_lane+14 +: 18] : b_p1[18*select_lane +: 18];
            leave_a[14*select_lane +: 14] <= leave_word[32*select_lane +: 14];
            leave_b[18*select_lane +: 18] <= leave_word[32*select_lane+14 +: 18];
            olda_p2[17*select_lane +: 17] <= column_words[64*select_lane +: 17];
            oldb_p2[21*select_lane +: 21] <= column_words[64*select_lane+17 +: 21];
        end
    end

    // ==========================================================
    // Stage 3: column sums
    // ==========================================================

    wire [SUMA_W-1:0] suma_next;
    wire [SUMB_W-1:0] sumb_next;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : column_sum
            wire [16:0] enter_value_a = {3'd0, enter_a[14*lane +: 14]};
            wire [16:0] leave_value_a = {3'd0, leave_a[14*lane +: 14]};
            wire [16:0] base_a        = sum_first[1] ? 17'd0 : olda_p2[17*lane +: 17];
            wire [16:0] addend_a      = sum_double[1] ? {enter_value_a[15:0], 1'b0} : enter_value_a;
            wire [16:0] subtrahend_a  = leave_p2 ? ~leave_value_a : 17'd0;
            wire [15:0] majority_a    = (base_a[15:0] & addend_a[15:0])
                                      | (base_a[15:0] & subtrahend_a[15:0])
                                      | (addend_a[15:0] & subtrahend_a[15:0]);

            wire [20:0] enter_value_b = {3'd0, enter_b[18*lane +: 18]};
            wire [20:0] leave_value_b = {3'd0, leave_b[18*lane +: 18]};
            wire [20:0] base_b        = sum_first[1] ? 21'd0 : oldb_p2[21*lane +: 21];
            wire [20:0] addend_b      = sum_double[1] ? {enter_value_b[19:0], 1'b0} : enter_value_b;
            wire [20:0] subtrahend_b  = leave_p2 ? ~leave_value_b : 21'd0;
            wire [19:0] majority_b    = (base_b[19:0] & addend_b[19:0])
                                      | (base_b[19:0] & subtrahend_b[19:0])
                                      | (addend_b[19:0] & subtrahend_b[19:0]);

            assign suma_next[17*lane +: 17] = (base_a ^ addend_a ^ subtrahend_a) + {majority_a, leave_p2};
            assign sumb_next[21*lane +: 21] = (base_b ^ addend_b ^ subtrahend_b) + {majority_b, leave_p2};
        end
    endgenerate

    always @(posedge pipe_clk) begin
        suma_p3 <= suma_next;
        sumb_p3 <= sumb_next;
    end

    // ==========================================================
    // Window columns
    // ==========================================================

    // With the centre slot k at OLD_STAGE, stage 3 holds slot k+WAIT-1
    // and stage 2+2*WAIT slot k-WAIT. These finished columns are summed
    // first. Slot k+WAIT reaches stage 3 one cycle later and is added
    // then, which takes a stage off its path to the output.
    wire [MIDDLE*SUMA_W-1:0] suma_middle;
    wire [MIDDLE*SUMB_W-1:0] sumb_middle;
    reg  [EDGE_LANES*17-1:0] suma_oldest;
    reg  [EDGE_LANES*21-1:0] sumb_oldest;

    generate
        if (MIDDLE > 1) begin : middle_line
            reg [(MIDDLE-1)*SUMA_W-1:0] suma_line;
            reg [(MIDDLE-1)*SUMB_W-1:0] sumb_line;

            always @(posedge pipe_clk) begin
                suma_line <= {suma_line[(MIDDLE-2)*SUMA_W-1:0], suma_p3};
                sumb_line <= {sumb_line[(MIDDLE-2)*SUMB_W-1:0], sumb_p3};
            end

            assign suma_middle = {suma_line, suma_p3};
            assign sumb_middle = {sumb_line, sumb_p3};
        end else begin : middle_only
            assign suma_middle = suma_p3;
            assign sumb_middle = sumb_p3;
        end
    endgenerate

    always @(posedge pipe_clk) begin
        suma_oldest <= suma_middle[(MIDDLE-1)*SUMA_W + (LANES-EDGE_LANES)*17 +: EDGE_LANES*17];
        sumb_oldest <= sumb_middle[(MIDDLE-1)*SUMB_W + (LANES-EDGE_LANES)*21 +: EDGE_LANES*21];
    end

    wire [(LANES+6)*17-1:0] suma_columns;
    wire [(LANES+6)*21-1:0] sumb_columns;

    assign suma_columns[EDGE_LANES*17-1:0] = suma_oldest;
    assign sumb_columns[EDGE_LANES*21-1:0] = sumb_oldest;

    generate
        for (bank = 0; bank < MIDDLE; bank = bank + 1) begin : reorder
            assign suma_columns[(EDGE_LANES+bank*LANES)*17 +: SUMA_W] = suma_middle[(MIDDLE-1-bank)*SUMA_W +: SUMA_W];
            assign sumb_columns[(EDGE_LANES+bank*LANES)*21 +: SUMB_W] = sumb_middle[(MIDDLE-1-bank)*SUMB_W +: SUMB_W];
        end
    endgenerate

    assign suma_columns[(EDGE_LANES+MIDDLE*LANES)*17 +: EDGE_LANES*17] = {(EDGE_LANES*17){1'b0}};
    assign sumb_columns[(EDGE_LANES+MIDDLE*LANES)*21 +: EDGE_LANES*21] = {(EDGE_LANES*21){1'b0}};

    wire [7*SUMA_W-1:0] suma_taps;
    wire [7*SUMB_W-1:0] sumb_taps;

    dde_window7 #(
        .LANES (LANES),
        .WIDTH (17)
    ) suma_window (
        .columns (suma_columns),
        .left    (left_old),
        .right   (right_old),
        .taps    (suma_taps)
    );

    dde_window7 #(
        .LANES (LANES),
        .WIDTH (21)
    ) sumb_window (
        .columns (sumb_columns),
        .left    (left_old),
        .right   (right_old),
        .taps    (sumb_taps)
    );

    // ==========================================================
    // Window sums, then SA * 21400 and SB * 21400
    // ==========================================================

    // 21400 = 2^14 + 2^12 + 2^9 + 2^8 + 2^7 + 2^4 + 2^3
    wire newest_used = ~|right_new;

    reg  [2*PRODUCT_A*LANES-1:0] window_a_rows;
    reg  [2*PRODUCT_B*LANES-1:0] window_b_rows;
    reg  [2*PRODUCT_A*LANES-1:0] product_a_rows;
    reg  [2*PRODUCT_B*LANES-1:0] product_b_rows;
    wire [2*PRODUCT_A*LANES-1:0] window_a_next;
    wire [2*PRODUCT_B*LANES-1:0] window_b_next;
    wire [2*PRODUCT_A*LANES-1:0] product_a_next;
    wire [2*PRODUCT_B*LANES-1:0] product_b_next;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : window_sum
            localparam NEWEST = (lane + 4 > WAIT * LANES) ? lane + 4 - WAIT * LANES : 0;
            localparam ROWS   = 2 + NEWEST;

            wire [7*PRODUCT_A-1:0]    operands_a;
            wire [7*PRODUCT_B-1:0]    operands_b;
            wire [ROWS*PRODUCT_A-1:0] sum_a_rows;
            wire [ROWS*PRODUCT_B-1:0] sum_b_rows;
            wire [7*ROWS*PRODUCT_A-1:0] scaled_a;
            wire [7*ROWS*PRODUCT_B-1:0] scaled_b;

            for (tap = 0; tap < 7; tap = tap + 1) begin : extend
                assign operands_a[PRODUCT_A*tap +: PRODUCT_A] = {{(PRODUCT_A-17){1'b0}}, suma_taps[(7*lane+tap)*17 +: 17]};
                assign operands_b[PRODUCT_B*tap +: PRODUCT_B] = {{(PRODUCT_B-21){1'b0}}, sumb_taps[(7*lane+tap)*21 +: 21]};
            end

            dde_compress #(.ROWS(7), .WIDTH(PRODUCT_A), .OUT_ROWS(2)) window_a_tree (
                .rows    (operands_a),
                .reduced (window_a_next[2*PRODUCT_A*lane +: 2*PRODUCT_A])
            );

            dde_compress #(.ROWS(7), .WIDTH(PRODUCT_B), .OUT_ROWS(2)) window_b_tree (
                .rows    (operands_b),
                .reduced (window_b_next[2*PRODUCT_B*lane +: 2*PRODUCT_B])
            );

            assign sum_a_rows[2*PRODUCT_A-1:0] = window_a_rows[2*PRODUCT_A*lane +: 2*PRODUCT_A];
            assign sum_b_rows[2*PRODUCT_B-1:0] = window_b_rows[2*PRODUCT_B*lane +: 2*PRODUCT_B];

            for (tap = 0; tap < NEWEST; tap = tap + 1) begin : newest
                assign sum_a_rows[(2+tap)*PRODUCT_A +: PRODUCT_A] = {{(PRODUCT_A-17){1'b0}}, suma_p3[17*tap +: 17] & {17{newest_used}}};
                assign sum_b_rows[(2+tap)*PRODUCT_B +: PRODUCT_B] = {{(PRODUCT_B-21){1'b0}}, sumb_p3[21*tap +: 21] & {21{newest_used}}};
            end

            for (tap = 0; tap < ROWS; tap = tap + 1) begin : scale
                wire [PRODUCT_A-1:0] row_a = sum_a_rows[tap*PRODUCT_A +: PRODUCT_A];
                wire [PRODUCT_B-1:0] row_b = sum_b_rows[tap*PRODUCT_B +: PRODUCT_B];

                assign scaled_a[7*tap*PRODUCT_A +: 7*PRODUCT_A] = {
                    row_a << 14, row_a << 12, row_a << 9, row_a << 8, row_a << 7, row_a << 4, row_a << 3
                };
                assign scaled_b[7*tap*PRODUCT_B +: 7*PRODUCT_B] = {
                    row_b << 14, row_b << 12, row_b << 9, row_b << 8, row_b << 7, row_b << 4, row_b << 3
                };
            end

            dde_compress #(.ROWS(7*ROWS), .WIDTH(PRODUCT_A), .OUT_ROWS(2)) product_a_tree (
                .rows    (scaled_a),
                .reduced (product_a_next[2*PRODUCT_A*lane +: 2*PRODUCT_A])
            );

            dde_compress #(.ROWS(7*ROWS), .WIDTH(PRODUCT_B), .OUT_ROWS(2)) product_b_tree (
                .rows    (scaled_b),
                .reduced (product_b_next[2*PRODUCT_B*lane +: 2*PRODUCT_B])
            );
        end
    endgenerate

    always @(posedge pipe_clk) begin
        window_a_rows  <= window_a_next;
        window_b_rows  <= window_b_next;
        product_a_rows <= product_a_next;
        product_b_rows <= product_b_next;
    end

    // ==========================================================
    // Window means
    // ==========================================================

    reg  [14*LANES-1:0] mean_a;
    reg  [18*LANES-1:0] mean_b;
    wire [14*LANES-1:0] mean_a_next;
    wire [18*LANES-1:0] mean_b_next;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : means
            wire [PRODUCT_A-1:0] row0_a = product_a_rows[2*PRODUCT_A*lane +: PRODUCT_A];
            wire [PRODUCT_A-1:0] row1_a = product_a_rows[2*PRODUCT_A*lane + PRODUCT_A +: PRODUCT_A];
            wire [PRODUCT_B-1:0] row0_b = product_b_rows[2*PRODUCT_B*lane +: PRODUCT_B];
            wire [PRODUCT_B-1:0] row1_b = product_b_rows[2*PRODUCT_B*lane + PRODUCT_B +: PRODUCT_B];

            assign mean_a_next[14*lane +: 14] = 14'((row0_a + row1_a) >> 20);
            assign mean_b_next[18*lane +: 18] = 18'((row0_b + row1_b) >> 20);
        end
    endgenerate

    always @(posedge pipe_clk) begin
        mean_a <= mean_a_next;
        mean_b <= mean_b_next;
    end

    // ==========================================================
    // Base q = min(262143, ((ma * I) >> 10) + mb)
    // ==========================================================

    wire [PIXELS_W-1:0] centre_multiply = centre[(OLD_STAGE+2)*PIXELS_W +: PIXELS_W];

    reg  [58*LANES-1:0] base_rows;
    reg  [18*LANES-1:0] mean_b_last;
    reg  [18*LANES-1:0] base;
    wire [58*LANES-1:0] base_rows_next;
    wire [18*LANES-1:0] base_next;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : base_lane
            wire [13:0]     gain  = mean_a[14*lane +: 14];
            wire [13:0]     pixel = centre_multiply[14*lane +: 14];
            wire [14*29-1:0] partial;
            wire [3*29-1:0]  final_operands;
            wire [2*29-1:0]  final_rows;

            for (tap = 0; tap < 14; tap = tap + 1) begin : multiply
                assign partial[29*tap +: 29] = pixel[tap] ? ({15'd0, gain} << tap) : 29'd0;
            end

            dde_compress #(.ROWS(14), .WIDTH(29), .OUT_ROWS(2)) multiply_tree (
                .rows    (partial),
                .reduced (base_rows_next[58*lane +: 58])
            );

            assign final_operands = {1'b0, mean_b_last[18*lane +: 18], 10'd0, base_rows[58*lane +: 58]};

            dde_compress #(.ROWS(3), .WIDTH(29), .OUT_ROWS(2)) final_tree (
                .rows    (final_operands),
                .reduced (final_rows)
            );

            wire [18:0] scaled = 19'((final_rows[28:0] + final_rows[57:29]) >> 10);

            assign base_next[18*lane +: 18] = scaled[18] ? 18'h3FFFF : scaled[17:0];
        end
    endgenerate

    always @(posedge pipe_clk) begin
        base_rows   <= base_rows_next;
        mean_b_last <= mean_b;
        base        <= base_next;
    end

    // ==========================================================
    // Outputs
    // ==========================================================

    wire [4:0] markers_out = markers[5*(LATENCY-1) +: 5];

    assign bs2_valid      = markers_out[0];
    assign bs2_first      = markers_out[1];
    assign bs2_row_last   = markers_out[2];
    assign bs2_frame_last = markers_out[3];
    assign bs2_stream     = markers_out[4];
    assign bs2_base       = base;
    assign bs2_pixel      = centre[(LATENCY-1)*PIXELS_W +: PIXELS_W];

endmodule
