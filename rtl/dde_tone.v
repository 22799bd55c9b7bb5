// ==============================================================
// dde_tone.v : tone curve, histogram and detail unit
// ==============================================================

module dde_tone #(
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
    input  wire [18*LANES-1:0] in_base,
    input  wire [14*LANES-1:0] in_pixel,
    input  wire [7:0]          gain_visible,
    input  wire [11:0]         limit_visible,
    input  wire [23:0]         plateau_visible,
    input  wire [7:0]          gain_thermal,
    input  wire [11:0]         limit_thermal,
    input  wire [23:0]         plateau_thermal,
    output wire                out_valid,
    output wire                out_stream,
    output wire                out_first,
    output wire                out_row_last,
    output wire                out_frame_last,
    output wire [12*LANES-1:0] out_pixel,
    output wire                tone_busy,
    output wire                tone_ready
);

    // --------------------------------------------------------------
    // Clock gate
    // --------------------------------------------------------------

    wire pipeline_clk;
    wire pipeline_enable = advance | rst;

    dde_clock_gate pipeline_gate (
        .clk         (clk),
        .enable      (pipeline_enable),
        .test_enable (scan_en),
        .gated_clk   (pipeline_clk)
    );

    // --------------------------------------------------------------
    // Slot markers
    // --------------------------------------------------------------

    reg [6:1] valid;
    reg [6:1] stream;
    reg [6:1] first;
    reg [6:1] row_last;
    reg [6:1] frame_last;

    always @(posedge pipeline_clk) begin
        if (rst) begin
            valid      <= 6'd0;
            stream     <= 6'd0;
            first      <= 6'd0;
            row_last   <= 6'd0;
            frame_last <= 6'd0;
        end else begin
            valid      <= {valid[5:1], in_valid};
            stream     <= {stream[5:1], in_stream};
            first      <= {first[5:1], in_first};
            row_last   <= {row_last[5:1], in_row_last};
            frame_last <= {frame_last[5:1], in_frame_last};
        end
    end

    assign out_valid      = valid[6];
    assign out_stream     = stream[6];
    assign out_first      = first[6];
    assign out_row_last   = row_last[6];
    assign out_frame_last = frame_last[6];

    // --------------------------------------------------------------
    // Input stage
    // --------------------------------------------------------------

    reg [18*LANES-1:0] base_stage1;
    reg [14*LANES-1:0] pixel_stage1;

    always @(posedge pipeline_clk) begin
        base_stage1  <= in_base;
        pixel_stage1 <= in_pixel;
    end

    // Settings of each slot's stream, registered ahead of their stages
    reg [7:0]  gain_stage2;
    reg [11:0] limit_stage4;

    always @(posedge pipeline_clk) begin
        gain_stage2  <= stream[1] ? gain_thermal : gain_visible;
        limit_stage4 <= stream[3] ? limit_thermal : limit_visible;
    end

    // --------------------------------------------------------------
    // Curve builder
    // --------------------------------------------------------------

    wire                frame_end      = in_valid & in_frame_last & advance;
    wire                histogram_done = valid[3] & frame_last[3] & advance;
    wire [64*LANES-1:0] histogram_data;
    wire                build_owner;
    wire                build_read;
    wire [6:0]          build_read_address;
    wire                build_clear;
    wire [6:0]          build_clear_address;
    wire                build_write;
    wire [7:0]          build_address;
    wire [31:0]         build_data;

    dde_curve_builder #(
        .LANES (LANES)
    ) builder (
        .clk                     (clk),
        .rst                     (rst),
        .scan_en                 (scan_en),
        .frame_end               (frame_end),
        .histogram_done          (histogram_done),
        .histogram_stream        (stream[3]),
        .plateau_visible         (plateau_visible),
        .plateau_thermal         (plateau_thermal),
        .histogram_data          (histogram_data),
        .owner                   (build_owner),
        .histogram_read          (build_read),
        .histogram_read_address  (build_read_address),
        .histogram_clear         (build_clear),
        .histogram_clear_address (build_clear_address),
        .curve_write             (build_write),
        .curve_address           (build_address),
        .curve_data              (build_data),
        .busy                    (tone_busy),
        .ready                   (tone_ready)
    );

    // --------------------------------------------------------------
    // Lanes
    // --------------------------------------------------------------

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            wire [17:0] base = base_stage1[18*lane +: 18];
            wire [16:0] tone;

            dde_histogram histogram (
                .clk                 (clk),
                .pipeline_clk        (pipeline_clk),
                .advance             (advance),
                .valid_stage1        (valid[1]),
                .valid_stage3        (valid[3]),
                .valid_stage4        (valid[4]),
                .bin                 (base[17:10]),
                .build_owner         (build_owner),
                .build_read          (build_read),
                .build_read_address  (build_read_address),
                .build_clear         (build_clear),
                .build_clear_address (build_clear_address),
                .read_data           (histogram_data[64*lane +: 64])
            );

            dde_curve_lookup lookup (
                .clk           (clk),
                .pipeline_clk  (pipeline_clk),
                .advance       (advance),
                .valid_stage1  (valid[1]),
                .stream_stage1 (stream[1]),
                .base_stage1   (base),
                .build_owner   (build_owner),
                .build_write   (build_write),
                .build_address (build_address),
                .build_data    (build_data),
                .tone_stage5   (tone)
            );

            dde_detail detail (
                .pipeline_clk (pipeline_clk),
                .base_stage1  (base),
                .pixel_stage1 (pixel_stage1[14*lane +: 14]),
                .gain_stage2  (gain_stage2),
                .limit_stage4 (limit_stage4),
                .tone_stage5  (tone),
                .pixel_stage6 (out_pixel[12*lane +: 12])
            );
        end
    endgenerate

endmodule
