diff -ruN a/rtl/ahb_slave.sv b/rtl/ahb_slave.sv
--- a/rtl/ahb_slave.sv	2026-12-23 19:21:31.972339988 +0000
+++ b/rtl/ahb_slave.sv	2026-12-23 19:21:31.980272166 +0000
@@ -87,7 +87,7 @@
         local_register = (ahb_haddr[7:2] == 6'h00) || (ahb_haddr[7:2] == 6'h01);
         core_register  = (ahb_haddr[7:2] == 6'h02) || (ahb_haddr[7:2] == 6'h03)
                       || (ahb_haddr[7:2] == 6'h04) || (ahb_haddr[7:4] == 4'h2)
-                      || (ahb_haddr[7:4] == 4'h3);
+                      || (ahb_haddr[7:4] == 4'h3) || (ahb_haddr[7:3] == 5'h08);
       end
       4'h1,
       4'h2: begin
diff -ruN a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv	2026-12-23 19:21:31.972727854 +0000
+++ b/rtl/config_regs.sv	2026-12-23 19:21:31.980610990 +0000
@@ -25,6 +25,7 @@
   output logic [8:0]        long_ncs,
   output logic [6:0]        long_nwin,
   output logic [7:0]        long_thr,
+  output logic [31:0]       long_floor,
   output logic [4:0]        long_list_len,
   output logic [15:0][9:0]  long_roots,
   output logic [15:0][9:0]  long_inverses,
@@ -33,6 +34,7 @@
   output logic [8:0]        short_ncs,
   output logic [6:0]        short_nwin,
   output logic [7:0]        short_thr,
+  output logic [31:0]       short_floor,
   output logic [4:0]        short_list_len,
   output logic [15:0][9:0]  short_roots,
   output logic [15:0][9:0]  short_inverses
@@ -45,6 +47,7 @@
   localparam logic [9:0] CTRL_ADDRESS       = 10'h002;
   localparam logic [9:0] FMT_STATUS_ADDRESS = 10'h003;
   localparam logic [9:0] BUSY_COUNT_ADDRESS = 10'h004;
+  localparam logic [8:0] FLOOR_ADDRESS      = 9'h008;
 
   // ------------------------------------------------------------
   // Register state
@@ -118,6 +121,12 @@
   logic        read_error;
   logic [31:0] read_value;
   logic [9:0]  root_limit;
+  logic        is_floor;
+  logic        floor_short;
+  logic        floor_locked;
+  logic        floor_write;
+  logic        floor_error;
+  logic [31:0] floor_read_value;
 
   assign long_locked  = long_enable | ~long_idle;
   assign short_locked = short_enable | ~short_idle;
@@ -259,8 +268,8 @@
           end
           if (start) begin
             active         <= 1'b1;
-            response_rdata <= request_write ? 32'd0 : read_value;
-            response_error <= request_write ? write_error : read_error;
+            response_rdata <= request_write ? 32'd0 : floor_read_value;
+            response_error <= floor_error;
             search_short   <= format_short;
             search_slot    <= slot;
             search_inverse <= 10'd1;
@@ -303,6 +312,33 @@
     end
   end
 
+  // ------------------------------------------------------------
+  // Floors
+  // ------------------------------------------------------------
+
+  // Kept beside the decode above, so that no other register's write
+  // or read logic changes with them
+  assign is_floor     = request_address[9:1] == FLOOR_ADDRESS;
+  assign floor_short  = request_address[0];
+  assign floor_locked = floor_short ? short_locked : long_locked;
+
+  assign floor_error      = is_floor ? (request_write & floor_locked)
+                                     : (request_write ? write_error : read_error);
+  assign floor_read_value = is_floor ? (floor_short ? short_floor : long_floor) : read_value;
+  assign floor_write      = (state == IDLE) & armed & request & request_write & is_floor & ~floor_locked;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      long_floor  <= '0;
+      short_floor <= '0;
+    end else if (floor_write) begin
+      if (floor_short)
+        short_floor <= request_wdata;
+      else
+        long_floor <= request_wdata;
+    end
+  end
+
   // ------------------------------------------------------------
   // Control and status
   // ------------------------------------------------------------
diff -ruN a/rtl/peak_detector.sv b/rtl/peak_detector.sv
--- a/rtl/peak_detector.sv	2026-12-23 19:21:31.973422956 +0000
+++ b/rtl/peak_detector.sv	2026-12-23 19:22:54.290567992 +0000
@@ -12,6 +12,7 @@
   input  logic [8:0]  ncs,
   input  logic [6:0]  nwin,
   input  logic [7:0]  threshold_factor,
+  input  logic [31:0] detection_floor,
 
   // Root descriptors in grant order
   input  logic        descriptor_valid,
@@ -213,16 +214,50 @@
       endcase
   end
 
+  // Floor folded into the limit in the two cycles after the start, off
+  // the start path: when FLOOR > T the limit becomes FLOOR - 1, so the
+  // 1.0 window test P > limit reads P >= FLOOR, which implies P > T.
+  // FLOOR is compared with T in halves in the first cycle and loaded in
+  // the second; the first window test reads the limit four cycles after
+  // the start.
+  logic        fold_1;
+  logic        fold_2;
+  logic        fold_high_greater;
+  logic        fold_high_equal;
+  logic        fold_low_greater;
+  logic        floor_binds;
+
+  assign floor_binds = fold_2 && (fold_high_greater || (fold_high_equal && fold_low_greater));
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      fold_1 <= 1'b0;
+      fold_2 <= 1'b0;
+    end else begin
+      fold_1 <= start;
+      fold_2 <= fold_1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    fold_high_greater <= detection_floor[31:16] > root_limit[31:16];
+    fold_high_equal   <= detection_floor[31:16] == root_limit[31:16];
+    fold_low_greater  <= detection_floor[15:0] > root_limit[15:0];
+  end
+
   always_ff @(posedge clk) begin
     if (start) begin
       root_occasion   <= head_occasion;
       root_last       <= head_last;
       root_buffer     <= head_buffer;
       root_mean       <= mean[head_buffer];
-      root_limit      <= limit[head_buffer];
       root_limit_over <= limit_over[head_buffer];
       root_base       <= 8'(11'(head_slot) * 11'(nwin));
     end
+    if (start)
+      root_limit <= limit[head_buffer];
+    else if (floor_binds)
+      root_limit <= detection_floor - 32'd1;
   end
 
   always_ff @(posedge clk) begin
@@ -365,6 +400,13 @@
       low_greater_6  <= data_5[15:0] > root_limit[15:0];
     end
 
+    // The limit is final three cycles after the start
+    always @(posedge clk) begin
+      if (!rst && (fold_1 || fold_2))
+        assert (flight_valid[DIVIDER_LATENCY-1:4] == '0)
+        else $error("peak_detector: a window test reads the limit while the floor is folded in");
+    end
+
     // Stage M1: compares against the running maximum and the point
     // ahead, which may become the maximum in the same cycle.
     logic [6:0]  key;
@@ -764,6 +806,13 @@
     end
 
     assign test_detect = test_3_valid && !root_limit_over && test_entry[31:0] > root_limit;
+
+    // The limit is final three cycles after the start
+    always @(posedge clk) begin
+      if (!rst && (fold_1 || fold_2))
+        assert (!test_3_valid)
+        else $error("peak_detector: a window test reads the limit while the floor is folded in");
+    end
     assign test_result = {test_3_window, test_entry[44:32], test_entry[31:0]};
 
     // Result queue, passed by when empty
diff -ruN a/rtl/prach_top.sv b/rtl/prach_top.sv
--- a/rtl/prach_top.sv	2026-12-23 19:21:31.973576964 +0000
+++ b/rtl/prach_top.sv	2026-12-23 19:21:31.981299399 +0000
@@ -143,6 +143,7 @@
   logic [8:0]        long_ncs;
   logic [6:0]        long_nwin;
   logic [7:0]        long_thr;
+  logic [31:0]       long_floor;
   logic [4:0]        long_list_len;
   logic [15:0][9:0]  long_roots;
   logic [15:0][9:0]  long_inverses;
@@ -150,6 +151,7 @@
   logic [8:0]        short_ncs;
   logic [6:0]        short_nwin;
   logic [7:0]        short_thr;
+  logic [31:0]       short_floor;
   logic [4:0]        short_list_len;
   logic [15:0][9:0]  short_roots;
   logic [15:0][9:0]  short_inverses;
@@ -232,6 +234,7 @@
     .long_ncs          (long_ncs),
     .long_nwin         (long_nwin),
     .long_thr          (long_thr),
+    .long_floor        (long_floor),
     .long_list_len     (long_list_len),
     .long_roots        (long_roots),
     .long_inverses     (long_inverses),
@@ -239,6 +242,7 @@
     .short_ncs         (short_ncs),
     .short_nwin        (short_nwin),
     .short_thr         (short_thr),
+    .short_floor       (short_floor),
     .short_list_len    (short_list_len),
     .short_roots       (short_roots),
     .short_inverses    (short_inverses)
@@ -594,6 +598,7 @@
     .ncs                 (long_ncs),
     .nwin                (long_nwin),
     .threshold_factor    (long_thr),
+    .detection_floor     (long_floor),
     .descriptor_valid    (long_desc_valid),
     .descriptor_occasion (long_desc_occasion),
     .descriptor_slot     (long_desc_slot),
@@ -629,6 +634,7 @@
     .ncs                 (short_ncs),
     .nwin                (short_nwin),
     .threshold_factor    (short_thr),
+    .detection_floor     (short_floor),
     .descriptor_valid    (short_desc_valid),
     .descriptor_occasion (short_desc_occasion),
     .descriptor_slot     (short_desc_slot),
