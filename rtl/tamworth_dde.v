// ==============================================================
// tamworth_dde.v : guided-filter detail-enhancement engine
// ==============================================================

module tamworth_dde #(
    parameter LANES = 2
) (
    // Input stream
    input  wire [63:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    input  wire        s_axis_tlast,
    input  wire [1:0]  s_axis_tuser,

    // Output stream
    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire        m_axis_tlast,
    output wire [1:0]  m_axis_tuser,

    // APB4
    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    input  wire [3:0]  apb_pstrb,
    input  wire [2:0]  apb_pprot,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    output wire        irq,

    // Clocks and resets
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        apb_pclk,
    input  wire        apb_presetn,

    // Scan
    input  wire        scan_en,
    input  wire        scan_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [15:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [15:0] scan_out
);

    localparam EDGE  = (LANES + 2) / LANES;
    localparam TAG_W = 14 * LANES + 26 + 2 * EDGE;

    // Chains are stitched after placement
    assign scan_out = 16'd0;

    // ==========================================================
    // Resets
    // ==========================================================

    wire core_rst;
    wire apb_rst;

    dde_reset_sync u_core_reset (
        .clk       (core_clk),
        .reset_n   (core_rst_n),
        .scan_mode (scan_mode),
        .rst       (core_rst)
    );

    dde_reset_sync u_apb_reset (
        .clk       (apb_pclk),
        .reset_n   (apb_presetn),
        .scan_mode (scan_mode),
        .rst       (apb_rst)
    );

    // ==========================================================
    // Nets
    // ==========================================================

    wire        advance;
    wire        ctrl_enable;
    wire        copy_request;
    wire        copy_done;
    wire        stream_error;
    wire        core_busy;
    wire        frame_done;
    wire        out_hold;
    wire        tone_busy;
    wire        tone_ready;

    wire [23:0] eps_visible;
    wire [7:0]  gain_visible;
    wire [11:0] limit_visible;
    wire [23:0] plateau_visible;
    wire [8:0]  width_visible;
    wire [12:0] height_visible;
    wire [6:0]  count_visible;
    wire [23:0] eps_thermal;
    wire [7:0]  gain_thermal;
    wire [11:0] limit_thermal;
    wire [23:0] plateau_thermal;
    wire [8:0]  width_thermal;
    wire [12:0] height_thermal;
    wire [6:0]  count_thermal;

    // Front end to first box sum
    wire [14*LANES-1:0] fe_pixel;
    wire                fe_sum_enable;
    wire                fe_sum_first;
    wire                fe_sum_double;
    wire                fe_history_write;
    wire [2:0]          fe_write_select;
    wire                fe_enter_history;
    wire [2:0]          fe_enter_select;
    wire [2:0]          fe_leave_select;
    wire                fe_centre_read;
    wire [2:0]          fe_centre_select;
    wire [6:0]          fe_slot;
    wire [EDGE-1:0]     fe_left;
    wire [EDGE-1:0]     fe_right;
    wire                fe_stream;
    wire [17:0]         fe_coef;

    // First box sum to coefficient unit
    wire                bs1_stream;
    wire [40*LANES-1:0] bs1_v;
    wire [20*LANES-1:0] bs1_s1;
    wire [TAG_W-1:0]    bs1_tag;

    // Coefficient unit to second box sum
    wire [14*LANES-1:0] coef_a;
    wire [18*LANES-1:0] coef_b;
    wire [TAG_W-1:0]    coef_tag;

    // Second box sum to tone unit
    wire                bs2_valid;
    wire                bs2_stream;
    wire                bs2_first;
    wire                bs2_row_last;
    wire                bs2_frame_last;
    wire [18*LANES-1:0] bs2_base;
    wire [14*LANES-1:0] bs2_pixel;

    // Tone unit to output unit
    wire                tone_valid;
    wire                tone_stream;
    wire                tone_first;
    wire                tone_row_last;
    wire                tone_frame_last;
    wire [12*LANES-1:0] tone_pixel;

    // ==========================================================
    // Pipeline
    // ==========================================================

    dde_frontend #(
        .LANES (LANES)
    ) u_frontend (
        .clk              (core_clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .s_axis_tdata     (s_axis_tdata),
        .s_axis_tvalid    (s_axis_tvalid),
        .s_axis_tready    (s_axis_tready),
        .s_axis_tlast     (s_axis_tlast),
        .s_axis_tuser     (s_axis_tuser),
        .ctrl_enable      (ctrl_enable),
        .copy_request     (copy_request),
        .copy_done        (copy_done),
        .width_visible    (width_visible),
        .height_visible   (height_visible),
        .count_visible    (count_visible),
        .width_thermal    (width_thermal),
        .height_thermal   (height_thermal),
        .count_thermal    (count_thermal),
        .tone_busy        (tone_busy),
        .out_hold         (out_hold),
        .frame_done       (frame_done),
        .advance          (advance),
        .stream_error     (stream_error),
        .core_busy        (core_busy),
        .fe_pixel         (fe_pixel),
        .fe_sum_enable    (fe_sum_enable),
        .fe_sum_first     (fe_sum_first),
        .fe_sum_double    (fe_sum_double),
        .fe_history_write (fe_history_write),
        .fe_write_select  (fe_write_select),
        .fe_enter_history (fe_enter_history),
        .fe_enter_select  (fe_enter_select),
        .fe_leave_select  (fe_leave_select),
        .fe_centre_read   (fe_centre_read),
        .fe_centre_select (fe_centre_select),
        .fe_slot          (fe_slot),
        .fe_left          (fe_left),
        .fe_right         (fe_right),
        .fe_stream        (fe_stream),
        .fe_coef          (fe_coef)
    );

    dde_boxsum1 #(
        .LANES (LANES)
    ) u_boxsum1 (
        .clk              (core_clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .advance          (advance),
        .fe_pixel         (fe_pixel),
        .fe_sum_enable    (fe_sum_enable),
        .fe_sum_first     (fe_sum_first),
        .fe_sum_double    (fe_sum_double),
        .fe_history_write (fe_history_write),
        .fe_write_select  (fe_write_select),
        .fe_enter_history (fe_enter_history),
        .fe_enter_select  (fe_enter_select),
        .fe_leave_select  (fe_leave_select),
        .fe_centre_read   (fe_centre_read),
        .fe_centre_select (fe_centre_select),
        .fe_slot          (fe_slot),
        .fe_left          (fe_left),
        .fe_right         (fe_right),
        .fe_stream        (fe_stream),
        .fe_coef          (fe_coef),
        .bs1_stream       (bs1_stream),
        .bs1_v            (bs1_v),
        .bs1_s1           (bs1_s1),
        .bs1_tag          (bs1_tag)
    );

    dde_coef #(
        .LANES (LANES),
        .TAG_W (TAG_W)
    ) u_coef (
        .clk         (core_clk),
        .rst         (core_rst),
        .scan_en     (scan_en),
        .advance     (advance),
        .in_stream   (bs1_stream),
        .in_v        (bs1_v),
        .in_s1       (bs1_s1),
        .in_tag      (bs1_tag),
        .eps_visible (eps_visible),
        .eps_thermal (eps_thermal),
        .out_a       (coef_a),
        .out_b       (coef_b),
        .out_tag     (coef_tag)
    );

    dde_boxsum2 #(
        .LANES (LANES)
    ) u_boxsum2 (
        .clk            (core_clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .advance        (advance),
        .in_a           (coef_a),
        .in_b           (coef_b),
        .in_tag         (coef_tag),
        .bs2_valid      (bs2_valid),
        .bs2_stream     (bs2_stream),
        .bs2_first      (bs2_first),
        .bs2_row_last   (bs2_row_last),
        .bs2_frame_last (bs2_frame_last),
        .bs2_base       (bs2_base),
        .bs2_pixel      (bs2_pixel)
    );

    dde_tone #(
        .LANES (LANES)
    ) u_tone (
        .clk             (core_clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .advance         (advance),
        .in_valid        (bs2_valid),
        .in_stream       (bs2_stream),
        .in_first        (bs2_first),
        .in_row_last     (bs2_row_last),
        .in_frame_last   (bs2_frame_last),
        .in_base         (bs2_base),
        .in_pixel        (bs2_pixel),
        .gain_visible    (gain_visible),
        .limit_visible   (limit_visible),
        .plateau_visible (plateau_visible),
        .gain_thermal    (gain_thermal),
        .limit_thermal   (limit_thermal),
        .plateau_thermal (plateau_thermal),
        .out_valid       (tone_valid),
        .out_stream      (tone_stream),
        .out_first       (tone_first),
        .out_row_last    (tone_row_last),
        .out_frame_last  (tone_frame_last),
        .out_pixel       (tone_pixel),
        .tone_busy       (tone_busy),
        .tone_ready      (tone_ready)
    );

    dde_outpack #(
        .LANES (LANES)
    ) u_outpack (
        .clk           (core_clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .advance       (advance),
        .in_valid      (tone_valid),
        .in_stream     (tone_stream),
        .in_first      (tone_first),
        .in_row_last   (tone_row_last),
        .in_frame_last (tone_frame_last),
        .in_pixel      (tone_pixel),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tuser  (m_axis_tuser),
        .out_hold      (out_hold),
        .frame_done    (frame_done)
    );

    // ==========================================================
    // Register file
    // ==========================================================

    dde_regs u_regs (
        .apb_pclk        (apb_pclk),
        .apb_rst         (apb_rst),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr[11:2]),
        .apb_pwdata      (apb_pwdata[23:0]),
        .apb_pstrb       (apb_pstrb[2:0]),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .irq             (irq),
        .core_clk        (core_clk),
        .core_rst        (core_rst),
        .scan_en         (scan_en),
        .ctrl_enable     (ctrl_enable),
        .copy_request    (copy_request),
        .copy_done       (copy_done),
        .eps_visible     (eps_visible),
        .gain_visible    (gain_visible),
        .limit_visible   (limit_visible),
        .plateau_visible (plateau_visible),
        .width_visible   (width_visible),
        .height_visible  (height_visible),
        .count_visible   (count_visible),
        .eps_thermal     (eps_thermal),
        .gain_thermal    (gain_thermal),
        .limit_thermal   (limit_thermal),
        .plateau_thermal (plateau_thermal),
        .width_thermal   (width_thermal),
        .height_thermal  (height_thermal),
        .count_thermal   (count_thermal),
        .frame_done      (frame_done),
        .stream_error    (stream_error),
        .core_busy       (core_busy),
        .core_ready      (tone_ready)
    );

endmodule
