The divider of the control clock stops only while the control reset
register holds 0, so the AXI readies and valids are low from any
power-up state before the control clock stops. The PLL's enable, fb_div
and bw_sel pins take enable 0, fb_div 8 and bw_sel 0 while scan_mode is
1, so no scan load reaches them. Release 1.4.1, applied by make after
the patches of eco/readback_*.

diff --git a/rtl/clock_reset.sv b/rtl/clock_reset.sv
index c19ad64..7ba1263 100644
--- a/rtl/clock_reset.sv
+++ b/rtl/clock_reset.sv
@@ -69,18 +69,20 @@ module clock_reset (
   );
 
   // The divider and the control reset register both take the core-side
-  // copy of ctrl_rst_n, so the divider never waits on a register of the
-  // clock it makes. The control reset register samples ctrl_hold_n at one
-  // of the two control edges before the divider stops, which puts ready
-  // and valid low first, and ctrl_hold_n stays low until eight core edges
-  // after the copy rises. The stop is synchronous to core_clk, so every
-  // high phase stays one core period long.
+  // copy of ctrl_rst_n. The control reset register samples ctrl_hold_n,
+  // which is low while the copy is low and until eight core edges after
+  // it rises, and the divider stops only while the copy and its first two
+  // hold stages are low and the control reset register holds 0. Since
+  // ready and valid are gated by that register, they are low before the
+  // control clock stops, from any start state: a divider that has given
+  // the register no edge yet runs on until it has. The stop is synchronous
+  // to core_clk, so every high phase stays one core period long.
   always_ff @(posedge core_clk) begin
     ctrl_hold_q <= {ctrl_hold_q[6:0], ctrl_release_core};
   end
 
   assign ctrl_hold_n  = ctrl_release_core && (&ctrl_hold_q);
-  assign divider_stop = !ctrl_release_core && !ctrl_hold_q[0] && !ctrl_hold_q[1];
+  assign divider_stop = !ctrl_release_core && !ctrl_hold_q[0] && !ctrl_hold_q[1] && !ctrl_rst_n_q;
 
   always_ff @(posedge core_clk) begin
     if (divider_stop) begin
diff --git a/rtl/kanpur_sst.sv b/rtl/kanpur_sst.sv
index a1de5e3..c9331b7 100644
--- a/rtl/kanpur_sst.sv
+++ b/rtl/kanpur_sst.sv
@@ -109,6 +109,9 @@ module kanpur_sst
   logic       pll_enable;
   logic [5:0] pll_fb_div;
   logic [1:0] pll_bw_sel;
+  logic       pin_enable;
+  logic [5:0] pin_fb_div;
+  logic [1:0] pin_bw_sel;
   logic       pll_request;
   logic       pll_acknowledge;
   logic [5:0] request_fb_div;
@@ -121,9 +124,9 @@ module kanpur_sst
     .ref_clk (pll_ref_clk),
     .clk_out (pll_clk_out),
     .lock    (pll_lock),
-    .enable  (pll_enable),
-    .fb_div  (pll_fb_div),
-    .bw_sel  (pll_bw_sel)
+    .enable  (pin_enable),
+    .fb_div  (pin_fb_div),
+    .bw_sel  (pin_bw_sel)
   );
 
   pll_control u_pll_control (
@@ -136,9 +139,13 @@ module kanpur_sst
     .request_clear_lost (request_clear_lost),
     .acknowledge        (pll_acknowledge),
     .pll_lock           (pll_lock),
+    .scan_mode          (scan_mode),
     .pll_enable         (pll_enable),
     .pll_fb_div         (pll_fb_div),
     .pll_bw_sel         (pll_bw_sel),
+    .pin_enable         (pin_enable),
+    .pin_fb_div         (pin_fb_div),
+    .pin_bw_sel         (pin_bw_sel),
     .lock_lost          (lock_lost)
   );
 
diff --git a/rtl/pll_control.sv b/rtl/pll_control.sv
index 132d6bd..d3f0649 100644
--- a/rtl/pll_control.sv
+++ b/rtl/pll_control.sv
@@ -12,9 +12,13 @@ module pll_control (
   input  logic       request_clear_lost,
   output logic       acknowledge,
   input  logic       pll_lock,
+  input  logic       scan_mode,
   output logic       pll_enable,
   output logic [5:0] pll_fb_div,
   output logic [1:0] pll_bw_sel,
+  output logic       pin_enable,
+  output logic [5:0] pin_fb_div,
+  output logic [1:0] pin_bw_sel,
   output logic       lock_lost
 );
 
@@ -92,6 +96,18 @@ module pll_control (
     end
   end
 
+  // ====================================================================
+  // PLL pins
+  // ====================================================================
+
+  // In scan shift and capture the setting registers are scan flip-flops on
+  // scan_clk, so the pins take the reset setting with enable low while
+  // scan_mode is 1, and no scan load reaches the PLL. The registers keep
+  // their values for the readback.
+  assign pin_enable = pll_enable && !scan_mode;
+  assign pin_fb_div = scan_mode ? 6'd8 : pll_fb_div;
+  assign pin_bw_sel = scan_mode ? 2'd0 : pll_bw_sel;
+
   // ====================================================================
   // Lock monitor
   // ====================================================================
