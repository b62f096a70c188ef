// ----------------------------------------------------------------------
// kanpur_sst_tb.sv : self-checking top-level testbench
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module kanpur_sst_tb;

  import sst_pkg::*;
  import sst_model_pkg::*;
  import sst_stimulus_pkg::*;

  // ====================================================================
  // Constants
  // ====================================================================

  localparam realtime DRIVE_DELAY       = 0.05;
  localparam int      RESET_REF_CYCLES  = 8;
  localparam int      RESET_SCAN_CYCLES = 8;
  localparam int      RESET_CORE_EDGES  = 64;
  localparam int      RESET_SETTLE      = 5;
  localparam int      LOCK_REF_CYCLES   = 16;
  localparam int      CLOCK_START_LIMIT = 200;
  localparam int      WITHDRAW_REF      = 8;
  localparam int      WITHDRAW_CTRL     = 16;
  localparam int      PORT_LATENCY      = 19;
  localparam int      OUTSIDE_LOOKUP    = 14;
  localparam int      AXI_GUARD         = 4000;

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_STATUS   = 12'h004;
  localparam logic [11:0] ADDR_PLL      = 12'h008;
  localparam logic [11:0] ADDR_COUNTERS = 12'h010;
  localparam logic [11:0] ADDR_CLEAR    = 12'h030;

  localparam logic [31:0] ID_VALUE      = 32'h5353_0001;
  localparam logic [31:0] PLL_RESET     = 32'h0001_0008;
  localparam logic [1:0]  OKAY          = 2'b00;
  localparam logic [1:0]  SLVERR        = 2'b10;

  // ====================================================================
  // Ports
  // ====================================================================

  logic         trap_in0_valid  = 1'b0;
  logic         trap_in0_ready;
  logic [127:0] trap_in0_data   = '0;
  logic         trap_in1_valid  = 1'b0;
  logic         trap_in1_ready;
  logic [127:0] trap_in1_data   = '0;
  logic         trap_out0_valid;
  logic         trap_out0_ready = 1'b0;
  logic [127:0] trap_out0_data;
  logic         trap_out1_valid;
  logic         trap_out1_ready = 1'b0;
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
  logic         axi_bready      = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid     = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr      = '0;
  logic         axi_rvalid;
  logic         axi_rready      = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         pll_ref_clk     = 1'b0;
  logic         pll_bypass      = 1'b0;
  logic         ref_rst_n       = 1'b0;
  logic         ctrl_rst_n      = 1'b0;
  logic         core_rst_n      = 1'b0;
  logic         scan_clk        = 1'b0;
  logic         scan_mode       = 1'b0;
  logic         scan_en         = 1'b0;
  logic [31:0]  scan_in         = '0;
  logic [31:0]  scan_out;

  kanpur_sst dut (.*);

  // ====================================================================
  // Run options and clocks
  // ====================================================================

  realtime ref_period   = 6.944;
  realtime core_period  = 0.868;
  string   test_name    = "";
  int      seed         = 1;
  realtime watchdog_ns  = 30000.0;

  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value))
      ref_period = value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("watchdog_ns=%f", value))
      watchdog_ns = value;
    else if (test_name == "bypass")
      watchdog_ns = 60000.0;
  end

  always #(ref_period / 2.0) pll_ref_clk = !pll_ref_clk;
  always #5.0 scan_clk = !scan_clk;

  // ====================================================================
  // Errors
  // ====================================================================

  int errors = 0;

  // The first error prints the verdict before $error, because the
  // simulator may stop at the first $error.
  function void report_error(string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
    if (errors == 1)
      $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  function void expect_value(string what, logic [31:0] seen, logic [31:0] wanted);
    if (seen !== wanted)
      report_error($sformatf("%s: seen %h, expected %h", what, seen, wanted));
  endfunction

  // ====================================================================
  // Reference model and stimulus
  // ====================================================================

  sst_model     model;
  random_source bench_random;

  initial begin
    model        = new();
    bench_random = new(longint'(seed) * 7919 + 17);
  end

  // ====================================================================
  // Reference reset hold
  // ====================================================================

  // A reference reset in functional mode stops the PLL clock. From the
  // stop until the PLL can have locked again, every core and control edge
  // must find its domain in reset.
  bit      ref_hold      = 1'b0;
  bit      core_stopped  = 1'b0;
  realtime ref_hold_end  = 0.0;
  int      restart_edges = 0;

  function bit restart_held(realtime edge_time);
    if (ref_hold && ref_rst_n && edge_time >= ref_hold_end)
      ref_hold = 1'b0;
    return ref_hold && core_stopped;
  endfunction

  // ====================================================================
  // Front end
  // ====================================================================

  pending_t     send_queue       [2][$];
  logic [1:0]   in_valid_drive   = '0;
  logic [127:0] in_data_drive    [2] = '{default: '0};
  int           in_note_drive    [2] = '{default: 0};
  logic [1:0]   in_ready_seen    = '0;
  int           in_valid_percent [2] = '{100, 100};
  logic [1:0]   lane_pause       = '0;
  logic [1:0]   in_ready_required = '0;
  bit           core_flush       = 1'b0;
  int           accepted         [2] = '{0, 0};
  realtime      last_accept_edge [2] = '{0.0, 0.0};
  realtime      in_edge_time     = 0.0;
  int unsigned  in_edges         = 0;
  int           core_reset_edges = 0;
  int unsigned  last_input_edge  = 0;
  bit           log_inputs       = 1'b0;
  realtime      input_log_time   [$];

  always @(posedge trap_in_clk) begin
    realtime edge_time;
    edge_time = $realtime;
    if (in_edges > 0 && edge_time - in_edge_time < 1.5 * ref_period)
      core_period = edge_time - in_edge_time;
    in_edge_time = edge_time;
    in_edges++;
    #(DRIVE_DELAY);

    // transfers at this edge
    for (int lane = 0; lane < 2; lane++) begin
      if (in_valid_drive[lane] && in_ready_seen[lane]) begin
        if (!core_flush) begin
          model.push(lane, in_data_drive[lane], in_note_drive[lane]);
          accepted[lane]++;
          last_accept_edge[lane] = edge_time;
          last_input_edge        = in_edges;
          if (log_inputs)
            input_log_time.push_back(edge_time);
        end
        in_valid_drive[lane] = 1'b0;
      end
    end

    // ports held in reset
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if (core_reset_edges > RESET_SETTLE && (trap_in0_ready || trap_in1_ready))
      report_error("input ready high while the core is in reset");
    if (restart_held(edge_time)) begin
      restart_edges++;
      if (trap_in0_ready || trap_in1_ready)
        report_error($sformatf("input ready high at core edge %0d after the clock restarted, before the PLL locked again",
                               restart_edges));
    end

    // required ready, where no back-pressure is planned
    if ((in_ready_required[0] && !trap_in0_ready) || (in_ready_required[1] && !trap_in1_ready))
      report_error($sformatf("input ready low while required (lanes %b)", in_ready_required));

    // next items
    for (int lane = 0; lane < 2; lane++) begin
      if (!in_valid_drive[lane] && !lane_pause[lane] && send_queue[lane].size() > 0 &&
          bench_random.chance(in_valid_percent[lane])) begin
        pending_t entry;
        entry = send_queue[lane].pop_front();
        in_data_drive[lane]  = entry.data;
        in_note_drive[lane]  = entry.note;
        in_valid_drive[lane] = 1'b1;
      end
    end
    in_ready_seen  = {trap_in1_ready, trap_in0_ready};
    trap_in0_valid = in_valid_drive[0];
    trap_in0_data  = in_valid_drive[0] ? in_data_drive[0] : '0;
    trap_in1_valid = in_valid_drive[1];
    trap_in1_data  = in_valid_drive[1] ? in_data_drive[1] : '0;
  end

  // Half-rate input on both lanes. Items are loaded only after core edges
  // that are not control edges, so every transfer falls on a rising edge
  // of axi_clk.
  bit ctrl_edge_input = 1'b0;

  always @(posedge trap_in_clk) begin
    if (ctrl_edge_input) begin
      #(DRIVE_DELAY / 5.0);
      lane_pause = {2{axi_clk}};
    end
  end

  function void send(int lane, logic [127:0] item, int note = 0);
    pending_t entry;
    entry.data = item;
    entry.note = note;
    send_queue[lane].push_back(entry);
  endfunction

  function void send_queue_of(int lane, pending_t items[$]);
    foreach (items[i])
      send_queue[lane].push_back(items[i]);
  endfunction

  // carry records are judged once the core reset has acted
  always @(core_flush)
    carry_record_pkg::records_open = !core_flush;

  function bit front_end_idle();
    return send_queue[0].size() == 0 && send_queue[1].size() == 0 && in_valid_drive == 2'b00;
  endfunction

  // ====================================================================
  // Rasterizer
  // ====================================================================

  logic [1:0]   out_ready_drive   = '0;
  logic [1:0]   out_valid_seen    = '0;
  logic [127:0] out_data_seen     [2] = '{default: '0};
  int           out_ready_percent [2] = '{100, 100};
  logic [1:0]   out_stall         = '0;
  int unsigned  out_edges         = 0;
  int unsigned  last_output_edge  = 0;
  int           delivered         [2] = '{0, 0};
  int           flushed_outputs   = 0;
  realtime      last_output_time  [2] = '{0.0, 0.0};
  bit           log_outputs       = 1'b0;
  int           output_log_cycle  [$];
  int           output_log_lane   [$];
  int           output_log_note   [$];
  logic [3:0]   output_log_flags  [$];
  realtime      output_log_time   [$];

  function string figure_text(logic [127:0] word);
    return $sformatf("tag %h flags %b lines %0d..%0d corners %h %h %h %h",
                     word[127:112], word[111:108], word[107:92], word[91:76],
                     word[75:57], word[56:38], word[37:19], word[18:0]);
  endfunction

  // An output that matches a later entry of its own lane, or an entry of
  // the other lane, is reported as such before the plain mismatch.
  function void check_order(int lane, logic [127:0] seen, expected_t wanted);
    for (int i = 0; i < model.expected[lane].size(); i++) begin
      if (model.expected[lane][i].data === seen) begin
        report_error($sformatf("lane %0d: figure left out of order, %0d places early (order %0d before %0d): %s",
                               lane, i + 1, model.expected[lane][i].order, wanted.order,
                               figure_text(seen)));
        return;
      end
    end
    foreach (model.expected[1 - lane][i]) begin
      if (model.expected[1 - lane][i].data === seen) begin
        report_error($sformatf("lane %0d: figure of lane %0d left on the wrong lane: %s",
                               lane, 1 - lane, figure_text(seen)));
        return;
      end
    end
  endfunction

  always @(posedge trap_out_clk) begin
    realtime edge_time;
    edge_time = $realtime;
    out_edges++;
    #(DRIVE_DELAY);

    for (int lane = 0; lane < 2; lane++) begin
      if (out_valid_seen[lane] && out_ready_drive[lane]) begin
        last_output_edge = out_edges;
        if (core_flush) begin
          flushed_outputs++;
        end else if (model.expected[lane].size() == 0) begin
          report_error($sformatf("lane %0d: output with none expected: %s",
                                 lane, figure_text(out_data_seen[lane])));
        end else begin
          expected_t wanted;
          wanted = model.expected[lane].pop_front();
          delivered[lane]++;
          last_output_time[lane] = edge_time;
          if (out_data_seen[lane] !== wanted.data) begin
            check_order(lane, out_data_seen[lane], wanted);
            report_error($sformatf("lane %0d output %0d (core cycle %0d, note %0d): seen %s, expected %s",
                                   lane, delivered[lane], out_edges, wanted.note,
                                   figure_text(out_data_seen[lane]), figure_text(wanted.data)));
          end
          if (log_outputs) begin
            output_log_cycle.push_back(int'(out_edges));
            output_log_lane.push_back(lane);
            output_log_note.push_back(wanted.note);
            output_log_flags.push_back(wanted.data[111:108]);
            output_log_time.push_back(edge_time);
          end
        end
      end
    end

    if (core_reset_edges > RESET_SETTLE && (trap_out0_valid || trap_out1_valid))
      report_error("output valid high while the core is in reset");
    if (restart_held(edge_time) && (trap_out0_valid || trap_out1_valid))
      report_error("output valid high after the core clock restarted, before the PLL locked again");

    // a waiting output holds valid and data until its transfer
    if (core_rst_n && !core_flush && !ref_hold) begin
      if (out_valid_seen[0] && !out_ready_drive[0] && (!trap_out0_valid || trap_out0_data !== out_data_seen[0]))
        report_error($sformatf("lane 0 output changed before its transfer: was %s", figure_text(out_data_seen[0])));
      if (out_valid_seen[1] && !out_ready_drive[1] && (!trap_out1_valid || trap_out1_data !== out_data_seen[1]))
        report_error($sformatf("lane 1 output changed before its transfer: was %s", figure_text(out_data_seen[1])));
    end

    out_valid_seen   = {trap_out1_valid, trap_out0_valid};
    out_data_seen[0] = trap_out0_data;
    out_data_seen[1] = trap_out1_data;
    for (int lane = 0; lane < 2; lane++)
      out_ready_drive[lane] = !out_stall[lane] && bench_random.chance(out_ready_percent[lane]);
    trap_out0_ready = out_ready_drive[0];
    trap_out1_ready = out_ready_drive[1];
  end

  // ====================================================================
  // AXI4-Lite master
  // ====================================================================

  int unsigned axi_edges        = 0;
  int          ctrl_reset_edges = 0;

  always @(posedge axi_clk) begin
    axi_edges++;
    #(DRIVE_DELAY);
    ctrl_reset_edges = ctrl_rst_n ? 0 : ctrl_reset_edges + 1;
    if (ctrl_reset_edges > RESET_SETTLE &&
        (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
      report_error("AXI ready or valid high while the control domain is in reset");
    if (restart_held($realtime) && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid))
      report_error("AXI ready or valid high after the control clock restarted, before the PLL locked again");
  end

  task automatic axi_edge();
    @(posedge axi_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic axi_access(
      input  bit          do_write,
      input  logic [11:0] write_address,
      input  logic [31:0] write_data,
      input  logic [3:0]  write_strobe,
      input  bit          do_read,
      input  logic [11:0] read_address,
      output logic [1:0]  write_resp,
      output logic [31:0] read_data,
      output logic [1:0]  read_resp,
      output int          write_edge,
      output int          read_edge);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    bit aw_ready;
    bit w_ready;
    bit ar_ready;
    int guard;
    aw_done    = !do_write;
    w_done     = !do_write;
    b_done     = !do_write;
    ar_done    = !do_read;
    r_done     = !do_read;
    write_resp = 2'bxx;
    read_resp  = 2'bxx;
    read_data  = 'x;
    write_edge = 0;
    read_edge  = 0;
    guard      = 0;

    axi_edge();
    axi_awaddr  = write_address;
    axi_awvalid = do_write;
    axi_wdata   = write_data;
    axi_wstrb   = write_strobe;
    axi_wvalid  = do_write;
    axi_bready  = do_write;
    axi_araddr  = read_address;
    axi_arvalid = do_read;
    axi_rready  = do_read;

    while (!(b_done && r_done)) begin
      bit b_seen;
      bit r_seen;
      aw_ready = axi_awready;
      w_ready  = axi_wready;
      ar_ready = axi_arready;
      b_seen   = axi_bvalid && axi_bready;
      r_seen   = axi_rvalid && axi_rready;
      if (b_seen)
        write_resp = axi_bresp;
      if (r_seen) begin
        read_data = axi_rdata;
        read_resp = axi_rresp;
      end
      axi_edge();
      if (axi_awvalid && aw_ready) begin
        aw_done     = 1;
        axi_awvalid = 1'b0;
      end
      if (axi_wvalid && w_ready) begin
        w_done     = 1;
        axi_wvalid = 1'b0;
      end
      if (aw_done && w_done && do_write && write_edge == 0)
        write_edge = int'(axi_edges);
      if (axi_arvalid && ar_ready) begin
        ar_done     = 1;
        axi_arvalid = 1'b0;
        read_edge   = int'(axi_edges);
      end
      if (b_seen) begin
        b_done     = 1;
        axi_bready = 1'b0;
      end
      if (r_seen) begin
        r_done     = 1;
        axi_rready = 1'b0;
      end
      if (++guard > AXI_GUARD) begin
        report_error($sformatf("AXI access stuck (write %h, read %h)", write_address, read_address));
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_arvalid = 1'b0;
        axi_bready  = 1'b0;
        axi_rready  = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           output logic [1:0] resp, input logic [3:0] strobe = 4'b1111);
    logic [31:0] unused_data;
    logic [1:0]  unused_resp;
    int          write_edge;
    int          read_edge;
    axi_access(1, address, data, strobe, 0, '0, resp, unused_data, unused_resp, write_edge, read_edge);
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] resp);
    logic [1:0] unused_resp;
    int         write_edge;
    int         read_edge;
    axi_access(0, '0, '0, '0, 1, address, unused_resp, data, resp, write_edge, read_edge);
  endtask

  // A write with a read that goes read_delay edges after it. The write
  // edge returned is the one at which axi_bvalid rises, which is the edge
  // that performs the write.
  task automatic write_beside_read(
      input  logic [11:0] write_address,
      input  logic [31:0] write_data,
      input  logic [11:0] read_address,
      input  int          read_delay,
      output logic [1:0]  write_resp,
      output logic [31:0] read_data,
      output int          write_edge,
      output int          read_edge);
    bit b_done;
    bit r_done;
    int step;
    b_done     = 1'b0;
    r_done     = 1'b0;
    write_resp = 2'bxx;
    read_data  = 'x;
    write_edge = 0;
    read_edge  = 0;
    step       = 0;

    axi_edge();
    axi_awaddr  = write_address;
    axi_awvalid = 1'b1;
    axi_wdata   = write_data;
    axi_wstrb   = 4'b1111;
    axi_wvalid  = 1'b1;
    axi_bready  = 1'b1;

    while (!(b_done && r_done)) begin
      bit aw_ready;
      bit w_ready;
      bit ar_ready;
      bit b_before;
      bit b_seen;
      bit r_seen;
      if (step == read_delay) begin
        axi_araddr  = read_address;
        axi_arvalid = 1'b1;
        axi_rready  = 1'b1;
      end
      aw_ready = axi_awready;
      w_ready  = axi_wready;
      ar_ready = axi_arready;
      b_before = axi_bvalid;
      b_seen   = axi_bvalid && axi_bready;
      r_seen   = axi_rvalid && axi_rready;
      if (b_seen)
        write_resp = axi_bresp;
      if (r_seen)
        read_data = axi_rdata;
      axi_edge();
      step++;
      if (axi_awvalid && aw_ready)
        axi_awvalid = 1'b0;
      if (axi_wvalid && w_ready)
        axi_wvalid = 1'b0;
      if (!b_before && axi_bvalid && write_edge == 0)
        write_edge = int'(axi_edges);
      if (axi_arvalid && ar_ready) begin
        axi_arvalid = 1'b0;
        read_edge   = int'(axi_edges);
      end
      if (b_seen) begin
        b_done     = 1'b1;
        axi_bready = 1'b0;
      end
      if (r_seen) begin
        r_done     = 1'b1;
        axi_rready = 1'b0;
      end
      if (step > AXI_GUARD) begin
        report_error($sformatf("AXI write beside a read stuck (write %h, read %h)", write_address, read_address));
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_arvalid = 1'b0;
        axi_bready  = 1'b0;
        axi_rready  = 1'b0;
        return;
      end
    end
  endtask

  task automatic expect_read(string what, logic [11:0] address, logic [31:0] wanted,
                             logic [1:0] wanted_resp = OKAY);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(address, data, resp);
    expect_value({what, " response"}, 32'(resp), 32'(wanted_resp));
    expect_value(what, data, wanted);
  endtask

  task automatic expect_write(string what, logic [11:0] address, logic [31:0] data,
                              logic [1:0] wanted_resp, logic [3:0] strobe = 4'b1111);
    logic [1:0] resp;
    axi_write(address, data, resp, strobe);
    expect_value({what, " response"}, 32'(resp), 32'(wanted_resp));
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [1:0] resp;
    axi_read(ADDR_STATUS, status, resp);
    expect_value("STATUS response", 32'(resp), 32'(OKAY));
  endtask

  // The PLL request handshake crosses to the reference domain and back.
  task automatic wait_not_busy(string what);
    logic [31:0] status;
    for (int poll = 0; poll < 200; poll++) begin
      read_status(status);
      if (!status[3])
        return;
    end
    report_error({what, ": PLL request still busy"});
  endtask

  task automatic check_counters(string what);
    string names [COUNTERS] = '{"DROPPED", "STALE", "MISMATCH", "NORECORD", "ORPHANS", "OVERFLOW"};
    for (int k = 0; k < COUNTERS; k++) begin
      logic [31:0] data;
      logic [1:0]  resp;
      axi_read(ADDR_COUNTERS + 12'(4 * k), data, resp);
      expect_value($sformatf("%s %s response", what, names[k]), 32'(resp), 32'(OKAY));
      expect_value($sformatf("%s %s", what, names[k]), data, model.count[k]);
    end
    $display("%0t counters %s: dropped %0d stale %0d mismatch %0d norecord %0d orphans %0d overflow %0d",
             $time, what, model.count[0], model.count[1], model.count[2], model.count[3],
             model.count[4], model.count[5]);
  endtask

  // ====================================================================
  // Waits
  // ====================================================================

  task automatic wait_ref(int cycles);
    repeat (cycles) @(posedge pll_ref_clk);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge trap_in_clk);
  endtask

  task automatic wait_ready(string what, realtime limit_ns = 5000.0);
    realtime start;
    start = $realtime;
    while (!(trap_in0_ready && trap_in1_ready)) begin
      @(posedge pll_ref_clk);
      if ($realtime - start > limit_ns) begin
        report_error({what, ": input ready never rose"});
        return;
      end
    end
  endtask

  // Every item sent has left and every expected output arrived.
  task automatic wait_drain(string what, int idle_cycles = 40, int limit_cycles = 20000);
    int cycles;
    cycles = 0;
    while (!(front_end_idle() && model.expected_items() == 0 &&
             out_edges - last_output_edge >= idle_cycles &&
             in_edges - last_input_edge >= idle_cycles)) begin
      wait_core(1);
      if (++cycles > limit_cycles) begin
        report_error($sformatf("%s: not drained (%0d + %0d items to send, %0d + %0d outputs due)",
                               what, send_queue[0].size(), send_queue[1].size(),
                               model.expected[0].size(), model.expected[1].size()));
        return;
      end
    end
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  pending_t restart_queue [2][$];

  // Pins fall and rise on the reference clock. A core reset ends the
  // model's epoch: whatever the block held is lost, the lanes restart
  // from the restart queues, and the first item is already valid when
  // the reset ends. A reference reset in functional mode ends the epoch
  // too, but the core runs on until the PLL clock stops, so the restart
  // queues are loaded only once that clock stands still. Every reset
  // lasts exactly length reference cycles.
  task automatic reset_pulse(bit reset_ref, bit reset_ctrl, bit reset_core,
                             int length = RESET_REF_CYCLES);
    bit          core_lost;
    bit          clock_stops;
    int          held;
    int unsigned axi_edges_late;
    core_lost   = core_cleared(reset_ref, reset_core, pll_bypass);
    clock_stops = reset_ref && !pll_bypass;

    @(posedge pll_ref_clk);
    #(ref_period / 4.0);
    if (core_lost) begin
      core_flush = 1'b1;
      lane_pause = 2'b11;
    end
    if (clock_stops) begin
      ref_hold      = 1'b1;
      ref_hold_end  = 0.0;
      core_stopped  = 1'b0;
      restart_edges = 0;
    end
    if (reset_ref)
      ref_rst_n = 1'b0;
    if (reset_ctrl)
      ctrl_rst_n = 1'b0;
    if (reset_core)
      core_rst_n = 1'b0;

    // wait for the old stream to end
    held = 0;
    do begin
      int unsigned edges_before;
      edges_before = in_edges;
      wait_ref(1);
      held++;
      if (clock_stops && in_edges == edges_before)
        core_stopped = 1'b1;
    end while (held < length - 1 && clock_stops && !core_stopped);

    #(ref_period / 4.0);
    if (core_lost) begin
      model.reset();
      in_valid_drive = '0;
      trap_in0_valid = 1'b0;
      trap_in1_valid = 1'b0;
      for (int lane = 0; lane < 2; lane++) begin
        send_queue[lane] = restart_queue[lane];
        restart_queue[lane].delete();
      end
      lane_pause = 2'b00;
    end

    while (held < length) begin
      int unsigned edges_before;
      edges_before = in_edges;
      axi_edges_late = axi_edges;
      wait_ref(1);
      held++;
      if (clock_stops && in_edges == edges_before)
        core_stopped = 1'b1;
    end
    #(ref_period / 4.0);

    // the divider holds axi_clk low through a control reset
    if (reset_ctrl && !clock_stops && (axi_clk !== 1'b0 || axi_edges != axi_edges_late))
      report_error($sformatf("axi_clk not stopped low in a control reset (axi_clk %b, %0d edges in the last reference cycle)",
                             axi_clk, axi_edges - axi_edges_late));

    // ports of the stopped domains
    if (clock_stops) begin
      if (!core_stopped)
        report_error("core clock still running at the end of a reference reset in functional mode");
      if (trap_in_clk !== 1'b0 || trap_out_clk !== 1'b0)
        report_error("forwarded core clocks not stopped low in a reference reset");
      if (trap_in0_ready || trap_in1_ready || trap_out0_valid || trap_out1_valid)
        report_error($sformatf("figure ports not held while the core clock is stopped (ready %b%b, valid %b%b)",
                               trap_in1_ready, trap_in0_ready, trap_out1_valid, trap_out0_valid));
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
        report_error("AXI ports not held while the control clock is stopped");
      ref_hold_end = $realtime + real'(LOCK_REF_CYCLES) * ref_period;
    end

    ref_rst_n  = 1'b1;
    ctrl_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_flush = 1'b0;
  endtask

  // Power-up. In functional mode the forwarded core clocks start only at
  // the first lock after ref_rst_n, so core_rst_n and ctrl_rst_n stay
  // asserted until trap_in_clk and trap_out_clk have run for the minimum
  // reset length. The divider holds axi_clk low meanwhile, so ctrl_rst_n
  // is timed on the core edges that drive it. Outputs taken before the
  // internal resets have acted are flushed unchecked.
  task automatic start_up(bit bypass);
    int unsigned in_from;
    int unsigned out_from;
    int          edges_needed;
    int          waited;
    realtime     released;
    pll_bypass = bypass;
    core_flush = 1'b1;
    ref_rst_n  = 1'b0;
    ctrl_rst_n = 1'b0;
    core_rst_n = 1'b0;
    wait_ref(RESET_REF_CYCLES);
    #(ref_period / 4.0);

    // minimum length on the running core clock
    in_from      = 0;
    out_from     = 0;
    edges_needed = RESET_REF_CYCLES;
    if (!bypass) begin
      ref_rst_n    = 1'b1;
      in_from      = in_edges;
      out_from     = out_edges;
      edges_needed = RESET_CORE_EDGES;
    end
    waited = 0;
    while (in_edges - in_from < edges_needed || out_edges - out_from < edges_needed) begin
      wait_ref(1);
      if (++waited > CLOCK_START_LIMIT) begin
        report_error($sformatf("start-up: forwarded core clocks ran %0d and %0d edges in %0d reference cycles",
                               in_edges - in_from, out_edges - out_from, waited));
        break;
      end
    end
    if (waited > 0)
      #(ref_period / 4.0);

    ref_rst_n  = 1'b1;
    ctrl_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_flush = 1'b0;
    released   = $realtime;
    wait_ready("start-up");
    wait_core(4);
    wait_withdrawn(released);
    $display("%0t ready after start-up, core period %0.3f ns", $time, core_period);
  endtask

  // A PLL request register that powered up high is cleared only by the
  // control reset, so busy may read high after start-up until the
  // acknowledge has fallen and crossed back. That takes the reference
  // synchronizer and acknowledge register, then the control synchronizer,
  // and the bound allows about twice as long after the release.
  task automatic wait_withdrawn(realtime released);
    logic [31:0] status;
    realtime     limit;
    int          polls;
    limit = real'(WITHDRAW_REF) * ref_period + real'(WITHDRAW_CTRL) * 2.0 * core_period;
    polls = 0;
    do begin
      read_status(status);
      polls++;
    end while (status[3] && $realtime - released < limit);
    if (status[3])
      report_error($sformatf("start-up: PLL request still busy %0.1f ns after the reset release",
                             $realtime - released));
    else if (polls > 1)
      $display("%0t PLL request from power-up withdrawn after %0d STATUS reads", $time, polls);
  endtask

  // ====================================================================
  // Directed figures
  // ====================================================================

  // A figure with vertical edges whose snapped crossings are left and
  // right at every scanline, in 1/32 pixel.
  function logic [127:0] upright(logic [15:0] tag, int y_top, int y_bottom, int left, int right);
    return make_figure(tag, 16'(y_top), 16'(y_bottom), 22'(left * 8), 22'(right * 8), '0, '0);
  endfunction

  function int pixels(int whole_pixels, int steps = 0);
    return whole_pixels * 32 + steps;
  endfunction

  // ====================================================================
  // Verdict and watchdog
  // ====================================================================

  task automatic finish_run();
    $display("%0t outputs checked: lane 0 %0d, lane 1 %0d; inputs accepted: lane 0 %0d, lane 1 %0d; outputs dropped by resets: %0d",
             $time, delivered[0], delivered[1], accepted[0], accepted[1], flushed_outputs);
    if (errors == 0 && carry_record_pkg::record_failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog
  initial begin
    #1;
    #(watchdog_ns - 1.0);
    report_error($sformatf("watchdog: test %s still running at %0t", test_name, $time));
    finish_run();
  end

  // ====================================================================
  // Model arithmetic against hand values
  // ====================================================================

  task automatic check_model_arithmetic();
    expect_value("crossing 100 px + 0.5 x 10", 32'(crossing(22'd25600, 16'd2048, 16'd10, 16'd20)), 32'd3360);
    expect_value("crossing floor of a negative product", 32'(crossing(22'd4, -16'sd1, 16'd0, 16'd15)), 32'd0);
    expect_value("crossing floor of a positive product", 32'(crossing(22'd3, 16'd1, 16'd0, 16'd16)), 32'd1);
    expect_value("crossing tie upward", 32'(crossing(22'd4, 16'd0, 16'd0, 16'd0)), 32'd1);
    expect_value("crossing tie at -0.5 step", 32'(crossing(-22'sd4, 16'd0, 16'd0, 16'd0)), 32'd0);
    expect_value("crossing tie at -1.5 steps", 32'(crossing(-22'sd12, 16'd0, 16'd0, 16'd0)), 32'h7FFFF);
    expect_value("crossing 2000 px - 2.25 x 400", 32'(crossing(22'd512000, 16'hDC00, 16'd1000, 16'd1400)), 32'd35200);
    expect_value("whole part of -1 step", 32'(whole(19'h7FFFF)), 32'h3FFF);
    expect_value("whole part of -33 steps", 32'(whole(19'h7FFDF)), 32'h3FFE);
    expect_value("way 0 hash of 105, 110", 32'(way_hash(0, 14'd105, 14'd110)), 32'he0);
    expect_value("way 1 hash of 105, 110", 32'(way_hash(1, 14'd105, 14'd110)), 32'h30);
    expect_value("way 2 hash of 105, 110", 32'(way_hash(2, 14'd105, 14'd110)), 32'h2c);
    expect_value("way 3 hash of 105, 110", 32'(way_hash(3, 14'd105, 14'd110)), 32'h04);
    expect_value("serial order across the wrap", 32'(serial_older(16'hFFFF, 16'h0000)), 32'd1);
  endtask

  // ====================================================================
  // Workload: latency, lookup rate and clip rate
  // ====================================================================

  task automatic measure_latency(stripe_plan plan);
    logic [127:0] piece;
    int           total;
    int           lane0_before;

    void'(plan.add(0, 1, '{0, 0, 0, 0}, '{1, 1, 0, 0}));
    piece = plan.figure_word(plan.figures[0]);
    send(0, plan.marker_word(0));
    send(1, plan.marker_word(0));
    send(0, piece, 1);
    send(0, plan.marker_word(1));
    send(1, plan.marker_word(1));
    wait_drain("latency set-up");

    lane0_before = delivered[0];
    send(0, piece, 2);
    wait_drain("latency figure");
    if (delivered[0] != lane0_before + 1) begin
      report_error("latency figure not delivered");
      return;
    end
    // int'() rounds, so adding a half would turn an exact count into a
    // tie that rounds up. $rtoi truncates.
    total = $rtoi((last_output_time[0] - last_accept_edge[0]) / core_period + 0.5);
    $display("%0t continuing figure: port to port %0d cycles", $time, total);
    if (total != PORT_LATENCY)
      report_error($sformatf("port-to-port latency %0d cycles, expected %0d", total, PORT_LATENCY));
    $display("FIGURE lookup_latency_cycles %0d", total - OUTSIDE_LOOKUP);
  endtask

  // Steady stripes: lookups only first, then clipping at two figures per
  // clock with lane 0 looking up and both lanes carrying.
  task automatic plan_workload(stripe_plan plan, int seed_stripe, int steady, int per_lane);
    int final_stripe;
    final_stripe = seed_stripe + steady + 1;
    for (int stripe = seed_stripe; stripe <= final_stripe; stripe++) begin
      if (stripe < final_stripe) begin
        for (int i = 0; i < per_lane; i++) begin
          bit ok;
          if (i % 2 == 0 || stripe == final_stripe - 1)
            ok = plan.add(stripe, stripe + 1, '{1, (i / 2) % 2, 0, 0}, '{2, 1, 0, 0});
          else
            ok = plan.add(stripe, stripe + 2, '{1, 0, (i / 2) % 2, 0}, '{2, 2, 1, 0});
          if (!ok)
            report_error("workload plan: no free slot");
        end
      end
      for (int i = 0; i < per_lane / 2; i++) begin
        void'(plan.add(stripe, stripe, '{0, 0, 0, 0}, '{2, 0, 0, 0}));
        if (stripe == final_stripe)
          void'(plan.add(stripe, stripe, '{1, 0, 0, 0}, '{2, 0, 0, 0}));
      end
    end
    for (int stripe = seed_stripe; stripe <= final_stripe + 2; stripe++) begin
      for (int lane = 0; lane < 2; lane++) begin
        pending_t items[$];
        plan.emit(stripe, lane, 1, items);
        send_queue_of(lane, items);
      end
    end
  endtask

  task automatic analyse_workload(int first_stripe, int last_stripe);
    longint lookup_count;
    longint lookup_cycles;
    longint clip_count;
    longint clip_cycles;
    realtime start_ns;
    realtime end_ns;
    lookup_count  = 0;
    lookup_cycles = 0;
    clip_count    = 0;
    clip_cycles   = 0;
    start_ns      = 0.0;
    end_ns        = 0.0;

    for (int stripe = first_stripe; stripe <= last_stripe; stripe++) begin
      int lookup_first;
      int lookup_last;
      int clip_first [2];
      int clip_last  [2];
      int clip_from;
      int clip_to;
      lookup_first = 32'h7FFF_FFFF;
      lookup_last  = -1;
      clip_first   = '{32'h7FFF_FFFF, 32'h7FFF_FFFF};
      clip_last    = '{-1, -1};
      foreach (output_log_note[i]) begin
        int cycle;
        int lane;
        cycle = output_log_cycle[i];
        lane  = output_log_lane[i];
        if (output_log_note[i] == stripe * 16 + 2) begin
          if (cycle < lookup_first)
            lookup_first = cycle;
          if (cycle > lookup_last)
            lookup_last = cycle;
          if (stripe == first_stripe && start_ns == 0.0)
            start_ns = output_log_time[i];
        end
        if (output_log_note[i] == stripe * 16 + 3) begin
          if (cycle < clip_first[lane])
            clip_first[lane] = cycle;
          if (cycle > clip_last[lane])
            clip_last[lane] = cycle;
          end_ns = output_log_time[i];
        end
      end
      if (lookup_last < 0 || clip_last[0] < 0 || clip_last[1] < 0) begin
        report_error($sformatf("workload stripe %0d: no window found", stripe));
        continue;
      end
      clip_from = (clip_first[0] > clip_first[1]) ? clip_first[0] : clip_first[1];
      clip_to   = (clip_last[0] < clip_last[1]) ? clip_last[0] : clip_last[1];
      foreach (output_log_note[i]) begin
        int cycle;
        cycle = output_log_cycle[i];
        if (cycle >= lookup_first && cycle <= lookup_last &&
            (output_log_flags[i][FLAG_REJOINED] || output_log_flags[i][FLAG_NORECORD]))
          lookup_count++;
        if (cycle >= clip_from && cycle <= clip_to && !output_log_flags[i][FLAG_MARKER])
          clip_count++;
      end
      lookup_cycles += lookup_last - lookup_first + 1;
      clip_cycles   += clip_to - clip_from + 1;
      $display("stripe %0d: lookup window %0d cycles, clip window %0d cycles",
               stripe, lookup_last - lookup_first + 1, clip_to - clip_from + 1);
    end

    if (lookup_cycles == 0 || clip_cycles == 0) begin
      report_error("workload windows are empty");
      return;
    end
    $display("FIGURE clip_figures_per_clock %0.3f", real'(clip_count) / real'(clip_cycles));
    $display("FIGURE lookups_per_clock %0.3f", real'(lookup_count) / real'(lookup_cycles));
    $display("FIGURE steady_start_ns %0.1f", start_ns);
    $display("FIGURE steady_end_ns %0.1f", end_ns);
  endtask

  task automatic run_workload();
    stripe_plan plan;
    int seed_stripe;
    int steady;
    seed_stripe = 2;
    steady      = 8;
    plan = new(1000, 64, longint'(seed));
    start_up(0);
    measure_latency(plan);

    log_outputs = 1'b1;
    plan_workload(plan, seed_stripe, steady, 96);
    wait_drain("workload");
    log_outputs = 1'b0;
    analyse_workload(seed_stripe + 2, seed_stripe + steady);
    if (model.count[COUNT_NORECORD] != 0 || model.count[COUNT_OVERFLOW] != 0 ||
        model.count[COUNT_ORPHANS] != 0)
      report_error("workload plan left records unmatched");
    $display("%0t workload: %0d figures issued, %0d lookups, %0d carries", $time,
             model.issued_figures, model.lookups, model.carries);
    check_counters("workload");
    $display("FIGURE cycles %0d", out_edges);
  endtask

  // ====================================================================
  // Seams
  // ====================================================================

  task automatic run_seams();
    logic [127:0] continuing;
    logic [127:0] crossing_late;
    logic [127:0] border_carry;
    check_model_arithmetic();
    start_up(0);

    continuing    = make_figure(16'h0A01, 16'd150, 16'd360, 22'd256064, 22'd307328, 16'd3072, -16'sd1229);
    border_carry  = make_figure(16'h0F04, 16'd100, 16'd201, 22'd51200, 22'd60000, 16'd300, -16'sd300);
    crossing_late = upright(16'h1001, 290, 350, pixels(400), pixels(410));

    // before the first marker pair
    send(0, upright(16'h0901, 10, 20, pixels(1), pixels(2)));
    send(1, upright(16'h0902, 150, 160, pixels(1), pixels(2)));

    // stripe 1: records for the seam at scanline 200
    send(0, make_marker(16'd1, 16'd100, 16'd200));
    send(1, make_marker(16'd1, 16'd100, 16'd200));
    send(0, continuing);
    send(0, upright(16'h0A02, 199, 250, pixels(50, 10), pixels(60, 5)));
    send(0, upright(16'h0A03, 199, 250, pixels(70), pixels(75)));
    send(0, upright(16'h0A04, 199, 250, pixels(80, -1), pixels(85)));
    send(0, upright(16'h0A05, 199, 250, pixels(90), pixels(95, 31)));
    send(0, upright(16'h0A06, 199, 250, pixels(91, -1), pixels(96)));
    send(1, upright(16'h0A07, 199, 250, pixels(100, 16), pixels(110, 16)));
    send(1, upright(16'h0A08, 199, 250, pixels(115), pixels(120)));
    send(1, upright(16'h0A09, 199, 250, pixels(-5, -3), pixels(2)));
    send(1, upright(16'h0A0A, 199, 250, -1, pixels(3)));
    send(1, upright(16'h0A0B, 199, 250, -1, pixels(4)));
    send(0, upright(16'h0B00, 199, 250, pixels(130, 3), pixels(140, 9)));
    send(0, upright(16'h0B00, 199, 250, pixels(130, 7), pixels(140, 9)));
    send(0, upright(16'h0D00, 199, 250, pixels(150), pixels(160)));
    for (int i = 0; i < 3; i++)
      send(0, upright(16'h0E00 + 16'(i), 150, 260, pixels(170 + i), pixels(180 + i)));
    send(1, make_figure(16'h0F01, 16'd120, 16'd130, 22'(8 * 100 + 4), -22'sd4, '0, '0));
    send(1, make_figure(16'h0F02, 16'd110, 16'd190, 22'd512000, 22'd600000, 16'hDC00, 16'd700));
    send(1, upright(16'h0F03, 100, 200, pixels(200), pixels(210)));
    send(1, border_carry);
    send(1, upright(16'h0F05, 50, 150, pixels(220), pixels(230)));
    send(1, make_figure(16'h0F0A, 16'd190, 16'd199, 22'd4, 22'd3000, -16'sd1, 16'd1));
    send(0, upright(16'h0F06, 50, 100, pixels(1), pixels(2)));
    send(0, upright(16'h0F07, 200, 210, pixels(1), pixels(2)));
    send(1, upright(16'h0F08, 150, 150, pixels(1), pixels(2)));
    send(1, upright(16'h0F09, 160, 140, pixels(1), pixels(2)));

    // stripe 2: the seam at 200, with one-step errors on both sides of
    // pixel edges, twin records and missing records
    send(0, make_marker(16'd2, 16'd200, 16'd300));
    send(1, make_marker(16'd2, 16'd200, 16'd300));
    send(1, continuing);
    send(0, upright(16'h0A02, 199, 250, pixels(50, 11), pixels(60, 5)));
    send(1, upright(16'h0A03, 199, 250, pixels(70, -1), pixels(75)));
    send(0, upright(16'h0A04, 199, 250, pixels(80), pixels(85)));
    send(1, upright(16'h0A05, 199, 250, pixels(90, 1), pixels(95, 31)));
    send(0, upright(16'h0A06, 199, 250, pixels(91, -2), pixels(96)));
    send(0, upright(16'h0A07, 199, 250, pixels(100, 16), pixels(110, 15)));
    send(1, upright(16'h0A08, 199, 250, pixels(115), pixels(120, -1)));
    send(0, upright(16'h0A09, 199, 250, pixels(-5, -3), pixels(2)));
    send(1, upright(16'h0A0A, 199, 250, pixels(-1), pixels(3)));
    send(0, upright(16'h0A0B, 199, 250, 0, pixels(4)));
    send(0, upright(16'h0B00, 199, 250, pixels(130, 7), pixels(140, 9)));
    send(1, upright(16'h0B00, 199, 250, pixels(130, 3), pixels(140, 9)));
    send(1, upright(16'h0C01, 150, 250, pixels(300), pixels(310)));
    send(0, upright(16'h0D01, 199, 250, pixels(150), pixels(160)));
    send(0, border_carry);
    send(1, crossing_late);
    send(0, make_figure(16'h1002, 16'd250, 16'd330, 22'd700000, 22'd720000, -16'sd2500, 16'd4100));
    send(0, upright(16'h1003, 0, 150, pixels(1), pixels(2)));

    // stripe 3: continuations of stripe 2 records
    send(0, make_marker(16'd3, 16'd300, 16'd400));
    send(1, make_marker(16'd3, 16'd300, 16'd400));
    send(0, continuing);
    send(1, crossing_late);
    send(0, make_figure(16'h1002, 16'd250, 16'd330, 22'd700000, 22'd720000, -16'sd2500, 16'd4100));
    send(1, upright(16'h1101, 350, 450, pixels(500), pixels(510)));

    // stripes 4 and 5: orphans counted at each swap
    send(0, make_marker(16'd4, 16'd400, 16'd500));
    send(1, make_marker(16'd4, 16'd400, 16'd500));
    send(0, make_marker(16'd5, 16'd500, 16'd600));
    send(1, make_marker(16'd5, 16'd500, 16'd600));
    wait_drain("seams");

    // hand counts
    expect_value("hand count DROPPED", model.count[COUNT_DROPPED], 32'd7);
    expect_value("hand count STALE", model.count[COUNT_STALE], 32'd0);
    expect_value("hand count MISMATCH", model.count[COUNT_MISMATCH], 32'd5);
    expect_value("hand count NORECORD", model.count[COUNT_NORECORD], 32'd6);
    expect_value("hand count ORPHANS", model.count[COUNT_ORPHANS], 32'd9);
    expect_value("hand count OVERFLOW", model.count[COUNT_OVERFLOW], 32'd0);
    check_counters("seams");
    for (int k = 0; k < COUNTERS; k++)
      expect_write($sformatf("counter %0d write", k), ADDR_COUNTERS + 12'(4 * k), 32'h0, OKAY);
    check_counters("after counter writes");
  endtask

  // ====================================================================
  // Overflow: one border loaded from one lane
  // ====================================================================

  task automatic run_overflow();
    stripe_plan plan;
    int         records;
    int         looked_up;
    bit [31:0]  norecord_before;
    records   = 1024;
    looked_up = 1000;
    plan = new(0, 100, longint'(seed) + 101);
    plan.unique_slots = 0;
    start_up(0);

    // Every record is carried at two borders, one in each set. The pieces
    // that are never looked up are the first ones, so records that reach
    // the overflow store late are looked up too.
    for (int i = 0; i < records; i++) begin
      int last_lane;
      last_lane = (i >= records - looked_up) ? i % 2 : 2;
      void'(plan.add(1, 3, '{0, 0, last_lane, 0}, '{1, 1, 1, 0}));
    end
    for (int stripe = 1; stripe <= 3; stripe++) begin
      for (int lane = 0; lane < 2; lane++) begin
        pending_t items[$];
        plan.emit(stripe, lane, 1, items);
        send_queue_of(lane, items);
      end
    end
    wait_drain("overflow");
    $display("%0t %0d records from lane 0: %0d stored, %0d overflowed", $time, records,
             model.records_stored, model.count[COUNT_OVERFLOW]);
    if (model.count[COUNT_OVERFLOW] == 0)
      report_error("overflow run stored every record, so the overflow path went unused");
    check_counters("overflow");

    // Twelve records with one crossing fill the four ways and the eight
    // overflow entries of each set, from both lanes. Lane 1 starts alone
    // and lane 0 joins it later, so both lanes take overflow entries both
    // alone and side by side. The slots fit exactly, so every record is
    // stored whichever order the lanes take them in.
    norecord_before = model.count[COUNT_NORECORD];
    send_marker_pair(plan, 4, 16'd4);
    for (int i = 0; i < 5; i++)
      send(0, upright(16'h4100 + 16'(i), 410, 420, pixels(20), pixels(30)), 64);
    for (int i = 0; i < 4; i++)
      send(0, twin_figure(16'h4000 + 16'(i), 450, 600), 65);
    for (int i = 0; i < 8; i++)
      send(1, twin_figure(16'h4010 + 16'(i), 450, 600), 65);

    send_marker_pair(plan, 5, 16'd5);
    for (int i = 0; i < 8; i++)
      send(0, twin_figure(16'h4010 + 16'(i), 450, 600), 80);
    for (int i = 0; i < 4; i++)
      send(1, twin_figure(16'h4000 + 16'(i), 450, 600), 80);
    for (int i = 0; i < 4; i++)
      send(0, twin_figure(16'h4020 + 16'(i), 550, 700), 81);
    for (int i = 0; i < 8; i++)
      send(1, twin_figure(16'h4030 + 16'(i), 550, 700), 81);

    send_marker_pair(plan, 6, 16'd6);
    for (int i = 0; i < 8; i++)
      send(0, twin_figure(16'h4030 + 16'(i), 550, 700), 96);
    for (int i = 0; i < 4; i++)
      send(1, twin_figure(16'h4020 + 16'(i), 550, 700), 96);
    send_marker_pair(plan, 7, 16'd7);
    wait_drain("overflow from both lanes");
    if (model.count[COUNT_NORECORD] != norecord_before)
      report_error("a record of the full slots went missing between two stripes");
    check_counters("overflow from both lanes");
  endtask

  // Upright figures that start at y_top, span one border and share one
  // crossing pair, so every record lands on the same row of every way.
  function logic [127:0] twin_figure(logic [15:0] tag, int y_top, int left);
    return upright(tag, y_top, y_top + 100, pixels(left), pixels(left + 40));
  endfunction

  // ====================================================================
  // Stripe markers
  // ====================================================================

  task automatic send_stripe_items(stripe_plan plan, int stripe);
    for (int lane = 0; lane < 2; lane++) begin
      pending_t items[$];
      plan.emit(stripe, lane, 0, items);
      send_queue_of(lane, items);
    end
  endtask

  task automatic send_marker_pair(stripe_plan plan, int stripe, logic [15:0] number);
    send(0, make_marker(number, 16'(plan.field_of(stripe)), 16'(plan.border_of(stripe))));
    send(1, make_marker(number, 16'(plan.field_of(stripe)), 16'(plan.border_of(stripe))));
  endtask

  task automatic run_markers();
    stripe_plan plan;
    plan = new(0, 50, longint'(seed) + 202);
    start_up(0);
    for (int stripe = 1; stripe <= 11; stripe++)
      void'(plan.add_mixed(stripe, 14, 40, 10));

    // lane 1 runs late by a hundred cycles and more
    lane_pause[1] = 1'b1;
    for (int stripe = 1; stripe <= 3; stripe++) begin
      send_marker_pair(plan, stripe, 16'(stripe));
      send_stripe_items(plan, stripe);
    end
    wait_core(150);
    lane_pause[1] = 1'b0;

    // stale markers on lane 1, one then two in a row, and on lane 0
    send(1, make_marker(16'd3, 16'(plan.field_of(3)), 16'(plan.border_of(3))));
    send_marker_pair(plan, 4, 16'd4);
    send_stripe_items(plan, 4);
    send(0, make_marker(16'd4, 16'(plan.field_of(4)), 16'(plan.border_of(4))));
    send_marker_pair(plan, 5, 16'd5);
    send_stripe_items(plan, 5);
    send(1, make_marker(16'd4, 16'(plan.field_of(4)), 16'(plan.border_of(4))));
    send(1, make_marker(16'd5, 16'(plan.field_of(5)), 16'(plan.border_of(5))));

    // lane 1 marker with its own borders, lane 0 marker with stray bits
    send(0, make_marker(16'd6, 16'(plan.field_of(6)), 16'(plan.border_of(6)), 3'b111, 76'hA_5A5A_5A5A_5A5A_5A5A_5));
    send(1, make_marker(16'd6, 16'(plan.field_of(6) + 3), 16'(plan.border_of(6) + 7)));
    send_stripe_items(plan, 6);

    // stripe numbers across the wrap, with a lone marker on lane 0
    send_marker_pair(plan, 7, 16'hFFFE);
    send_stripe_items(plan, 7);
    send(0, make_marker(16'hFFFF, 16'(plan.field_of(8)), 16'(plan.border_of(8))));
    send_marker_pair(plan, 8, 16'h0000);
    send_stripe_items(plan, 8);
    send_marker_pair(plan, 9, 16'h0001);
    send_stripe_items(plan, 9);
    send_marker_pair(plan, 10, 16'h0002);
    wait_drain("markers");
    expect_value("model STALE", model.count[COUNT_STALE], 32'd5);
    check_counters("markers");

    // core reset after lane 0 has sent its marker and before lane 1 has
    lane_pause[1] = 1'b1;
    send(0, make_marker(16'd10, 16'(plan.field_of(10)), 16'(plan.border_of(10))));
    wait_core(40);
    begin
      pending_t items[$];
      restart_queue[1].push_back('{make_marker(16'd10, 16'(plan.field_of(10)), 16'(plan.border_of(10))), 160});
      for (int lane = 0; lane < 2; lane++) begin
        plan.emit(10, lane, 0, items);
        foreach (items[i])
          restart_queue[lane].push_back(items[i]);
        items.delete();
      end
      for (int stripe = 11; stripe <= 12; stripe++) begin
        for (int lane = 0; lane < 2; lane++) begin
          plan.emit(stripe, lane, 1, items);
          foreach (items[i])
            restart_queue[lane].push_back(items[i]);
          items.delete();
        end
      end
    end
    reset_pulse(0, 0, 1);
    wait_drain("markers after reset");
    expect_value("model STALE after reset", model.count[COUNT_STALE], 32'd1);
    check_counters("markers after reset");
  endtask

  // ====================================================================
  // Back-pressure
  // ====================================================================

  task automatic run_backpressure();
    stripe_plan plan;
    int cycles;
    plan = new(0, 60, longint'(seed) + 303);
    start_up(0);
    for (int stripe = 1; stripe <= 5; stripe++)
      void'(plan.add_mixed(stripe, 40, 40, 5));
    out_ready_percent = '{50, 70};
    in_valid_percent  = '{80, 90};
    for (int stripe = 1; stripe <= 6; stripe++) begin
      for (int lane = 0; lane < 2; lane++) begin
        pending_t items[$];
        plan.emit(stripe, lane, 1, items);
        send_queue_of(lane, items);
      end
    end
    wait_drain("back-pressure");
    check_counters("back-pressure");

    // lane 0 output held: queue, credits and then the input buffer fill
    out_ready_percent = '{100, 100};
    in_valid_percent  = '{100, 100};
    out_stall[0]      = 1'b1;
    for (int i = 0; i < 240; i++)
      void'(plan.add(6, 6, '{0, 0, 0, 0}, '{1, 0, 0, 0}));
    for (int i = 0; i < 20; i++)
      void'(plan.add(6, 6, '{1, 0, 0, 0}, '{1, 0, 0, 0}));
    send_stripe_items(plan, 6);
    send_marker_pair(plan, 7, 16'd7);
    cycles = 0;
    while (trap_in0_ready) begin
      wait_core(1);
      if (++cycles > 2000) begin
        report_error("input ready of lane 0 never fell under output back-pressure");
        break;
      end
    end
    $display("%0t lane 0 input ready fell after %0d cycles of output stall", $time, cycles);
    wait_core(200);
    if (trap_out0_valid !== 1'b1)
      report_error("lane 0 output not valid while stalled with figures queued");
    out_stall[0] = 1'b0;
    wait_drain("back-pressure stall");
    check_counters("back-pressure stall");
  endtask

  // ====================================================================
  // AXI4-Lite
  // ====================================================================

  task automatic drop_traffic(int per_lane, int note);
    for (int i = 0; i < per_lane; i++) begin
      send(0, upright(16'h2000 + 16'(i), 0, 1, pixels(1), pixels(2)), note);
      send(1, upright(16'h3000 + 16'(i), 0, 1, pixels(1), pixels(2)), note);
    end
  endtask

  task automatic run_axi();
    stripe_plan  plan;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0]  resp;
    logic [1:0]  read_resp;
    int          write_edge;
    int          read_edge;
    int          read_delay;
    plan = new(0, 80, longint'(seed) + 404);
    start_up(0);

    // identity, status and address decoding
    expect_read("ID", ADDR_ID, ID_VALUE);
    expect_read("ID at byte offset 3", 12'h003, ID_VALUE);
    expect_read("STATUS", ADDR_STATUS, 32'h0000_0001);
    expect_read("PLL_CONFIG", ADDR_PLL, PLL_RESET);
    expect_read("COUNTER_CLEAR", ADDR_CLEAR, 32'h0);
    expect_read("unmapped 0x00C", 12'h00C, 32'h0, SLVERR);
    expect_read("unmapped 0x028", 12'h028, 32'h0, SLVERR);
    expect_read("unmapped 0x034", 12'h034, 32'h0, SLVERR);
    expect_read("unmapped 0xFFC", 12'hFFC, 32'h0, SLVERR);
    expect_write("unmapped write", 12'h100, 32'hFFFF_FFFF, SLVERR);

    // PLL configuration is refused in functional mode
    expect_write("PLL_CONFIG in functional mode", ADDR_PLL, 32'h0001_0004, SLVERR);
    expect_read("PLL_CONFIG unchanged", ADDR_PLL, PLL_RESET);
    axi_access(1, ADDR_PLL, 32'h0001_0002, 4'hF, 1, ADDR_PLL, resp, read_data, read_resp, write_edge, read_edge);
    expect_value("PLL_CONFIG write with a read", 32'(resp), 32'(SLVERR));
    expect_value("PLL_CONFIG read with a write", read_data, PLL_RESET);

    // traffic for the counters
    for (int stripe = 1; stripe <= 4; stripe++)
      void'(plan.add_mixed(stripe, 30, 40, 15));
    for (int stripe = 1; stripe <= 5; stripe++) begin
      for (int lane = 0; lane < 2; lane++) begin
        pending_t items[$];
        plan.emit(stripe, lane, 1, items);
        send_queue_of(lane, items);
      end
    end
    wait_drain("AXI traffic");
    check_counters("AXI traffic");

    // writes to read-only registers are accepted and change nothing
    expect_write("ID write", ADDR_ID, 32'h0, OKAY);
    expect_read("ID after a write", ADDR_ID, ID_VALUE);
    for (int k = 0; k < COUNTERS; k++)
      expect_write($sformatf("counter %0d write", k), ADDR_COUNTERS + 12'(4 * k), 32'hFFFF_FFFF, OKAY);
    check_counters("after counter writes");

    // a write with a partial strobe changes nothing
    expect_write("COUNTER_CLEAR with strobe 0111", ADDR_CLEAR, 32'h3F, SLVERR, 4'b0111);
    check_counters("after partial strobe");

    // a read of DROPPED in the cycle its clear is written
    axi_access(1, ADDR_CLEAR, 32'h1, 4'hF, 1, ADDR_COUNTERS, resp, read_data, read_resp, write_edge, read_edge);
    expect_value("COUNTER_CLEAR response", 32'(resp), 32'(OKAY));
    if (write_edge == read_edge)
      expect_value("DROPPED read with its clear", read_data, model.count[COUNT_DROPPED]);
    else
      $display("%0t note: read and clear accepted at different edges (%0d, %0d)", $time, read_edge, write_edge);
    model.clear_counters(6'b000001);
    check_counters("after DROPPED clear");

    // a few counters cleared together
    expect_write("COUNTER_CLEAR of three", ADDR_CLEAR, 32'b101010, OKAY);
    model.clear_counters(6'b101010);
    check_counters("after three clears");
    expect_write("COUNTER_CLEAR of all", ADDR_CLEAR, 32'hFFFF_FFFF, OKAY);
    model.clear_counters(6'b111111);
    check_counters("after clearing all");

    // the read delay that puts a read on the edge performing a write
    read_delay = -1;
    for (int delay = 0; delay < 3 && read_delay < 0; delay++) begin
      write_beside_read(ADDR_ID, 32'h0, ADDR_ID, delay, resp, read_data, write_edge, read_edge);
      expect_value("ID write beside a read response", 32'(resp), 32'(OKAY));
      if (read_edge == write_edge)
        read_delay = delay;
    end
    if (read_delay < 0)
      report_error("no read lands on the edge that performs a write");

    // DROPPED cleared while figures are dropped. Transfers on control
    // edges put the drops on the core edges between them, so no drop is
    // counted at the edge of the read and the first clear edge takes two.
    // The read then holds every drop that the clear removes.
    ctrl_edge_input = 1'b1;
    drop_traffic(150, 999);
    wait_core(100);
    write_beside_read(ADDR_CLEAR, 32'h1, ADDR_COUNTERS, read_delay, resp, read_data, write_edge, read_edge);
    expect_value("COUNTER_CLEAR while counting response", 32'(resp), 32'(OKAY));
    if (read_edge != write_edge)
      report_error($sformatf("DROPPED read at edge %0d, clear performed at edge %0d", read_edge, write_edge));
    if (front_end_idle())
      report_error("drop traffic ended before the clear");
    wait_drain("clear while counting");
    ctrl_edge_input = 1'b0;
    lane_pause      = 2'b00;
    axi_read(ADDR_COUNTERS, data, resp);
    $display("%0t DROPPED after a clear while counting: %0d (%0d before the clear edge, %0d dropped)",
             $time, data, read_data, model.count[COUNT_DROPPED]);
    expect_value("DROPPED after a clear while counting", data, model.count[COUNT_DROPPED] - read_data);
    model.count[COUNT_DROPPED] = data;

    // lock-lost clear request and the busy bit
    expect_write("STATUS clear request", ADDR_STATUS, 32'h2, OKAY);
    read_status(data);
    if (!data[3])
      $display("%0t note: request already finished before STATUS was read", $time);
    wait_not_busy("STATUS clear request");
    expect_read("STATUS after request", ADDR_STATUS, 32'h0000_0001);
    check_counters("AXI end");
  endtask

  // ====================================================================
  // PLL bypass
  // ====================================================================

  task automatic write_pll(logic [31:0] value);
    wait_not_busy("before PLL_CONFIG write");
    expect_write($sformatf("PLL_CONFIG %h", value), ADDR_PLL, value, OKAY);
    wait_not_busy("after PLL_CONFIG write");
    expect_read("PLL_CONFIG read back", ADDR_PLL, value);
  endtask

  task automatic run_bypass();
    stripe_plan  plan;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0]  resp;
    logic [1:0]  read_resp;
    int          write_edge;
    int          read_edge;
    plan = new(0, 80, longint'(seed) + 505);
    start_up(1);

    read_status(data);
    expect_value("STATUS bypass bit", 32'(data[2]), 32'd1);
    wait_ref(40);

    // accepted writes, the busy bit and refused values
    expect_write("PLL_CONFIG fb_div 4", ADDR_PLL, 32'h0001_0004, OKAY);
    read_status(data);
    expect_value("STATUS busy after a PLL_CONFIG write", 32'(data[3]), 32'd1);
    expect_write("PLL_CONFIG while busy", ADDR_PLL, 32'h0001_0006, SLVERR);
    wait_not_busy("fb_div 4");
    expect_read("PLL_CONFIG after fb_div 4", ADDR_PLL, 32'h0001_0004);
    expect_write("PLL_CONFIG fb_div 9", ADDR_PLL, 32'h0001_0009, SLVERR);
    expect_write("PLL_CONFIG fb_div 0", ADDR_PLL, 32'h0001_0000, SLVERR);
    expect_write("PLL_CONFIG fb_div 63", ADDR_PLL, 32'h0001_003F, SLVERR);
    expect_read("PLL_CONFIG after refused writes", ADDR_PLL, 32'h0001_0004);

    // relock after the change sets lock lost, and a write clears it
    wait_ref(40);
    read_status(data);
    expect_value("STATUS after fb_div change", data & 32'h3, 32'h3);
    expect_write("STATUS clear lock lost", ADDR_STATUS, 32'h2, OKAY);
    wait_not_busy("lock lost clear");
    expect_read("STATUS after clear", ADDR_STATUS, 32'h0000_0005);

    // a read and a write of PLL_CONFIG in one cycle
    axi_access(1, ADDR_PLL, 32'h0001_0208, 4'hF, 1, ADDR_PLL, resp, read_data, read_resp, write_edge, read_edge);
    expect_value("PLL_CONFIG write with a read", 32'(resp), 32'(OKAY));
    if (write_edge == read_edge)
      expect_value("PLL_CONFIG read with a write", read_data, 32'h0001_0004);
    else
      $display("%0t note: read and write accepted at different edges (%0d, %0d)", $time, read_edge, write_edge);
    wait_not_busy("bw_sel 2");
    expect_read("PLL_CONFIG after bw_sel 2", ADDR_PLL, 32'h0001_0208);

    // disabled PLL drops lock
    write_pll(32'h0000_0008);
    wait_ref(4);
    read_status(data);
    expect_value("STATUS lock with the PLL disabled", 32'(data[0]), 32'd0);
    write_pll(PLL_RESET);

    // traffic on the reference clock
    for (int stripe = 1; stripe <= 2; stripe++)
      void'(plan.add_mixed(stripe, 20, 40, 10));
    for (int stripe = 1; stripe <= 3; stripe++) begin
      for (int lane = 0; lane < 2; lane++) begin
        pending_t items[$];
        plan.emit(stripe, lane, 1, items);
        send_queue_of(lane, items);
      end
    end
    wait_drain("bypass traffic");
    check_counters("bypass traffic");

    // control reset returns the configuration to its reset value
    write_pll(32'h0001_0005);
    reset_pulse(0, 1, 0);
    expect_read("PLL_CONFIG after control reset", ADDR_PLL, PLL_RESET);

    // resets in each cycle of a PLL request
    for (int step = 0; step < 24; step++) begin
      logic [31:0] value;
      bit reset_ref;
      bit reset_ctrl;
      value      = 32'h0001_0000 | 32'(step % 7 + 2);
      reset_ref  = (step % 3) != 1;
      reset_ctrl = (step % 3) != 0;
      wait_not_busy("before request with reset");
      expect_write("PLL_CONFIG before a reset", ADDR_PLL, value, OKAY);
      wait_ref(step);
      reset_pulse(reset_ref, reset_ctrl, 0);
      wait_ref(30);
      wait_not_busy($sformatf("request with a reset at step %0d", step));
      expect_read($sformatf("PLL_CONFIG after a reset at step %0d", step), ADDR_PLL,
                  reset_ctrl ? PLL_RESET : value);
      write_pll(32'h0001_0003);
    end
    check_counters("bypass end");

    // functional traffic on the last setting, fb_div 3
    wait_lock("fb_div 3");
    clear_lock_lost("fb_div 3");
    switch_mode("functional at fb_div 3", 0, plan, 4, 20, 3);
    expect_read("PLL_CONFIG after leaving bypass", ADDR_PLL, PLL_RESET);

    // new setting written in bypass
    switch_mode("bypass from fb_div 3", 1, plan, 8, 10, 1);
    expect_read("PLL_CONFIG after entering bypass", ADDR_PLL, PLL_RESET);
    write_pll(32'h0001_0206);
    wait_lock("fb_div 6, bw_sel 2");
    expect_read("STATUS after the relock", ADDR_STATUS, 32'h0000_0007);
    clear_lock_lost("fb_div 6, bw_sel 2");

    // functional traffic on the new setting
    switch_mode("functional at fb_div 6", 0, plan, 12, 20, 6);
    expect_read("PLL_CONFIG after leaving bypass again", ADDR_PLL, PLL_RESET);
    expect_write("PLL_CONFIG in functional mode", ADDR_PLL, 32'h0001_0004, SLVERR);

    // PLL_CONFIG reads its reset value after the control reset, and the
    // setting that the PLL kept is written again in bypass. An equal
    // setting starts no relock. Lock lost therefore stays clear only if
    // fb_div and bw_sel both survived.
    switch_mode("bypass from fb_div 6", 1, plan, 16, 10, 1);
    write_pll(32'h0001_0206);
    wait_ref(2 * LOCK_REF_CYCLES);
    expect_read("STATUS after the kept setting written again", ADDR_STATUS, 32'h0000_0005);
    check_counters("bypass setting change end");
  endtask

  // ====================================================================
  // PLL setting change through bypass
  // ====================================================================

  localparam int RATE_REF_CYCLES    = 16;
  localparam int FIRST_OUTPUT_LIMIT = 200;

  // The control reset ends eight core edges after the core-side copy of
  // ctrl_rst_n rises, about six control edges after the release.
  localparam int FIRST_READ_EDGES   = 8;

  task automatic wait_lock(string what);
    logic [31:0] status;
    for (int poll = 0; poll < 100; poll++) begin
      read_status(status);
      if (status[0])
        return;
    end
    report_error({what, ": STATUS lock never rose"});
  endtask

  task automatic clear_lock_lost(string what);
    expect_write({what, ": lock lost clear"}, ADDR_STATUS, 32'h2, OKAY);
    wait_not_busy({what, ": lock lost clear"});
    expect_read({what, ": STATUS after the clear"}, ADDR_STATUS, {29'h0, pll_bypass, 2'b01});
  endtask

  // The core and control resets are held for the minimum length on the
  // old clock, and again on the new one after the pin has changed. The
  // stripes are queued only after the change. In bypass the internal core
  // reset acts a few reference cycles after the pin, and a figure taken
  // in that time would be lost without the model knowing.
  task automatic change_mode(bit bypass, stripe_plan plan, int first_stripe, int last_stripe);
    fork
      reset_pulse(0, 1, 1, 2 * RESET_REF_CYCLES);
      begin
        wait (!core_rst_n);
        wait_ref(RESET_REF_CYCLES);
        #(ref_period / 4.0);
        pll_bypass = bypass;
        send_stripes(plan, first_stripe, last_stripe);
      end
    join
  endtask

  // A marker pair and a STATUS read wait at the ports through the
  // release, so each goes in the first cycle that its port accepts it.
  task automatic first_transfers(string what, logic [31:0] status);
    int unsigned axi_from;
    int          accepted_from  [2];
    int          delivered_from [2];
    int          flushed_from;
    axi_from       = axi_edges;
    accepted_from  = accepted;
    delivered_from = delivered;
    flushed_from   = flushed_outputs;
    fork
      begin
        logic [31:0] data;
        logic [1:0]  resp;
        logic [1:0]  write_resp;
        int          write_edge;
        int          read_edge;
        axi_access(0, '0, '0, '0, 1, ADDR_STATUS, write_resp, data, resp, write_edge, read_edge);
        expect_value({what, ": first STATUS read response"}, 32'(resp), 32'(OKAY));
        expect_value({what, ": first STATUS read"}, data, status);
        $display("%0t %s: first read accepted at control edge %0d after the release",
                 $time, what, read_edge - int'(axi_from));
        if (read_edge - int'(axi_from) > FIRST_READ_EDGES)
          report_error($sformatf("%s: first read accepted %0d control edges after the release",
                                 what, read_edge - int'(axi_from)));
      end
      begin
        realtime input_time  [2];
        realtime output_time [2];
        int      cycles;
        input_time  = '{0.0, 0.0};
        output_time = '{0.0, 0.0};
        cycles      = 0;
        while (output_time[0] == 0.0 || output_time[1] == 0.0) begin
          @(posedge trap_out_clk);
          #(2.0 * DRIVE_DELAY);
          for (int lane = 0; lane < 2; lane++) begin
            if (input_time[lane] == 0.0 && accepted[lane] != accepted_from[lane])
              input_time[lane] = last_accept_edge[lane];
            if (output_time[lane] == 0.0 && delivered[lane] != delivered_from[lane])
              output_time[lane] = last_output_time[lane];
          end
          if (++cycles > FIRST_OUTPUT_LIMIT)
            break;
        end
        for (int lane = 0; lane < 2; lane++) begin
          int latency;
          if (output_time[lane] == 0.0) begin
            report_error($sformatf("%s: lane %0d gave no output within %0d core cycles of the release",
                                   what, lane, FIRST_OUTPUT_LIMIT));
            continue;
          end
          latency = $rtoi((output_time[lane] - input_time[lane]) / core_period + 0.5);
          $display("%0t %s: lane %0d first output %0d cycles after its input",
                   $time, what, lane, latency);
          if (latency != PORT_LATENCY)
            report_error($sformatf("%s: lane %0d first output %0d cycles after its input, expected %0d",
                                   what, lane, latency, PORT_LATENCY));
        end
        if (flushed_outputs != flushed_from)
          report_error({what, ": output dropped after the release"});
      end
    join
  endtask

  // fb_div core edges in every reference cycle
  task automatic check_core_rate(string what, int multiple);
    int unsigned from;
    int          edges;
    wait_ref(1);
    from = in_edges;
    wait_ref(RATE_REF_CYCLES);
    edges = int'(in_edges - from);
    $display("%0t %s: %0d core edges in %0d reference cycles, core period %0.3f ns",
             $time, what, edges, RATE_REF_CYCLES, core_period);
    if (edges < RATE_REF_CYCLES * multiple - 1 || edges > RATE_REF_CYCLES * multiple + 1)
      report_error($sformatf("%s: %0d core edges in %0d reference cycles, expected %0d",
                             what, edges, RATE_REF_CYCLES, RATE_REF_CYCLES * multiple));
  endtask

  // Traffic of two stripes waits through the change and drains after it
  task automatic switch_mode(string what, bit bypass, stripe_plan plan, int first_stripe,
                             int count, int multiple);
    for (int stripe = first_stripe; stripe <= first_stripe + 1; stripe++)
      void'(plan.add_mixed(stripe, count, 40, 10));
    wait_drain({what, ": before the change"});
    change_mode(bypass, plan, first_stripe, first_stripe + 3);
    first_transfers(what, {29'h0, bypass, 2'b01});
    check_core_rate(what, multiple);
    wait_drain(what);
    check_counters(what);
  endtask

  // ====================================================================
  // Lock loss
  // ====================================================================

  task automatic run_lock_loss();
    stripe_plan  plan;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [1:0]  resp;
    logic [1:0]  read_resp;
    int          write_edge;
    int          read_edge;
    realtime     unlock_ns;
    int          unlock_cycles;
    if (!$value$plusargs("pll_unlock_ns=%f", unlock_ns)) begin
      report_error("lock loss run needs +pll_unlock_ns");
      return;
    end
    if (!$value$plusargs("pll_unlock_cycles=%d", unlock_cycles))
      unlock_cycles = 16;
    plan = new(0, 60, longint'(seed) + 606);
    start_up(0);
    expect_read("STATUS before lock loss", ADDR_STATUS, 32'h0000_0001);

    for (int stripe = 1; stripe <= 10; stripe++)
      void'(plan.add_mixed(stripe, 50, 40, 5));
    in_valid_percent = '{40, 40};
    for (int stripe = 1; stripe <= 11; stripe++) begin
      for (int lane = 0; lane < 2; lane++) begin
        pending_t items[$];
        plan.emit(stripe, lane, 1, items);
        send_queue_of(lane, items);
      end
    end

    // the block keeps running through the loss: no reset, no lost figure
    in_ready_required = 2'b11;
    while ($realtime < unlock_ns + real'(unlock_cycles + 24) * ref_period)
      wait_ref(1);
    if (front_end_idle())
      report_error("lock loss came after the traffic had ended");
    read_status(data);
    expect_value("STATUS after lock loss", data & 32'h3, 32'h3);
    axi_access(1, ADDR_STATUS, 32'h2, 4'hF, 1, ADDR_STATUS, resp, read_data, read_resp, write_edge, read_edge);
    expect_value("STATUS clear response", 32'(resp), 32'(OKAY));
    if (write_edge == read_edge)
      expect_value("STATUS read with its clear", read_data & 32'h3, 32'h3);
    wait_not_busy("lock lost clear");
    expect_read("STATUS after clear", ADDR_STATUS, 32'h0000_0001);
    wait_drain("lock loss traffic");
    in_ready_required = 2'b00;
    check_counters("lock loss");
  endtask

  // ====================================================================
  // Resets
  // ====================================================================

  task automatic load_restart(stripe_plan plan, int first_stripe, int last_stripe);
    for (int stripe = first_stripe; stripe <= last_stripe; stripe++) begin
      for (int lane = 0; lane < 2; lane++) begin
        pending_t items[$];
        plan.emit(stripe, lane, 1, items);
        foreach (items[i])
          restart_queue[lane].push_back(items[i]);
      end
    end
  endtask

  task automatic send_stripes(stripe_plan plan, int first_stripe, int last_stripe);
    for (int stripe = first_stripe; stripe <= last_stripe; stripe++) begin
      for (int lane = 0; lane < 2; lane++) begin
        pending_t items[$];
        plan.emit(stripe, lane, 1, items);
        send_queue_of(lane, items);
      end
    end
  endtask

  // An AXI read that waits through a reset and goes in the first cycle
  // that the port accepts it.
  task automatic read_through_reset(bit reset_ref, bit reset_ctrl, bit reset_core);
    fork
      reset_pulse(reset_ref, reset_ctrl, reset_core);
      begin
        wait_ref(2);
        expect_read("ID across a reset", ADDR_ID, ID_VALUE);
      end
    join
  endtask

  // A read accepted with rready low, so its response waits and arready
  // stays low.
  task automatic read_left_waiting(logic [11:0] address);
    bit accepted;
    int guard;
    guard = 0;
    axi_edge();
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    axi_rready  = 1'b0;
    do begin
      accepted = axi_arready;
      axi_edge();
      guard++;
    end while (!accepted && guard < AXI_GUARD);
    axi_arvalid = 1'b0;
    axi_edge();
    if (axi_rvalid !== 1'b1 || axi_arready !== 1'b0)
      report_error($sformatf("read left waiting: rvalid %b, arready %b", axi_rvalid, axi_arready));
  endtask

  task automatic run_resets_alone();
    stripe_plan  plan;
    logic [31:0] data;
    logic [1:0]  resp;
    plan = new(0, 60, longint'(seed) + 707);
    start_up(0);
    for (int stripe = 1; stripe <= 13; stripe++)
      void'(plan.add_mixed(stripe, 40, 40, 5));
    in_valid_percent = '{30, 30};

    // core reset mid-traffic; counters read as zero while it is held
    send_stripes(plan, 1, 4);
    wait_core(150);
    load_restart(plan, 5, 7);
    fork
      reset_pulse(0, 0, 1);
      begin
        wait_ref(3);
        axi_read(ADDR_COUNTERS, data, resp);
        expect_value("DROPPED during core reset", data, 32'h0);
      end
    join
    wait_drain("after core reset");
    check_counters("after core reset");

    // control reset mid-traffic, with a read waiting through it
    send_stripes(plan, 8, 9);
    wait_core(100);
    read_through_reset(0, 1, 0);
    expect_read("PLL_CONFIG after control reset", ADDR_PLL, PLL_RESET);
    wait_drain("after control reset");
    check_counters("after control reset");

    // control reset with a read response waiting
    read_left_waiting(ADDR_ID);
    reset_pulse(0, 1, 0);
    if (axi_rvalid !== 1'b0)
      report_error("read response still valid after a control reset");
    expect_read("ID after a control reset with a response waiting", ADDR_ID, ID_VALUE);

    // reference reset mid-traffic: the PLL clock stops, core and control
    // stay in reset until the next lock, and a read waits through it all
    send_stripes(plan, 10, 11);
    wait_core(100);
    load_restart(plan, 12, 13);
    fork
      reset_pulse(1, 0, 0);
      begin
        wait (!ref_rst_n);
        wait (core_stopped || ref_rst_n);
        expect_read("ID across a reference reset", ADDR_ID, ID_VALUE);
      end
    join
    expect_read("STATUS after reference reset", ADDR_STATUS, 32'h0000_0001);
    expect_read("PLL_CONFIG after reference reset", ADDR_PLL, PLL_RESET);
    wait_drain("after reference reset");
    check_counters("after reference reset");
  endtask

  task automatic run_resets_together();
    stripe_plan plan;
    plan = new(0, 60, longint'(seed) + 808);
    start_up(0);
    for (int stripe = 1; stripe <= 8; stripe++)
      void'(plan.add_mixed(stripe, 40, 40, 5));
    send_stripes(plan, 1, 3);
    wait_core(150);
    load_restart(plan, 4, 6);
    read_through_reset(1, 1, 1);
    wait_drain("after all resets");
    expect_read("PLL_CONFIG after all resets", ADDR_PLL, PLL_RESET);
    check_counters("after all resets");

    // again with the core and control resets only
    send_stripes(plan, 7, 7);
    wait_core(60);
    load_restart(plan, 8, 8);
    read_through_reset(0, 1, 1);
    wait_drain("after core and control resets");
    check_counters("after core and control resets");
  endtask

  task automatic run_random_start();
    stripe_plan plan;
    plan = new(0, 60, longint'(seed) + 909);
    start_up(0);
    expect_read("ID", ADDR_ID, ID_VALUE);
    expect_read("STATUS", ADDR_STATUS, 32'h0000_0001);
    expect_read("PLL_CONFIG", ADDR_PLL, PLL_RESET);
    check_counters("from a random start");
    for (int stripe = 1; stripe <= 3; stripe++)
      void'(plan.add_mixed(stripe, 30, 40, 10));
    send_stripes(plan, 1, 4);
    wait_drain("random start traffic");
    check_counters("random start traffic");
  endtask

  // ====================================================================
  // Scan capture
  // ====================================================================

  // scan_mode changes only while all three resets are asserted
  task automatic scan_start_up();
    pll_bypass = 1'b1;
    core_flush = 1'b1;
    ref_rst_n  = 1'b0;
    ctrl_rst_n = 1'b0;
    core_rst_n = 1'b0;
    @(posedge scan_clk);
    #1.0;
    scan_mode = 1'b1;
    repeat (RESET_SCAN_CYCLES) @(posedge scan_clk);
    #1.0;
    ref_rst_n  = 1'b1;
    ctrl_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_flush = 1'b0;
    wait_ready("scan start-up");
    wait_core(4);
    $display("%0t ready in scan capture, core period %0.3f ns", $time, core_period);
  endtask

  // A lock-lost clear request is written while the reference side is held
  // in reset, and the reset is released early or late in one scan_clk
  // cycle. STATUS is then polled from a fixed edge, starting offset edges
  // later. Each entry holds the poll's edge and its busy bit.
  task automatic busy_after_release(bit late, int offset, output int trace[$]);
    int unsigned base;
    logic [31:0] data;
    logic [1:0]  resp;
    logic [1:0]  read_resp;
    int          write_edge;
    int          read_edge;
    wait_not_busy("before a reference reset in scan capture");
    @(posedge scan_clk);
    #1.0;
    ref_rst_n = 1'b0;
    repeat (RESET_SCAN_CYCLES) @(posedge scan_clk);
    expect_write("STATUS clear request in a reference reset", ADDR_STATUS, 32'h2, OKAY);
    @(posedge scan_clk);
    #(late ? 7.0 : 2.0);
    ref_rst_n = 1'b1;
    @(posedge scan_clk);
    #(DRIVE_DELAY);
    base = axi_edges;
    repeat (offset)
      axi_edge();
    trace.delete();
    for (int poll = 0; poll < 16; poll++) begin
      axi_access(0, '0, '0, '0, 1, ADDR_STATUS, resp, data, read_resp, write_edge, read_edge);
      expect_value("STATUS response in scan capture", 32'(read_resp), 32'(OKAY));
      trace.push_back(2 * (read_edge - int'(base)) + int'(data[3]));
    end
  endtask

  task automatic run_scan_capture();
    stripe_plan plan;
    int         early [$];
    int         late  [$];
    plan = new(0, 60, longint'(seed) + 1010);
    scan_start_up();
    expect_read("ID in scan capture", ADDR_ID, ID_VALUE);
    expect_read("PLL_CONFIG in scan capture", ADDR_PLL, PLL_RESET);

    // Every register samples on the rising edge of scan_clk, so a release
    // anywhere in one scan_clk cycle must give the same handshake.
    for (int offset = 0; offset < 3; offset++) begin
      busy_after_release(1'b0, offset, early);
      busy_after_release(1'b1, offset, late);
      if (early[0] % 2 != 1 || early[$] % 2 != 0)
        report_error($sformatf("busy in scan capture not seen to rise and fall (offset %0d)", offset));
      if (early != late)
        report_error($sformatf("busy in scan capture depends on the reset release within a scan_clk cycle (offset %0d): early %p, late %p",
                               offset, early, late));
    end
    wait_not_busy("after the reference resets");

    // traffic on the scan clock
    for (int stripe = 1; stripe <= 2; stripe++)
      void'(plan.add_mixed(stripe, 20, 40, 10));
    send_stripes(plan, 1, 3);
    wait_drain("scan capture traffic");
    check_counters("scan capture");
  endtask

  // ====================================================================
  // Run selection
  // ====================================================================

  initial begin
    #0;
    $display("test %s, seed %0d, reference period %0.3f ns", test_name, seed, ref_period);
    case (test_name)
      "workload":        run_workload();
      "seams":           run_seams();
      "overflow":        run_overflow();
      "markers":         run_markers();
      "backpressure":    run_backpressure();
      "axi":             run_axi();
      "bypass":          run_bypass();
      "lock_loss":       run_lock_loss();
      "resets_alone":    run_resets_alone();
      "resets_together": run_resets_together();
      "random_start":    run_random_start();
      "scan_capture":    run_scan_capture();
      default:           report_error($sformatf("unknown test '%s'", test_name));
    endcase
    wait_drain("end of run");
    if (model.pending_items() != 0)
      report_error($sformatf("%0d items still waiting in the model", model.pending_items()));
    carry_record_pkg::close_records();
    finish_run();
  end

endmodule
