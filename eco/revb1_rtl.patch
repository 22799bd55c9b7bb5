diff -ruN a/rtl/dde_detail.v b/rtl/dde_detail.v
--- a/rtl/dde_detail.v	2026-12-26 12:41:43.675923987 +0000
+++ b/rtl/dde_detail.v	2026-12-26 12:42:47.440927164 +0000
@@ -8,6 +8,10 @@
     input  wire [13:0] pixel_stage1,
     input  wire [7:0]  gain_stage2,
     input  wire [11:0] limit_stage4,
+    input  wire [17:0] coring_high_stage4,
+    input  wire [17:0] coring_low_stage4,
+    input  wire [17:0] saturate_high_stage4,
+    input  wire [17:0] saturate_low_stage4,
     input  wire [16:0] tone_stage5,
     output reg  [11:0] pixel_stage6
 );
@@ -62,15 +66,31 @@
     // --------------------------------------------------------------
 
     wire signed [20:0] limit_high = $signed({5'd0, limit_stage4, 4'd0});
+    /* verilator lint_off UNUSEDSIGNAL */
     wire signed [20:0] limit_low  = -limit_high;
+    /* verilator lint_on UNUSEDSIGNAL */
+
+    wire signed [20:0] coring_high   = {{3{coring_high_stage4[17]}}, coring_high_stage4};
+    wire signed [20:0] coring_low    = {{3{coring_low_stage4[17]}}, coring_low_stage4};
+    wire signed [20:0] saturate_high = {{3{saturate_high_stage4[17]}}, saturate_high_stage4};
+    wire signed [20:0] saturate_low  = {{3{saturate_low_stage4[17]}}, saturate_low_stage4};
+
+    // The cored values are taken only between the coring and saturation
+    // thresholds, where 18 bits hold them.
+    wire [17:0] cored_high = gained_stage4[17:0] + coring_low_stage4;
+    wire [17:0] cored_low  = gained_stage4[17:0] + coring_high_stage4;
 
     always @(posedge pipeline_clk) begin
-        if (gained_stage4 > limit_high)
+        if (gained_stage4 > saturate_high)
             limited_stage5 <= limit_high[17:0];
-        else if (gained_stage4 < limit_low)
+        else if (gained_stage4 > coring_high)
+            limited_stage5 <= cored_high;
+        else if (gained_stage4 < saturate_low)
             limited_stage5 <= limit_low[17:0];
+        else if (gained_stage4 < coring_low)
+            limited_stage5 <= cored_low;
         else
-            limited_stage5 <= gained_stage4[17:0];
+            limited_stage5 <= 18'd0;
     end
 
     // --------------------------------------------------------------
diff -ruN a/rtl/dde_reg_bank.v b/rtl/dde_reg_bank.v
--- a/rtl/dde_reg_bank.v	2026-12-26 12:41:43.676450805 +0000
+++ b/rtl/dde_reg_bank.v	2026-12-26 12:42:01.091728522 +0000
@@ -5,7 +5,7 @@
 module dde_reg_bank (
     input  wire        clk,
     input  wire        rst,
-    input  wire [6:0]  write_select,
+    input  wire [7:0]  write_select,
     input  wire [23:0] write_data,
     output reg  [23:0] epsilon,
     output reg  [7:0]  gain,
@@ -13,7 +13,8 @@
     output reg  [23:0] plateau,
     output reg  [8:0]  width,
     output reg  [12:0] height,
-    output reg  [6:0]  count
+    output reg  [6:0]  count,
+    output reg  [11:0] coring
 );
 
     always @(posedge clk) begin
@@ -65,4 +66,11 @@
             count <= write_data[6:0];
     end
 
+    always @(posedge clk) begin
+        if (rst)
+            coring <= 12'd0;
+        else if (write_select[7])
+            coring <= write_data[11:0];
+    end
+
 endmodule
diff -ruN a/rtl/dde_regs.v b/rtl/dde_regs.v
--- a/rtl/dde_regs.v	2026-12-26 12:41:43.676494297 +0000
+++ b/rtl/dde_regs.v	2026-12-26 13:25:45.246311602 +0000
@@ -28,6 +28,7 @@
     output wire [8:0]  width_visible,
     output wire [12:0] height_visible,
     output wire [6:0]  count_visible,
+    output wire [11:0] coring_visible,
     output wire [23:0] eps_thermal,
     output wire [7:0]  gain_thermal,
     output wire [11:0] limit_thermal,
@@ -35,6 +36,7 @@
     output wire [8:0]  width_thermal,
     output wire [12:0] height_thermal,
     output wire [6:0]  count_thermal,
+    output wire [11:0] coring_thermal,
     input  wire        frame_done,
     input  wire        stream_error,
     input  wire        core_busy,
@@ -45,12 +47,15 @@
     // Constants
     // ==========================================================
 
-    localparam [31:0] ID_VALUE   = 32'h0DDE0100;
+    localparam [31:0] ID_VALUE   = 32'h0DDE0101;
     localparam        BANK_WIDTH = 97;
 
     // count, height, width, plateau, limit, gain, epsilon
     localparam [BANK_WIDTH-1:0] BANK_RESET = {7'd1, 13'd64, 9'd256, 24'h000000, 12'h100, 8'h10, 24'h010000};
 
+    // The coring fields go above both banks in the copy, so no bank bit moves.
+    localparam COPY_WIDTH = 2 * BANK_WIDTH + 24;
+
     // ==========================================================
     // Address decode
     // ==========================================================
@@ -64,7 +69,7 @@
     wire bank1_page   = apb_paddr[11:8] == 4'h2;
 
     wire control_mapped = control_page & (offset <= 6'd5);
-    wire bank_mapped    = (bank0_page | bank1_page) & (offset <= 6'd6);
+    wire bank_mapped    = (bank0_page | bank1_page) & (offset <= 6'd7);
     wire read_only      = control_page & ((offset == 6'd0) | (offset == 6'd2) | (offset == 6'd5));
 
     // ==========================================================
@@ -86,6 +91,7 @@
     wire [8:0]  bank0_width;
     wire [12:0] bank0_height;
     wire [6:0]  bank0_count;
+    wire [11:0] bank0_coring;
     wire [23:0] bank1_epsilon;
     wire [7:0]  bank1_gain;
     wire [11:0] bank1_limit;
@@ -93,6 +99,7 @@
     wire [8:0]  bank1_width;
     wire [12:0] bank1_height;
     wire [6:0]  bank1_count;
+    wire [11:0] bank1_coring;
 
     wire       busy_apb;
     wire       ready_apb;
@@ -127,6 +134,7 @@
             6'd4:    bank0_value = {23'd0, bank0_width};
             6'd5:    bank0_value = {19'd0, bank0_height};
             6'd6:    bank0_value = {25'd0, bank0_count};
+            6'd7:    bank0_value = {20'd0, bank0_coring};
             default: bank0_value = 32'd0;
         endcase
     end
@@ -140,6 +148,7 @@
             6'd4:    bank1_value = {23'd0, bank1_width};
             6'd5:    bank1_value = {19'd0, bank1_height};
             6'd6:    bank1_value = {25'd0, bank1_count};
+            6'd7:    bank1_value = {20'd0, bank1_coring};
             default: bank1_value = 32'd0;
         endcase
     end
@@ -203,9 +212,9 @@
     wire write_irq_status = write & control_page & (offset == 6'd3);
     wire write_irq_enable = write & control_page & (offset == 6'd4);
 
-    wire [6:0] bank_select = 7'd1 << offset[2:0];
-    wire [6:0] bank0_write = bank_select & {7{write & bank0_page}};
-    wire [6:0] bank1_write = bank_select & {7{write & bank1_page}};
+    wire [7:0] bank_select = 8'd1 << offset[2:0];
+    wire [7:0] bank0_write = bank_select & {8{write & bank0_page}};
+    wire [7:0] bank1_write = bank_select & {8{write & bank1_page}};
 
     always @(posedge apb_pclk) begin
         if (apb_rst)
@@ -253,7 +262,8 @@
         .plateau      (bank0_plateau),
         .width        (bank0_width),
         .height       (bank0_height),
-        .count        (bank0_count)
+        .count        (bank0_count),
+        .coring       (bank0_coring)
     );
 
     dde_reg_bank bank1 (
@@ -267,7 +277,8 @@
         .plateau      (bank1_plateau),
         .width        (bank1_width),
         .height       (bank1_height),
-        .count        (bank1_count)
+        .count        (bank1_count),
+        .coring       (bank1_coring)
     );
 
     // ==========================================================
@@ -317,11 +328,11 @@
     );
 
     // Register copy
-    wire [2*BANK_WIDTH-1:0] shadow;
+    wire [COPY_WIDTH-1:0] shadow;
 
     dde_copy_cross #(
-        .WIDTH       (2 * BANK_WIDTH),
-        .RESET_VALUE ({BANK_RESET, BANK_RESET})
+        .WIDTH       (COPY_WIDTH),
+        .RESET_VALUE ({24'd0, BANK_RESET, BANK_RESET})
     ) copy (
         .core_clk     (core_clk),
         .core_rst     (core_rst),
@@ -331,12 +342,14 @@
         .shadow       (shadow),
         .apb_pclk     (apb_pclk),
         .apb_rst      (apb_rst),
-        .banks        ({bank1_count, bank1_height, bank1_width, bank1_plateau, bank1_limit, bank1_gain, bank1_epsilon,
+        .banks        ({bank1_coring, bank0_coring,
+                        bank1_count, bank1_height, bank1_width, bank1_plateau, bank1_limit, bank1_gain, bank1_epsilon,
                         bank0_count, bank0_height, bank0_width, bank0_plateau, bank0_limit, bank0_gain, bank0_epsilon}),
         .scan_en      (scan_en)
     );
 
     assign {count_visible, height_visible, width_visible, plateau_visible, limit_visible, gain_visible, eps_visible} = shadow[BANK_WIDTH-1:0];
     assign {count_thermal, height_thermal, width_thermal, plateau_thermal, limit_thermal, gain_thermal, eps_thermal} = shadow[2*BANK_WIDTH-1:BANK_WIDTH];
+    assign {coring_thermal, coring_visible} = shadow[COPY_WIDTH-1:2*BANK_WIDTH];
 
 endmodule
diff -ruN a/rtl/dde_tone.v b/rtl/dde_tone.v
--- a/rtl/dde_tone.v	2026-12-26 12:41:43.676678643 +0000
+++ b/rtl/dde_tone.v	2026-12-26 13:25:41.317108920 +0000
@@ -19,9 +19,11 @@
     input  wire [7:0]          gain_visible,
     input  wire [11:0]         limit_visible,
     input  wire [23:0]         plateau_visible,
+    input  wire [11:0]         coring_visible,
     input  wire [7:0]          gain_thermal,
     input  wire [11:0]         limit_thermal,
     input  wire [23:0]         plateau_thermal,
+    input  wire [11:0]         coring_thermal,
     output wire                out_valid,
     output wire                out_stream,
     output wire                out_first,
@@ -99,6 +101,25 @@
         limit_stage4 <= stream[3] ? limit_thermal : limit_visible;
     end
 
+    // Coring thresholds of each slot
+    // They are formed a stage early, because the limit stage has no time for
+    // a second compare in series.
+    wire [11:0] coring_next   = stream[3] ? coring_thermal : coring_visible;
+    wire [11:0] limit_next    = stream[3] ? limit_thermal : limit_visible;
+    wire [12:0] saturate_next = {1'b0, coring_next} + {1'b0, limit_next};
+
+    reg [17:0] coring_high_stage4;
+    reg [17:0] coring_low_stage4;
+    reg [17:0] saturate_high_stage4;
+    reg [17:0] saturate_low_stage4;
+
+    always @(posedge pipeline_clk) begin
+        coring_high_stage4   <= {2'b00, coring_next, 4'd0};
+        coring_low_stage4    <= -{2'b00, coring_next, 4'd0};
+        saturate_high_stage4 <= {1'b0, saturate_next, 4'd0};
+        saturate_low_stage4  <= -{1'b0, saturate_next, 4'd0};
+    end
+
     // --------------------------------------------------------------
     // Curve builder
     // --------------------------------------------------------------
@@ -181,13 +202,17 @@
             );
 
             dde_detail detail (
-                .pipeline_clk (pipeline_clk),
-                .base_stage1  (base),
-                .pixel_stage1 (pixel_stage1[14*lane +: 14]),
-                .gain_stage2  (gain_stage2),
-                .limit_stage4 (limit_stage4),
-                .tone_stage5  (tone),
-                .pixel_stage6 (out_pixel[12*lane +: 12])
+                .pipeline_clk         (pipeline_clk),
+                .base_stage1          (base),
+                .pixel_stage1         (pixel_stage1[14*lane +: 14]),
+                .gain_stage2          (gain_stage2),
+                .limit_stage4         (limit_stage4),
+                .coring_high_stage4   (coring_high_stage4),
+                .coring_low_stage4    (coring_low_stage4),
+                .saturate_high_stage4 (saturate_high_stage4),
+                .saturate_low_stage4  (saturate_low_stage4),
+                .tone_stage5          (tone),
+                .pixel_stage6         (out_pixel[12*lane +: 12])
             );
         end
     endgenerate
diff -ruN a/rtl/tamworth_dde.v b/rtl/tamworth_dde.v
--- a/rtl/tamworth_dde.v	2026-12-26 12:41:43.676827993 +0000
+++ b/rtl/tamworth_dde.v	2026-12-26 12:42:30.803754303 +0000
@@ -98,6 +98,7 @@
     wire [8:0]  width_visible;
     wire [12:0] height_visible;
     wire [6:0]  count_visible;
+    wire [11:0] coring_visible;
     wire [23:0] eps_thermal;
     wire [7:0]  gain_thermal;
     wire [11:0] limit_thermal;
@@ -105,6 +106,7 @@
     wire [8:0]  width_thermal;
     wire [12:0] height_thermal;
     wire [6:0]  count_thermal;
+    wire [11:0] coring_thermal;
 
     // Front end to first box sum
     wire [14*LANES-1:0] fe_pixel;
@@ -284,9 +286,11 @@
         .gain_visible    (gain_visible),
         .limit_visible   (limit_visible),
         .plateau_visible (plateau_visible),
+        .coring_visible  (coring_visible),
         .gain_thermal    (gain_thermal),
         .limit_thermal   (limit_thermal),
         .plateau_thermal (plateau_thermal),
+        .coring_thermal  (coring_thermal),
         .out_valid       (tone_valid),
         .out_stream      (tone_stream),
         .out_first       (tone_first),
@@ -349,6 +353,7 @@
         .width_visible   (width_visible),
         .height_visible  (height_visible),
         .count_visible   (count_visible),
+        .coring_visible  (coring_visible),
         .eps_thermal     (eps_thermal),
         .gain_thermal    (gain_thermal),
         .limit_thermal   (limit_thermal),
@@ -356,6 +361,7 @@
         .width_thermal   (width_thermal),
         .height_thermal  (height_thermal),
         .count_thermal   (count_thermal),
+        .coring_thermal  (coring_thermal),
         .frame_done      (frame_done),
         .stream_error    (stream_error),
         .core_busy       (core_busy),
