The testbench and the reference model expect PLL_CONFIG to read back the
setting that the PLL runs, and the bypass run reads it in every case of
the interface, section 5.2. Release 1.2, applied by make to a copy of the
frozen testbench.

diff --git a/model/sst_model.sv b/model/sst_model.sv
index 95d6d86..50a472d 100644
--- a/model/sst_model.sv
+++ b/model/sst_model.sv
@@ -122,6 +122,100 @@ package sst_model_pkg;
     return reset_ctrl || (reset_ref && !bypass);
   endfunction
 
+  // ====================================================================
+  // PLL setting
+  // ====================================================================
+
+  localparam logic [31:0] SETTING_RESET = 32'h0001_0008;
+  localparam logic [31:0] SETTING_HELD  = 32'h0000_0008;
+  localparam logic [31:0] SETTING_BITS  = 32'h0001_033F;
+
+  // PLL_CONFIG reads the setting that the reference domain drives to the
+  // PLL, through a synchronizer, so a read can lag a change. The model
+  // keeps every setting that a read may still return, oldest first. A
+  // read may skip ahead in that list but never go back, and any other
+  // value (a mix of two settings among them) is wrong.
+  class pll_setting_model;
+
+    logic [31:0] settings [$];
+    bit          request_open;
+    bit          outcome_open;
+
+    function new();
+      power_up();
+    endfunction
+
+    function void power_up();
+      settings     = '{SETTING_RESET};
+      request_open = 0;
+      outcome_open = 0;
+    endfunction
+
+    function logic [31:0] running();
+      return settings[$];
+    endfunction
+
+    function void change(logic [31:0] setting);
+      if (setting !== settings[$])
+        settings.push_back(setting);
+    endfunction
+
+    // An accepted PLL_CONFIG write
+    function void request(logic [31:0] data);
+      change(data & SETTING_BITS);
+      request_open = 1;
+    endfunction
+
+    // A control reset leaves the PLL as it is, but one that meets a
+    // request may come before or after the reference side applies it.
+    function void control_reset();
+      if (request_open)
+        outcome_open = 1;
+    endfunction
+
+    // A reference reset disables the PLL while held and restarts it with
+    // the reset setting. A request still open is never applied after it.
+    function void reference_reset(bit held);
+      request_open = 0;
+      outcome_open = 0;
+      change(held ? SETTING_HELD : SETTING_RESET);
+    endfunction
+
+    // The last change has reached the readback. After a request cut
+    // short, both outcomes stay possible until a read shows which.
+    function void settle();
+      if (outcome_open && settings.size() > 1)
+        settings = settings[$-1:$];
+      else
+        settings = '{settings[$]};
+      request_open = 0;
+    endfunction
+
+    function bit observe(logic [31:0] seen);
+      foreach (settings[i]) begin
+        if (settings[i] === seen) begin
+          if (outcome_open && !request_open)
+            settings = '{seen};
+          else
+            settings = settings[i:$];
+          if (settings.size() == 1)
+            outcome_open = 0;
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
+    function string text();
+      string result;
+      result = $sformatf("%h", settings[0]);
+      for (int i = 1; i < settings.size(); i++)
+        result = {result, $sformatf(" or %h", settings[i])};
+      return result;
+    endfunction
+
+  endclass
+
   // ====================================================================
   // Model
   // ====================================================================
diff --git a/tb/kanpur_sst_tb.sv b/tb/kanpur_sst_tb.sv
index 45a993f..ea55360 100644
--- a/tb/kanpur_sst_tb.sv
+++ b/tb/kanpur_sst_tb.sv
@@ -139,12 +139,14 @@ module kanpur_sst_tb;
   // Reference model and stimulus
   // ====================================================================
 
-  sst_model     model;
-  random_source bench_random;
+  sst_model         model;
+  pll_setting_model setting_model;
+  random_source     bench_random;
 
   initial begin
-    model        = new();
-    bench_random = new(longint'(seed) * 7919 + 17);
+    model         = new();
+    setting_model = new();
+    bench_random  = new(longint'(seed) * 7919 + 17);
   end
 
   // ====================================================================
@@ -621,6 +623,21 @@ module kanpur_sst_tb;
     expect_value("STATUS response", 32'(resp), 32'(OKAY));
   endtask
 
+  function void check_setting(string what, logic [31:0] seen);
+    string wanted;
+    wanted = setting_model.text();
+    if (!setting_model.observe(seen))
+      report_error($sformatf("%s: seen %h, expected %s", what, seen, wanted));
+  endfunction
+
+  task automatic expect_setting(string what);
+    logic [31:0] data;
+    logic [1:0]  resp;
+    axi_read(ADDR_PLL, data, resp);
+    expect_value({what, " response"}, 32'(resp), 32'(OKAY));
+    check_setting(what, data);
+  endtask
+
   // The PLL request handshake crosses to the reference domain and back.
   task automatic wait_not_busy(string what);
     logic [31:0] status;
@@ -727,6 +744,10 @@ module kanpur_sst_tb;
       ctrl_rst_n = 1'b0;
     if (reset_core)
       core_rst_n = 1'b0;
+    if (reset_ctrl)
+      setting_model.control_reset();
+    if (reset_ref)
+      setting_model.reference_reset(1'b1);
 
     // wait for the old stream to end
     held = 0;
@@ -782,6 +803,14 @@ module kanpur_sst_tb;
       ref_hold_end = $realtime + real'(LOCK_REF_CYCLES) * ref_period;
     end
 
+    // In functional mode the control domain stays in reset until the PLL
+    // has locked again, by which time the readback has settled.
+    if (reset_ref) begin
+      setting_model.reference_reset(1'b0);
+      if (clock_stops)
+        setting_model.settle();
+    end
+
     ref_rst_n  = 1'b1;
     ctrl_rst_n = 1'b1;
     core_rst_n = 1'b1;
@@ -805,6 +834,7 @@ module kanpur_sst_tb;
     ref_rst_n  = 1'b0;
     ctrl_rst_n = 1'b0;
     core_rst_n = 1'b0;
+    setting_model.power_up();
     wait_ref(RESET_REF_CYCLES);
     #(ref_period / 4.0);
 
@@ -1433,7 +1463,7 @@ module kanpur_sst_tb;
     expect_read("ID", ADDR_ID, ID_VALUE);
     expect_read("ID at byte offset 3", 12'h003, ID_VALUE);
     expect_read("STATUS", ADDR_STATUS, 32'h0000_0001);
-    expect_read("PLL_CONFIG", ADDR_PLL, PLL_RESET);
+    expect_setting("PLL_CONFIG");
     expect_read("COUNTER_CLEAR", ADDR_CLEAR, 32'h0);
     expect_read("unmapped 0x00C", 12'h00C, 32'h0, SLVERR);
     expect_read("unmapped 0x028", 12'h028, 32'h0, SLVERR);
@@ -1443,10 +1473,10 @@ module kanpur_sst_tb;
 
     // PLL configuration is refused in functional mode
     expect_write("PLL_CONFIG in functional mode", ADDR_PLL, 32'h0001_0004, SLVERR);
-    expect_read("PLL_CONFIG unchanged", ADDR_PLL, PLL_RESET);
+    expect_setting("PLL_CONFIG unchanged");
     axi_access(1, ADDR_PLL, 32'h0001_0002, 4'hF, 1, ADDR_PLL, resp, read_data, read_resp, write_edge, read_edge);
     expect_value("PLL_CONFIG write with a read", 32'(resp), 32'(SLVERR));
-    expect_value("PLL_CONFIG read with a write", read_data, PLL_RESET);
+    check_setting("PLL_CONFIG read with a write", read_data);
 
     // traffic for the counters
     for (int stripe = 1; stripe <= 4; stripe++)
@@ -1537,11 +1567,14 @@ module kanpur_sst_tb;
   // PLL bypass
   // ====================================================================
 
+  // The new setting reaches PLL_CONFIG before busy falls
   task automatic write_pll(logic [31:0] value);
     wait_not_busy("before PLL_CONFIG write");
     expect_write($sformatf("PLL_CONFIG %h", value), ADDR_PLL, value, OKAY);
+    setting_model.request(value);
     wait_not_busy("after PLL_CONFIG write");
-    expect_read("PLL_CONFIG read back", ADDR_PLL, value);
+    setting_model.settle();
+    expect_setting("PLL_CONFIG read back");
   endtask
 
   task automatic run_bypass();
@@ -1554,6 +1587,7 @@ module kanpur_sst_tb;
     int          read_edge;
     plan = new(0, 80, longint'(seed) + 505);
     start_up(1);
+    check_setting_readback();
 
     read_status(data);
     expect_value("STATUS bypass bit", 32'(data[2]), 32'd1);
@@ -1561,15 +1595,17 @@ module kanpur_sst_tb;
 
     // accepted writes, the busy bit and refused values
     expect_write("PLL_CONFIG fb_div 4", ADDR_PLL, 32'h0001_0004, OKAY);
+    setting_model.request(32'h0001_0004);
     read_status(data);
     expect_value("STATUS busy after a PLL_CONFIG write", 32'(data[3]), 32'd1);
     expect_write("PLL_CONFIG while busy", ADDR_PLL, 32'h0001_0006, SLVERR);
     wait_not_busy("fb_div 4");
-    expect_read("PLL_CONFIG after fb_div 4", ADDR_PLL, 32'h0001_0004);
+    setting_model.settle();
+    expect_setting("PLL_CONFIG after fb_div 4");
     expect_write("PLL_CONFIG fb_div 9", ADDR_PLL, 32'h0001_0009, SLVERR);
     expect_write("PLL_CONFIG fb_div 0", ADDR_PLL, 32'h0001_0000, SLVERR);
     expect_write("PLL_CONFIG fb_div 63", ADDR_PLL, 32'h0001_003F, SLVERR);
-    expect_read("PLL_CONFIG after refused writes", ADDR_PLL, 32'h0001_0004);
+    expect_setting("PLL_CONFIG after refused writes");
 
     // relock after the change sets lock lost, and a write clears it
     wait_ref(40);
@@ -1582,12 +1618,18 @@ module kanpur_sst_tb;
     // a read and a write of PLL_CONFIG in one cycle
     axi_access(1, ADDR_PLL, 32'h0001_0208, 4'hF, 1, ADDR_PLL, resp, read_data, read_resp, write_edge, read_edge);
     expect_value("PLL_CONFIG write with a read", 32'(resp), 32'(OKAY));
-    if (write_edge == read_edge)
-      expect_value("PLL_CONFIG read with a write", read_data, 32'h0001_0004);
-    else
+    if (write_edge == read_edge) begin
+      check_setting("PLL_CONFIG read with a write", read_data);
+      setting_model.request(32'h0001_0208);
+    end
+    else begin
       $display("%0t note: read and write accepted at different edges (%0d, %0d)", $time, read_edge, write_edge);
+      setting_model.request(32'h0001_0208);
+      check_setting("PLL_CONFIG read beside a write", read_data);
+    end
     wait_not_busy("bw_sel 2");
-    expect_read("PLL_CONFIG after bw_sel 2", ADDR_PLL, 32'h0001_0208);
+    setting_model.settle();
+    expect_setting("PLL_CONFIG after bw_sel 2");
 
     // disabled PLL drops lock
     write_pll(32'h0000_0008);
@@ -1609,10 +1651,10 @@ module kanpur_sst_tb;
     wait_drain("bypass traffic");
     check_counters("bypass traffic");
 
-    // control reset returns the configuration to its reset value
+    // control reset keeps the setting that the PLL runs
     write_pll(32'h0001_0005);
     reset_pulse(0, 1, 0);
-    expect_read("PLL_CONFIG after control reset", ADDR_PLL, PLL_RESET);
+    expect_setting("PLL_CONFIG after control reset");
 
     // resets in each cycle of a PLL request
     for (int step = 0; step < 24; step++) begin
@@ -1624,12 +1666,15 @@ module kanpur_sst_tb;
       reset_ctrl = (step % 3) != 0;
       wait_not_busy("before request with reset");
       expect_write("PLL_CONFIG before a reset", ADDR_PLL, value, OKAY);
+      setting_model.request(value);
       wait_ref(step);
       reset_pulse(reset_ref, reset_ctrl, 0);
+
+      // The wait covers the release of a reference reset as well
       wait_ref(30);
       wait_not_busy($sformatf("request with a reset at step %0d", step));
-      expect_read($sformatf("PLL_CONFIG after a reset at step %0d", step), ADDR_PLL,
-                  reset_ctrl ? PLL_RESET : value);
+      setting_model.settle();
+      expect_setting($sformatf("PLL_CONFIG after a reset at step %0d", step));
       write_pll(32'h0001_0003);
     end
     check_counters("bypass end");
@@ -1638,11 +1683,11 @@ module kanpur_sst_tb;
     wait_lock("fb_div 3");
     clear_lock_lost("fb_div 3");
     switch_mode("functional at fb_div 3", 0, plan, 4, 20, 3);
-    expect_read("PLL_CONFIG after leaving bypass", ADDR_PLL, PLL_RESET);
+    expect_setting("PLL_CONFIG after leaving bypass");
 
     // new setting written in bypass
     switch_mode("bypass from fb_div 3", 1, plan, 8, 10, 1);
-    expect_read("PLL_CONFIG after entering bypass", ADDR_PLL, PLL_RESET);
+    expect_setting("PLL_CONFIG after entering bypass");
     write_pll(32'h0001_0206);
     wait_lock("fb_div 6, bw_sel 2");
     expect_read("STATUS after the relock", ADDR_STATUS, 32'h0000_0007);
@@ -1650,20 +1695,431 @@ module kanpur_sst_tb;
 
     // functional traffic on the new setting
     switch_mode("functional at fb_div 6", 0, plan, 12, 20, 6);
-    expect_read("PLL_CONFIG after leaving bypass again", ADDR_PLL, PLL_RESET);
+    expect_setting("PLL_CONFIG after leaving bypass again");
     expect_write("PLL_CONFIG in functional mode", ADDR_PLL, 32'h0001_0004, SLVERR);
 
-    // PLL_CONFIG reads its reset value after the control reset, and the
-    // setting that the PLL kept is written again in bypass. An equal
+    // PLL_CONFIG reads the setting that the PLL kept through the control
+    // reset, and that setting is written again in bypass. An equal
     // setting starts no relock. Lock lost therefore stays clear only if
     // fb_div and bw_sel both survived.
     switch_mode("bypass from fb_div 6", 1, plan, 16, 10, 1);
+    expect_setting("PLL_CONFIG after entering bypass again");
     write_pll(32'h0001_0206);
     wait_ref(2 * LOCK_REF_CYCLES);
     expect_read("STATUS after the kept setting written again", ADDR_STATUS, 32'h0000_0005);
     check_counters("bypass setting change end");
   endtask
 
+  // ====================================================================
+  // PLL setting readback
+  // ====================================================================
+
+  // A reference reset reaches the PLL pins five reference edges after the
+  // port (synchronizer, reset register, enable register), and PLL_CONFIG
+  // follows the pins within seven control edges. The readback alone has
+  // three flip-flops, so a read within three control edges of the edge
+  // that performs a write still returns the old setting.
+  localparam int SETTING_REF_EDGES  = 6;
+  localparam int SETTING_CTRL_EDGES = 7;
+  localparam int EARLY_READ_EDGES   = 3;
+  localparam int SETTING_HOLD_REF   = 40;
+  localparam int STREAM_READS       = 16;
+  localparam int CUT_CASES          = 4;
+
+  task automatic settle_setting();
+    wait_ref(SETTING_REF_EDGES);
+    repeat (SETTING_CTRL_EDGES)
+      axi_edge();
+    setting_model.settle();
+  endtask
+
+  // A PLL_CONFIG write with reads back to back beside it. Arvalid and
+  // rready stay high, so the slave takes a read every second control
+  // edge. Each entry holds a read's data and the edge that accepted it,
+  // and write_edge is the edge at which bvalid rises.
+  task automatic read_stream(
+      input  logic [11:0] addresses [$],
+      input  logic [31:0] write_data,
+      input  int          read_delay,
+      output logic [31:0] data [$],
+      output int          edges [$],
+      output logic [1:0]  write_resp,
+      output int          write_edge);
+    bit b_done;
+    int issued;
+    int step;
+    data.delete();
+    edges.delete();
+    b_done     = 1'b0;
+    issued     = 0;
+    step       = 0;
+    write_resp = 2'bxx;
+    write_edge = 0;
+
+    axi_edge();
+    axi_awaddr  = ADDR_PLL;
+    axi_awvalid = 1'b1;
+    axi_wdata   = write_data;
+    axi_wstrb   = 4'b1111;
+    axi_wvalid  = 1'b1;
+    axi_bready  = 1'b1;
+
+    while (!(b_done && data.size() == addresses.size())) begin
+      bit aw_ready;
+      bit w_ready;
+      bit ar_ready;
+      bit b_before;
+      bit b_seen;
+      bit r_seen;
+      if (step >= read_delay) begin
+        axi_rready = 1'b1;
+        if (!axi_arvalid && issued < addresses.size()) begin
+          axi_araddr  = addresses[issued];
+          axi_arvalid = 1'b1;
+        end
+      end
+      aw_ready = axi_awready;
+      w_ready  = axi_wready;
+      ar_ready = axi_arready;
+      b_before = axi_bvalid;
+      b_seen   = axi_bvalid && axi_bready;
+      r_seen   = axi_rvalid && axi_rready;
+      if (b_seen)
+        write_resp = axi_bresp;
+      if (r_seen)
+        data.push_back(axi_rdata);
+      axi_edge();
+      step++;
+      if (axi_awvalid && aw_ready)
+        axi_awvalid = 1'b0;
+      if (axi_wvalid && w_ready)
+        axi_wvalid = 1'b0;
+      if (!b_before && axi_bvalid && write_edge == 0)
+        write_edge = int'(axi_edges);
+      if (axi_arvalid && ar_ready) begin
+        axi_arvalid = 1'b0;
+        edges.push_back(int'(axi_edges));
+        issued++;
+      end
+      if (b_seen) begin
+        b_done     = 1'b1;
+        axi_bready = 1'b0;
+      end
+      if (data.size() == addresses.size())
+        axi_rready = 1'b0;
+      if (step > AXI_GUARD) begin
+        report_error("PLL_CONFIG write beside a read stream stuck");
+        axi_awvalid = 1'b0;
+        axi_wvalid  = 1'b0;
+        axi_arvalid = 1'b0;
+        axi_bready  = 1'b0;
+        axi_rready  = 1'b0;
+        return;
+      end
+    end
+  endtask
+
+  // Reads of PLL_CONFIG through a change. Two calls with read delays of 0
+  // and 1 read the changes that they make at every control edge.
+  task automatic setting_stream(string what, logic [31:0] value, int read_delay);
+    logic [11:0] addresses [$];
+    logic [31:0] data      [$];
+    int          edges     [$];
+    logic [31:0] previous;
+    logic [1:0]  resp;
+    int          write_edge;
+    previous = setting_model.running();
+    repeat (STREAM_READS)
+      addresses.push_back(ADDR_PLL);
+    read_stream(addresses, value, read_delay, data, edges, resp, write_edge);
+    expect_value({what, " response"}, 32'(resp), 32'(OKAY));
+    setting_model.request(value);
+    foreach (data[i]) begin
+      string read_what;
+      read_what = $sformatf("%s, read at edge %0d after the write", what, edges[i] - write_edge);
+      if (edges[i] - write_edge <= EARLY_READ_EDGES)
+        expect_value(read_what, data[i], previous);
+      else
+        check_setting(read_what, data[i]);
+    end
+    report_stream(what, value, data, edges, write_edge);
+    wait_not_busy(what);
+    setting_model.settle();
+    expect_setting({what, ", after busy"});
+  endtask
+
+  function void report_stream(string what, logic [31:0] value, logic [31:0] data[$], int edges[$],
+                              int write_edge);
+    foreach (data[i]) begin
+      if (data[i] === value) begin
+        $display("%0t %s: new setting first read at edge %0d after the write", $time, what,
+                 edges[i] - write_edge);
+        return;
+      end
+    end
+    $display("%0t %s: new setting not read within %0d reads", $time, what, data.size());
+  endfunction
+
+  // PLL_CONFIG and STATUS read in turn through a change. Busy is high
+  // from the write until it falls once, so every PLL_CONFIG read before a
+  // STATUS read with busy high was taken while busy. From the first STATUS
+  // read with busy low, PLL_CONFIG must show the new setting.
+  task automatic setting_busy_stream(string what, logic [31:0] value);
+    logic [11:0] addresses [$];
+    logic [31:0] data      [$];
+    int          edges     [$];
+    int          waiting   [$];
+    logic [31:0] previous;
+    logic [1:0]  resp;
+    int          write_edge;
+    int          busy_reads;
+    bit          idle;
+    previous   = setting_model.running();
+    busy_reads = 0;
+    idle       = 1'b0;
+    for (int i = 0; i < STREAM_READS; i++) begin
+      addresses.push_back(ADDR_PLL);
+      addresses.push_back(ADDR_STATUS);
+    end
+    read_stream(addresses, value, 0, data, edges, resp, write_edge);
+    expect_value({what, " response"}, 32'(resp), 32'(OKAY));
+    setting_model.request(value);
+
+    foreach (data[i]) begin
+      string read_what;
+      if (edges[i] <= write_edge) begin
+        if (addresses[i] == ADDR_PLL)
+          expect_value({what, ", read before the write"}, data[i], previous);
+        continue;
+      end
+      if (addresses[i] == ADDR_STATUS) begin
+        if (data[i][3]) begin
+          busy_reads += waiting.size();
+          waiting.delete();
+        end
+        else if (!idle) begin
+          idle = 1'b1;
+          setting_model.settle();
+        end
+        continue;
+      end
+      read_what = $sformatf("%s, read at edge %0d after the write", what, edges[i] - write_edge);
+      if (idle)
+        read_what = {read_what, " with busy low"};
+      else
+        waiting.push_back(i);
+      if (edges[i] - write_edge <= EARLY_READ_EDGES)
+        expect_value(read_what, data[i], previous);
+      else
+        check_setting(read_what, data[i]);
+    end
+    report_stream(what, value, data, edges, write_edge);
+    if (idle)
+      $display("%0t %s: %0d reads while busy, busy fell within the reads", $time, what, busy_reads);
+    else
+      $display("%0t %s: %0d reads while busy, busy high throughout the reads", $time, what, busy_reads);
+    if (busy_reads == 0)
+      report_error({what, ": no PLL_CONFIG read was seen to be taken while busy"});
+    if (!idle) begin
+      wait_not_busy(what);
+      setting_model.settle();
+    end
+    expect_setting({what, ", after busy"});
+  endtask
+
+  // A PLL_CONFIG read presented once a control reset has reached the port,
+  // so that it goes in at the first edge after the reset. It drives the
+  // read channels alone and can run beside a write.
+  task automatic setting_after_control_reset(string what);
+    logic [31:0] data;
+    logic [1:0]  resp;
+    bit          r_seen;
+    int          guard;
+    wait (!ctrl_rst_n);
+    while (axi_arready)
+      axi_edge();
+    axi_araddr  = ADDR_PLL;
+    axi_arvalid = 1'b1;
+    axi_rready  = 1'b1;
+    guard       = 0;
+    do begin
+      bit ar_ready;
+      ar_ready = axi_arready;
+      r_seen   = axi_rvalid && axi_rready;
+      data     = axi_rdata;
+      resp     = axi_rresp;
+      axi_edge();
+      if (axi_arvalid && ar_ready)
+        axi_arvalid = 1'b0;
+      if (++guard > AXI_GUARD) begin
+        report_error({what, ": read stuck"});
+        break;
+      end
+    end while (!r_seen);
+    axi_arvalid = 1'b0;
+    axi_rready  = 1'b0;
+    expect_value({what, " response"}, 32'(resp), 32'(OKAY));
+    check_setting(what, data);
+  endtask
+
+  task automatic setting_through_control_reset(string what);
+    fork
+      reset_pulse(0, 1, 0);
+      setting_after_control_reset(what);
+    join
+  endtask
+
+  // A PLL_CONFIG write presented write_edges control edges after a common
+  // edge, and ctrl_rst_n asserted reset_edges control edges after it. The
+  // control reset register falls at the second control edge after the
+  // pin, the last edge before the divider stops. A write presented one
+  // edge after the pin is taken at that last edge and never performed. A
+  // write taken earlier raises the request, which stays high while the
+  // clock stands still, and the reference side applies it. A write that
+  // the port has not taken when the reset reaches it is withdrawn. A read
+  // waits through the reset beside the write.
+  task automatic write_into_reset(logic [31:0] value, int reset_edges, int write_edges,
+                                  output bit taken);
+    bit aw_done;
+    bit w_done;
+    aw_done = 1'b0;
+    w_done  = 1'b0;
+    taken   = 1'b0;
+    axi_edge();
+    fork
+      begin
+        repeat (reset_edges)
+          axi_edge();
+        reset_pulse(0, 1, 0);
+      end
+      begin
+        bit b_seen;
+        repeat (write_edges)
+          axi_edge();
+        axi_awaddr  = ADDR_PLL;
+        axi_awvalid = 1'b1;
+        axi_wdata   = value;
+        axi_wstrb   = 4'b1111;
+        axi_wvalid  = 1'b1;
+        axi_bready  = 1'b1;
+        do begin
+          bit aw_ready;
+          bit w_ready;
+          aw_ready = axi_awready;
+          w_ready  = axi_wready;
+          b_seen   = axi_bvalid && axi_bready;
+          axi_edge();
+          if (axi_awvalid && aw_ready) begin
+            aw_done     = 1'b1;
+            axi_awvalid = 1'b0;
+          end
+          if (axi_wvalid && w_ready) begin
+            w_done     = 1'b1;
+            axi_wvalid = 1'b0;
+          end
+          if (aw_done && w_done && !taken) begin
+            taken = 1'b1;
+            setting_model.request(value);
+            if (!ctrl_rst_n)
+              setting_model.control_reset();
+          end
+        end while (!b_seen && axi_arready);
+        axi_awvalid = 1'b0;
+        axi_wvalid  = 1'b0;
+        axi_bready  = 1'b0;
+      end
+      setting_after_control_reset($sformatf("PLL_CONFIG first read after a control reset at write edge %0d",
+                                            reset_edges - write_edges));
+    join
+  endtask
+
+  // An applied change of fb_div makes the PLL relock, which sets lock
+  // lost, so STATUS tells which outcome PLL_CONFIG has to show. The write
+  // goes one control edge after the reset in the first case, and one,
+  // three and five edges ahead of it in the others.
+  task automatic cut_requests();
+    int reset_edges [CUT_CASES] = '{0, 2, 4, 6};
+    int applied;
+    int kept;
+    applied = 0;
+    kept    = 0;
+    wait_lock("before the writes cut by a control reset");
+    clear_lock_lost("before the writes cut by a control reset");
+    foreach (reset_edges[i]) begin
+      logic [31:0] previous;
+      logic [31:0] value;
+      logic [31:0] data;
+      logic [31:0] status;
+      logic [1:0]  resp;
+      bit          taken;
+      string       what;
+      string       taken_text;
+      string       outcome_text;
+      previous = setting_model.running();
+      value    = (previous == 32'h0001_0205) ? 32'h0001_0203 : 32'h0001_0205;
+      what     = $sformatf("PLL_CONFIG after a control reset at write edge %0d", reset_edges[i] - 1);
+      write_into_reset(value, reset_edges[i], 1, taken);
+      wait_not_busy(what);
+      setting_model.settle();
+      wait_lock(what);
+      read_status(status);
+      axi_read(ADDR_PLL, data, resp);
+      expect_value({what, " response"}, 32'(resp), 32'(OKAY));
+      check_setting(what, data);
+      expect_value({what, ", against lock lost"}, data, status[1] ? value : previous);
+      taken_text   = taken ? "taken" : "not taken";
+      outcome_text = status[1] ? "applied" : "kept";
+      $display("%0t %s: write %s, setting %s", $time, what, taken_text, outcome_text);
+      if (!taken)
+        report_error({what, ": the write was not taken"});
+      if (status[1]) begin
+        applied++;
+        clear_lock_lost(what);
+      end
+      else begin
+        kept++;
+      end
+    end
+    if (applied == 0 || kept == 0)
+      report_error($sformatf("writes cut by a control reset: %0d applied and %0d kept, both expected",
+                             applied, kept));
+  endtask
+
+  // In bypass the control domain runs on through a reference reset, and
+  // reads the PLL disabled until the reset ends.
+  task automatic reference_reset_held();
+    fork
+      reset_pulse(1, 0, 0, SETTING_HOLD_REF);
+      begin
+        wait (!ref_rst_n);
+        settle_setting();
+        expect_setting("PLL_CONFIG while the reference reset is held");
+        if (ref_rst_n)
+          report_error("PLL_CONFIG read for the held reference reset came after its release");
+      end
+    join
+    settle_setting();
+    expect_setting("PLL_CONFIG after a reference reset in bypass");
+  endtask
+
+  // Every case in which PLL_CONFIG must show the PLL's setting, in bypass.
+  // The run leaves the reset setting, locked with lock lost clear.
+  task automatic check_setting_readback();
+    expect_setting("PLL_CONFIG after power-up");
+
+    // every field changes, in both read phases
+    setting_stream("PLL_CONFIG to 00000207", 32'h0000_0207, 0);
+    setting_stream("PLL_CONFIG to 00010104", 32'h0001_0104, 1);
+    setting_busy_stream("PLL_CONFIG to 00010205 beside STATUS", 32'h0001_0205);
+
+    // resets of one domain
+    setting_through_control_reset("PLL_CONFIG first read after a control reset");
+    expect_setting("PLL_CONFIG after a control reset");
+    cut_requests();
+    reference_reset_held();
+    wait_lock("after the reference reset in bypass");
+  endtask
+
   // ====================================================================
   // PLL setting change through bypass
   // ====================================================================
@@ -1944,7 +2400,7 @@ module kanpur_sst_tb;
     send_stripes(plan, 8, 9);
     wait_core(100);
     read_through_reset(0, 1, 0);
-    expect_read("PLL_CONFIG after control reset", ADDR_PLL, PLL_RESET);
+    expect_setting("PLL_CONFIG after control reset");
     wait_drain("after control reset");
     check_counters("after control reset");
 
@@ -1969,7 +2425,7 @@ module kanpur_sst_tb;
       end
     join
     expect_read("STATUS after reference reset", ADDR_STATUS, 32'h0000_0001);
-    expect_read("PLL_CONFIG after reference reset", ADDR_PLL, PLL_RESET);
+    expect_setting("PLL_CONFIG after reference reset");
     wait_drain("after reference reset");
     check_counters("after reference reset");
   endtask
@@ -1985,7 +2441,7 @@ module kanpur_sst_tb;
     load_restart(plan, 4, 6);
     read_through_reset(1, 1, 1);
     wait_drain("after all resets");
-    expect_read("PLL_CONFIG after all resets", ADDR_PLL, PLL_RESET);
+    expect_setting("PLL_CONFIG after all resets");
     check_counters("after all resets");
 
     // again with the core and control resets only
@@ -2003,7 +2459,7 @@ module kanpur_sst_tb;
     start_up(0);
     expect_read("ID", ADDR_ID, ID_VALUE);
     expect_read("STATUS", ADDR_STATUS, 32'h0000_0001);
-    expect_read("PLL_CONFIG", ADDR_PLL, PLL_RESET);
+    expect_setting("PLL_CONFIG");
     check_counters("from a random start");
     for (int stripe = 1; stripe <= 3; stripe++)
       void'(plan.add_mixed(stripe, 30, 40, 10));
@@ -2023,6 +2479,7 @@ module kanpur_sst_tb;
     ref_rst_n  = 1'b0;
     ctrl_rst_n = 1'b0;
     core_rst_n = 1'b0;
+    setting_model.power_up();
     @(posedge scan_clk);
     #1.0;
     scan_mode = 1'b1;
@@ -2077,7 +2534,7 @@ module kanpur_sst_tb;
     plan = new(0, 60, longint'(seed) + 1010);
     scan_start_up();
     expect_read("ID in scan capture", ADDR_ID, ID_VALUE);
-    expect_read("PLL_CONFIG in scan capture", ADDR_PLL, PLL_RESET);
+    expect_setting("PLL_CONFIG in scan capture");
 
     // Every register samples on the rising edge of scan_clk, so a release
     // anywhere in one scan_clk cycle must give the same handshake.
