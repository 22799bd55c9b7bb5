// ==============================================================
// dde_curve_lookup.v : interpolated tone curve lookup
// ==============================================================

module dde_curve_lookup (
    input  wire        clk,
    input  wire        pipeline_clk,
    input  wire        advance,
    input  wire        valid_stage1,
    input  wire        stream_stage1,
    input  wire [17:0] base_stage1,
    input  wire        build_owner,
    input  wire        build_write,
    input  wire [7:0]  build_address,
    input  wire [31:0] build_data,
    output reg  [16:0] tone_stage5
);

    integer row;

    reg  [10:0] fraction_stage2;
    reg  [10:0] fraction_stage3;
    reg  [31:0] word_stage3;
    reg  [19:0] product0_stage4;
    reg  [19:0] product1_stage4;
    reg  [18:0] product2_stage4;
    reg  [15:0] value_stage4;

    // --------------------------------------------------------------
    // Curve memory
    // --------------------------------------------------------------

    wire [31:0] curve_word;
    wire        lookup_read = valid_stage1 & advance;
    wire [7:0]  address     = build_owner ? build_address : {stream_stage1, base_stage1[17:11]};

    dde_ram_1p_256x32 curve (
        .clk          (clk),
        .enable       (build_write | lookup_read),
        .write_enable (build_write),
        .address      (address),
        .write_data   (build_data),
        .read_data    (curve_word)
    );

    // --------------------------------------------------------------
    // Interpolation
    // --------------------------------------------------------------

    always @(posedge pipeline_clk) begin
        fraction_stage2 <= base_stage1[10:0];
        fraction_stage3 <= fraction_stage2;
        word_stage3     <= curve_word;
    end

    // Slope times fraction as three partial products of up to four rows
    reg [19:0] product0;
    reg [19:0] product1;
    reg [18:0] product2;

    wire [15:0] slope = word_stage3[31:16];

    always @(*) begin
        product0 = 20'd0;
        product1 = 20'd0;
        product2 = 19'd0;
        for (row = 0; row < 4; row = row + 1) begin
            product0 = product0 + (({4'd0, slope} << row) & {20{fraction_stage3[row]}});
            product1 = product1 + (({4'd0, slope} << row) & {20{fraction_stage3[row + 4]}});
        end
        for (row = 0; row < 3; row = row + 1) begin
            product2 = product2 + (({3'd0, slope} << row) & {19{fraction_stage3[row + 8]}});
        end
    end

    always @(posedge pipeline_clk) begin
        product0_stage4 <= product0;
        product1_stage4 <= product1;
        product2_stage4 <= product2;
        value_stage4    <= word_stage3[15:0];
    end

    // The value joins the sum above the 11 fraction bits, so the floor of
    // the shift is taken once for both.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [27:0] tone_sum = {8'd0, product0_stage4}
                         + {4'd0, product1_stage4, 4'd0}
                         + {1'd0, product2_stage4, 8'd0}
                         + {1'd0, value_stage4, 11'd0};
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge pipeline_clk) begin
        tone_stage5 <= tone_sum[27:11];
    end

endmodule
