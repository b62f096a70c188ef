PLL_CONFIG reads back the fb_div, bw_sel and enable that the reference
domain drives to the PLL, through a synchronizer for each bit and a copy
that takes two equal samples. Release 1.2, applied by make to a copy of
the frozen RTL.

diff --git a/rtl/ctrl_regs.sv b/rtl/ctrl_regs.sv
index fbb6912..c6a20bf 100644
--- a/rtl/ctrl_regs.sv
+++ b/rtl/ctrl_regs.sv
@@ -38,6 +38,11 @@ module ctrl_regs
   output logic                      request_clear_lost,
   input  logic                      acknowledge,
 
+  // PLL setting driven by the reference domain
+  input  logic                      pll_enable,
+  input  logic [5:0]                pll_fb_div,
+  input  logic [1:0]                pll_bw_sel,
+
   // event counters
   input  logic [COUNTERS-1:0][31:0] counter_value,
   output logic [COUNTERS-1:0]       counter_clear
@@ -62,6 +67,7 @@ module ctrl_regs
   localparam logic [1:0]  RESP_OKAY          = 2'b00;
   localparam logic [1:0]  RESP_SLVERR        = 2'b10;
   localparam logic [5:0]  FB_DIV_MAX         = 6'd8;
+  localparam logic [8:0]  SETTING_RESET      = {1'b1, 2'd0, 6'd8};
 
   // ====================================================================
   // Synchronizers
@@ -297,6 +303,45 @@ module ctrl_regs
     end
   end
 
+  // ====================================================================
+  // PLL setting readback
+  // ====================================================================
+
+  logic [8:0] setting;
+  logic [8:0] setting_sync;
+  logic [8:0] setting_last;
+  logic [8:0] setting_copy;
+  logic       setting_steady;
+
+  assign setting = {pll_enable, pll_bw_sel, pll_fb_div};
+
+  // Each bit has its own synchronizer, so a change may arrive one cycle
+  // later on some bits. The copy takes only a value seen twice in a row.
+  for (genvar index = 0; index < 9; index++) begin : g_setting
+    sync_cell u_setting_sync (
+      .clk (clk),
+      .d   (setting[index]),
+      .q   (setting_sync[index])
+    );
+  end
+
+  // The compare register extends the synchronizers and has no reset, so
+  // that the copy is loaded during a control reset as well.
+  always_ff @(posedge clk) begin
+    setting_last <= setting_sync;
+  end
+
+  assign setting_steady = (setting_sync == setting_last);
+
+  always_ff @(posedge clk) begin
+    if (setting_steady) begin
+      setting_copy <= setting_sync;
+    end
+    else if (!rst_n) begin
+      setting_copy <= SETTING_RESET;
+    end
+  end
+
   // ====================================================================
   // Counter clear
   // ====================================================================
@@ -337,9 +382,9 @@ module ctrl_regs
         read_data[3] = busy;
       end
       WORD_PLL_CONFIG: begin
-        read_data[5:0]  = request_fb_div;
-        read_data[9:8]  = request_bw_sel;
-        read_data[16]   = request_enable;
+        read_data[5:0]  = setting_copy[5:0];
+        read_data[9:8]  = setting_copy[7:6];
+        read_data[16]   = setting_copy[8];
       end
       WORD_DROPPED: begin
         read_data = counter_value[0];
diff --git a/rtl/kanpur_sst.sv b/rtl/kanpur_sst.sv
index 1a2bd2a..a1de5e3 100644
--- a/rtl/kanpur_sst.sv
+++ b/rtl/kanpur_sst.sv
@@ -184,6 +184,9 @@ module kanpur_sst
     .request_enable     (request_enable),
     .request_clear_lost (request_clear_lost),
     .acknowledge        (pll_acknowledge),
+    .pll_enable         (pll_enable),
+    .pll_fb_div         (pll_fb_div),
+    .pll_bw_sel         (pll_bw_sel),
     .counter_value      (counter_value),
     .counter_clear      (counter_clear)
   );
