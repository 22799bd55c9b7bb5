// ==============================================================
// dde_detail.v : detail gain, limit and output clamp
// ==============================================================

module dde_detail (
    input  wire        pipeline_clk,
    input  wire [17:0] base_stage1,
    input  wire [13:0] pixel_stage1,
    input  wire [7:0]  gain_stage2,
    input  wire [11:0] limit_stage4,
    input  wire [16:0] tone_stage5,
    output reg  [11:0] pixel_stage6
);

    integer row;

    reg signed [19:0] detail_stage2;
    reg signed [22:0] gained_low_stage3;
    reg signed [22:0] gained_high_stage3;
    reg signed [20:0] gained_stage4;
    reg signed [17:0] limited_stage5;

    // --------------------------------------------------------------
    // Detail
    // --------------------------------------------------------------

    always @(posedge pipeline_clk) begin
        detail_stage2 <= $signed({2'b00, pixel_stage1, 4'd0}) - $signed({2'b00, base_stage1});
    end

    // Gain as two partial products of four rows each
    reg [22:0] gained_low;
    reg [22:0] gained_high;

    wire [22:0] detail_wide = {{3{detail_stage2[19]}}, detail_stage2};

    always @(*) begin
        gained_low  = 23'd0;
        gained_high = 23'd0;
        for (row = 0; row < 4; row = row + 1) begin
            gained_low  = gained_low + ((detail_wide << row) & {23{gain_stage2[row]}});
            gained_high = gained_high + ((detail_wide << row) & {23{gain_stage2[row + 4]}});
        end
    end

    always @(posedge pipeline_clk) begin
        gained_low_stage3  <= gained_low;
        gained_high_stage3 <= gained_high;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [26:0] gained = {{4{gained_low_stage3[22]}}, gained_low_stage3}
                              + {gained_high_stage3, 4'd0};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge pipeline_clk) begin
        gained_stage4 <= gained[26:6];
    end

    // --------------------------------------------------------------
    // Limit
    // --------------------------------------------------------------

    wire signed [20:0] limit_high = $signed({5'd0, limit_stage4, 4'd0});
    wire signed [20:0] limit_low  = -limit_high;

    always @(posedge pipeline_clk) begin
        if (gained_stage4 > limit_high)
            limited_stage5 <= limit_high[17:0];
        else if (gained_stage4 < limit_low)
            limited_stage5 <= limit_low[17:0];
        else
            limited_stage5 <= gained_stage4[17:0];
    end

    // --------------------------------------------------------------
    // Output
    // --------------------------------------------------------------

    /* verilator lint_off UNUSEDSIGNAL */
    wire signed [18:0] output_sum = $signed({2'b00, tone_stage5})
                                  + {limited_stage5[17], limited_stage5}
                                  + 19'sd8;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge pipeline_clk) begin
        if (output_sum[18])
            pixel_stage6 <= 12'd0;
        else if (|output_sum[17:16])
            pixel_stage6 <= 12'd4095;
        else
            pixel_stage6 <= output_sum[15:4];
    end

endmodule
