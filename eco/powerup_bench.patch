The testbench's start-up requires the AXI readies and valids low once
the minimum reset length has run with ctrl_rst_n asserted, and low again
at the first axi_clk edge after the release, with bready and rready held
high. The power_up run starts up and reads ID, STATUS and PLL_CONFIG.
Release 1.4.1, applied by make after the patches of eco/readback_*.

diff --git a/tb/kanpur_sst_tb.sv b/tb/kanpur_sst_tb.sv
index ea55360..7b02e06 100644
--- a/tb/kanpur_sst_tb.sv
+++ b/tb/kanpur_sst_tb.sv
@@ -822,7 +822,9 @@ module kanpur_sst_tb;
   // asserted until trap_in_clk and trap_out_clk have run for the minimum
   // reset length. The divider holds axi_clk low meanwhile, so ctrl_rst_n
   // is timed on the core edges that drive it. Outputs taken before the
-  // internal resets have acted are flushed unchecked.
+  // internal resets have acted are flushed unchecked. The AXI master
+  // holds bready and rready high and offers nothing until its first
+  // access, so a stray response would be taken.
   task automatic start_up(bit bypass);
     int unsigned in_from;
     int unsigned out_from;
@@ -834,6 +836,8 @@ module kanpur_sst_tb;
     ref_rst_n  = 1'b0;
     ctrl_rst_n = 1'b0;
     core_rst_n = 1'b0;
+    axi_bready = 1'b1;
+    axi_rready = 1'b1;
     setting_model.power_up();
     wait_ref(RESET_REF_CYCLES);
     #(ref_period / 4.0);
@@ -860,17 +864,48 @@ module kanpur_sst_tb;
     if (waited > 0)
       #(ref_period / 4.0);
 
+    // AXI ports after the minimum length in reset
+    if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 ||
+        axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
+      report_error($sformatf("start-up: AXI ready or valid not low after %0d core edges with ctrl_rst_n asserted (%s)",
+                             edges_needed, axi_handshake_text()));
+
     ref_rst_n  = 1'b1;
     ctrl_rst_n = 1'b1;
     core_rst_n = 1'b1;
     core_flush = 1'b0;
     released   = $realtime;
+    fork
+      check_first_axi_edge();
+    join_none
     wait_ready("start-up");
     wait_core(4);
     wait_withdrawn(released);
     $display("%0t ready after start-up, core period %0.3f ns", $time, core_period);
   endtask
 
+  function string axi_handshake_text();
+    return $sformatf("awready %b wready %b arready %b bvalid %b rvalid %b",
+                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid);
+  endfunction
+
+  // Ready and valid change only at rising edges of axi_clk, so the values
+  // held since the last falling edge, or since the release while the
+  // clock stands, are those that the bridge takes at the next rising
+  // edge. Sampling at that edge itself would race the block's registers.
+  task automatic check_first_axi_edge();
+    logic [4:0] held;
+    string      text;
+    do begin
+      held = {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid};
+      text = axi_handshake_text();
+      @(axi_clk);
+    end while (axi_clk !== 1'b1);
+    if (held !== 5'b0)
+      report_error($sformatf("start-up: AXI ready or valid not low at the first axi_clk edge after the reset release (%s)",
+                             text));
+  endtask
+
   // A PLL request register that powered up high is cleared only by the
   // control reset, so busy may read high after start-up until the
   // acknowledge has fallen and crossed back. That takes the reference
@@ -2453,6 +2488,14 @@ module kanpur_sst_tb;
     check_counters("after core and control resets");
   endtask
 
+  // Start-up alone, from a random power-up state
+  task automatic run_power_up();
+    start_up(0);
+    expect_read("ID", ADDR_ID, ID_VALUE);
+    expect_read("STATUS", ADDR_STATUS, 32'h0000_0001);
+    expect_setting("PLL_CONFIG");
+  endtask
+
   task automatic run_random_start();
     stripe_plan plan;
     plan = new(0, 60, longint'(seed) + 909);
@@ -2576,6 +2619,7 @@ module kanpur_sst_tb;
       "resets_alone":    run_resets_alone();
       "resets_together": run_resets_together();
       "random_start":    run_random_start();
+      "power_up":        run_power_up();
       "scan_capture":    run_scan_capture();
       default:           report_error($sformatf("unknown test '%s'", test_name));
     endcase
