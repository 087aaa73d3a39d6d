--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -25,7 +25,9 @@
   output logic                             disarm,
   output logic [FFE_TAPS-1:0]              select_tap,
   input  logic [ACC_W-1:0]                 tap_read,
-  input  logic                             armed
+  output logic [15:0]                      holdoff,
+  input  logic                             armed,
+  input  logic                             holding
 );
 
   localparam logic [11:0] ID_ADDR = 12'h000;
@@ -41,8 +43,9 @@
   localparam logic [11:0] PAT_HI_ADDR = 12'h084;
   localparam logic [11:0] MASK_ADDR = 12'h088;
   localparam logic [11:0] TRIG_CTRL_ADDR = 12'h08C;
+  localparam logic [11:0] HOLDOFF_ADDR = 12'h090;
 
-  localparam logic [31:0] ID_VALUE = 32'h5254_0001 | (32'(FFE_TAPS) << 8);
+  localparam logic [31:0] ID_VALUE = 32'h5254_0002 | (32'(FFE_TAPS) << 8);
 
   // Gated registers
   localparam int CTRL = 0;
@@ -59,6 +62,7 @@
   logic select_id;
   logic select_status;
   logic select_trig_ctrl;
+  logic select_holdoff;
   logic [REGISTERS-1:0] select;
   logic write_strobe;
   logic [REGISTERS-1:0] load;
@@ -77,6 +81,7 @@
   assign select_id = (address == ID_ADDR[11:2]);
   assign select_status = (address == STATUS_ADDR[11:2]);
   assign select_trig_ctrl = (address == TRIG_CTRL_ADDR[11:2]);
+  assign select_holdoff = (address == HOLDOFF_ADDR[11:2]);
   assign select[CTRL] = (address == CTRL_ADDR[11:2]);
   assign select[CTLE] = (address == CTLE_ADDR[11:2]);
   assign select[THRESH_A] = (address == THRESH_A_ADDR[11:2]);
@@ -91,7 +96,7 @@
     assign select_tap[k] = (address == TAP_ADDR[11:2] + 10'(k));
   end
 
-  assign listed = select_id | select_status | select_trig_ctrl | (|select) | (|select_tap);
+  assign listed = select_id | select_status | select_trig_ctrl | select_holdoff | (|select) | (|select_tap);
 
   // Form the write strobes
   assign write_strobe = access & write;
@@ -205,10 +210,22 @@
 
   assign hold_pattern = {pattern_high, pattern_low};
 
+  // Trigger holdoff
+  // It loads through an enable, without a clock gate of its own.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      holdoff <= '0;
+    end else if (write_strobe & select_holdoff) begin
+      holdoff <= write_data[15:0];
+    end
+  end
+
   // Read back the addressed register
   assign read_data = ({32{select_id}} & ID_VALUE)
                    | ({32{select[CTRL]}} & {25'd0, step, 2'd0, cursor, adapt_en})
-                   | ({32{select_status | select_trig_ctrl}} & {31'd0, armed})
+                   | ({32{select_status}} & {30'd0, holding, armed})
+                   | ({32{select_trig_ctrl}} & {31'd0, armed})
+                   | ({32{select_holdoff}} & {16'd0, holdoff})
                    | ({32{select[CTLE]}} & cfg_ctle)
                    | ({32{select[THRESH_A]}} & {4'd0, thresh1, 4'd0, thresh0})
                    | ({32{select[THRESH_B]}} & {20'd0, thresh2})
--- a/rtl/pattern_trigger.sv
+++ b/rtl/pattern_trigger.sv
@@ -12,7 +12,9 @@
   input  logic [31:0]                hold_mask,
   input  logic                       commit,
   input  logic                       disarm,
+  input  logic [15:0]                holdoff,
   output logic                       armed,
+  output logic                       holding,
   output logic                       trig_strobe,
   output logic [4:0]                 trig_offset,
   output logic [47:0]                trig_count
@@ -39,6 +41,11 @@
   logic fire;
   logic [4:0] offset;
   logic local_rst;
+  logic [1:0] commit_delay;
+  logic [15:0] holdoff_left;
+  logic fresh;
+  logic held;
+  logic strobe;
 
   // Take the core reset through a register of this unit
   // The synchronizer is at the west edge, so the reset crosses the die to this register alone.
@@ -144,6 +151,37 @@
 
   assign fire = |hit;
 
+  // Carry the commit to the first slot compared with the new pattern
+  // The commit acts at edge X+1, and that slot's hits are registered at X+2 and decided at X+3.
+  always_ff @(posedge clk) begin
+    if (local_rst) begin
+      commit_delay <= '0;
+    end else begin
+      commit_delay <= {commit_delay[0], commit};
+    end
+  end
+
+  assign fresh = commit_delay[1];
+
+  // Hold off the next valid slots after a strobe
+  // A slot that strobes loads the holdoff; each later valid slot counts it down while it is not 0, and gives no
+  // strobe. The first slot compared with a newly committed pattern is never held off and ends the holdoff.
+  assign held = (holdoff_left != '0) & ~fresh;
+  assign strobe = fire & ~held;
+  assign holding = (holdoff_left != '0);
+
+  always_ff @(posedge clk) begin
+    if (local_rst) begin
+      holdoff_left <= '0;
+    end else if (strobe) begin
+      holdoff_left <= holdoff;
+    end else if (fresh) begin
+      holdoff_left <= '0;
+    end else if (count_valid & holding) begin
+      holdoff_left <= holdoff_left - 16'd1;
+    end
+  end
+
   // Register the trigger outputs
   always_ff @(posedge clk) begin
     if (local_rst) begin
@@ -151,9 +189,9 @@
       trig_offset <= '0;
       trig_count <= '0;
     end else begin
-      trig_strobe <= fire;
-      trig_offset <= offset;
-      trig_count <= fire ? window_count : '0;
+      trig_strobe <= strobe;
+      trig_offset <= strobe ? offset : '0;
+      trig_count <= strobe ? window_count : '0;
     end
   end
 
--- a/rtl/rems_trig.sv
+++ b/rtl/rems_trig.sv
@@ -65,6 +65,8 @@
   logic commit;
   logic disarm;
   logic armed;
+  logic [15:0] holdoff;
+  logic holding;
 
   logic request;
   logic held_write;
@@ -185,7 +187,9 @@
     .hold_mask(hold_mask),
     .commit(commit),
     .disarm(disarm),
+    .holdoff(holdoff),
     .armed(armed),
+    .holding(holding),
     .trig_strobe(trig_strobe),
     .trig_offset(trig_offset),
     .trig_count(trig_count)
@@ -249,7 +253,9 @@
     .disarm(disarm),
     .select_tap(select_tap),
     .tap_read(tap_read),
-    .armed(armed)
+    .holdoff(holdoff),
+    .armed(armed),
+    .holding(holding)
   );
 
   // Pass-through bus
