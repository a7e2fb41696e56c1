Window-start revision of the RTL, generated with diff -ruN from the edited copy
diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv	2026-12-22 17:50:26.289654280 +0000
+++ b/rtl/apb_regs.sv	2026-12-22 17:50:26.299807897 +0000
@@ -28,6 +28,7 @@
     output logic        reg_phase_loop,
     output logic        reg_timing_loop,
     output logic [1:0]  reg_llr_shift,
+    output logic        reg_window_start,
     output logic [3:0]  reg_kp_phase,
     output logic [3:0]  reg_ki_phase,
     output logic [3:0]  reg_kp_timing,
@@ -101,10 +102,12 @@
             reg_phase_loop <= 1'b1;
             reg_timing_loop <= 1'b1;
             reg_llr_shift <= 2'd0;
+            reg_window_start <= 1'b0;
         end else begin
             reg_phase_loop <= pwdata[0];
             reg_timing_loop <= pwdata[1];
             reg_llr_shift <= pwdata[5:4];
+            reg_window_start <= pwdata[8];
         end
     end
 
@@ -160,13 +163,13 @@
         end
     end
 
-    // Read multiplexer, CTRL bit 8 reads 0
+    // Read multiplexer
     logic [31:0] read_value;
 
     always_comb begin
         read_value = '0;
         case (word)
-            CTRL: read_value = {26'd0, reg_llr_shift, 2'd0, reg_timing_loop, reg_phase_loop};
+            CTRL: read_value = {23'd0, reg_window_start, 2'd0, reg_llr_shift, 2'd0, reg_timing_loop, reg_phase_loop};
             PHASE_GAIN: read_value = {20'd0, reg_ki_phase, 4'd0, reg_kp_phase};
             TIMING_GAIN: read_value = {20'd0, reg_ki_timing, 4'd0, reg_kp_timing};
             PHASE_SEED: read_value = {16'd0, reg_phase_seed};
diff -ruN a/rtl/config_cdc.sv b/rtl/config_cdc.sv
--- a/rtl/config_cdc.sv	2026-12-22 17:50:26.289912474 +0000
+++ b/rtl/config_cdc.sv	2026-12-22 17:50:26.300077723 +0000
@@ -18,6 +18,7 @@
     input  logic        reg_phase_loop,
     input  logic        reg_timing_loop,
     input  logic [1:0]  reg_llr_shift,
+    input  logic        reg_window_start,
     input  logic [3:0]  reg_kp_phase,
     input  logic [3:0]  reg_ki_phase,
     input  logic [3:0]  reg_kp_timing,
@@ -44,6 +45,7 @@
     output logic        cfg_phase_loop,
     output logic        cfg_timing_loop,
     output logic [1:0]  cfg_llr_shift,
+    output logic        cfg_window_start,
     output logic [3:0]  cfg_kp_phase,
     output logic [3:0]  cfg_ki_phase,
     output logic [3:0]  cfg_kp_timing,
@@ -60,7 +62,7 @@
 
     localparam int REGISTERS = 7;
     localparam int VALUE_BITS = 86;
-    localparam int CONFIG_BITS = REGISTERS + VALUE_BITS;
+    localparam int CONFIG_BITS = 1 + REGISTERS + VALUE_BITS;
     localparam int STATUS_BITS = 35;
 
     // Mask bits, in word address order
@@ -165,6 +167,7 @@
     end
 
     // Held configuration, loaded only at the start of a transfer
+    // CTRL.window_start goes above the mask, so that every other field keeps its bit.
     clock_gate u_held_config_gate (
         .clk        (apb_clk),
         .enable     (config_start),
@@ -174,6 +177,7 @@
 
     always_ff @(posedge held_config_clk) begin
         held_config <= {
+            reg_window_start,
             config_mask,
             reg_phase_loop,
             reg_timing_loop,
@@ -193,6 +197,7 @@
     logic                   config_request_seen;
     logic                   config_take;
     logic                   core_config_clk;
+    logic                   held_window_start;
     logic [REGISTERS-1:0]   held_mask;
     logic [VALUE_BITS-1:0]  held_values;
     logic [VALUE_BITS-1:0]  load_bits;
@@ -236,7 +241,7 @@
     // Masked registers, all at one edge
     // We keep one gate for the load and pick the registers with the held mask, because separate
     // gates could resolve a metastable config_take differently and load a mixture.
-    assign {held_mask, held_values} = held_config;
+    assign {held_window_start, held_mask, held_values} = held_config;
 
     assign load_bits = {
         {4{held_mask[CTRL]}},
@@ -262,6 +267,17 @@
         end
     end
 
+    // The core's window_start is on the free clock with a load enable instead of the gate. It
+    // samples config_take at the same edge as the gate and after the same settling time, so it
+    // loads together with the other CTRL fields or not at all.
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            cfg_window_start <= 1'b0;
+        end else if (config_take & held_mask[CTRL]) begin
+            cfg_window_start <= held_window_start;
+        end
+    end
+
     assign {
         cfg_phase_loop,
         cfg_timing_loop,
diff -ruN a/rtl/input_stage.sv b/rtl/input_stage.sv
--- a/rtl/input_stage.sv	2026-12-22 17:50:26.290039733 +0000
+++ b/rtl/input_stage.sv	2026-12-22 17:50:26.300395029 +0000
@@ -7,8 +7,10 @@
     input  logic        ddc_valid,
     input  logic [63:0] ddc_data,
     input  logic        cfg_valid,
+    input  logic        frame_start,
     output logic        in_valid,
-    output logic [63:0] in_data
+    output logic [63:0] in_data,
+    output logic        in_mark
 );
 
     logic data_clk;
@@ -22,6 +24,15 @@
         end
     end
 
+    // Frame mark, taken at every edge and qualified in the rotator
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            in_mark <= 1'b0;
+        end else begin
+            in_mark <= frame_start;
+        end
+    end
+
     // Sample data
     clock_gate u_data_gate (
         .clk        (clk),
diff -ruN a/rtl/leie_demod.sv b/rtl/leie_demod.sv
--- a/rtl/leie_demod.sv	2026-12-22 17:50:26.290147495 +0000
+++ b/rtl/leie_demod.sv	2026-12-22 17:50:26.300607798 +0000
@@ -9,10 +9,7 @@
 
   input  logic        ddc_valid,
   input  logic [63:0] ddc_data,
-  // Unread in this revision, kept with its pin and constraints for the window-start change
-  /* verilator lint_off UNUSEDSIGNAL */
   input  logic        frame_start,
-  /* verilator lint_on UNUSEDSIGNAL */
 
   output logic        llr_valid,
   output logic [11:0] llr_data,
@@ -46,6 +43,7 @@
   logic        cfg_phase_loop;
   logic        cfg_timing_loop;
   logic [1:0]  cfg_llr_shift;
+  logic        cfg_window_start;
   logic [3:0]  cfg_kp_phase;
   logic [3:0]  cfg_ki_phase;
   logic [3:0]  cfg_kp_timing;
@@ -59,6 +57,7 @@
   logic        reg_phase_loop;
   logic        reg_timing_loop;
   logic [1:0]  reg_llr_shift;
+  logic        reg_window_start;
   logic [3:0]  reg_kp_phase;
   logic [3:0]  reg_ki_phase;
   logic [3:0]  reg_kp_timing;
@@ -76,13 +75,17 @@
 
   logic        in_valid;
   logic [63:0] in_data;
+  logic        in_mark;
   logic        rot_valid;
   logic [63:0] rot_data;
+  logic        rot_mark;
   logic        fire;
   logic [MF_NEED*16-1:0] window;
+  logic        fire_mark;
   logic        overflow;
   logic        step_valid;
   logic [63:0] step_data;
+  logic        step_mark;
   logic [15:0] theta;
   logic [2:0]  adv;
   logic [1:0]  phase_index;
@@ -122,6 +125,7 @@
     .reg_phase_loop     (reg_phase_loop),
     .reg_timing_loop    (reg_timing_loop),
     .reg_llr_shift      (reg_llr_shift),
+    .reg_window_start   (reg_window_start),
     .reg_kp_phase       (reg_kp_phase),
     .reg_ki_phase       (reg_ki_phase),
     .reg_kp_timing      (reg_kp_timing),
@@ -146,6 +150,7 @@
     .reg_phase_loop         (reg_phase_loop),
     .reg_timing_loop        (reg_timing_loop),
     .reg_llr_shift          (reg_llr_shift),
+    .reg_window_start       (reg_window_start),
     .reg_kp_phase           (reg_kp_phase),
     .reg_ki_phase           (reg_ki_phase),
     .reg_kp_timing          (reg_kp_timing),
@@ -170,6 +175,7 @@
     .cfg_phase_loop         (cfg_phase_loop),
     .cfg_timing_loop        (cfg_timing_loop),
     .cfg_llr_shift          (cfg_llr_shift),
+    .cfg_window_start       (cfg_window_start),
     .cfg_kp_phase           (cfg_kp_phase),
     .cfg_ki_phase           (cfg_ki_phase),
     .cfg_kp_timing          (cfg_kp_timing),
@@ -192,8 +198,10 @@
     .ddc_valid   (ddc_valid),
     .ddc_data    (ddc_data),
     .cfg_valid   (cfg_valid),
+    .frame_start (frame_start),
     .in_valid    (in_valid),
-    .in_data     (in_data)
+    .in_data     (in_data),
+    .in_mark     (in_mark)
   );
 
   phase_rotator u_phase_rotator (
@@ -202,9 +210,11 @@
     .test_enable (scan_en),
     .in_valid    (in_valid),
     .in_data     (in_data),
+    .in_mark     (in_mark),
     .theta       (theta),
     .rot_valid   (rot_valid),
-    .rot_data    (rot_data)
+    .rot_data    (rot_data),
+    .rot_mark    (rot_mark)
   );
 
   sample_buffer u_sample_buffer (
@@ -213,9 +223,11 @@
     .test_enable (scan_en),
     .rot_valid   (rot_valid),
     .rot_data    (rot_data),
+    .rot_mark    (rot_mark),
     .adv         (adv),
     .fire        (fire),
     .window      (window),
+    .fire_mark   (fire_mark),
     .overflow    (overflow)
   );
 
@@ -226,8 +238,10 @@
     .fire        (fire),
     .window      (window),
     .phase_index (phase_index),
+    .fire_mark   (fire_mark),
     .step_valid  (step_valid),
-    .step_data   (step_data)
+    .step_data   (step_data),
+    .step_mark   (step_mark)
   );
 
   sync_loop u_sync_loop (
@@ -268,6 +282,8 @@
     .test_enable (scan_en),
     .step_valid  (step_valid),
     .step_data   (step_data),
+    .step_mark   (step_mark),
+    .window_start(cfg_window_start),
     .llr_shift   (cfg_llr_shift),
     .llr_valid   (llr_valid),
     .llr_data    (llr_data)
diff -ruN a/rtl/matched_filter.sv b/rtl/matched_filter.sv
--- a/rtl/matched_filter.sv	2026-12-22 17:50:26.290277579 +0000
+++ b/rtl/matched_filter.sv	2026-12-22 17:50:26.300838821 +0000
@@ -14,8 +14,10 @@
     input  logic                  fire,
     input  logic [MF_NEED*16-1:0] window,
     input  logic [1:0]            phase_index,
+    input  logic                  fire_mark,
     output logic                  step_valid,
-    output logic [63:0]           step_data
+    output logic [63:0]           step_data,
+    output logic                  step_mark
 );
 
     `include "mf_coefficients.svh"
@@ -160,4 +162,27 @@
         end
     end
 
+    // Frame mark of the step
+    // These flops shift at every edge with no enable, which lets them sit at the forward ACS.
+    logic f1_mark;
+    logic f2_mark;
+    logic f3_mark;
+    logic f4_mark;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            f1_mark <= 1'b0;
+            f2_mark <= 1'b0;
+            f3_mark <= 1'b0;
+            f4_mark <= 1'b0;
+        end else begin
+            f1_mark <= fire_mark;
+            f2_mark <= f1_mark;
+            f3_mark <= f2_mark;
+            f4_mark <= f3_mark;
+        end
+    end
+
+    assign step_mark = f4_mark;
+
 endmodule
diff -ruN a/rtl/phase_rotator.sv b/rtl/phase_rotator.sv
--- a/rtl/phase_rotator.sv	2026-12-22 17:50:26.290478877 +0000
+++ b/rtl/phase_rotator.sv	2026-12-22 17:50:26.301020883 +0000
@@ -12,11 +12,13 @@
     input  logic        test_enable,
     input  logic        in_valid,
     input  logic [63:0] in_data,
+    input  logic        in_mark,
     /* verilator lint_off UNUSEDSIGNAL */
     input  logic [15:0] theta,
     /* verilator lint_on UNUSEDSIGNAL */
     output logic        rot_valid,
-    output logic [63:0] rot_data
+    output logic [63:0] rot_data,
+    output logic        rot_mark
 );
 
     // |127 sin(2 pi k / 128)| for k mod 64
@@ -219,4 +221,20 @@
         end
     end
 
+    // Frame marks, only on a valid group
+    logic r1_mark;
+    logic r2_mark;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            r1_mark <= 1'b0;
+            r2_mark <= 1'b0;
+        end else begin
+            r1_mark <= in_mark & in_valid;
+            r2_mark <= r1_mark;
+        end
+    end
+
+    assign rot_mark = r2_mark;
+
 endmodule
diff -ruN a/rtl/sample_buffer.sv b/rtl/sample_buffer.sv
--- a/rtl/sample_buffer.sv	2026-12-22 17:50:26.290730158 +0000
+++ b/rtl/sample_buffer.sv	2026-12-22 17:50:26.301215247 +0000
@@ -13,9 +13,11 @@
     input  logic                 test_enable,
     input  logic                 rot_valid,
     input  logic [63:0]          rot_data,
+    input  logic                 rot_mark,
     input  logic [2:0]           adv,
     output logic                 fire,
     output logic [MF_NEED*16-1:0] window,
+    output logic                 fire_mark,
     output logic                 overflow
 );
 
@@ -75,6 +77,17 @@
         assign entries[64*g +: 64] = group_samples;
     end
 
+    // Frame marks, one per group and written with it
+    logic [3:0] group_mark;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            group_mark <= '0;
+        end else if (write) begin
+            group_mark[write_group] <= rot_mark;
+        end
+    end
+
     // Window read, sample 0 at the read pointer
     for (genvar t = 0; t < MF_NEED; t++) begin : g_window
         logic [3:0] index;
@@ -83,4 +96,26 @@
         assign window[16*t +: 16] = entries[16*index +: 16];
     end
 
+    // Step mark
+    // A step takes 3, 4 or 5 entries. Starting on a group boundary it takes that group's first
+    // entry, and the next group's as well when it takes five. Starting off a boundary it takes
+    // the next group's first entry, unless it starts one entry past a boundary and takes three.
+    logic [3:0] next_marks;
+    logic       on_boundary;
+    logic       mark_here;
+    logic       mark_next;
+
+    assign on_boundary = read_pointer[1:0] == 2'd0;
+    assign next_marks = {group_mark[0], group_mark[3:1]};
+    assign mark_here = group_mark[read_pointer[3:2]];
+    assign mark_next = next_marks[read_pointer[3:2]];
+
+    always_comb begin
+        if (on_boundary) begin
+            fire_mark = fire & (mark_here | (mark_next & (adv == 3'd5)));
+        end else begin
+            fire_mark = fire & mark_next & ((read_pointer[1:0] != 2'd1) | (adv != 3'd3));
+        end
+    end
+
 endmodule
diff -ruN a/rtl/trellis_engine.sv b/rtl/trellis_engine.sv
--- a/rtl/trellis_engine.sv	2026-12-22 17:50:26.291042654 +0000
+++ b/rtl/trellis_engine.sv	2026-12-22 17:50:58.875938090 +0000
@@ -15,6 +15,8 @@
     input  logic        test_enable,
     input  logic        step_valid,
     input  logic [63:0] step_data,
+    input  logic        step_mark,
+    input  logic        window_start,
     input  logic [1:0]  llr_shift,
     output logic        llr_valid,
     output logic [11:0] llr_data
@@ -237,14 +239,48 @@
         .gamma      (backward_gamma)
     );
 
+    // Window flags
+    // A window's flag is written in the tick of its first step, when that step goes into the
+    // forward copy, and read FORWARD_FIRST - 1 ticks later, with the forward reader at position
+    // FORWARD_BEFORE of the same window.
+    localparam int POSITION_BITS = $clog2(WINDOW_STEPS);
+    localparam logic [POSITION_BITS-1:0] FORWARD_BEFORE = POSITION_BITS'(FORWARD_FIRST - 1 - RING_READ_FORWARD);
+
+    if (RING_WRITE_FORWARD != 0) begin : g_flag_check
+        $error("window flags need the forward copy written in the step's own tick");
+    end
+
+    logic [RING_WINDOWS-1:0] window_flag;
+    logic                    flag_write;
+    logic                    flag_read;
+    logic                    window_restart;
+
+    assign flag_write = step_valid & (forward_write_address[POSITION_BITS-1:0] == '0);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            window_flag <= '0;
+        end else if (flag_write) begin
+            window_flag[forward_write_address[7:POSITION_BITS]] <= step_mark & window_start;
+        end
+    end
+
+    assign flag_read = forward_read_address[POSITION_BITS-1:0] == FORWARD_BEFORE;
+    assign window_restart = flag_read & window_flag[forward_read_address[7:POSITION_BITS]];
+
     // Forward start
     // The forward recursion starts from equal metrics at step 0 and then runs on across every
-    // window boundary. start_metrics_next is the value that the metrics take at the restart tick.
+    // window boundary, unless the window is flagged. A flagged window starts from state zero at
+    // 0 and the other states at the floor. start_metrics_next is the value that the metrics take
+    // at the restart tick: the retimed ACS loads it into its metric register in the tick of
+    // restart_next, so the flag's read decides both in the same tick.
+    localparam logic [METRIC_BITS-1:0] FLOOR = 12'hC00;
+
     logic                     forward_restart_next;
     logic [4*METRIC_BITS-1:0] forward_start_metrics_next;
 
-    assign forward_restart_next = forward_first_next;
-    assign forward_start_metrics_next = '0;
+    assign forward_restart_next = forward_first_next | window_restart;
+    assign forward_start_metrics_next = {{3{FLOOR & {METRIC_BITS{window_restart}}}}, METRIC_BITS'(0)};
 
     // Forward recursion
     // The ACS is the retimed form, as the backward one: the metric register takes the start
