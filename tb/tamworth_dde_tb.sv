// ==============================================================
// tamworth_dde_tb.sv : self-checking top-level testbench
// ==============================================================

`timescale 1ns/1ps

module tamworth_dde_tb;

  import dde_tb_pkg::*;

  // ==============================================================
  // Limits and constants
  // ==============================================================

  localparam int  MAX_FRAMES        = 16;
  localparam int  MAX_BEATS         = 1 << 18;
  localparam int  MAX_STORED        = 1 << 16;
  localparam int  MAX_CYCLES        = 1 << 21;
  localparam int  LATENCY           = 42;
  localparam int  RESET_CORE_CYCLES = 40;
  localparam int  RESET_APB_CYCLES  = 4;
  localparam int  WATCHDOG_CYCLES   = 20000;
  localparam int  WINDOW_MARGIN     = 16;
  localparam int  FRAMES_COUNTED    = 1030;
  localparam real APB_HALF_PERIOD   = 5.0;
  localparam real APB_PHASE         = 3.217;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS  = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE  = 12'h010;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h014;
  localparam logic [11:0] BANK_VISIBLE    = 12'h100;
  localparam logic [11:0] BANK_THERMAL    = 12'h200;

  localparam logic [11:0] OFFSET_EPSILON = 12'h000;
  localparam logic [11:0] OFFSET_GAIN    = 12'h004;
  localparam logic [11:0] OFFSET_LIMIT   = 12'h008;
  localparam logic [11:0] OFFSET_PLATEAU = 12'h00C;
  localparam logic [11:0] OFFSET_WIDTH   = 12'h010;
  localparam logic [11:0] OFFSET_HEIGHT  = 12'h014;
  localparam logic [11:0] OFFSET_COUNT   = 12'h018;

  localparam logic [31:0] ID_VALUE = 32'h0DDE_0100;

  localparam int KIND_NONE = 0;
  localparam int KIND_RO   = 1;
  localparam int KIND_RW   = 2;
  localparam int KIND_W1C  = 3;

  localparam int BREAK_NONE        = 0;
  localparam int BREAK_ROW_TLAST   = 1;
  localparam int BREAK_FRAME_TLAST = 2;
  localparam int BREAK_TUSER       = 3;

  // ==============================================================
  // Clocks and resets
  // ==============================================================

  real   period_ns = 1.0416;
  string test_name = "workload";
  int    seed      = 1;

  logic core_clk    = 1'b0;
  logic apb_pclk    = 1'b0;
  logic core_rst_n  = 1'b0;
  logic apb_presetn = 1'b0;
  logic armed       = 1'b0;

  task automatic start_clocks();
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      begin
        #(APB_PHASE);
        forever #(APB_HALF_PERIOD) apb_pclk = ~apb_pclk;
      end
    join_none
  endtask

  int unsigned core_edges = 0;
  int unsigned pclk_edges = 0;

  always @(posedge core_clk)
    core_edges <= core_edges + 1;

  always @(posedge apb_pclk)
    pclk_edges <= pclk_edges + 1;

  // ==============================================================
  // Design
  // ==============================================================

  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic        s_axis_tlast;
  logic [1:0]  s_axis_tuser;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tuser;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [2:0]  apb_pprot;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [15:0] scan_out;
  int          head_tag;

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

  dde_tb_axis_source #(.DEPTH(MAX_BEATS)) u_source (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .tdata    (s_axis_tdata),
    .tvalid   (s_axis_tvalid),
    .tready   (s_axis_tready),
    .tlast    (s_axis_tlast),
    .tuser    (s_axis_tuser),
    .head_tag (head_tag)
  );

  dde_tb_axis_sink u_sink (
    .clk    (core_clk),
    .tvalid (m_axis_tvalid),
    .tlast  (m_axis_tlast),
    .tready (m_axis_tready)
  );

  dde_tb_axis_checker #(.NAME("m_axis")) u_output_rules (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .armed  (armed),
    .tdata  (m_axis_tdata),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready),
    .tlast  (m_axis_tlast),
    .tuser  (m_axis_tuser)
  );

  dde_tb_apb_master u_apb (
    .pclk    (apb_pclk),
    .presetn (apb_presetn),
    .armed   (armed),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .pstrb   (apb_pstrb),
    .pprot   (apb_pprot),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr),
    .irq     (irq)
  );

  // ==============================================================
  // Case data
  // ==============================================================

  string       case_name = "";
  logic [31:0] case_settings [0:8*MAX_FRAMES-1];
  logic [31:0] case_lengths  [0:2*MAX_FRAMES];
  logic [66:0] case_input    [0:MAX_BEATS-1];
  logic [66:0] case_output   [0:MAX_BEATS-1];
  logic [66:0] stored_input  [0:MAX_STORED-1];
  logic [66:0] stored_output [0:MAX_STORED-1];

  int frame_total = 0;
  int frame_base    [0:MAX_FRAMES];
  int frame_stream  [0:MAX_FRAMES-1];
  int frame_width   [0:MAX_FRAMES-1];
  int frame_height  [0:MAX_FRAMES-1];
  int frame_strips  [0:MAX_FRAMES-1];
  int frame_row     [0:MAX_FRAMES-1];
  int beat_frame    [0:MAX_BEATS-1];
  bit beat_row_end  [0:MAX_BEATS-1];
  bit beat_row_start[0:MAX_BEATS-1];
  bit beat_strip_start[0:MAX_BEATS-1];

  function automatic int frame_end(input int frame);
    return frame_base[frame + 1];
  endfunction

  function automatic logic [31:0] setting(input int frame, input int index);
    return case_settings[8 * frame + index];
  endfunction

  // With swap set, every frame is sent on the other stream and its
  // settings go to the other bank. The two streams are symmetric, so the
  // expected beats only change in TUSER bit 1 of each frame's first beat.
  // A frame whose lengths are those of one strip holds that strip once,
  // and it is repeated here for every strip, with TUSER cleared.
  task automatic load_case(input string name, input bit swap = 1'b0);
    string folder;
    int    beats;
    int    stored;

    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 8 * MAX_FRAMES; i++)
      case_settings[i] = 32'hFFFF_FFFF;
    for (int i = 0; i <= 2 * MAX_FRAMES; i++)
      case_lengths[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < MAX_STORED; i++) begin
      stored_input[i]  = '1;
      stored_output[i] = '1;
    end

    $readmemh({folder, "settings.hex"}, case_settings);
    $readmemh({folder, "lengths.hex"}, case_lengths);
    $readmemh({folder, "input.hex"}, stored_input);
    $readmemh({folder, "output.hex"}, stored_output);

    case_name   = name;
    frame_total = case_lengths[0];
    if (case_lengths[0] == 32'hFFFF_FFFF || frame_total < 1 || frame_total > MAX_FRAMES) begin
      fail($sformatf("case %s: lengths.hex missing or frame count %0d out of range", name, frame_total));
      finish_run();
    end

    beats  = 0;
    stored = 0;
    for (int frame = 0; frame < frame_total; frame++) begin
      int width;
      int height;
      int strips;
      int frame_beats;
      int strip_beats;
      int held;

      if (case_settings[8 * frame + 7] === 32'hFFFF_FFFF) begin
        fail($sformatf("case %s: settings.hex too short", name));
        finish_run();
      end
      width  = setting(frame, 1);
      height = (setting(frame, 2) == 0) ? 4096 : setting(frame, 2);
      strips = (setting(frame, 3) == 0) ? 64 : setting(frame, 3);
      strip_beats = width / 4 * height;
      frame_beats = strip_beats * strips;
      held        = case_lengths[1 + 2 * frame];
      if (held != case_lengths[2 + 2 * frame] || (held != frame_beats && held != strip_beats)) begin
        fail($sformatf("case %s frame %0d: lengths %0d/%0d do not match geometry %0dx%0dx%0d",
                       name, frame, case_lengths[1 + 2 * frame], case_lengths[2 + 2 * frame], width, height, strips));
        finish_run();
      end
      if (beats + frame_beats > MAX_BEATS || stored + held > MAX_STORED) begin
        fail($sformatf("case %s: more than %0d beats or %0d held beats", name, MAX_BEATS, MAX_STORED));
        finish_run();
      end
      for (int beat = 0; beat < frame_beats; beat++) begin
        case_input[beats + beat]  = stored_input[stored + beat % held];
        case_output[beats + beat] = stored_output[stored + beat % held];
        if (beat != 0 && beat % held == 0) begin
          case_input[beats + beat][66:65]  = 2'b00;
          case_output[beats + beat][66:65] = 2'b00;
        end
      end
      stored += held;
      frame_stream[frame] = setting(frame, 0) ^ swap;
      frame_width[frame]  = width;
      frame_height[frame] = height;
      frame_strips[frame] = strips;
      frame_row[frame]    = width / 4;
      frame_base[frame]   = beats;
      for (int beat = 0; beat < frame_beats; beat++) begin
        beat_frame[beats + beat]     = frame;
        beat_row_start[beats + beat] = (beat % (width / 4)) == 0;
        beat_row_end[beats + beat]   = (beat % (width / 4)) == width / 4 - 1;
        beat_strip_start[beats + beat] = (beat % (width / 4 * height)) == 0;
      end
      beats += frame_beats;
    end
    frame_base[frame_total] = beats;
    if (swap)
      for (int frame = 0; frame < frame_total; frame++) begin
        case_input[frame_base[frame]][66]  = ~case_input[frame_base[frame]][66];
        case_output[frame_base[frame]][66] = ~case_output[frame_base[frame]][66];
      end

    for (int i = 0; i < stored; i++)
      if (stored_input[i] === '1 || stored_output[i] === '1) begin
        fail($sformatf("case %s: input.hex or output.hex shorter than %0d beats", name, stored));
        finish_run();
      end

    if (swap)
      $display("NOTE: case %s on exchanged streams, %0d frames, %0d beats", name, frame_total, beats);
    else
      $display("NOTE: case %s, %0d frames, %0d beats", name, frame_total, beats);
  endtask

  // ==============================================================
  // Scoreboard
  // ==============================================================

  bit compare_enabled = 1'b0;
  bit strict_timing   = 1'b0;
  int expect_next     = 0;
  int expect_limit    = 0;
  int measure_frame   = -1;

  int acceptance_cycle [0:MAX_BEATS-1];
  int row_start_cycle  [0:4095];
  int sink_stalls      [0:MAX_CYCLES];
  int source_gaps      [0:MAX_CYCLES];

  int latency_min      = 1 << 30;
  int latency_max      = -1;
  int latency_checked  = 0;
  int latency_clean    = 0;
  int output_beats     = 0;
  int input_beats      = 0;
  int previous_output_cycle = -1;
  int previous_accept_cycle = -1;
  int previous_accept_tag   = -1;
  bit row_open              = 1'b0;
  bit frame_closed          = 1'b0;
  int core_reset_edges      = 0;
  int release_cycle         = -1;
  int init_cycles           = -1;
  int unsigned kick_count   = 0;
  int unsigned kick_seen    = 0;
  int unsigned apb_seen     = 0;
  int last_progress         = 0;

  always @(posedge core_clk) begin
    int cycle;

    cycle = core_edges;

    // core reset: no port takes a transfer
    if (armed && !core_rst_n && core_reset_edges >= 1) begin
      if (s_axis_tready !== 1'b0)
        fail("s_axis_tready is 1 during core reset");
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is 1 during core reset");
    end
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
    if (armed && core_rst_n && release_cycle >= 0 && init_cycles < 0 && s_axis_tready === 1'b1)
      init_cycles <= cycle - release_cycle;

    // stalls seen at the ports, counted from the start of the run
    if (cycle < MAX_CYCLES) begin
      sink_stalls[cycle + 1] <= sink_stalls[cycle] + ((!m_axis_tready || !core_rst_n) ? 1 : 0);
      source_gaps[cycle + 1] <= source_gaps[cycle] + ((row_open && !s_axis_tvalid) ? 1 : 0);
    end

    // between frames the engine waits for a beat before it raises ready
    if (armed && compare_enabled && core_rst_n && frame_closed && s_axis_tready && !s_axis_tvalid)
      fail("s_axis_tready is 1 between frames with no beat offered");

    // input acceptance
    if (!core_rst_n)
      frame_closed <= 1'b0;
    else if (armed && s_axis_tvalid && s_axis_tready)
      frame_closed <= head_tag >= 0 && head_tag == frame_end(beat_frame[head_tag]) - 1;
    if (armed && s_axis_tvalid && s_axis_tready) begin
      input_beats <= input_beats + 1;
      last_progress <= cycle;
      if (head_tag >= 0) begin
        acceptance_cycle[head_tag] <= cycle;
        if (previous_accept_tag >= 0 && previous_accept_tag == head_tag - 1) begin
          // six virtual rows at full rate follow every strip
          if (compare_enabled && beat_strip_start[head_tag] && cycle - previous_accept_cycle < 3 * frame_width[beat_frame[head_tag - 1]])
            fail($sformatf("input beat %0d starts a strip %0d cycles after the last beat of the strip before",
                           head_tag, cycle - previous_accept_cycle));
          if (strict_timing && !beat_strip_start[head_tag] && cycle - previous_accept_cycle != 2)
            fail($sformatf("input beat %0d accepted %0d cycles after the beat before it in its strip",
                           head_tag, cycle - previous_accept_cycle));
        end
        row_open <= !beat_row_end[head_tag];
      end else
        row_open <= 1'b0;
      previous_accept_cycle <= cycle;
      previous_accept_tag   <= head_tag;
    end

    // output beats
    if (armed && m_axis_tvalid && m_axis_tready) begin
      output_beats  <= output_beats + 1;
      last_progress <= cycle;
      if (compare_enabled && expect_next >= expect_limit)
        fail($sformatf("output beat %h beyond the expected frames (beat %0d of case %s)",
                       {m_axis_tuser, m_axis_tlast, m_axis_tdata}, expect_next, case_name));
      else if (compare_enabled)
        check_output(cycle);
    end

    // watchdog
    if (kick_count != kick_seen || u_apb.done_count != apb_seen)
      last_progress <= cycle;
    kick_seen <= kick_count;
    apb_seen  <= u_apb.done_count;
    if (armed && cycle - last_progress > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (input beats %0d, output beats %0d)",
                     WATCHDOG_CYCLES, input_beats, output_beats));
      finish_run();
    end
    if (error_count >= 40) begin
      $display("NOTE: error limit reached");
      finish_run();
    end
  end

  // A sink stall can leave the output skid full for a while, so the sink
  // must have been ready for a margin before the input beat was accepted.
  // A source gap before the acceptance only delays the acceptance itself.
  function automatic bit stall_free(input int accepted, input int left);
    int sink_from;

    if (left >= MAX_CYCLES)
      return 1'b0;
    sink_from = (accepted > WINDOW_MARGIN) ? accepted - WINDOW_MARGIN : 0;
    return sink_stalls[left] == sink_stalls[sink_from] && source_gaps[left] == source_gaps[accepted];
  endfunction

  // Compares the beat with the model and measures its latency against the
  // input beat of the same columns six rows below.
  function automatic void check_output(input int cycle);
    int          index;
    int          frame;
    int          local_index;
    int          row_beats;
    int          strip_beats;
    int          strip;
    int          row;
    int          column;
    int          partner;
    int          latency;
    bit          clean;
    logic [66:0] received;

    index       = expect_next;
    frame       = beat_frame[index];
    local_index = index - frame_base[frame];
    row_beats   = frame_row[frame];
    strip_beats = row_beats * frame_height[frame];
    strip       = local_index / strip_beats;
    row         = (local_index % strip_beats) / row_beats;
    column      = local_index % row_beats;
    received    = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    if (received !== case_output[index])
      fail($sformatf("case %s frame %0d strip %0d row %0d beat %0d: expected %h, got %h",
                     case_name, frame, strip, row, column, case_output[index], received));

    // latency
    if (row + 6 < frame_height[frame]) begin
      partner = index + 6 * row_beats;
      if (acceptance_cycle[partner] < 0)
        fail($sformatf("output beat %0d left before its input beat %0d was accepted", index, partner));
      else begin
        latency = cycle - acceptance_cycle[partner];
        clean   = stall_free(acceptance_cycle[partner], cycle);
        latency_checked++;
        if (clean)
          latency_clean++;
        if (clean || strict_timing) begin
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
        end
        if (latency < LATENCY)
          fail($sformatf("frame %0d strip %0d row %0d beat %0d: latency %0d below %0d",
                         frame, strip, row, column, latency, LATENCY));
        else if ((strict_timing || clean) && latency != LATENCY)
          fail($sformatf("frame %0d strip %0d row %0d beat %0d: latency %0d without a stall, expected %0d",
                         frame, strip, row, column, latency, LATENCY));
      end
    end

    // rate within rows
    if (strict_timing && column != 0 && cycle - previous_output_cycle != 2)
      fail($sformatf("frame %0d strip %0d row %0d beat %0d left %0d cycles after the previous beat",
                     frame, strip, row, column, cycle - previous_output_cycle));
    previous_output_cycle = cycle;
    if (frame == measure_frame && strip == 0 && column == 0)
      row_start_cycle[row] = cycle;

    expect_next = index + 1;
  endfunction

  // ==============================================================
  // Run control
  // ==============================================================

  function automatic void finish_run();
    $display("NOTE: test %s, %0d core cycles, %0d input beats, %0d output beats, %0d latencies checked (%0d without stall)",
             test_name, core_edges, input_beats, output_beats, latency_checked, latency_clean);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endfunction

  task automatic kick();
    kick_count = kick_count + 1;
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #(0.13);
  endtask

  int unsigned reset_core_start = 0;
  int unsigned reset_pclk_start = 0;
  bit          reset_core       = 1'b0;
  bit          reset_apb        = 1'b0;

  // Asserts the chosen resets at the time of the call, which must lie
  // between clock edges. A core reset empties the source queue.
  task automatic reset_assert(input bit core, input bit apb);
    reset_core       = core;
    reset_apb        = apb;
    reset_core_start = core_edges;
    reset_pclk_start = pclk_edges;
    if (core)
      core_rst_n = 1'b0;
    if (apb)
      apb_presetn = 1'b0;
    if (core)
      u_source.flush();
  endtask

  // Releases at the minimum length of the interface, 0.2 ns after the last
  // of the 40 core_clk and 4 apb_pclk edges, so the caller can act in the
  // first cycle of both clocks after the release.
  task automatic reset_release();
    if (core_edges - reset_core_start > RESET_CORE_CYCLES + 2 && pclk_edges - reset_pclk_start > RESET_APB_CYCLES)
      fail("a reset was held longer than its minimum length");
    wait (core_edges - reset_core_start >= RESET_CORE_CYCLES && pclk_edges - reset_pclk_start >= RESET_APB_CYCLES);
    #(0.2);
    if (reset_core) begin
      core_rst_n    = 1'b1;
      release_cycle = core_edges;
      init_cycles   = -1;
    end
    if (reset_apb)
      apb_presetn = 1'b1;
    kick();
  endtask

  task automatic pulse_reset(input bit core, input bit apb);
    reset_assert(core, apb);
    reset_release();
  endtask

  task automatic start_run();
    for (int i = 0; i < MAX_BEATS; i++)
      acceptance_cycle[i] = -1;
    sink_stalls[0] = 0;
    source_gaps[0] = 0;
    model_reset();
    #(0.37);
    pulse_reset(1'b1, 1'b1);
    armed = 1'b1;
    apb_wait_ready();
  endtask

  // ==============================================================
  // Register model
  // ==============================================================

  logic [31:0] register_model [0:1023];

  function automatic int register_kind(input logic [11:0] address);
    logic [11:0] word;

    word = {address[11:2], 2'b00};
    if (word == REG_ID || word == REG_STATUS || word == REG_FRAME_COUNT)
      return KIND_RO;
    if (word == REG_CTRL || word == REG_IRQ_ENABLE)
      return KIND_RW;
    if (word == REG_IRQ_STATUS)
      return KIND_W1C;
    if ((word[11:8] == 4'h1 || word[11:8] == 4'h2) && word[7:0] <= 8'h18)
      return KIND_RW;
    return KIND_NONE;
  endfunction

  function automatic logic [31:0] field_mask(input logic [11:0] address);
    logic [11:0] word;

    word = {address[11:2], 2'b00};
    if (word == REG_CTRL)
      return 32'h1;
    if (word == REG_IRQ_ENABLE || word == REG_IRQ_STATUS)
      return 32'h3;
    case (word[7:0])
      OFFSET_EPSILON[7:0]: return 32'hFF_FFFF;
      OFFSET_GAIN[7:0]:    return 32'hFF;
      OFFSET_LIMIT[7:0]:   return 32'hFFF;
      OFFSET_PLATEAU[7:0]: return 32'hFF_FFFF;
      OFFSET_WIDTH[7:0]:   return 32'h1FF;
      OFFSET_HEIGHT[7:0]:  return 32'h1FFF;
      OFFSET_COUNT[7:0]:   return 32'h7F;
      default:             return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    logic [11:0] word;

    word = {address[11:2], 2'b00};
    if (word == REG_ID)
      return ID_VALUE;
    if (register_kind(word) != KIND_RW || word[11:8] == 4'h0)
      return 32'h0;
    case (word[7:0])
      OFFSET_EPSILON[7:0]: return 32'h01_0000;
      OFFSET_GAIN[7:0]:    return 32'h10;
      OFFSET_LIMIT[7:0]:   return 32'h100;
      OFFSET_WIDTH[7:0]:   return 32'd256;
      OFFSET_HEIGHT[7:0]:  return 32'd64;
      OFFSET_COUNT[7:0]:   return 32'd1;
      default:             return 32'h0;
    endcase
  endfunction

  // 1 legal, 0 illegal, -1 where the interface leaves it open
  function automatic int field_legal(input logic [11:0] address, input logic [31:0] value);
    logic [11:0] word;

    word = {address[11:2], 2'b00};
    if (word[11:8] == 4'h0)
      return 1;
    case (word[7:0])
      OFFSET_WIDTH[7:0]:  return (value >= 32 && value <= 256 && value[1:0] == 2'b00) ? 1 : 0;
      OFFSET_HEIGHT[7:0]: return (value == 4096) ? -1 : ((value == 0 || (value >= 16 && value <= 4095)) ? 1 : 0);
      OFFSET_COUNT[7:0]:  return (value == 64) ? -1 : ((value <= 63) ? 1 : 0);
      default:            return 1;
    endcase
  endfunction

  function automatic void model_reset();
    for (int i = 0; i < 1024; i++)
      register_model[i] = reset_value(12'(i * 4));
  endfunction

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  // ==============================================================
  // Register access
  // ==============================================================

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error,
                          input bit immediate = 1'b0);
    u_apb.transfer(1'b0, address, 32'h0, 4'h0, data, error, immediate);
  endtask

  task automatic apb_write_raw(input logic [11:0] address, input logic [31:0] data,
                               input logic [3:0] strobe, output logic error, input bit immediate = 1'b0);
    logic [31:0] unused;

    u_apb.transfer(1'b1, address, data, strobe, unused, error, immediate);
  endtask

  // Writes and checks PSLVERR against the register model.
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data,
                           input logic [3:0] strobe = 4'hF);
    logic [31:0] merged;
    logic        error;
    int          kind;
    int          legal;

    kind   = register_kind(address);
    merged = (register_model[address[11:2]] & ~strobe_mask(strobe)) | (data & strobe_mask(strobe));
    merged = merged & field_mask(address);
    legal  = field_legal(address, merged);
    apb_write_raw(address, data, strobe, error);
    case (kind)
      KIND_NONE, KIND_RO:
        if (error !== 1'b1)
          fail($sformatf("write to 0x%03h (read-only or unmapped) completed without PSLVERR", address));
      KIND_W1C:
        if (error !== 1'b0)
          fail($sformatf("write to IRQ_STATUS gave PSLVERR"));
      default:
        if (legal == 1) begin
          if (error !== 1'b0)
            fail($sformatf("legal write 0x%08h (strobe %b) to 0x%03h gave PSLVERR", data, strobe, address));
          register_model[address[11:2]] = merged;
        end else if (legal == 0) begin
          if (error !== 1'b1)
            fail($sformatf("illegal write 0x%08h (strobe %b, field 0x%0h) to 0x%03h completed without PSLVERR",
                           data, strobe, merged, address));
        end
    endcase
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input bit immediate = 1'b0);
    logic [31:0] data;
    logic        error;

    apb_read(address, data, error, immediate);
    if (error !== 1'b0)
      fail($sformatf("read of 0x%03h gave PSLVERR", address));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("read of 0x%03h: expected 0x%08h (mask 0x%08h), got 0x%08h", address, expected, mask, data));
  endtask

  task automatic reg_check_model();
    for (int bank = 1; bank <= 2; bank++)
      for (int offset = 0; offset <= 'h18; offset += 4)
        reg_expect(12'(bank * 'h100 + offset), register_model[(bank * 'h100 + offset) / 4]);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, register_model[REG_CTRL / 4]);
    reg_expect(REG_IRQ_ENABLE, register_model[REG_IRQ_ENABLE / 4]);
  endtask

  task automatic reg_read_value(input logic [11:0] address, output logic [31:0] data);
    logic error;

    apb_read(address, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of 0x%03h gave PSLVERR", address));
  endtask

  // The register file may answer with PSLVERR for a few pclk cycles after
  // its reset is released, while its reset synchronizer drains.
  task automatic apb_wait_ready();
    logic [31:0] data;
    logic        error;
    int          tries;

    tries = 0;
    error = 1'b1;
    while (error !== 1'b0 && tries < 8) begin
      apb_read(REG_ID, data, error);
      tries++;
    end
    if (error !== 1'b0)
      fail("every APB access gives PSLVERR after the APB reset");
    else if (data !== ID_VALUE)
      fail($sformatf("ID reads 0x%08h", data));
  endtask

  // A transfer during an APB reset completes at once with PSLVERR.
  task automatic expect_reset_response();
    logic [31:0] data;
    logic        error;

    apb_read(REG_ID, data, error);
    if (error !== 1'b1)
      fail("a read during APB reset completed without PSLVERR");
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int          polls;

    polls = 0;
    status = 0;
    while (status[0] !== 1'b1 && polls < 200) begin
      reg_read_value(REG_STATUS, status);
      polls++;
    end
    if (status[0] !== 1'b1)
      fail("STATUS.CORE_READY never rose");
    kick();
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    int          polls;

    polls = 0;
    status = 32'h2;
    while (status[1] !== 1'b0 && polls < 200) begin
      reg_read_value(REG_STATUS, status);
      polls++;
    end
    if (status[1] !== 1'b0)
      fail("STATUS.BUSY never fell after the frame");
  endtask

  // ==============================================================
  // Frames
  // ==============================================================

  function automatic logic [11:0] bank_base(input int stream);
    return (stream != 0) ? BANK_THERMAL : BANK_VISIBLE;
  endfunction

  task automatic program_bank(input int stream, input logic [31:0] epsilon, input logic [31:0] gain,
                              input logic [31:0] limit, input logic [31:0] plateau, input logic [31:0] width,
                              input logic [31:0] height, input logic [31:0] count);
    reg_write(bank_base(stream) + OFFSET_EPSILON, epsilon);
    reg_write(bank_base(stream) + OFFSET_GAIN,    gain);
    reg_write(bank_base(stream) + OFFSET_LIMIT,   limit);
    reg_write(bank_base(stream) + OFFSET_PLATEAU, plateau);
    reg_write(bank_base(stream) + OFFSET_WIDTH,   width);
    reg_write(bank_base(stream) + OFFSET_HEIGHT,  height);
    reg_write(bank_base(stream) + OFFSET_COUNT,   count);
  endtask

  task automatic program_frame(input int frame);
    program_bank(frame_stream[frame], setting(frame, 4), setting(frame, 5), setting(frame, 6),
                 setting(frame, 7), setting(frame, 1), setting(frame, 2), setting(frame, 3));
  endtask

  task automatic program_geometry(input int frame);
    reg_write(bank_base(frame_stream[frame]) + OFFSET_WIDTH,  setting(frame, 1));
    reg_write(bank_base(frame_stream[frame]) + OFFSET_HEIGHT, setting(frame, 2));
    reg_write(bank_base(frame_stream[frame]) + OFFSET_COUNT,  setting(frame, 3));
  endtask

  bit          ignored_bit_noise = 1'b1;
  int unsigned noise_state       = 32'h0B15_0001;

  // Queues a frame of the case, with one kind of format break if asked.
  // Unless the run turns it off, the bits that the design must ignore
  // (pixel bits 15:14, TUSER bit 1 after the first beat) carry noise.
  task automatic send_frame(input int frame, input int format_break = BREAK_NONE);
    int first;
    int last;
    int row_beats;

    first     = frame_base[frame];
    last      = frame_end(frame) - 1;
    row_beats = frame_row[frame];
    for (int beat = first; beat <= last; beat++)
      acceptance_cycle[beat] = -1;
    if (expect_limit < frame_end(frame))
      expect_limit = frame_end(frame);
    for (int beat = first; beat <= last; beat++) begin
      logic [66:0] word;

      word = case_input[beat];
      if (ignored_bit_noise) begin
        logic [31:0] noise;

        noise = next_random(noise_state);
        word[15:14] = noise[1:0];
        word[31:30] = noise[3:2];
        word[47:46] = noise[5:4];
        word[63:62] = noise[7:6];
        if (beat != first)
          word[66] = noise[8];
      end
      case (format_break)
        BREAK_ROW_TLAST: begin
          if (beat == first + 3 * row_beats + 1)
            word[64] = 1'b1;
          if (beat == first + 8 * row_beats - 1)
            word[64] = 1'b0;
        end
        BREAK_FRAME_TLAST:
          if (beat == last)
            word[64] = 1'b0;
        BREAK_TUSER:
          if (beat == first + 5 * row_beats + 3)
            word[66:65] = {~frame_stream[frame][0], 1'b1};
        default: ;
      endcase
      u_source.push(word, beat);
    end
  endtask

  // Beats with TUSER bit 0 clear while no frame is open.
  task automatic send_stray_beats(input int count);
    for (int i = 0; i < count; i++)
      u_source.push({2'b00, i == count - 1, 16'h0123, 16'h0456, 16'h0789, 16'(i * 97)}, -1);
  endtask

  task automatic expect_from(input int frame);
    expect_next  = frame_base[frame];
    expect_limit = frame_base[frame];
  endtask

  task automatic wait_frame_started(input int frame);
    while (acceptance_cycle[frame_base[frame]] < 0)
      @(posedge core_clk);
    #(0.13);
  endtask

  task automatic wait_row_accepted(input int frame, input int row);
    while (acceptance_cycle[frame_base[frame] + row * frame_row[frame]] < 0)
      @(posedge core_clk);
    #(0.13);
  endtask

  task automatic wait_frame_done(input int frame);
    while (expect_next < frame_end(frame))
      @(posedge core_clk);
    #(0.13);
  endtask

  task automatic wait_input_drained();
    while (u_source.pending() != 0 || s_axis_tvalid)
      @(posedge core_clk);
    #(0.13);
  endtask

  task automatic wait_events(input logic [1:0] expected);
    logic [31:0] status;
    int          polls;

    polls = 0;
    status = 0;
    do begin
      reg_read_value(REG_IRQ_STATUS, status);
      polls++;
    end while ((status[1:0] & expected) != expected && polls < 20);
    if ((status[1:0] & expected) != expected)
      fail($sformatf("IRQ_STATUS is 0x%08h, bits 0x%0h never set", status, expected));
  endtask

  // Waits for the expected IRQ_STATUS bits, checks that no other bit is
  // set, checks irq if a level (0 or 1) is given, and clears the bits.
  task automatic expect_events(input logic [1:0] expected, input int irq_level = -1);
    logic [31:0] status;
    int          polls;

    // events still crossing from the core land first
    u_apb.idle(6);
    polls = 0;
    status = 0;
    do begin
      reg_read_value(REG_IRQ_STATUS, status);
      polls++;
    end while ((status[1:0] & expected) != expected && polls < 20);
    if (status !== {30'd0, expected})
      fail($sformatf("IRQ_STATUS is 0x%08h, expected 0x%08h", status, {30'd0, expected}));
    if (irq_level >= 0) begin
      u_apb.idle(2);
      if (irq !== irq_level[0])
        fail($sformatf("irq is %b with IRQ_STATUS 0x%0h, expected %0d", irq, status, irq_level));
    end
    if (expected != 2'b00) begin
      reg_write(REG_IRQ_STATUS, {30'd0, expected});
      reg_expect(REG_IRQ_STATUS, 32'h0);
      if (irq_level >= 0) begin
        u_apb.idle(2);
        if (irq !== 1'b0)
          fail("irq stays 1 after IRQ_STATUS was cleared");
      end
    end
  endtask

  // Runs frames one after another, the source waiting for each frame's
  // last output beat before programming and sending the next frame.
  task automatic run_frames_in_turn(input int first, input int last);
    for (int frame = first; frame <= last; frame++) begin
      program_frame(frame);
      send_frame(frame);
      wait_frame_done(frame);
    end
  endtask

  // Runs frames back to back, each frame's settings written while the
  // frame before it is running.
  task automatic run_frames_streaming(input int first, input int last);
    program_frame(first);
    send_frame(first);
    for (int frame = first + 1; frame <= last; frame++) begin
      wait_frame_started(frame - 1);
      program_frame(frame);
      if (acceptance_cycle[frame_end(frame - 1) - 1] >= 0)
        fail($sformatf("settings of frame %0d were written after frame %0d had ended", frame, frame - 1));
      send_frame(frame);
    end
    wait_frame_done(last);
  endtask

  task automatic stream_modes(input int source_mode, input int sink_mode);
    u_source.set_mode(source_mode, 32'h1000_0000 + seed * 7919);
    u_sink.set_mode(sink_mode, 32'h2000_0000 + seed * 104729);
  endtask

  // ==============================================================
  // Shared test steps
  // ==============================================================

  realtime offer_time = 0.0;
  realtime accept_times [0:15];

  always @(posedge s_axis_tvalid)
    offer_time = $realtime;

  always @(posedge core_clk)
    if (s_axis_tvalid && s_axis_tready)
      accept_times[input_beats % 16] <= $realtime;

  bit traffic_stop    = 1'b0;
  bit traffic_running = 1'b0;

  function automatic logic [31:0] random_legal(input logic [11:0] address, inout int unsigned state);
    logic [11:0] word;

    word = {address[11:2], 2'b00};
    if (word == REG_CTRL)
      return (random_below(state, 4) != 0) ? 32'h1 : 32'h0;
    case (word[7:0])
      OFFSET_WIDTH[7:0]:  return 32 + 4 * random_below(state, 57);
      OFFSET_HEIGHT[7:0]: return 16 + random_below(state, 48);
      OFFSET_COUNT[7:0]:  return 1 + random_below(state, 3);
      default:            return next_random(state);
    endcase
  endfunction

  // Random reads and legal writes until traffic_stop is set. Checks are
  // left to the bus monitor, because a reset may cut any transfer.
  task automatic apb_traffic(input int unsigned traffic_seed);
    int unsigned state;
    logic [11:0] address;
    logic [31:0] data;
    logic        error;

    state = traffic_seed;
    traffic_running = 1'b1;
    while (!traffic_stop) begin
      case (random_below(state, 4))
        0:       address = REG_CTRL;
        1:       address = 12'(4 * random_below(state, 6));
        2:       address = BANK_THERMAL + 12'(4 * random_below(state, 7));
        default: address = BANK_VISIBLE + 12'(4 * random_below(state, 7));
      endcase
      if (random_below(state, 2) == 0 && register_kind(address) == KIND_RW)
        apb_write_raw(address, random_legal(address, state), 4'hF, error);
      else
        apb_read(address, data, error);
    end
    traffic_running = 1'b0;
  endtask

  task automatic start_traffic(input int unsigned traffic_seed);
    traffic_stop = 1'b0;
    fork
      apb_traffic(traffic_seed);
    join_none
    wait (traffic_running);
  endtask

  task automatic stop_traffic();
    traffic_stop = 1'b1;
    wait (!traffic_running);
  endtask

  // Prepares the beats that the source offers from the first cycle after
  // the coming core reset release: stray beats (the rest of an aborted
  // frame with TUSER bit 0 cleared) and then a whole frame.
  task automatic queue_after_reset(input int restart_frame, input int stray_first, input int stray_count);
    u_source.set_enabled(1'b0);
    for (int beat = stray_first; beat < stray_first + stray_count; beat++)
      u_source.push({2'b00, case_input[beat][64:0]}, -1);
    if (restart_frame >= 0) begin
      expect_from(restart_frame);
      send_frame(restart_frame);
    end
    u_source.set_offer_on_release(1'b1);
  endtask

  task automatic resume_after_reset();
    u_source.set_enabled(1'b1);
    core_wait(2);
    u_source.set_offer_on_release(1'b0);
  endtask

  // Offers a frame start to an idle engine, so that a copy handshake
  // begins, and asserts the resets at one point in every core_clk cycle
  // from the offer until the handshake has had time to finish.
  task automatic handshake_sweep(input bit core, input bit apb);
    realtime copy_time;
    realtime span;
    realtime target;
    logic    error;
    int      irq_rises;
    int      outputs;
    int      accepted;
    int      points;

    compare_enabled = 1'b0;
    stream_modes(SOURCE_FULL, SINK_READY);
    u_source.set_enabled(1'b1);

    // copy time without a reset
    pulse_reset(1'b1, 1'b0);
    wait_core_ready();
    core_wait(20);
    accepted = input_beats;
    for (int beat = 0; beat < 4; beat++)
      u_source.push(case_input[frame_base[0] + beat], -1);
    wait_input_drained();
    copy_time = accept_times[accepted % 16] - offer_time;
    span      = copy_time + 50.0;
    points    = int'(span / (0.9 * period_ns));
    $display("NOTE: frame start accepted %0.2f ns after it was offered, sweep of %0d points over %0.1f ns",
             copy_time, points, span);

    for (int point = 0; point < points; point++) begin
      pulse_reset(1'b1, 1'b0);
      wait_core_ready();
      core_wait(20);
      irq_rises = u_apb.irq_rises;
      outputs   = output_beats;

      for (int beat = 0; beat < 4; beat++)
        u_source.push(case_input[frame_base[0] + beat], -1);
      wait (s_axis_tvalid);
      target = offer_time + span * point / points + 0.05;
      if (target > $realtime)
        #(target - $realtime);

      reset_assert(core, apb);
      if (apb)
        expect_reset_response();
      reset_release();

      // an access in the first pclk cycle after the release
      if (apb) begin
        apb_write_raw(REG_CTRL, 32'h1, 4'hF, error, 1'b1);
        if (error !== 1'b0)
          reg_write(REG_CTRL, 32'h1);
        model_reset();
        register_model[REG_CTRL / 4] = 32'h1;
      end else
        reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b1);

      // the frame start must go in unless the core was reset
      if (!core) begin
        wait_input_drained();
        reg_expect(REG_STATUS, 32'h3);
      end else
        wait_core_ready();
      reg_expect(REG_IRQ_STATUS, 32'h0);
      if (apb)
        reg_expect(REG_FRAME_COUNT, 32'h0);
      if (u_apb.irq_rises != irq_rises)
        fail($sformatf("sweep point %0d: irq rose after the reset", point));
      if (output_beats != outputs)
        fail($sformatf("sweep point %0d: output beats after the reset", point));
      kick();
    end

    pulse_reset(1'b1, 1'b0);
    wait_core_ready();
  endtask

  task automatic report_workload_figures();
    int      height;
    int      width;
    int      rows;
    int      cycles;
    int      span;
    longint  pixels;
    real     mpix;
    real     row_mpix;

    height = frame_height[measure_frame];
    width  = frame_width[measure_frame];
    rows   = height - 2;
    if (width != 256 || rows < 8) begin
      fail("the workload case has no 256-wide strip of at least ten rows");
      return;
    end
    if (frame_total < 2) begin
      fail("the workload case has fewer than two frames, so it gives no sustained rate");
      return;
    end

    // Sustained rate, frames back to back
    pixels = 0;
    for (int frame = 0; frame < frame_total - 1; frame++)
      pixels += longint'(frame_width[frame]) * frame_height[frame] * frame_strips[frame];
    span = acceptance_cycle[frame_base[frame_total - 1]] - acceptance_cycle[frame_base[0]];
    mpix = 1000.0 * pixels / (span * period_ns);

    // Rate within the rows of one strip
    cycles   = row_start_cycle[height - 1] - row_start_cycle[1];
    row_mpix = 1000.0 * rows * width / (cycles * period_ns);

    $display("FIGURE mpix_s %0.1f", mpix);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("NOTE: %0d pixels of frames 0 to %0d in %0d cycles, from the first beat of frame 0 to the first beat of frame %0d",
             pixels, frame_total - 2, span, frame_total - 1);
    $display("NOTE: %0d output rows of %0d pixels in %0d cycles within a strip (%0.1f Mpixel/s), latency %0d to %0d over %0d beats",
             rows, width, cycles, row_mpix, latency_min, latency_max, latency_checked);
    if (cycles != rows * width / 2)
      fail($sformatf("%0d rows took %0d cycles, not %0d at 2 pixels a cycle", rows, cycles, rows * width / 2));
    if (latency_checked == 0 || latency_min != LATENCY || latency_max != LATENCY)
      fail($sformatf("latency from %0d to %0d, expected %0d throughout", latency_min, latency_max, LATENCY));
  endtask

  // ==============================================================
  // Workload
  // ==============================================================

  task automatic test_workload();
    ignored_bit_noise = 1'b0;
    load_case("workload");
    compare_enabled = 1'b1;
    strict_timing   = 1'b1;
    measure_frame   = 0;
    stream_modes(SOURCE_FULL, SINK_READY);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_write(REG_CTRL, 32'h1);
    u_source.set_enabled(1'b1);
    expect_from(0);
    run_frames_streaming(0, frame_total - 1);
    report_workload_figures();
    expect_events(2'b01, 1);
    reg_expect(REG_FRAME_COUNT, frame_total);
    wait_not_busy();
  endtask

  // ==============================================================
  // Stalls
  // ==============================================================

  task automatic test_stalls();
    load_case("workload");
    compare_enabled = 1'b1;
    stream_modes(SOURCE_RANDOM, SINK_WAIT_VALID);
    reg_write(REG_CTRL, 32'h1);
    u_source.set_enabled(1'b1);
    expect_from(0);
    program_frame(0);
    send_frame(0);
    while (output_beats == 0)
      @(posedge core_clk);
    #(0.13);
    u_sink.set_mode(SINK_MIXED, 32'h3000_0000 + seed);
    for (int frame = 1; frame < frame_total; frame++) begin
      wait_frame_started(frame - 1);
      program_frame(frame);
      send_frame(frame);
    end
    wait_frame_done(frame_total - 1);
    expect_events(2'b01);

    // short rows, so that the sink patterns change at many row ends
    core_wait(100);
    pulse_reset(1'b1, 1'b0);
    wait_core_ready();
    load_case("narrow");
    u_sink.set_mode(SINK_WAIT_VALID, 32'h3100_0000 + seed);
    expect_from(0);
    program_frame(0);
    send_frame(0);
    while (expect_next == frame_base[0])
      @(posedge core_clk);
    #(0.13);
    u_sink.set_mode(SINK_MIXED, 32'h3200_0000 + seed);
    for (int frame = 1; frame < frame_total; frame++) begin
      wait_frame_started(frame - 1);
      program_frame(frame);
      send_frame(frame);
    end
    wait_frame_done(frame_total - 1);
    $display("NOTE: latency %0d without stalls over %0d of %0d beats", latency_max, latency_clean, latency_checked);
    if (latency_clean == 0)
      fail("no output beat had a stall-free stretch to check the latency on");
    expect_events(2'b01);
  endtask

  // ==============================================================
  // Alternating streams
  // ==============================================================

  task automatic test_streams();
    load_case("streams");
    compare_enabled = 1'b1;
    stream_modes(SOURCE_FULL, SINK_READY);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_write(REG_CTRL, 32'h1);
    u_source.set_enabled(1'b1);
    expect_from(0);
    for (int frame = 0; frame < frame_total; frame++) begin
      if (frame == frame_total / 2)
        stream_modes(SOURCE_RANDOM, SINK_MIXED);

      // the last frame is programmed long after the curve build has ended
      if (frame == frame_total - 1)
        core_wait(1500);
      program_frame(frame);
      send_frame(frame);
      wait_frame_done(frame);
      expect_events(2'b01, 1);
    end
    reg_expect(REG_FRAME_COUNT, frame_total);

    // back to back, so each frame start waits through the virtual rows and
    // the curve build of a frame of the other stream
    core_wait(100);
    pulse_reset(1'b1, 1'b0);
    wait_core_ready();
    stream_modes(SOURCE_RANDOM, SINK_MIXED);
    expect_from(0);
    run_frames_streaming(0, frame_total - 1);
    expect_events(2'b01, 1);
    reg_expect(REG_FRAME_COUNT, 2 * frame_total);
  endtask

  // ==============================================================
  // Narrow strips
  // ==============================================================

  task automatic test_narrow();
    load_case("narrow");
    compare_enabled = 1'b1;
    stream_modes(SOURCE_FULL, SINK_READY);
    reg_write(REG_CTRL, 32'h1);
    u_source.set_enabled(1'b1);
    expect_from(0);
    program_frame(0);
    send_frame(0);
    for (int frame = 1; frame < frame_total; frame++) begin
      wait_frame_started(frame - 1);
      program_frame(frame);
      send_frame(frame);
      wait_frame_done(frame - 1);
      stream_modes(SOURCE_RANDOM, SINK_MIXED);
    end
    wait_frame_done(frame_total - 1);
    expect_events(2'b01);
  endtask

  // ==============================================================
  // Histogram
  // ==============================================================

  task automatic test_histogram();
    int frames;

    load_case("flat");
    frames = frame_total;
    compare_enabled = 1'b1;
    stream_modes(SOURCE_FULL, SINK_READY);
    reg_write(REG_CTRL, 32'h1);
    u_source.set_enabled(1'b1);
    expect_from(0);
    run_frames_in_turn(0, frame_total - 1);
    expect_events(2'b01);

    // a core reset restores the identity curves for the next case
    core_wait(100);
    pulse_reset(1'b1, 1'b0);
    wait_core_ready();

    load_case("plateau");
    frames += frame_total;
    expect_from(0);
    run_frames_streaming(0, frame_total - 1);
    expect_events(2'b01);

    // the same on the thermal stream
    core_wait(100);
    pulse_reset(1'b1, 1'b0);
    wait_core_ready();
    load_case("plateau", 1'b1);
    frames += frame_total;
    expect_from(0);
    run_frames_streaming(0, frame_total - 1);
    expect_events(2'b01);

    run_large();
    frames += frame_total;
    reg_expect(REG_FRAME_COUNT, frames);
  endtask

  // A frame of more than 65,535 pixels, so that the curve build shifts its
  // total before the divide.
  task automatic run_large();
    core_wait(100);
    pulse_reset(1'b1, 1'b0);
    wait_core_ready();
    load_case("large");
    expect_from(0);
    run_frames_streaming(0, frame_total - 1);
    expect_events(2'b01);
  endtask

  task automatic test_large();
    compare_enabled = 1'b1;
    stream_modes(SOURCE_FULL, SINK_READY);
    reg_write(REG_CTRL, 32'h1);
    u_source.set_enabled(1'b1);
    run_large();
    reg_expect(REG_FRAME_COUNT, frame_total);
  endtask

  // ==============================================================
  // Counters near their top
  // ==============================================================

  // A 4096-row strip, a thermal frame with a small, uneven EPSILON, 64
  // strips whose two fullest bins each pass 2^18 and the plateau, then a
  // clipped frame sent again until FRAME_COUNT has passed 1,024. The
  // repeated frame's curve comes from its own image, so every copy gives
  // the same beats.
  task automatic test_counters();
    int repeats;

    load_case("counters");
    compare_enabled = 1'b1;
    stream_modes(SOURCE_FULL, SINK_READY);
    reg_write(REG_CTRL, 32'h1);
    u_source.set_enabled(1'b1);
    expect_from(0);
    run_frames_streaming(0, frame_total - 1);
    expect_events(2'b01);

    repeats = FRAMES_COUNTED - frame_total;
    for (int copy = 0; copy < repeats; copy++) begin
      expect_from(frame_total - 1);
      send_frame(frame_total - 1);
      wait_frame_done(frame_total - 1);
    end
    wait_not_busy();
    reg_expect(REG_FRAME_COUNT, FRAMES_COUNTED);
  endtask

  // ==============================================================
  // Registers
  // ==============================================================

  task automatic test_registers();
    logic [11:0] unmapped [14];
    logic [31:0] data;
    logic        error;
    int          accepted;

    unmapped = '{12'h018, 12'h01C, 12'h040, 12'h0FC, 12'h11C, 12'h120, 12'h1FC,
                 12'h21C, 12'h2FC, 12'h300, 12'h304, 12'h500, 12'h800, 12'hFFC};

    // reset values
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(12'h003, ID_VALUE);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_STATUS, 32'h0, 32'hFFFF_FFFE);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_FRAME_COUNT, 32'h0);
    wait_core_ready();
    reg_expect(REG_STATUS, 32'h1);
    reg_check_model();

    // patterns on every bank register
    for (int bank = 1; bank <= 2; bank++)
      for (int offset = 0; offset <= 'h18; offset += 4) begin
        logic [11:0] address;

        address = 12'(bank * 'h100 + offset);
        reg_write(address, 32'hFFFF_FFFF);
        reg_expect(address, register_model[address / 4]);
        reg_write(address, 32'h0000_0000);
        reg_expect(address, register_model[address / 4]);
        reg_write(address, 32'hA5A5_A5A5);
        reg_expect(address, register_model[address / 4]);
        reg_write(address, 32'h5A5A_5A5A);
        reg_expect(address, register_model[address / 4]);
      end
    reg_check_model();

    // legal and illegal geometry
    reg_write(BANK_VISIBLE + OFFSET_WIDTH, 32);
    reg_write(BANK_VISIBLE + OFFSET_WIDTH, 256);
    reg_write(BANK_VISIBLE + OFFSET_WIDTH, 252);
    reg_write(BANK_VISIBLE + OFFSET_WIDTH, 28);
    reg_write(BANK_VISIBLE + OFFSET_WIDTH, 260);
    reg_write(BANK_VISIBLE + OFFSET_WIDTH, 34);
    reg_write(BANK_VISIBLE + OFFSET_WIDTH, 0);
    reg_write(BANK_VISIBLE + OFFSET_WIDTH, 511);
    reg_write(BANK_THERMAL + OFFSET_WIDTH, 36);
    reg_write(BANK_THERMAL + OFFSET_WIDTH, 32'hFFFF_FE40);
    reg_write(BANK_VISIBLE + OFFSET_HEIGHT, 16);
    reg_write(BANK_VISIBLE + OFFSET_HEIGHT, 4095);
    reg_write(BANK_VISIBLE + OFFSET_HEIGHT, 0);
    reg_write(BANK_VISIBLE + OFFSET_HEIGHT, 15);
    reg_write(BANK_VISIBLE + OFFSET_HEIGHT, 1);
    reg_write(BANK_VISIBLE + OFFSET_HEIGHT, 32'h1FFF);
    reg_write(BANK_THERMAL + OFFSET_HEIGHT, 32'hFFFF_E010);
    reg_write(BANK_VISIBLE + OFFSET_COUNT, 1);
    reg_write(BANK_VISIBLE + OFFSET_COUNT, 63);
    reg_write(BANK_VISIBLE + OFFSET_COUNT, 0);
    reg_write(BANK_VISIBLE + OFFSET_COUNT, 65);
    reg_write(BANK_VISIBLE + OFFSET_COUNT, 127);
    reg_write(BANK_THERMAL + OFFSET_COUNT, 32'hFFFF_FF81);
    reg_check_model();

    // byte strobes
    reg_write(BANK_VISIBLE + OFFSET_EPSILON, 32'h0012_3456);
    reg_write(BANK_VISIBLE + OFFSET_EPSILON, 32'hAABB_CCDD, 4'b0001);
    reg_write(BANK_VISIBLE + OFFSET_EPSILON, 32'hAABB_CCDD, 4'b0010);
    reg_write(BANK_VISIBLE + OFFSET_EPSILON, 32'h1122_3344, 4'b0100);
    reg_write(BANK_VISIBLE + OFFSET_EPSILON, 32'h5566_7788, 4'b1000);
    reg_write(BANK_VISIBLE + OFFSET_EPSILON, 32'h0000_0000, 4'b0000);
    reg_write(BANK_VISIBLE + OFFSET_GAIN, 32'h0000_FF00, 4'b0010);
    reg_write(BANK_VISIBLE + OFFSET_LIMIT, 32'h0000_0E00, 4'b0010);
    reg_write(BANK_VISIBLE + OFFSET_WIDTH, 32'd64);
    reg_write(BANK_VISIBLE + OFFSET_WIDTH, 32'h0000_0100, 4'b0010);
    reg_write(BANK_VISIBLE + OFFSET_WIDTH, 32'h0000_0080, 4'b0001);
    reg_write(BANK_VISIBLE + OFFSET_WIDTH, 32'h0000_00C0, 4'b0001);
    reg_write(BANK_VISIBLE + OFFSET_WIDTH, 32'h0000_0100, 4'b0011);
    reg_write(BANK_VISIBLE + OFFSET_WIDTH, 32'h0000_0000, 4'b0010);
    reg_write(BANK_THERMAL + OFFSET_HEIGHT, 32'h0000_0F00, 4'b0010);
    reg_write(BANK_THERMAL + OFFSET_HEIGHT, 32'h0000_0005, 4'b0001);
    reg_write(BANK_THERMAL + OFFSET_HEIGHT, 32'h0000_1000, 4'b0010);
    reg_write(BANK_THERMAL + OFFSET_COUNT, 32'h0000_0050, 4'b0001);
    reg_write(BANK_THERMAL + OFFSET_COUNT, 32'h0000_0007, 4'b0001);
    reg_write(BANK_THERMAL + OFFSET_PLATEAU, 32'h00AB_0000, 4'b0100);
    reg_check_model();

    // read-only registers
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_FRAME_COUNT, 32'h0000_1234);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_STATUS, 32'h1);
    reg_expect(REG_FRAME_COUNT, 32'h0);

    // unmapped addresses
    foreach (unmapped[i]) begin
      apb_read(unmapped[i], data, error);
      if (error !== 1'b1 || data !== 32'h0)
        fail($sformatf("read of unmapped 0x%03h: PSLVERR %b, data 0x%08h", unmapped[i], error, data));
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    end
    reg_check_model();

    // control and interrupt enable
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, register_model[REG_CTRL / 4]);
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, register_model[REG_CTRL / 4]);
    reg_write(REG_CTRL, 32'h0000_0001, 4'b0000);
    reg_write(REG_CTRL, 32'h0000_0000, 4'b1110);
    reg_expect(REG_CTRL, register_model[REG_CTRL / 4]);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, register_model[REG_IRQ_ENABLE / 4]);
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFD);
    reg_expect(REG_IRQ_ENABLE, register_model[REG_IRQ_ENABLE / 4]);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    if (irq !== 1'b0)
      fail("irq is 1 with nothing pending");

    // extreme settings, with enable and interrupt behaviour
    load_case("extremes");
    compare_enabled = 1'b1;
    stream_modes(SOURCE_FULL, SINK_READY);
    u_source.set_enabled(1'b1);
    expect_from(0);

    // a frame offered while ENABLE is 0 waits
    program_frame(0);
    accepted = input_beats;
    send_frame(0);
    core_wait(400);
    if (input_beats != accepted)
      fail("a frame started while CTRL.ENABLE was 0");
    reg_write(REG_CTRL, 32'h1);
    wait_row_accepted(0, 4);
    reg_expect(REG_STATUS, 32'h3);
    wait_frame_done(0);
    wait_events(2'b01);
    reg_expect(REG_IRQ_STATUS, 32'h1);
    if (irq !== 1'b0)
      fail("irq rose while IRQ_ENABLE was 0");
    reg_expect(REG_FRAME_COUNT, 32'h1);
    wait_not_busy();

    // write-one-to-clear
    reg_write(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'h1);
    reg_write(REG_IRQ_STATUS, 32'h2);
    reg_expect(REG_IRQ_STATUS, 32'h1);
    reg_write(REG_IRQ_STATUS, 32'h1, 4'b0000);
    reg_expect(REG_IRQ_STATUS, 32'h1);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    u_apb.idle(2);
    if (irq !== 1'b1)
      fail("irq did not rise when IRQ_ENABLE was set over a pending FRAME_DONE");
    reg_write(REG_IRQ_STATUS, 32'h1);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    u_apb.idle(2);
    if (irq !== 1'b0)
      fail("irq did not fall when FRAME_DONE was cleared");

    // clearing ENABLE within a frame lets it finish and holds the next one
    program_frame(1);
    send_frame(1);
    wait_row_accepted(1, 2);
    reg_write(REG_CTRL, 32'h0);
    wait_frame_done(1);
    expect_events(2'b01, 1);
    reg_expect(REG_FRAME_COUNT, 32'h2);
    program_frame(2);
    accepted = input_beats;
    send_frame(2);
    core_wait(1200);
    if (input_beats != accepted)
      fail("a frame started after CTRL.ENABLE was cleared");
    reg_write(REG_IRQ_ENABLE, 32'h2);
    reg_write(REG_CTRL, 32'h1);
    wait_frame_done(2);
    expect_events(2'b01, 0);

    // STREAM_ERROR alone raises irq when only it is enabled
    program_frame(3);
    accepted = input_beats;
    send_stray_beats(2);
    while (input_beats < accepted + 2)
      @(posedge core_clk);
    #(0.13);
    expect_events(2'b10, 1);
    send_frame(3);
    wait_frame_done(3);
    expect_events(2'b01, 0);
    reg_expect(REG_FRAME_COUNT, 32'h4);
    reg_check_model();

    // the extremes again with the streams exchanged
    core_wait(100);
    pulse_reset(1'b1, 1'b0);
    wait_core_ready();
    load_case("extremes", 1'b1);
    reg_write(REG_IRQ_ENABLE, 32'h0);
    expect_from(0);
    run_frames_streaming(0, frame_total - 1);
    expect_events(2'b01);
    reg_expect(REG_FRAME_COUNT, 32'h8);
  endtask

  // ==============================================================
  // Settings written during a frame
  // ==============================================================

  task automatic test_midframe();
    bit programmed [0:MAX_FRAMES-1];
    int next_frame;
    int unsigned state;

    load_case("midframe");
    compare_enabled = 1'b1;
    stream_modes(SOURCE_FULL, SINK_READY);
    reg_write(REG_CTRL, 32'h1);
    u_source.set_enabled(1'b1);
    expect_from(0);
    foreach (programmed[i])
      programmed[i] = 1'b0;
    state = 32'h77AA_0000 + seed;

    for (int frame = 0; frame < frame_total; frame++) begin
      // between frames
      if (!programmed[frame])
        program_frame(frame);
      send_frame(frame);

      // rewrite the running stream's bank after the copy has been taken
      wait_row_accepted(frame, 2);
      next_frame = -1;
      for (int later = frame_total - 1; later > frame; later--)
        if (frame_stream[later] == frame_stream[frame])
          next_frame = later;
      if (next_frame >= 0) begin
        program_frame(next_frame);
        programmed[next_frame] = 1'b1;
      end else
        program_bank(frame_stream[frame], next_random(state), next_random(state), next_random(state),
                     next_random(state), 32'd128, 32'd40, 32'd3);
      if (acceptance_cycle[frame_end(frame) - 1] >= 0)
        fail($sformatf("the rewrite during frame %0d ended after the frame's last input beat", frame));

      wait_frame_done(frame);
    end
    expect_events(2'b01);
  endtask

  // ==============================================================
  // Stream format errors
  // ==============================================================

  task automatic test_errors();
    int accepted;

    load_case("streams");
    compare_enabled = 1'b1;
    stream_modes(SOURCE_FULL, SINK_READY);
    reg_write(REG_IRQ_ENABLE, 32'h2);
    reg_write(REG_CTRL, 32'h1);
    u_source.set_enabled(1'b1);
    expect_from(0);

    program_frame(0);
    send_frame(0, BREAK_ROW_TLAST);
    wait_frame_done(0);
    expect_events(2'b11, 1);

    program_frame(1);
    send_frame(1, BREAK_FRAME_TLAST);
    wait_frame_done(1);
    expect_events(2'b11, 1);

    program_frame(2);
    send_frame(2, BREAK_TUSER);
    wait_frame_done(2);
    expect_events(2'b11, 1);

    program_frame(3);
    accepted = input_beats;
    send_stray_beats(3);
    while (input_beats < accepted + 3)
      @(posedge core_clk);
    #(0.13);
    expect_events(2'b10, 1);
    send_frame(3);
    wait_frame_done(3);
    expect_events(2'b01, 0);
    reg_expect(REG_FRAME_COUNT, 32'h4);
  endtask

  // ==============================================================
  // Core reset
  // ==============================================================

  task automatic test_core_reset();
    logic [31:0] status;
    int          irq_rises;

    load_case("reset");
    compare_enabled = 1'b1;
    stream_modes(SOURCE_FULL, SINK_READY);
    program_frame(0);
    program_frame(1);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    reg_write(REG_CTRL, 32'h1);
    u_source.set_enabled(1'b1);
    expect_from(0);

    // mid-frame with the sink stalled
    send_frame(0);
    wait_row_accepted(0, 8);
    u_sink.set_mode(SINK_HOLD, 0);
    core_wait(60);
    irq_rises = u_apb.irq_rises;
    reset_assert(1'b1, 1'b0);
    queue_after_reset(0, 0, 0);
    reg_expect(REG_ID, ID_VALUE);
    reset_release();
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b1);
    resume_after_reset();
    u_sink.set_mode(SINK_READY, 0);
    reg_read_value(REG_STATUS, status);
    if (status[0] !== 1'b0)
      fail("STATUS.CORE_READY is 1 just after a core reset");
    wait_frame_done(0);
    if (u_apb.irq_rises != irq_rises)
      fail("irq rose after the core reset before any frame was done");
    $display("NOTE: s_axis_tready rose %0d cycles after the core reset release", init_cycles);
    expect_events(2'b01, 1);
    send_frame(1);
    wait_frame_done(1);
    expect_events(2'b01, 1);

    // across the copy handshake
    handshake_sweep(1'b1, 1'b0);

    // mid-frame, then the rest of the frame as stray beats
    compare_enabled = 1'b1;
    stream_modes(SOURCE_FULL, SINK_READY);
    expect_from(0);
    send_frame(0);
    wait_row_accepted(0, 9);
    reset_assert(1'b1, 1'b0);
    queue_after_reset(0, frame_base[0] + 10 * frame_row[0], 6 * frame_row[0]);
    reset_release();
    reg_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b1);
    resume_after_reset();
    wait_frame_done(0);
    expect_events(2'b11, 1);
    send_frame(1);
    wait_frame_done(1);
    expect_events(2'b01, 1);
  endtask

  // ==============================================================
  // APB reset
  // ==============================================================

  task automatic test_apb_reset();
    logic [31:0] data;
    logic        error;
    logic [31:0] width;
    logic [31:0] height;
    logic [31:0] count;

    // The frame cut by the reset has settings other than the reset values,
    // so a shadow bank reloaded from the cleared holding register shows.
    // The thermal bank gets other values too, with the geometry of the
    // thermal frame that follows the reset.
    load_case("reset");
    width  = setting(1, 1);
    height = setting(1, 2);
    count  = setting(1, 3);
    load_case("narrow");
    compare_enabled = 1'b1;
    stream_modes(SOURCE_FULL, SINK_READY);
    program_frame(0);
    program_bank(1, 32'h00_0321, 32'h2C, 32'h040, 32'h7, width, height, count);
    reg_write(REG_IRQ_ENABLE, 32'h3);
    reg_write(REG_CTRL, 32'h1);
    u_source.set_enabled(1'b1);
    expect_from(0);

    // mid-frame, with transfers running into the reset
    send_frame(0);
    wait_row_accepted(0, 8);
    start_traffic(32'h4411_0000 + seed);
    u_apb.idle(2);
    #(3.3);
    reset_assert(1'b0, 1'b1);
    stop_traffic();
    reset_release();
    apb_write_raw(BANK_VISIBLE + OFFSET_EPSILON, 32'h0012_3456, 4'hF, error, 1'b1);
    $display("NOTE: write in the first pclk after the APB reset completed with PSLVERR %b", error);
    model_reset();
    if (error === 1'b0)
      register_model[(BANK_VISIBLE + OFFSET_EPSILON) / 4] = 32'h0012_3456;
    apb_wait_ready();
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_STATUS, 32'h3);
    reg_expect(REG_IRQ_STATUS, 32'h0);
    reg_expect(REG_IRQ_ENABLE, 32'h0);
    reg_expect(REG_FRAME_COUNT, 32'h0);
    reg_check_model();
    wait_frame_done(0);
    wait_events(2'b01);
    if (irq !== 1'b0)
      fail("irq is 1 while IRQ_ENABLE is at its reset value");
    reg_expect(REG_FRAME_COUNT, 32'h1);

    // the copy after the reset gives the reset values, with the geometry
    // programmed again; the reset falls in that copy's handshake, while
    // irq is 1 for the FRAME_DONE still pending
    load_case("reset");
    expect_from(1);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    program_geometry(1);
    send_frame(1);
    wait_frame_started(1);
    if (irq !== 1'b1)
      fail("irq is 0 with FRAME_DONE pending and enabled");
    reset_assert(1'b0, 1'b1);
    expect_reset_response();
    reset_release();
    apb_read(REG_IRQ_STATUS, data, error, 1'b1);
    if (error === 1'b0 && data !== 32'h0)
      fail($sformatf("IRQ_STATUS 0x%08h in the first pclk after the APB reset", data));
    if (irq !== 1'b0)
      fail("irq is 1 after the APB reset");
    model_reset();
    reg_check_model();
    wait_frame_done(1);
    expect_events(2'b01, 0);
    reg_expect(REG_FRAME_COUNT, 32'h1);
    reg_write(REG_CTRL, 32'h1);

    // across the copy handshake
    handshake_sweep(1'b0, 1'b1);

    // a frame with the reset values and programmed geometry
    compare_enabled = 1'b1;
    program_geometry(0);
    reg_write(REG_CTRL, 32'h1);
    expect_from(0);
    send_frame(0);
    wait_frame_done(0);
    expect_events(2'b01);
  endtask

  // ==============================================================
  // Both resets
  // ==============================================================

  task automatic test_both_resets();
    int unsigned state;
    int          outputs;
    logic [31:0] data;
    logic        error;

    load_case("reset");
    state = 32'hB0B0_0000 + seed;

    // from random states
    for (int trial = 0; trial < 6; trial++) begin
      compare_enabled = 1'b0;
      for (int stream = 0; stream < 2; stream++)
        program_bank(stream, next_random(state), next_random(state), next_random(state),
                     random_below(state, 64), setting(0, 1), setting(0, 2), setting(0, 3));
      reg_write(REG_IRQ_ENABLE, 32'h3);
      reg_write(REG_CTRL, 32'h1);
      stream_modes(SOURCE_RANDOM, SINK_MIXED);
      u_source.set_enabled(1'b1);
      send_frame(0);
      send_frame(1);
      start_traffic(next_random(state));
      core_wait(100 + random_below(state, 1400));
      #(0.01 * random_below(state, 100));
      reset_assert(1'b1, 1'b1);
      stop_traffic();
      reset_release();
      apb_read(REG_ID, data, error, 1'b1);
      if (error === 1'b0 && data !== ID_VALUE)
        fail($sformatf("ID 0x%08h in the first pclk after both resets", data));
      outputs = output_beats;
      model_reset();
      stream_modes(SOURCE_FULL, SINK_READY);
      reg_check_model();
      reg_expect(REG_IRQ_STATUS, 32'h0);
      reg_expect(REG_FRAME_COUNT, 32'h0);
      wait_core_ready();
      reg_expect(REG_STATUS, 32'h1);
      if (irq !== 1'b0)
        fail("irq is 1 after both resets");
      if (output_beats != outputs)
        fail("output beats after both resets with no frame sent");
    end

    // across the copy handshake
    program_geometry(0);
    reg_write(REG_CTRL, 32'h1);
    handshake_sweep(1'b1, 1'b1);

    // correct frames afterwards
    compare_enabled = 1'b1;
    stream_modes(SOURCE_FULL, SINK_READY);
    reg_write(REG_IRQ_ENABLE, 32'h1);
    reg_write(REG_CTRL, 32'h1);
    expect_from(0);
    run_frames_streaming(0, frame_total - 1);
    expect_events(2'b01, 1);
  endtask

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("NOTE: +period_ns not given, core_clk period %0.4f ns", period_ns);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    $display("NOTE: test %s, seed %0d, core_clk %0.4f ns", test_name, seed, period_ns);
    noise_state = 32'h0B15_0000 + seed;
    start_clocks();
    start_run();

    case (test_name)
      "workload":    test_workload();
      "stalls":      test_stalls();
      "streams":     test_streams();
      "narrow":      test_narrow();
      "histogram":   test_histogram();
      "registers":   test_registers();
      "midframe":    test_midframe();
      "errors":      test_errors();
      "core_reset":  test_core_reset();
      "apb_reset":   test_apb_reset();
      "both_resets": test_both_resets();
      "large":       test_large();
      "counters":    test_counters();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
