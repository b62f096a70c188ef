// ----------------------------------------------------------------------
// xstate_tb.sv : unknown control outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module xstate_tb;

  // ====================================================================
  // Constants
  // ====================================================================

  localparam realtime REF_HALF      = 3.472;
  localparam realtime SCAN_HALF     = 5.0;
  localparam int      RESET_CYCLES  = 8;
  localparam int      SETTLE_CYCLES = 40;
  localparam int      CHECK_CYCLES  = 200;
  localparam int      START_LIMIT   = 200;
  localparam int      MIN_EDGES     = 20;

  // ====================================================================
  // Mode
  // ====================================================================

  string mode;
  bit    bypass_mode;
  bit    shift_mode;

  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "func";
    bypass_mode = (mode == "bypass");
    shift_mode  = (mode == "shift");
    if (!(mode inside {"func", "bypass", "shift"})) begin
      $display("FAIL: unknown mode %s", mode);
      $fatal(1);
    end
  end

  // ====================================================================
  // Ports
  // ====================================================================

  logic         pll_ref_clk     = 1'b0;
  logic         scan_clk        = 1'b0;
  logic         ref_rst_n       = 1'b0;
  logic         ctrl_rst_n      = 1'b0;
  logic         core_rst_n      = 1'b0;
  logic         pll_bypass;
  logic         scan_mode;
  logic         scan_en         = 1'b0;
  logic [31:0]  scan_in         = '0;
  logic [31:0]  scan_out;

  logic         trap_in0_valid  = 1'b0;
  logic         trap_in0_ready;
  logic [127:0] trap_in0_data   = '0;
  logic         trap_in1_valid  = 1'b0;
  logic         trap_in1_ready;
  logic [127:0] trap_in1_data   = '0;
  logic         trap_out0_valid;
  logic         trap_out0_ready = 1'b1;
  logic [127:0] trap_out0_data;
  logic         trap_out1_valid;
  logic         trap_out1_ready = 1'b1;
  logic [127:0] trap_out1_data;
  logic         trap_in_clk;
  logic         trap_out_clk;
  logic         axi_clk;

  logic         axi_awvalid     = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr      = '0;
  logic         axi_wvalid      = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata       = '0;
  logic [3:0]   axi_wstrb       = '0;
  logic         axi_bvalid;
  logic         axi_bready      = 1'b1;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid     = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr      = '0;
  logic         axi_rvalid;
  logic         axi_rready      = 1'b1;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;

  // The PLL is off while scan_mode is 1, so without the reference clock on
  // the core tree the lock hold would keep both domains in reset in shift.
  assign pll_bypass = bypass_mode || shift_mode;
  assign scan_mode  = shift_mode;

  always #(REF_HALF)  pll_ref_clk = !pll_ref_clk;
  always #(SCAN_HALF) scan_clk    = !scan_clk;

  kanpur_sst u_dut (.*);

  // The control divider stops only while the control reset register holds
  // 0, and that register takes its value only from control clock edges,
  // so from an unknown start the loop never settles in four states. In
  // silicon both power up at 0 or 1. They start in the state that keeps
  // the divider running until the register has captured the reset, and
  // every other register starts unknown.
  initial begin
    u_dut.u_clock_reset.divider_q    = 1'b0;
    u_dut.u_clock_reset.ctrl_rst_n_q = 1'b1;
  end

  // ====================================================================
  // Monitors
  // ====================================================================

  int core_edges;
  int axi_edges;
  int errors;
  bit checking;

  always @(posedge trap_in_clk) core_edges++;
  always @(posedge axi_clk)     axi_edges++;

  task automatic report(input string name, input logic [31:0] value);
    errors++;
    if (errors <= 20) $display("%t ERROR %s is %0b", $realtime, name, value);
  endtask

  // Sampled at both reference edges, so a clock stuck at X or Z is seen
  // in either phase.
  always @(pll_ref_clk) begin
    if (checking) begin
      if ($isunknown(trap_in0_ready))  report("trap_in0_ready", trap_in0_ready);
      if ($isunknown(trap_in1_ready))  report("trap_in1_ready", trap_in1_ready);
      if ($isunknown(trap_out0_valid)) report("trap_out0_valid", trap_out0_valid);
      if ($isunknown(trap_out1_valid)) report("trap_out1_valid", trap_out1_valid);
      if ($isunknown(axi_awready))     report("axi_awready", axi_awready);
      if ($isunknown(axi_wready))      report("axi_wready", axi_wready);
      if ($isunknown(axi_bvalid))      report("axi_bvalid", axi_bvalid);
      if ($isunknown(axi_bresp))       report("axi_bresp", axi_bresp);
      if ($isunknown(axi_arready))     report("axi_arready", axi_arready);
      if ($isunknown(axi_rvalid))      report("axi_rvalid", axi_rvalid);
      if ($isunknown(axi_rresp))       report("axi_rresp", axi_rresp);
      if ($isunknown(trap_in_clk))     report("trap_in_clk", trap_in_clk);
      if ($isunknown(trap_out_clk))    report("trap_out_clk", trap_out_clk);
      if ($isunknown(axi_clk))         report("axi_clk", axi_clk);
      if ($isunknown(scan_out))        report("scan_out", scan_out);
    end
  end

  // ====================================================================
  // Sequence
  // ====================================================================

  int waited;

  initial begin
    #1ms;
    $display("FAIL: time-out");
    $fatal(1);
  end

  // The design's assertions are disabled by internal resets that are
  // still unknown in the first core cycles, so they are switched on with
  // the check window.
  initial begin
    $assertoff(0, u_dut);
    #0;
    $display("mode %s", mode);

    // Reference reset
    repeat (RESET_CYCLES) @(posedge pll_ref_clk);
    #0.1 ref_rst_n = 1'b1;

    // The core clock starts only at the first lock in functional mode,
    // so the core and control resets are held from time zero until that
    // clock has run for the minimum length.
    waited = 0;
    while (core_edges == 0) begin
      @(posedge pll_ref_clk);
      if (++waited > START_LIMIT) begin
        $display("FAIL: core clock never started");
        $fatal(1);
      end
    end
    if (!bypass_mode && !shift_mode) repeat (RESET_CYCLES) @(posedge pll_ref_clk);
    #0.1;
    core_rst_n = 1'b1;
    ctrl_rst_n = 1'b1;
    $display("%t resets released", $realtime);

    // Check window
    repeat (SETTLE_CYCLES) @(posedge pll_ref_clk);
    $asserton(0, u_dut);
    checking  = 1'b1;
    core_edges = 0;
    axi_edges  = 0;
    repeat (CHECK_CYCLES) @(posedge pll_ref_clk);
    checking  = 1'b0;

    $display("core edges %0d, axi edges %0d, unknown samples %0d", core_edges, axi_edges, errors);
    if (core_edges < MIN_EDGES || axi_edges < MIN_EDGES) begin
      $display("FAIL: forwarded clocks stopped after reset");
      $fatal(1);
    end
    if (errors != 0) begin
      $display("FAIL: %0d unknown samples on control outputs", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
