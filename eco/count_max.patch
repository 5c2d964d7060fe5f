diff --git a/rtl/tnr.sv b/rtl/tnr.sv
index f60f298..91ef39b 100644
--- a/rtl/tnr.sv
+++ b/rtl/tnr.sv
@@ -87,6 +87,7 @@ module tnr
   logic [3:0]  cfg_luma_shift;
   logic [3:0]  cfg_chroma_shift;
   logic [7:0]  cfg_reject_level;
+  logic [3:0]  cfg_count_max;
   logic [7:0]  luma_table [64];
   logic [7:0]  chroma_table [64];
 
@@ -213,6 +214,7 @@ module tnr
       .tap           (tap_lane[lane]),
       .luma_shift    (cfg_luma_shift),
       .reject_level  (cfg_reject_level),
+      .count_max     (cfg_count_max),
       .weight_table  (luma_table),
       .read_valid    (luma_read_valid[lane]),
       .read_slot     (luma_read_slot[lane]),
@@ -232,6 +234,7 @@ module tnr
     .tap           (tap_chroma),
     .chroma_shift  (cfg_chroma_shift),
     .reject_level  (cfg_reject_level),
+    .count_max     (cfg_count_max),
     .weight_table  (chroma_table),
     .read_valid    (chroma_read_valid),
     .read_slot     (chroma_read_slot),
@@ -330,6 +333,7 @@ module tnr
     .cfg_luma_shift     (cfg_luma_shift),
     .cfg_chroma_shift   (cfg_chroma_shift),
     .cfg_reject_level   (cfg_reject_level),
+    .cfg_count_max      (cfg_count_max),
     .luma_table         (luma_table),
     .chroma_table       (chroma_table),
     .ev_rd_err          (ev_rd_err),
diff --git a/rtl/tnr_chroma_lane.sv b/rtl/tnr_chroma_lane.sv
index 6e81f8e..8c773b5 100644
--- a/rtl/tnr_chroma_lane.sv
+++ b/rtl/tnr_chroma_lane.sv
@@ -13,6 +13,7 @@ module tnr_chroma_lane
   // Frame settings and motion table
   input  logic [3:0]           chroma_shift,
   input  logic [7:0]           reject_level,
+  input  logic [3:0]           count_max,
   input  logic [7:0]           weight_table [64],
 
   // Camera value read {Cr, Cb}, answered in the same cycle
@@ -108,6 +109,7 @@ module tnr_chroma_lane
   logic [1:0][12:0] forward;
   logic [1:0][12:0] backward;
   logic [1:0][11:0] magnitude;
+  logic [3:0]       capped_count;
   logic [7:0]       reciprocal;
   logic [1:0][11:0] shifted;
   logic [1:0][5:0]  channel_index;
@@ -118,6 +120,7 @@ module tnr_chroma_lane
   logic [1:0][20:0] product_sum;
   logic [1:0][20:0] product_carry;
   logic [3:0]       next_count;
+  logic [3:0]       stored_count;
   logic [1:0][20:0] blend_sum;
   logic [1:0][11:0] blended;
 
@@ -248,8 +251,11 @@ module tnr_chroma_lane
     assign backward[channel] = backward_total[channel][20:8];
   end
 
+  // Cap the history count
+  assign capped_count = (stage8_count > count_max) ? count_max : stage8_count;
+
   tnr_recip recip_unit (
-    .count      (stage8_count),
+    .count      (capped_count),
     .reciprocal (reciprocal)
   );
 
@@ -259,7 +265,7 @@ module tnr_chroma_lane
     stage9_history    <= history;
     stage9_current    <= stage8_current;
     stage9_reciprocal <= reciprocal;
-    stage9_count      <= stage8_count;
+    stage9_count      <= capped_count;
     stage9_invalid    <= stage8_invalid;
     stage9_slot       <= stage8_slot;
   end
@@ -322,12 +328,16 @@ module tnr_chroma_lane
     end
   end
 
+  // Cap the next count in front of its register rather than change its logic, which keeps the
+  // routed gates; the history count is already capped, so this equals min(count + 1, ceiling)
+  assign stored_count = (next_count > count_max) ? count_max : next_count;
+
   always_ff @(posedge stage_clk[12]) begin
     stage12_sum     <= product_sum;
     stage12_carry   <= product_carry;
     stage12_reject  <= stage11_reject;
     stage12_current <= stage11_current;
-    stage12_count   <= next_count;
+    stage12_count   <= stored_count;
     stage12_slot    <= stage11_slot;
   end
 
diff --git a/rtl/tnr_luma_lane.sv b/rtl/tnr_luma_lane.sv
index 21de4f6..8f27a12 100644
--- a/rtl/tnr_luma_lane.sv
+++ b/rtl/tnr_luma_lane.sv
@@ -13,6 +13,7 @@ module tnr_luma_lane
   // Frame settings and motion table
   input  logic [3:0]           luma_shift,
   input  logic [7:0]           reject_level,
+  input  logic [3:0]           count_max,
   input  logic [7:0]           weight_table [64],
 
   // Camera value read, answered in the same cycle
@@ -116,6 +117,7 @@ module tnr_luma_lane
   logic [12:0] forward;
   logic [12:0] backward;
   logic [11:0] magnitude;
+  logic [3:0]  capped_count;
   logic [7:0]  reciprocal;
   logic [11:0] shifted;
   logic [5:0]  index;
@@ -125,6 +127,7 @@ module tnr_luma_lane
   logic [20:0] product_sum;
   logic [20:0] product_carry;
   logic [3:0]  next_count;
+  logic [3:0]  stored_count;
   logic [20:0] blend_sum;
   logic [11:0] blended;
 
@@ -251,8 +254,11 @@ module tnr_luma_lane
   assign forward  = forward_total[21:9];
   assign backward = backward_total[20:8];
 
+  // Cap the history count
+  assign capped_count = (stage8_count > count_max) ? count_max : stage8_count;
+
   tnr_recip recip_unit (
-    .count      (stage8_count),
+    .count      (capped_count),
     .reciprocal (reciprocal)
   );
 
@@ -262,7 +268,7 @@ module tnr_luma_lane
     stage9_history    <= history;
     stage9_current    <= stage8_current;
     stage9_reciprocal <= reciprocal;
-    stage9_count      <= stage8_count;
+    stage9_count      <= capped_count;
     stage9_invalid    <= stage8_invalid;
     stage9_slot       <= stage8_slot;
     stage9_pixel      <= stage8_pixel;
@@ -320,12 +326,16 @@ module tnr_luma_lane
     end
   end
 
+  // Cap the next count in front of its register rather than change its logic, which keeps the
+  // routed gates; the history count is already capped, so this equals min(count + 1, ceiling)
+  assign stored_count = (next_count > count_max) ? count_max : next_count;
+
   always_ff @(posedge stage_clk[12]) begin
     stage12_sum     <= product_sum;
     stage12_carry   <= product_carry;
     stage12_reject  <= stage11_reject;
     stage12_current <= stage11_current;
-    stage12_count   <= next_count;
+    stage12_count   <= stored_count;
     stage12_slot    <= stage11_slot;
     stage12_pixel   <= stage11_pixel;
   end
diff --git a/rtl/tnr_regs.sv b/rtl/tnr_regs.sv
index 12539e4..b0b1525 100644
--- a/rtl/tnr_regs.sv
+++ b/rtl/tnr_regs.sv
@@ -26,6 +26,7 @@ module tnr_regs (
   output logic [3:0]   cfg_luma_shift,
   output logic [3:0]   cfg_chroma_shift,
   output logic [7:0]   cfg_reject_level,
+  output logic [3:0]   cfg_count_max,
 
   // Motion tables, live
   output logic [7:0]   luma_table [64],
@@ -58,6 +59,7 @@ module tnr_regs (
   localparam logic [11:2] FRAME_COUNT       = 10'h00E;
   localparam logic [11:2] STALL_CYCLES      = 10'h00F;
   localparam logic [11:2] WAIT_CYCLES       = 10'h010;
+  localparam logic [11:2] COUNT_MAX         = 10'h011;
 
   // Live settings
   logic        hist_en;
@@ -72,6 +74,7 @@ module tnr_regs (
   logic [39:6] rd_chroma_base;
   logic [39:6] wr_luma_base;
   logic [39:6] wr_chroma_base;
+  logic [3:0]  count_max;
 
   // Status and counters
   logic        busy;
@@ -90,6 +93,7 @@ module tnr_regs (
   logic        luma_table_write;
   logic        chroma_table_write;
   logic        settings_write;
+  logic        count_max_write;
   logic        start_request;
   logic        same_buffer;
   logic        start;
@@ -99,11 +103,14 @@ module tnr_regs (
   logic [3:0]  luma_table_clk;
   logic [3:0]  chroma_table_clk;
   logic [31:0] register_data;
+  logic [31:0] decoded_data;
+  logic        decoded_error;
 
   assign write              = access && access_write;
   assign luma_table_write   = write && access_address[11:8] == 4'h4;
   assign chroma_table_write = write && access_address[11:8] == 4'h5;
   assign settings_write     = write && access_address <= RD_LUMA_BASE_LO + 10'd7;
+  assign count_max_write    = write && access_address == COUNT_MAX;
 
   // Accept START only when idle and the history buffers differ
   assign start_request = write && access_address == CTRL && access_wdata[0];
@@ -182,6 +189,16 @@ module tnr_regs (
     end
   end
 
+  // Hold the count ceiling on the free-running clock with a load enable rather than
+  // through the settings gate, so that the gate's enable logic stays as it is
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      count_max <= 4'd15;
+    end else if (count_max_write) begin
+      count_max <= access_wdata[3:0];
+    end
+  end
+
   // Sample the settings into the frame registers at START
   tnr_clock_gate frame_gate (
     .clk         (clk),
@@ -203,6 +220,7 @@ module tnr_regs (
       cfg_luma_shift <= '0;
       cfg_chroma_shift <= '0;
       cfg_reject_level <= '0;
+      cfg_count_max <= 4'd15;
     end else begin
       cfg_width <= width;
       cfg_height <= height;
@@ -215,6 +233,7 @@ module tnr_regs (
       cfg_luma_shift <= luma_shift;
       cfg_chroma_shift <= chroma_shift;
       cfg_reject_level <= reject_level;
+      cfg_count_max <= count_max;
     end
   end
 
@@ -355,17 +374,28 @@ module tnr_regs (
 
   always_comb begin
     if (access_address[11:8] == 4'h4) begin
-      access_rdata = {24'd0, luma_table[access_address[7:2]]};
-      access_error = 1'b0;
+      decoded_data = {24'd0, luma_table[access_address[7:2]]};
+      decoded_error = 1'b0;
     end else if (access_address[11:8] == 4'h5) begin
-      access_rdata = {24'd0, chroma_table[access_address[7:2]]};
-      access_error = 1'b0;
+      decoded_data = {24'd0, chroma_table[access_address[7:2]]};
+      decoded_error = 1'b0;
     end else if (access_address <= WAIT_CYCLES) begin
-      access_rdata = register_data;
-      access_error = 1'b0;
+      decoded_data = register_data;
+      decoded_error = 1'b0;
     end else begin
-      access_rdata = 32'd0;
-      access_error = 1'b1;
+      decoded_data = 32'd0;
+      decoded_error = 1'b1;
+    end
+  end
+
+  // Answer the count ceiling in front of the decode above, which keeps its logic as it is.
+  // Bits 31:4 pass straight through, since the decode already reads 0 at this offset.
+  always_comb begin
+    access_rdata = decoded_data;
+    access_error = decoded_error;
+    if (access_address == COUNT_MAX) begin
+      access_rdata[3:0] = count_max;
+      access_error = 1'b0;
     end
   end
 
