// ==============================================================
// tamworth_dde_xcheck_tb.v : four-state reset check in Icarus
// ==============================================================

`timescale 1ns/1ps

module tamworth_dde_xcheck_tb;

  // ==============================================================
  // Clocks and resets
  // ==============================================================

  localparam real CORE_HALF_PERIOD  = 0.5208;
  localparam real APB_HALF_PERIOD   = 5.0;
  localparam real APB_PHASE         = 3.217;
  localparam      RESET_CORE_CYCLES = 40;
  localparam      RESET_APB_CYCLES  = 4;
  localparam      CHECK_CYCLES      = 800;

  reg core_clk = 1'b0;
  reg apb_pclk = 1'b0;
  reg core_rst_n;
  reg apb_presetn;

  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;

  initial begin
    #(APB_PHASE);
    forever #(APB_HALF_PERIOD) apb_pclk = ~apb_pclk;
  end

  // ==============================================================
  // Design with idle ports
  // ==============================================================

  reg  [63:0] s_axis_tdata  = 64'd0;
  reg         s_axis_tvalid = 1'b0;
  reg         s_axis_tlast  = 1'b0;
  reg  [1:0]  s_axis_tuser  = 2'b00;
  reg         m_axis_tready = 1'b1;
  reg         apb_psel      = 1'b0;
  reg         apb_penable   = 1'b0;
  reg         apb_pwrite    = 1'b0;
  reg  [11:0] apb_paddr     = 12'h000;
  reg  [31:0] apb_pwdata    = 32'd0;
  reg  [3:0]  apb_pstrb     = 4'h0;
  reg  [2:0]  apb_pprot     = 3'd0;
  wire        s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire [1:0]  m_axis_tuser;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        irq;
  wire [15:0] scan_out;

  tamworth_dde dut (
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .irq           (irq),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // ==============================================================
  // Checks
  // ==============================================================

  reg     checking = 1'b0;
  integer failures = 0;
  integer core_edges = 0;
  integer pclk_edges = 0;

  task report;
    input [8*16-1:0] name;
    input [7:0]      value;
    begin
      failures = failures + 1;
      if (failures <= 20)
        $display("ERROR %0.3f ns: %0s is %b after reset", $realtime, name, value);
    end
  endtask

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    if (checking) begin
      if (^s_axis_tready === 1'bx) report("s_axis_tready", s_axis_tready);
      if (^m_axis_tvalid === 1'bx) report("m_axis_tvalid", m_axis_tvalid);
      if (^m_axis_tlast === 1'bx)  report("m_axis_tlast", m_axis_tlast);
      if (^m_axis_tuser === 1'bx)  report("m_axis_tuser", m_axis_tuser);
    end
  end

  always @(posedge apb_pclk) begin
    pclk_edges <= pclk_edges + 1;
    if (checking) begin
      if (^apb_pready === 1'bx)  report("apb_pready", apb_pready);
      if (^apb_pslverr === 1'bx) report("apb_pslverr", apb_pslverr);
      if (^irq === 1'bx)         report("irq", irq);
    end
  end

  // ==============================================================
  // Sequence
  // ==============================================================

  // Both resets start unknown, are asserted together and held for the
  // minimum length of the interface, then one APB read is made so that
  // the access-phase outputs are seen too.
  integer core_start;
  integer pclk_start;

  initial begin
    core_rst_n  = 1'bx;
    apb_presetn = 1'bx;
    #(12.3);
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    core_start  = core_edges;
    pclk_start  = pclk_edges;
    wait (core_edges - core_start >= RESET_CORE_CYCLES && pclk_edges - pclk_start >= RESET_APB_CYCLES);
    #(0.2);
    core_rst_n  = 1'b1;
    apb_presetn = 1'b1;
    checking    = 1'b1;

    repeat (CHECK_CYCLES) @(posedge core_clk);
    @(negedge apb_pclk);
    apb_psel  = 1'b1;
    apb_paddr = 12'h008;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(posedge apb_pclk);

    $display("NOTE: checked %0d core cycles after both resets", core_edges - core_start);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown control outputs", failures);
    $finish;
  end

endmodule
