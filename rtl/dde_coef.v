// ==============================================================
// dde_coef.v : guided-filter coefficient unit
// ==============================================================

module dde_coef #(
    parameter LANES = 2,
    parameter TAG_W = 1
) (
    input  wire                clk,
    input  wire                rst,
    input  wire                scan_en,
    input  wire                advance,
    input  wire                in_stream,
    input  wire [40*LANES-1:0] in_v,
    input  wire [20*LANES-1:0] in_s1,
    input  wire [TAG_W-1:0]    in_tag,
    input  wire [23:0]         eps_visible,
    input  wire [23:0]         eps_thermal,
    output wire [14*LANES-1:0] out_a,
    output wire [18*LANES-1:0] out_b,
    output wire [TAG_W-1:0]    out_tag
);

    localparam LATENCY = 11;

    // ==========================================================
    // Clock gates
    // ==========================================================

    wire gate_enable = advance | rst;
    wire common_clk;

    dde_clock_gate common_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (common_clk)
    );

    // ==========================================================
    // Scaled epsilon
    // ==========================================================

    // 2401 EPSILON = 49 (49 EPSILON) is held for both streams and
    // selected per slot. EPSILON changes only between frames with the
    // pipeline empty, and a new frame's first slot reaches this unit
    // many advancing cycles later, so the two-cycle product is current.
    wire [29:0] visible_wide = {6'd0, eps_visible};
    wire [29:0] thermal_wide = {6'd0, eps_thermal};

    reg  [29:0] visible_times49;
    reg  [29:0] thermal_times49;
    reg  [35:0] visible_e;
    reg  [35:0] thermal_e;

    wire [35:0] visible_times49_wide = {6'd0, visible_times49};
    wire [35:0] thermal_times49_wide = {6'd0, thermal_times49};

    always @(posedge common_clk) begin
        visible_times49 <= (visible_wide << 5) + (visible_wide << 4) + visible_wide;
        thermal_times49 <= (thermal_wide << 5) + (thermal_wide << 4) + thermal_wide;
        visible_e       <= (visible_times49_wide << 5) + (visible_times49_wide << 4) + visible_times49_wide;
        thermal_e       <= (thermal_times49_wide << 5) + (thermal_times49_wide << 4) + thermal_times49_wide;
    end

    wire [35:0] slot_e = in_stream ? thermal_e : visible_e;

    // ==========================================================
    // Tag delay
    // ==========================================================

    reg [LATENCY*TAG_W-1:0] tag_delay;

    always @(posedge common_clk) begin
        if (rst)
            tag_delay <= {(LATENCY*TAG_W){1'b0}};
        else
            tag_delay <= {tag_delay[(LATENCY-1)*TAG_W-1:0], in_tag};
    end

    assign out_tag = tag_delay[LATENCY*TAG_W-1 -: TAG_W];

    // ==========================================================
    // Lanes
    // ==========================================================

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            wire lane_clk;

            dde_clock_gate lane_gate (
                .clk         (clk),
                .enable      (gate_enable),
                .test_enable (scan_en),
                .gated_clk   (lane_clk)
            );

            dde_coef_lane datapath (
                .clk   (lane_clk),
                .in_e  (slot_e),
                .in_v  (in_v[40*lane +: 40]),
                .in_s1 (in_s1[20*lane +: 20]),
                .out_a (out_a[14*lane +: 14]),
                .out_b (out_b[18*lane +: 18])
            );
        end
    endgenerate

endmodule
