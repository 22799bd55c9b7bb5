diff -ruN a/tb/tamworth_dde_tb.sv b/tb/tamworth_dde_tb.sv
--- a/tb/tamworth_dde_tb.sv	2026-12-26 12:41:04.790177845 +0000
+++ b/tb/tamworth_dde_tb.sv	2026-12-26 13:14:15.099443329 +0000
@@ -22,6 +22,7 @@
   localparam int  WATCHDOG_CYCLES   = 20000;
   localparam int  WINDOW_MARGIN     = 16;
   localparam int  FRAMES_COUNTED    = 1030;
+  localparam int  SETTING_WORDS     = 9;
   localparam real APB_HALF_PERIOD   = 5.0;
   localparam real APB_PHASE         = 3.217;
 
@@ -41,8 +42,9 @@
   localparam logic [11:0] OFFSET_WIDTH   = 12'h010;
   localparam logic [11:0] OFFSET_HEIGHT  = 12'h014;
   localparam logic [11:0] OFFSET_COUNT   = 12'h018;
+  localparam logic [11:0] OFFSET_CORING  = 12'h01C;
 
-  localparam logic [31:0] ID_VALUE = 32'h0DDE_0100;
+  localparam logic [31:0] ID_VALUE = 32'h0DDE_0101;
 
   localparam int KIND_NONE = 0;
   localparam int KIND_RO   = 1;
@@ -58,9 +60,10 @@
   // Clocks and resets
   // ==============================================================
 
-  real   period_ns = 1.0416;
-  string test_name = "workload";
-  int    seed      = 1;
+  real   period_ns   = 1.0416;
+  string test_name   = "workload";
+  int    seed        = 1;
+  string case_folder = "tests/cases/";
 
   logic core_clk    = 1'b0;
   logic apb_pclk    = 1'b0;
@@ -198,7 +201,7 @@
   // ==============================================================
 
   string       case_name = "";
-  logic [31:0] case_settings [0:8*MAX_FRAMES-1];
+  logic [31:0] case_settings [0:SETTING_WORDS*MAX_FRAMES-1];
   logic [31:0] case_lengths  [0:2*MAX_FRAMES];
   logic [66:0] case_input    [0:MAX_BEATS-1];
   logic [66:0] case_output   [0:MAX_BEATS-1];
@@ -222,7 +225,7 @@
   endfunction
 
   function automatic logic [31:0] setting(input int frame, input int index);
-    return case_settings[8 * frame + index];
+    return case_settings[SETTING_WORDS * frame + index];
   endfunction
 
   // With swap set, every frame is sent on the other stream and its
@@ -235,8 +238,8 @@
     int    beats;
     int    stored;
 
-    folder = {"tests/cases/", name, "/"};
-    for (int i = 0; i < 8 * MAX_FRAMES; i++)
+    folder = {case_folder, name, "/"};
+    for (int i = 0; i < SETTING_WORDS * MAX_FRAMES; i++)
       case_settings[i] = 32'hFFFF_FFFF;
     for (int i = 0; i <= 2 * MAX_FRAMES; i++)
       case_lengths[i] = 32'hFFFF_FFFF;
@@ -267,7 +270,7 @@
       int strip_beats;
       int held;
 
-      if (case_settings[8 * frame + 7] === 32'hFFFF_FFFF) begin
+      if (setting(frame, SETTING_WORDS - 1) === 32'hFFFF_FFFF) begin
         fail($sformatf("case %s: settings.hex too short", name));
         finish_run();
       end
@@ -334,6 +337,9 @@
 
   bit compare_enabled = 1'b0;
   bit strict_timing   = 1'b0;
+  int either_offset   = 0;
+  bit either_first    = 1'b1;
+  bit either_second   = 1'b1;
   int expect_next     = 0;
   int expect_limit    = 0;
   int measure_frame   = -1;
@@ -343,6 +349,7 @@
   int sink_stalls      [0:MAX_CYCLES];
   int source_gaps      [0:MAX_CYCLES];
 
+  int output_stalls    = 0;
   int latency_min      = 1 << 30;
   int latency_max      = -1;
   int latency_checked  = 0;
@@ -415,6 +422,8 @@
     end
 
     // output beats
+    if (armed && m_axis_tvalid && !m_axis_tready)
+      output_stalls <= output_stalls + 1;
     if (armed && m_axis_tvalid && m_axis_tready) begin
       output_beats  <= output_beats + 1;
       last_progress <= cycle;
@@ -479,7 +488,18 @@
     column      = local_index % row_beats;
     received    = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
 
-    if (received !== case_output[index])
+    if (either_offset != 0) begin
+      logic [66:0] second;
+      bit          matched;
+
+      second        = {case_output[index][66:65], case_output[index + either_offset][64:0]};
+      matched       = either_first || either_second;
+      either_first  = either_first && received === case_output[index];
+      either_second = either_second && received === second;
+      if (matched && !either_first && !either_second)
+        fail($sformatf("case %s frame %0d strip %0d row %0d beat %0d: expected %h or %h, got %h",
+                       case_name, frame, strip, row, column, case_output[index], second, received));
+    end else if (received !== case_output[index])
       fail($sformatf("case %s frame %0d strip %0d row %0d beat %0d: expected %h, got %h",
                      case_name, frame, strip, row, column, case_output[index], received));
 
@@ -614,7 +634,7 @@
       return KIND_RW;
     if (word == REG_IRQ_STATUS)
       return KIND_W1C;
-    if ((word[11:8] == 4'h1 || word[11:8] == 4'h2) && word[7:0] <= 8'h18)
+    if ((word[11:8] == 4'h1 || word[11:8] == 4'h2) && word[7:0] <= OFFSET_CORING[7:0])
       return KIND_RW;
     return KIND_NONE;
   endfunction
@@ -635,6 +655,7 @@
       OFFSET_WIDTH[7:0]:   return 32'h1FF;
       OFFSET_HEIGHT[7:0]:  return 32'h1FFF;
       OFFSET_COUNT[7:0]:   return 32'h7F;
+      OFFSET_CORING[7:0]:  return 32'hFFF;
       default:             return 32'h0;
     endcase
   endfunction
@@ -745,7 +766,7 @@
 
   task automatic reg_check_model();
     for (int bank = 1; bank <= 2; bank++)
-      for (int offset = 0; offset <= 'h18; offset += 4)
+      for (int offset = 0; offset <= OFFSET_CORING; offset += 4)
         reg_expect(12'(bank * 'h100 + offset), register_model[(bank * 'h100 + offset) / 4]);
     reg_expect(REG_ID, ID_VALUE);
     reg_expect(REG_CTRL, register_model[REG_CTRL / 4]);
@@ -828,7 +849,7 @@
 
   task automatic program_bank(input int stream, input logic [31:0] epsilon, input logic [31:0] gain,
                               input logic [31:0] limit, input logic [31:0] plateau, input logic [31:0] width,
-                              input logic [31:0] height, input logic [31:0] count);
+                              input logic [31:0] height, input logic [31:0] count, input logic [31:0] coring);
     reg_write(bank_base(stream) + OFFSET_EPSILON, epsilon);
     reg_write(bank_base(stream) + OFFSET_GAIN,    gain);
     reg_write(bank_base(stream) + OFFSET_LIMIT,   limit);
@@ -836,11 +857,12 @@
     reg_write(bank_base(stream) + OFFSET_WIDTH,   width);
     reg_write(bank_base(stream) + OFFSET_HEIGHT,  height);
     reg_write(bank_base(stream) + OFFSET_COUNT,   count);
+    reg_write(bank_base(stream) + OFFSET_CORING,  coring);
   endtask
 
   task automatic program_frame(input int frame);
     program_bank(frame_stream[frame], setting(frame, 4), setting(frame, 5), setting(frame, 6),
-                 setting(frame, 7), setting(frame, 1), setting(frame, 2), setting(frame, 3));
+                 setting(frame, 7), setting(frame, 1), setting(frame, 2), setting(frame, 3), setting(frame, 8));
   endtask
 
   task automatic program_geometry(input int frame);
@@ -1057,8 +1079,8 @@
       case (random_below(state, 4))
         0:       address = REG_CTRL;
         1:       address = 12'(4 * random_below(state, 6));
-        2:       address = BANK_THERMAL + 12'(4 * random_below(state, 7));
-        default: address = BANK_VISIBLE + 12'(4 * random_below(state, 7));
+        2:       address = BANK_THERMAL + 12'(4 * random_below(state, 8));
+        default: address = BANK_VISIBLE + 12'(4 * random_below(state, 8));
       endcase
       if (random_below(state, 2) == 0 && register_kind(address) == KIND_RW)
         apb_write_raw(address, random_legal(address, state), 4'hF, error);
@@ -1101,11 +1123,12 @@
     u_source.set_offer_on_release(1'b0);
   endtask
 
+  realtime copy_time = 0.0;
+
   // Offers a frame start to an idle engine, so that a copy handshake
   // begins, and asserts the resets at one point in every core_clk cycle
   // from the offer until the handshake has had time to finish.
   task automatic handshake_sweep(input bit core, input bit apb);
-    realtime copy_time;
     realtime span;
     realtime target;
     logic    error;
@@ -1141,8 +1164,10 @@
 
       for (int beat = 0; beat < 4; beat++)
         u_source.push(case_input[frame_base[0] + beat], -1);
+      // The offer is timed here, because offer_time is set by another
+      // process in the same time step and may still hold the last offer.
       wait (s_axis_tvalid);
-      target = offer_time + span * point / points + 0.05;
+      target = $realtime + span * point / points + 0.05;
       if (target > $realtime)
         #(target - $realtime);
 
@@ -1284,6 +1309,9 @@
   // ==============================================================
 
   task automatic test_streams();
+    int frames;
+    int stalls;
+
     load_case("streams");
     compare_enabled = 1'b1;
     stream_modes(SOURCE_FULL, SINK_READY);
@@ -1315,6 +1343,21 @@
     run_frames_streaming(0, frame_total - 1);
     expect_events(2'b01, 1);
     reg_expect(REG_FRAME_COUNT, 2 * frame_total);
+    frames = 2 * frame_total;
+
+    // CORING differs between the streams, with the sink stalling
+    core_wait(100);
+    pulse_reset(1'b1, 1'b0);
+    wait_core_ready();
+    load_case("coring_streams");
+    stream_modes(SOURCE_RANDOM, SINK_MIXED);
+    stalls = output_stalls;
+    expect_from(0);
+    run_frames_streaming(0, frame_total - 1);
+    expect_events(2'b01, 1);
+    reg_expect(REG_FRAME_COUNT, frames + frame_total);
+    if (output_stalls == stalls)
+      fail("the sink never stalled a beat of the coring frames");
   endtask
 
   // ==============================================================
@@ -1446,8 +1489,8 @@
     logic        error;
     int          accepted;
 
-    unmapped = '{12'h018, 12'h01C, 12'h040, 12'h0FC, 12'h11C, 12'h120, 12'h1FC,
-                 12'h21C, 12'h2FC, 12'h300, 12'h304, 12'h500, 12'h800, 12'hFFC};
+    unmapped = '{12'h018, 12'h01C, 12'h040, 12'h0FC, 12'h120, 12'h13C, 12'h1FC,
+                 12'h220, 12'h2FC, 12'h300, 12'h304, 12'h500, 12'h800, 12'hFFC};
 
     // reset values
     reg_expect(REG_ID, ID_VALUE);
@@ -1463,7 +1506,7 @@
 
     // patterns on every bank register
     for (int bank = 1; bank <= 2; bank++)
-      for (int offset = 0; offset <= 'h18; offset += 4) begin
+      for (int offset = 0; offset <= OFFSET_CORING; offset += 4) begin
         logic [11:0] address;
 
         address = 12'(bank * 'h100 + offset);
@@ -1525,6 +1568,14 @@
     reg_write(BANK_THERMAL + OFFSET_COUNT, 32'h0000_0050, 4'b0001);
     reg_write(BANK_THERMAL + OFFSET_COUNT, 32'h0000_0007, 4'b0001);
     reg_write(BANK_THERMAL + OFFSET_PLATEAU, 32'h00AB_0000, 4'b0100);
+    reg_write(BANK_VISIBLE + OFFSET_CORING, 32'h0000_0ABC);
+    reg_write(BANK_VISIBLE + OFFSET_CORING, 32'hFFFF_F3FF, 4'b0010);
+    reg_write(BANK_VISIBLE + OFFSET_CORING, 32'h0000_0045, 4'b0001);
+    reg_write(BANK_VISIBLE + OFFSET_CORING, 32'hFFFF_FFFF, 4'b1100);
+    reg_write(BANK_THERMAL + OFFSET_CORING, 32'h0000_0F00, 4'b0010);
+    reg_write(BANK_THERMAL + OFFSET_CORING, 32'h0000_005A, 4'b0001);
+    reg_expect(BANK_VISIBLE + OFFSET_CORING, 32'h345);
+    reg_expect(BANK_THERMAL + OFFSET_CORING, 32'hF5A);
     reg_check_model();
 
     // read-only registers
@@ -1648,26 +1699,31 @@
     run_frames_streaming(0, frame_total - 1);
     expect_events(2'b01);
     reg_expect(REG_FRAME_COUNT, 32'h8);
+
+    // coring at its threshold edges and extremes, on each stream's bank
+    for (int swap = 0; swap < 2; swap++) begin
+      core_wait(100);
+      pulse_reset(1'b1, 1'b0);
+      wait_core_ready();
+      load_case("coring", swap[0]);
+      expect_from(0);
+      run_frames_streaming(0, frame_total - 1);
+      expect_events(2'b01);
+    end
+    reg_expect(REG_FRAME_COUNT, 8 + 2 * frame_total);
   endtask
 
   // ==============================================================
   // Settings written during a frame
   // ==============================================================
 
-  task automatic test_midframe();
+  task automatic run_midframe_case(inout int unsigned state);
     bit programmed [0:MAX_FRAMES-1];
     int next_frame;
-    int unsigned state;
 
-    load_case("midframe");
-    compare_enabled = 1'b1;
-    stream_modes(SOURCE_FULL, SINK_READY);
-    reg_write(REG_CTRL, 32'h1);
-    u_source.set_enabled(1'b1);
     expect_from(0);
     foreach (programmed[i])
       programmed[i] = 1'b0;
-    state = 32'h77AA_0000 + seed;
 
     for (int frame = 0; frame < frame_total; frame++) begin
       // between frames
@@ -1686,7 +1742,7 @@
         programmed[next_frame] = 1'b1;
       end else
         program_bank(frame_stream[frame], next_random(state), next_random(state), next_random(state),
-                     next_random(state), 32'd128, 32'd40, 32'd3);
+                     next_random(state), 32'd128, 32'd40, 32'd3, next_random(state));
       if (acceptance_cycle[frame_end(frame) - 1] >= 0)
         fail($sformatf("the rewrite during frame %0d ended after the frame's last input beat", frame));
 
@@ -1695,6 +1751,25 @@
     expect_events(2'b01);
   endtask
 
+  task automatic test_midframe();
+    int unsigned state;
+
+    load_case("midframe");
+    compare_enabled = 1'b1;
+    stream_modes(SOURCE_FULL, SINK_READY);
+    reg_write(REG_CTRL, 32'h1);
+    u_source.set_enabled(1'b1);
+    state = 32'h77AA_0000 + seed;
+    run_midframe_case(state);
+
+    // CORING written during a frame of its own stream
+    core_wait(100);
+    pulse_reset(1'b1, 1'b0);
+    wait_core_ready();
+    load_case("coring_streams");
+    run_midframe_case(state);
+  endtask
+
   // ==============================================================
   // Stream format errors
   // ==============================================================
@@ -1825,7 +1900,7 @@
     compare_enabled = 1'b1;
     stream_modes(SOURCE_FULL, SINK_READY);
     program_frame(0);
-    program_bank(1, 32'h00_0321, 32'h2C, 32'h040, 32'h7, width, height, count);
+    program_bank(1, 32'h00_0321, 32'h2C, 32'h040, 32'h7, width, height, count, 32'h0A5);
     reg_write(REG_IRQ_ENABLE, 32'h3);
     reg_write(REG_CTRL, 32'h1);
     u_source.set_enabled(1'b1);
@@ -1886,6 +1961,8 @@
 
     // across the copy handshake
     handshake_sweep(1'b0, 1'b1);
+    coring_copy_sweep();
+    load_case("reset");
 
     // a frame with the reset values and programmed geometry
     compare_enabled = 1'b1;
@@ -1897,6 +1974,89 @@
     expect_events(2'b01);
   endtask
 
+  // APB resets across the copy handshake of a frame whose settings differ
+  // from the reset values only in CORING. The copy takes either the written
+  // value or the reset value, so the first two output rows of each point
+  // must match one of the case's two frames throughout. An APB reset at
+  // the offer must give the reset value, and one after the frame's first
+  // beat the written value.
+  task automatic coring_copy_sweep();
+    realtime span;
+    realtime target;
+    logic    error;
+    bit      started;
+    int      points;
+    int      written;
+    int      cleared;
+    int      late;
+
+    load_case("coring_reset");
+    stream_modes(SOURCE_FULL, SINK_READY);
+    u_source.set_enabled(1'b1);
+    program_bank(0, setting(1, 4), setting(1, 5), setting(1, 6), setting(1, 7), setting(1, 1),
+                 setting(1, 2), setting(1, 3), setting(1, 8));
+    span    = copy_time + 12.0;
+    points  = int'(span / (0.9 * period_ns));
+    written = 0;
+    cleared = 0;
+    late    = 0;
+
+    for (int point = 0; point < points; point++) begin
+      compare_enabled = 1'b0;
+      pulse_reset(1'b1, 1'b0);
+      wait_core_ready();
+      if (point != 0)
+        reg_write(BANK_VISIBLE + OFFSET_CORING, setting(1, 8));
+      compare_enabled = 1'b1;
+      either_offset   = frame_base[1];
+      either_first    = 1'b1;
+      either_second   = 1'b1;
+      expect_from(0);
+      send_frame(0);
+      // The offer is timed here, because offer_time is set by another
+      // process in the same time step and may still hold the last offer.
+      wait (s_axis_tvalid);
+      target = $realtime + span * point / points + 0.05;
+      if (target > $realtime)
+        #(target - $realtime);
+
+      started = acceptance_cycle[frame_base[0]] >= 0;
+      reset_assert(1'b0, 1'b1);
+      expect_reset_response();
+      reset_release();
+      apb_write_raw(REG_CTRL, 32'h1, 4'hF, error, 1'b1);
+      if (error !== 1'b0)
+        reg_write(REG_CTRL, 32'h1);
+      model_reset();
+      register_model[REG_CTRL / 4] = 32'h1;
+
+      while (expect_next < frame_base[0] + 2 * frame_row[0])
+        @(posedge core_clk);
+      #(0.13);
+      if (either_second)
+        written++;
+      else if (either_first)
+        cleared++;
+      if (point == 0 && !either_first)
+        fail("an APB reset at the frame start offer left the written CORING in the copy");
+      if (started) begin
+        late++;
+        if (!either_second)
+          fail($sformatf("sweep point %0d: an APB reset after the frame's first beat changed its CORING", point));
+      end
+      compare_enabled = 1'b0;
+      either_offset   = 0;
+      kick();
+    end
+    $display("NOTE: %0d APB reset points, the copy took the written CORING at %0d and the reset value at %0d",
+             points, written, cleared);
+    if (late == 0)
+      fail("no APB reset point fell after the frame's first beat");
+
+    pulse_reset(1'b1, 1'b0);
+    wait_core_ready();
+  endtask
+
   // ==============================================================
   // Both resets
   // ==============================================================
@@ -1915,7 +2075,7 @@
       compare_enabled = 1'b0;
       for (int stream = 0; stream < 2; stream++)
         program_bank(stream, next_random(state), next_random(state), next_random(state),
-                     random_below(state, 64), setting(0, 1), setting(0, 2), setting(0, 3));
+                     random_below(state, 64), setting(0, 1), setting(0, 2), setting(0, 3), next_random(state));
       reg_write(REG_IRQ_ENABLE, 32'h3);
       reg_write(REG_CTRL, 32'h1);
       stream_modes(SOURCE_RANDOM, SINK_MIXED);
@@ -1965,6 +2125,8 @@
       $display("NOTE: +period_ns not given, core_clk period %0.4f ns", period_ns);
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    if ($value$plusargs("cases=%s", case_folder) && case_folder.getc(case_folder.len() - 1) != "/")
+      case_folder = {case_folder, "/"};
     $display("NOTE: test %s, seed %0d, core_clk %0.4f ns", test_name, seed, period_ns);
     noise_state = 32'h0B15_0000 + seed;
     start_clocks();
