// ----------------------------------------------------------------------
// scan_shift_tb.sv : shift through every scan chain of the netlist
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  // ====================================================================
  // Constants
  // ====================================================================

  localparam int      CHAINS      = 32;
  localparam int      PAYLOAD     = 128;
  localparam int      SHOWN       = 10;
  localparam int      CAPTURES    = 4;
  localparam int      RESHIFTS    = 40;
  localparam realtime SCAN_HALF   = 5.0;
  localparam realtime REF_HALF    = 3.472;

  // ====================================================================
  // Chain list
  // ====================================================================

  int length [CHAINS];
  int parity [CHAINS];
  int longest;

  task automatic read_chains(input string path);
    int    file;
    int    chain;
    int    flops;
    int    lockups;
    int    inversions;
    int    count;
    string line;
    string end_port;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open chain list %s", path);
      $fatal(1);
    end
    count = 0;
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %d %d %s", chain, flops, lockups, inversions, end_port) != 5) continue;
      if (chain < 0 || chain >= CHAINS || flops < 1) begin
        $display("FAIL: bad chain list line: %s", line);
        $fatal(1);
      end
      length[chain] = flops;
      parity[chain] = inversions % 2;
      if (flops > longest) longest = flops;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $display("FAIL: %0d chains listed, %0d expected", count, CHAINS);
      $fatal(1);
    end
  endtask

  // Alternating bits, then a one that walks to the chain's own slot
  function automatic logic pattern(input int chain, input int shift);
    if (shift % 64 < 32) return 1'((shift + chain) % 2);
    return 1'(shift % 32 == chain);
  endfunction

  // ====================================================================
  // Ports
  // ====================================================================

  logic         pll_ref_clk     = 1'b0;
  logic         scan_clk        = 1'b0;
  logic         scan_mode       = 1'b1;
  logic         scan_en         = 1'b1;
  logic [31:0]  scan_in         = '0;
  wire  [31:0]  scan_out;

  logic         ref_rst_n       = 1'b0;
  logic         ctrl_rst_n      = 1'b0;
  logic         core_rst_n      = 1'b0;
  logic         pll_bypass      = 1'b1;

  logic         trap_in0_valid  = 1'b0;
  logic [127:0] trap_in0_data   = '0;
  logic         trap_in1_valid  = 1'b0;
  logic [127:0] trap_in1_data   = '0;
  logic         trap_out0_ready = 1'b0;
  logic         trap_out1_ready = 1'b0;
  logic         axi_awvalid     = 1'b0;
  logic [11:0]  axi_awaddr      = '0;
  logic         axi_wvalid      = 1'b0;
  logic [31:0]  axi_wdata       = '0;
  logic [3:0]   axi_wstrb       = '0;
  logic         axi_bready      = 1'b0;
  logic         axi_arvalid     = 1'b0;
  logic [11:0]  axi_araddr      = '0;
  logic         axi_rready      = 1'b0;

  wire          trap_in0_ready, trap_in1_ready, trap_out0_valid, trap_out1_valid;
  wire [127:0]  trap_out0_data, trap_out1_data;
  wire          trap_in_clk, trap_out_clk, axi_clk;
  wire          axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  wire [1:0]    axi_bresp, axi_rresp;
  wire [31:0]   axi_rdata;

  always #(REF_HALF)  pll_ref_clk = !pll_ref_clk;
  always #(SCAN_HALF) scan_clk    = !scan_clk;

  kanpur_sst u_dut (.*);

  // ====================================================================
  // PLL pins
  // ====================================================================

  // In shift and capture the PLL must see enable 0, fb_div 8 and bw_sel 0
  // whatever the chains hold, from the first scan_clk edge on. The layout
  // of release 1.1.1 drives the pins from scan flops, so its check passes
  // +pll_pins=free.
  string      pll_pins     = "held";
  bit         scan_started = 1'b0;
  bit         pins_watched = 1'b1;
  int         pin_checks;
  int         pin_errors;
  bit   [2:0] wrong_shown;
  bit   [2:0] known_shown;

  // The first wrong value of each pin is printed, and the first wrong one
  // without unknown bits, since a netlist starts from X.
  function automatic void check_pin(int pin, string name, logic [5:0] seen, logic [5:0] wanted);
    bit known;
    if (seen === wanted)
      return;
    pin_errors++;
    known = !$isunknown(seen);
    if (!wrong_shown[pin] || (known && !known_shown[pin]))
      $display("FAIL: PLL pin %s is %s at %0.3f ns, expected %0d", name,
               known ? $sformatf("%0d", seen) : $sformatf("%0b", seen), $realtime, wanted);
    wrong_shown[pin] = 1'b1;
    known_shown[pin] = known_shown[pin] || known;
  endfunction

  always @(scan_clk or pll_ref_clk) begin
    if (scan_clk === 1'b1)
      scan_started = 1'b1;
    if (scan_started && pins_watched) begin
      pin_checks++;
      check_pin(0, "enable", 6'(u_dut.u_pll.enable), 6'd0);
      check_pin(1, "fb_div", u_dut.u_pll.fb_div, 6'd8);
      check_pin(2, "bw_sel", 6'(u_dut.u_pll.bw_sel), 6'd0);
    end
  end

  // ====================================================================
  // Shift
  // ====================================================================

  string chain_path;
  int    shifts;
  int    errors [CHAINS];
  int    checked [CHAINS];
  int    total_errors;
  logic  expected;

  initial begin
    #50ms;
    $display("FAIL: time-out");
    $fatal(1);
  end

  initial begin
    if (!$value$plusargs("chains=%s", chain_path)) begin
      $display("FAIL: no +chains=FILE");
      $fatal(1);
    end
    read_chains(chain_path);
    void'($value$plusargs("pll_pins=%s", pll_pins));
    if (pll_pins != "held" && pll_pins != "free") begin
      $display("FAIL: +pll_pins is held or free, not %s", pll_pins);
      $fatal(1);
    end
    pins_watched = pll_pins == "held";
    shifts = longest + PAYLOAD;
    $display("shifting %0d cycles, chains of %0d flops at most", shifts, longest);

    // After n rising edges the last flop of a chain holds the bit driven
    // before edge n - length, inverted once a stage.
    for (int n = 0; n < shifts; n++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (n >= length[chain]) begin
          expected = pattern(chain, n - length[chain]) ^ 1'(parity[chain]);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            total_errors++;
            if (total_errors <= SHOWN)
              $display("%t ERROR scan_out[%0d] shift %0d is %b, expected %b",
                       $realtime, chain, n, scan_out[chain], expected);
          end
        end
        scan_in[chain] = pattern(chain, n);
      end
      @(posedge scan_clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] < PAYLOAD)
        $display("chain %0d: %0d flops, %0d of %0d bits wrong",
                 chain, length[chain], errors[chain], checked[chain]);
    end
    if (total_errors != 0) begin
      $display("FAIL: %0d wrong scan_out bits", total_errors);
      $fatal(1);
    end

    // capture
    @(negedge scan_clk);
    scan_en = 1'b0;
    repeat (CAPTURES) @(posedge scan_clk);

    // second shift
    for (int n = 0; n < RESHIFTS; n++) begin
      @(negedge scan_clk);
      scan_en = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, n);
      @(posedge scan_clk);
    end
    @(negedge scan_clk);

    if (pin_errors != 0) begin
      $display("FAIL: %0d wrong PLL pin values at %0d clock edges of shift and capture", pin_errors, pin_checks);
      $fatal(1);
    end
    if (pins_watched)
      $display("PASS: %0d chains, %0d bits checked on each; PLL pins held at %0d clock edges of shift and capture",
               CHAINS, PAYLOAD, pin_checks);
    else
      $display("PASS: %0d chains, %0d bits checked on each; PLL pins not checked (+pll_pins=free)",
               CHAINS, PAYLOAD);
    $finish;
  end

endmodule
