// ==============================================================
// lanes_tb.sv : workload latency and rate at either LANES
// ==============================================================

`timescale 1ns/1ps

module lanes_tb #(
  parameter int LANES = 2
);

  // ==============================================================
  // Limits and constants
  // ==============================================================

  localparam int  MAX_FRAMES   = 16;
  localparam int  MAX_BEATS    = 65536;
  localparam int  BEAT_CYCLES  = 4 / LANES;
  localparam int  CYCLE_LIMIT  = 400000;
  localparam int  IDLE_LIMIT   = 5000;
  localparam int  DRAIN_CYCLES = 300;
  localparam int  ERROR_PRINTS = 20;
  localparam real CORE_HALF    = 0.5;
  localparam real APB_HALF     = 5.0;
  localparam real APB_PHASE    = 3.217;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_FRAME_COUNT = 12'h014;
  localparam logic [31:0] ID_DEFAULT      = 32'h0DDE_0100;

  // ==============================================================
  // Clocks
  // ==============================================================

  logic core_clk    = 1'b0;
  logic apb_pclk    = 1'b0;
  logic core_rst_n  = 1'b0;
  logic apb_presetn = 1'b0;

  initial begin
    fork
      forever #(CORE_HALF) core_clk = ~core_clk;
      begin
        #(APB_PHASE);
        forever #(APB_HALF) apb_pclk = ~apb_pclk;
      end
    join_none
  end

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
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tlast;
  logic [1:0]  m_axis_tuser;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        irq;
  logic [15:0] scan_out;

  tamworth_dde #(
    .LANES (LANES)
  ) dut (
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
    .apb_pstrb     (4'hF),
    .apb_pprot     (3'b000),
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
  // Errors and figures
  // ==============================================================

  int errors = 0;

  function automatic void fail(input string message, input bit always_print = 1'b0);
    if (errors < ERROR_PRINTS || always_print)
      $display("ERROR: %s", message);
    errors++;
  endfunction

  int latency_expected = (LANES == 4) ? 39 : 42;
  logic [31:0] id_expected;
  int latency_min      = 1 << 30;
  int latency_max      = -1;
  int latency_count    = 0;
  int virtual_min      = 1 << 30;
  int virtual_max      = -1;
  int virtual_count    = 0;
  int row_pixels       = 0;
  int row_cycles       = 0;
  int input_pixels     = 0;
  int input_cycles     = 0;
  bit strip_check      = 1'b0;
  int strips_expected  = 0;
  int strips_checked   = 0;
  int strip_gap_min    = 1 << 30;
  int strip_gap_max    = -1;
  int strip_gap_low    = 1 << 30;
  int strip_gap_high   = -1;
  int strip_misses     = 0;
  int exact_count      = 0;
  int exact_misses     = 0;
  int bound_count      = 0;
  int bound_misses     = 0;
  int stall_total      = 0;
  int last_stall       = -1;

  function automatic void report();
    real output_rate;
    real input_rate;

    output_rate = (row_cycles > 0) ? real'(row_pixels) / real'(row_cycles) : 0.0;
    input_rate  = (input_cycles > 0) ? real'(input_pixels) / real'(input_cycles) : 0.0;
    $display("NOTE: %0d output beats checked, latency %0d to %0d over %0d beats with an input partner",
             out_index, latency_min, latency_max, latency_count);
    $display("NOTE: last six rows of each strip against their virtual-row slots: latency %0d to %0d over %0d beats",
             virtual_min, virtual_max, virtual_count);
    $display("NOTE: pixels a cycle within rows, input %0.2f, output %0.2f", input_rate, output_rate);
    $display("NOTE: source held for %0d cycles waiting for settings", held_cycles);
    if (strips_expected > 0 && sink_stalls)
      $display("NOTE: strip boundaries not checked, as the sink stalls");
    if (strips_expected > 0 && !sink_stalls)
      $display("NOTE: strip boundaries: %0d of %0d checked, %0d missed, first beat %0d to %0d cycles after the previous strip's last beat, expected %0d to %0d",
               strips_checked, strips_expected, strip_misses, strip_gap_min, strip_gap_max, strip_gap_low, strip_gap_high);
    if (sink_stalls) begin
      $display("NOTE: sink stalls: %0d stall cycles, the last at cycle %0d; exactly L: %0d beats, %0d missed; stall bound: %0d beats, %0d missed",
               stall_total, last_stall, exact_count, exact_misses, bound_count, bound_misses);
    end else begin
      $display("FIGURE lanes%0d_latency_cycles %0d", LANES, latency_max);
      $display("FIGURE lanes%0d_pixels_per_cycle %0.2f", LANES, output_rate);
    end
    if (errors == 0) begin
      $display("LANES %0d PASS", LANES);
      $finish;
    end else begin
      $display("LANES %0d FAIL: %0d errors", LANES, errors);
      $fatal(1, "lanes check failed");
    end
  endfunction

  // ==============================================================
  // Case data
  // ==============================================================

  string       case_dir = "tests/cases/workload";
  logic [31:0] case_settings [0:8*MAX_FRAMES-1];
  logic [31:0] case_lengths  [0:2*MAX_FRAMES];
  logic [66:0] case_input    [0:MAX_BEATS-1];
  logic [66:0] case_output   [0:MAX_BEATS-1];

  int frame_total = 0;
  int beat_total  = 0;
  int frame_base  [0:MAX_FRAMES];
  int row_beats   [0:MAX_FRAMES-1];
  int height      [0:MAX_FRAMES-1];
  int beat_frame  [0:MAX_BEATS-1];

  task automatic load_case();
    for (int i = 0; i < 8 * MAX_FRAMES; i++)
      case_settings[i] = '1;
    for (int i = 0; i <= 2 * MAX_FRAMES; i++)
      case_lengths[i] = '1;
    for (int i = 0; i < MAX_BEATS; i++) begin
      case_input[i]  = '1;
      case_output[i] = '1;
    end
    $readmemh({case_dir, "/settings.hex"}, case_settings);
    $readmemh({case_dir, "/lengths.hex"}, case_lengths);
    $readmemh({case_dir, "/input.hex"}, case_input);
    $readmemh({case_dir, "/output.hex"}, case_output);

    frame_total = case_lengths[0];
    if (case_lengths[0] === '1 || frame_total < 1 || frame_total > MAX_FRAMES) begin
      fail($sformatf("%s: lengths.hex missing or frame count out of range", case_dir));
      report();
    end

    for (int frame = 0; frame < frame_total; frame++) begin
      int width;
      int rows;
      int strips;
      int beats;

      if (case_settings[8 * frame + 7] === '1) begin
        fail($sformatf("%s: settings.hex too short", case_dir));
        report();
      end
      width  = case_settings[8 * frame + 1];
      rows   = (case_settings[8 * frame + 2] == 0) ? 4096 : case_settings[8 * frame + 2];
      strips = (case_settings[8 * frame + 3] == 0) ? 64 : case_settings[8 * frame + 3];
      beats  = width / 4 * rows * strips;
      if (case_lengths[1 + 2 * frame] != beats || case_lengths[2 + 2 * frame] != beats) begin
        fail($sformatf("%s frame %0d: lengths do not match the geometry", case_dir, frame));
        report();
      end
      if (beat_total + beats > MAX_BEATS) begin
        fail($sformatf("%s: more than %0d beats", case_dir, MAX_BEATS));
        report();
      end
      frame_base[frame] = beat_total;
      row_beats[frame]  = width / 4;
      height[frame]     = rows;
      strips_expected  += strips - 1;
      for (int beat = 0; beat < beats; beat++)
        beat_frame[beat_total + beat] = frame;
      beat_total += beats;
    end
    frame_base[frame_total] = beat_total;

    for (int i = 0; i < beat_total; i++)
      if (case_input[i] === '1 || case_output[i] === '1) begin
        fail($sformatf("%s: input.hex or output.hex shorter than %0d beats", case_dir, beat_total));
        report();
      end
    $display("NOTE: LANES %0d, case %s, %0d frames, %0d beats, expected latency %0d",
             LANES, case_dir, frame_total, beat_total, latency_expected);
  endtask

  // ==============================================================
  // Source, always valid once started
  // ==============================================================

  // A frame is offered once its settings are written. The workload's
  // frames are long enough that the source never waits.
  int frames_ready = 0;
  int in_index     = 0;
  int out_index    = 0;
  int held_cycles  = 0;
  bit offered;

  always @(*) begin
    offered = 1'b0;
    if (in_index < beat_total)
      offered = beat_frame[in_index] < frames_ready;
  end

  assign s_axis_tvalid = offered;
  assign s_axis_tdata  = case_input[in_index][63:0];
  assign s_axis_tlast  = case_input[in_index][64];
  assign s_axis_tuser  = case_input[in_index][66:65];

  // ==============================================================
  // Sink, ready but for stalls between output rows
  // ==============================================================

  // +stall_row=R stalls once, after output row R of the first strip of
  // frame 0. +stall_every=N stalls after every Nth output row of the run
  // but its last. A stall holds m_axis_tready at 0 for +stall_cycles
  // cycles from the cycle after the row's last beat is taken.
  int stall_row     = -1;
  int stall_every   = 0;
  int stall_cycles  = 1;
  bit sink_stalls   = 1'b0;
  int stall_left    = 0;
  int output_rows   = 0;
  int stalls_before [0:CYCLE_LIMIT+1];

  // Stall cycles in a span
  function automatic int stalls_within(input int first, input int last);
    int from;
    int upto;

    from = (first < 0) ? 0 : first;
    upto = (last > cycle) ? cycle : last;
    if (upto < from)
      return 0;
    return stalls_before[upto + 1] - stalls_before[from];
  endfunction

  // Stall after a row's last beat
  function automatic void plan_stall();
    int frame;
    int strip;
    int row;
    int column;

    locate(out_index, frame, strip, row, column);
    if (column != row_beats[frame] - 1)
      return;
    output_rows++;
    if (frame == 0 && strip == 0 && row == stall_row)
      stall_left = stall_cycles;
    if (stall_every > 0 && output_rows % stall_every == 0 && out_index + 1 < beat_total)
      stall_left = stall_cycles;
  endfunction

  // ==============================================================
  // Scoreboard
  // ==============================================================

  int cycle         = 0;
  int last_progress = 0;
  int accept_cycle  [0:MAX_BEATS-1];
  int start_cycle   [0:MAX_BEATS-1];
  int window_from   [0:MAX_BEATS-1];
  int depart_cycle  [0:MAX_BEATS-1];
  int previous_in   = 0;
  int previous_held = 0;
  int previous_out  = 0;
  int row_first_in  = 0;
  int row_first_out = 0;

  // Position of a beat within its frame
  function automatic void locate(input int index, output int frame, output int strip,
                                 output int row, output int column);
    int local_index;
    int strip_beats;

    frame       = beat_frame[index];
    local_index = index - frame_base[frame];
    strip_beats = row_beats[frame] * height[frame];
    strip       = local_index / strip_beats;
    row         = (local_index % strip_beats) / row_beats[frame];
    column      = local_index % row_beats[frame];
  endfunction

  function automatic void check_input();
    int frame;
    int strip;
    int row;
    int column;
    int gap;
    int stalls;
    int expected;

    locate(in_index, frame, strip, row, column);
    accept_cycle[in_index] = cycle;
    gap = cycle - previous_in;

    // Rate within rows. In a sink stall's reach each stall cycle may
    // add a cycle to the gap (Specification, section 6.4).
    stalls = stalls_within(previous_in - 2 * latency_expected, cycle);
    if (column != 0 && stalls == 0 && gap != BEAT_CYCLES)
      fail($sformatf("input frame %0d strip %0d row %0d beat %0d accepted %0d cycles after the previous beat",
                     frame, strip, row, column, gap));
    if (column != 0 && stalls > 0 && (gap < BEAT_CYCLES || gap > BEAT_CYCLES + stalls))
      fail($sformatf("input frame %0d strip %0d row %0d beat %0d accepted %0d cycles after the previous beat, expected %0d to %0d with %0d sink stall cycles in reach",
                     frame, strip, row, column, gap, BEAT_CYCLES, BEAT_CYCLES + stalls, stalls));

    // Strip boundary at full rate
    if (strip > 0 && row == 0 && column == 0 && !sink_stalls) begin
      expected       = 6 * 4 * row_beats[frame] / LANES + BEAT_CYCLES;
      strips_checked++;
      strip_gap_min  = (gap < strip_gap_min) ? gap : strip_gap_min;
      strip_gap_max  = (gap > strip_gap_max) ? gap : strip_gap_max;
      strip_gap_low  = (expected < strip_gap_low) ? expected : strip_gap_low;
      strip_gap_high = (expected > strip_gap_high) ? expected : strip_gap_high;
      if (held_cycles != previous_held) begin
        strip_misses++;
        fail($sformatf("input frame %0d strip %0d: source held for %0d cycles after strip %0d's last beat, so the boundary is not at full rate",
                       frame, strip, held_cycles - previous_held, strip - 1));
      end else if (gap != expected) begin
        strip_misses++;
        fail($sformatf("input frame %0d strip %0d: first beat accepted %0d cycles after strip %0d's last beat, expected %0d",
                       frame, strip, gap, strip - 1, expected));
      end
    end

    if (column == 0)
      row_first_in = cycle;
    if (column == row_beats[frame] - 1) begin
      input_pixels += 4 * row_beats[frame];
      input_cycles += cycle - row_first_in + BEAT_CYCLES;
    end
    previous_in   = cycle;
    previous_held = held_cycles;
  endfunction

  function automatic void check_output();
    int          frame;
    int          strip;
    int          row;
    int          column;
    int          partner;
    int          start;
    int          latency;
    int          gap;
    int          stalls;
    logic [66:0] received;

    locate(out_index, frame, strip, row, column);
    received = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (received !== case_output[out_index])
      fail($sformatf("output frame %0d strip %0d row %0d beat %0d (cycle %0d): expected %h, got %h",
                     frame, strip, row, column, cycle, case_output[out_index], received));

    // Latency against the same columns six rows below. The last six
    // output rows pair with virtual rows, which follow the strip's last
    // real row at the full rate with no idle slot.
    if (row + 6 < height[frame]) begin
      partner = out_index + 6 * row_beats[frame];
      start   = accept_cycle[partner];
    end else begin
      partner = out_index + (height[frame] - 1 - row) * row_beats[frame];
      start   = accept_cycle[partner] + (row + 6 - (height[frame] - 1)) * row_beats[frame] * BEAT_CYCLES;
    end
    if (accept_cycle[partner] < 0)
      fail($sformatf("output frame %0d strip %0d row %0d beat %0d left before input beat %0d was accepted",
                     frame, strip, row, column, partner));
    else begin
      latency                 = cycle - start;
      start_cycle[out_index]  = start;
      window_from[out_index]  = accept_cycle[partner];
      depart_cycle[out_index] = cycle;
      if (row + 6 < height[frame]) begin
        latency_count++;
        latency_min = (latency < latency_min) ? latency : latency_min;
        latency_max = (latency > latency_max) ? latency : latency_max;
      end else begin
        virtual_count++;
        virtual_min = (latency < virtual_min) ? latency : virtual_min;
        virtual_max = (latency > virtual_max) ? latency : virtual_max;
      end
      if (!sink_stalls && latency != latency_expected)
        fail($sformatf("output frame %0d strip %0d row %0d beat %0d (cycle %0d): latency %0d, expected %0d%s",
                       frame, strip, row, column, cycle, latency, latency_expected,
                       (row + 6 < height[frame]) ? string'("") : string'(" (virtual-row partner)")));
    end

    // Rate within rows. A beat held by a sink stall may leave right
    // after the one before it, so only the longest gap is bounded then.
    gap    = cycle - previous_out;
    stalls = stalls_within(previous_out - 2 * latency_expected, cycle);
    if (column != 0 && stalls == 0 && gap != BEAT_CYCLES)
      fail($sformatf("output frame %0d strip %0d row %0d beat %0d left %0d cycles after the previous beat",
                     frame, strip, row, column, gap));
    if (column != 0 && stalls > 0 && gap > BEAT_CYCLES + stalls)
      fail($sformatf("output frame %0d strip %0d row %0d beat %0d left %0d cycles after the previous beat, expected at most %0d with %0d sink stall cycles in reach",
                     frame, strip, row, column, gap, BEAT_CYCLES + stalls, stalls));
    if (column == 0)
      row_first_out = cycle;
    if (column == row_beats[frame] - 1) begin
      row_pixels += 4 * row_beats[frame];
      row_cycles += cycle - row_first_out + BEAT_CYCLES;
    end
    previous_out = cycle;
  endfunction

  // Latency under sink stalls (Interface, section 5). A beat accepted
  // after the sink's last stall cycle leaves exactly L cycles later. No
  // beat leaves later than L plus the stall cycles from 2L before its
  // acceptance to its departure.
  //
  // A virtual-row partner is never accepted, and a stall during the
  // virtual rows moves its slot past the full-rate start. Both rules
  // therefore take the acceptance of the strip's last real row in the
  // same columns for such a beat.
  function automatic void check_stall_latency();
    int frame;
    int strip;
    int row;
    int column;
    int latency;
    int stalls;
    int bound;

    for (int index = 0; index < out_index && index < beat_total; index++) begin
      if (window_from[index] < 0)
        continue;
      locate(index, frame, strip, row, column);
      latency = depart_cycle[index] - start_cycle[index];
      stalls  = stalls_within(window_from[index] - 2 * latency_expected, depart_cycle[index]);
      bound   = latency_expected + stalls;

      // Exact after the last stall
      if (window_from[index] > last_stall) begin
        exact_count++;
        if (latency != latency_expected) begin
          exact_misses++;
          fail($sformatf("output frame %0d strip %0d row %0d beat %0d (cycle %0d): latency %0d, expected %0d, partner accepted at cycle %0d after the sink's last stall cycle %0d",
                         frame, strip, row, column, depart_cycle[index], latency, latency_expected,
                         window_from[index], last_stall));
        end
      end

      // Bound on every beat
      bound_count++;
      if (latency > bound) begin
        bound_misses++;
        fail($sformatf("output frame %0d strip %0d row %0d beat %0d (cycle %0d): latency %0d, expected at most %0d, L with %0d sink stall cycles from cycle %0d",
                       frame, strip, row, column, depart_cycle[index], latency, bound, stalls,
                       window_from[index] - 2 * latency_expected));
      end
    end
  endfunction

  // Inputs are read at the edge, before the design updates them. The
  // source index moves by a nonblocking update to avoid a race with the
  // design's own sampling of the stream.
  always @(posedge core_clk) begin
    // Sink stall record
    stalls_before[cycle + 1] = stalls_before[cycle] + (m_axis_tready ? 0 : 1);
    if (!m_axis_tready) begin
      stall_total++;
      last_stall = cycle;
    end

    if (s_axis_tvalid && s_axis_tready) begin
      check_input();
      in_index      <= in_index + 1;
      last_progress  = cycle;
    end

    if (m_axis_tvalid && m_axis_tready) begin
      if (out_index >= beat_total)
        fail($sformatf("output beat %h beyond the case's %0d beats (cycle %0d)",
                       {m_axis_tuser, m_axis_tlast, m_axis_tdata}, beat_total, cycle));
      else begin
        check_output();
        plan_stall();
      end
      out_index++;
      last_progress = cycle;
    end

    // Sink ready for the next cycle
    m_axis_tready <= (stall_left == 0);
    if (stall_left > 0)
      stall_left--;

    if (frames_ready > 0 && in_index < beat_total && !offered)
      held_cycles++;

    if (cycle > CYCLE_LIMIT || (frames_ready > 0 && cycle - last_progress > IDLE_LIMIT)) begin
      fail($sformatf("watchdog at cycle %0d: %0d of %0d input beats taken, %0d output beats",
                     cycle, in_index, beat_total, out_index), 1'b1);
      report();
    end
    cycle++;
  end

  // ==============================================================
  // APB master
  // ==============================================================

  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(posedge apb_pclk);
    #(1.0);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge apb_pclk);
    #(1.0);
    apb_penable = 1'b1;
    do
      @(posedge apb_pclk);
    while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    if (apb_pslverr !== 1'b0)
      fail($sformatf("APB %s of 0x%03h completed with PSLVERR", write ? string'("write") : string'("read"), address));
    #(1.0);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;

    apb_transfer(1'b1, address, data, unused);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'h0, data);
  endtask

  // Bank fields in register order: EPSILON, DETAIL_GAIN, DETAIL_LIMIT,
  // PLATEAU, STRIP_WIDTH, STRIP_HEIGHT, STRIP_COUNT
  task automatic program_frame(input int frame);
    logic [11:0] bank;

    bank = case_settings[8 * frame][0] ? 12'h200 : 12'h100;
    apb_write(bank + 12'h000, case_settings[8 * frame + 4]);
    apb_write(bank + 12'h004, case_settings[8 * frame + 5]);
    apb_write(bank + 12'h008, case_settings[8 * frame + 6]);
    apb_write(bank + 12'h00C, case_settings[8 * frame + 7]);
    apb_write(bank + 12'h010, case_settings[8 * frame + 1]);
    apb_write(bank + 12'h014, case_settings[8 * frame + 2]);
    apb_write(bank + 12'h018, case_settings[8 * frame + 3]);
  endtask

  // ==============================================================
  // Sequence
  // ==============================================================

  initial begin
    logic [31:0] data;

    void'($value$plusargs("case=%s", case_dir));
    void'($value$plusargs("latency=%d", latency_expected));
    // Rev B1's patched RTL reads its own ID
    id_expected = ID_DEFAULT;
    void'($value$plusargs("id=%h", id_expected));
    for (int i = 0; i < MAX_BEATS; i++) begin
      accept_cycle[i] = -1;
      window_from[i]  = -1;
    end
    load_case();

    // Sink stalls and strip check. +strip_check fails a case that has
    // no strip boundary.
    void'($value$plusargs("stall_row=%d", stall_row));
    void'($value$plusargs("stall_every=%d", stall_every));
    void'($value$plusargs("stall_cycles=%d", stall_cycles));
    sink_stalls = stall_row >= 0 || stall_every > 0;
    strip_check = $test$plusargs("strip_check");
    if (stall_cycles < 1 || stall_every < 0)
      fail($sformatf("+stall_cycles=%0d +stall_every=%0d is not a stall pattern", stall_cycles, stall_every));
    if (strip_check && sink_stalls)
      fail("+strip_check needs a sink that never stalls");
    if (errors > 0)
      report();
    if (stall_row >= 0)
      $display("NOTE: sink stalls for %0d cycles after output row %0d of frame 0 strip 0", stall_cycles, stall_row);
    if (stall_every > 0)
      $display("NOTE: sink stalls for %0d cycles after every %0d output rows", stall_cycles, stall_every);

    // both resets, longer than 40 core_clk and 4 apb_pclk cycles
    #(60.0);
    core_rst_n  = 1'b1;
    apb_presetn = 1'b1;

    // the APB side leaves reset through its two-stage synchronizer
    repeat (4)
      @(posedge apb_pclk);

    apb_read(REG_ID, data);
    if (data !== id_expected)
      fail($sformatf("ID reads 0x%08h", data));
    do
      apb_read(REG_STATUS, data);
    while (data[0] !== 1'b1 && cycle < CYCLE_LIMIT);
    $display("NOTE: CORE_READY at cycle %0d", cycle);

    // Each frame's settings are written once the previous frame's copy
    // has been taken, and must be in place before its own copy.
    program_frame(0);
    apb_write(REG_CTRL, 32'h1);
    frames_ready = 1;
    for (int frame = 1; frame < frame_total; frame++) begin
      wait (in_index > frame_base[frame - 1]);
      program_frame(frame);
      frames_ready = frame + 1;
    end

    wait (out_index >= beat_total);
    repeat (DRAIN_CYCLES)
      @(posedge core_clk);
    apb_read(REG_FRAME_COUNT, data);
    if (data[15:0] != frame_total[15:0])
      fail($sformatf("FRAME_COUNT %0d after %0d frames", data[15:0], frame_total));

    // Checks that must have run
    if (!sink_stalls && strips_checked != strips_expected)
      fail($sformatf("%0d of %0d strip boundaries checked", strips_checked, strips_expected));
    if (strip_check && strips_expected == 0)
      fail($sformatf("%s has one strip a frame, so it has no strip boundary to check", case_dir));
    if (sink_stalls && stall_total == 0)
      fail("no sink stall applied: the case has no such output row");
    if (sink_stalls)
      check_stall_latency();
    report();
  end

endmodule
