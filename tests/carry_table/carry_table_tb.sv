// ----------------------------------------------------------------------
// carry_table_tb.sv : carry table ports against a reference model
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module carry_table_tb;

  import sst_pkg::*;

  // ====================================================================
  // Constants
  // ====================================================================

  localparam int      SETS            = 2;
  localparam int      ROWS            = 1 << INDEX_BITS;
  localparam int      KEY_BITS        = 16 + 2 * CROSS_BITS;
  localparam int      MASKS           = (1 << WAYS) - 1;
  localparam int      MASK_CYCLES     = ROWS / (1 << (WAYS - 1));
  localparam int      RESET_CYCLES    = 4;
  localparam int      CONSUME_CYCLES  = 300;
  localparam int      OVERFLOW_CYCLES = 200;
  localparam int      SHOWN           = 20;
  localparam realtime HALF_PERIOD     = 1.0;
  localparam realtime SETTLE          = 0.2;

  localparam logic [FIGURE_BITS-1:0] ZERO_FIELD = FIGURE_BITS'(22'h3fffff);

  // ====================================================================
  // Ports
  // ====================================================================

  logic                                          clk = 1'b0;
  logic                                          rst_n = 1'b0;
  logic                                          scan_en = 1'b0;
  logic [1:0]                                    probe_set;
  logic [1:0][WAYS-1:0][INDEX_BITS-1:0]          probe_index;
  logic [1:0][WAYS-1:0]                          probe_valid;
  logic                                          lookup_set;
  logic [WAYS-1:0][INDEX_BITS-1:0]               lookup_index;
  logic [WAYS-1:0]                               lookup_valid;
  logic [1:0][OVERFLOW_SLOTS-1:0]                overflow_valid;
  logic [1:0][OVERFLOW_SLOTS-1:0][KEY_BITS-1:0]  overflow_key;
  logic                                          allocate_set;
  logic [1:0][OVERFLOW_SLOTS-1:0]                overflow_allocate;
  logic [1:0][KEY_BITS-1:0]                      allocate_key;
  logic [1:0]                                    store_count;
  logic                                          store_set;
  logic [WAYS-1:0]                               consume;
  logic [OVERFLOW_SLOTS-1:0]                     consume_overflow;
  logic                                          consume_set;
  logic [WAYS-1:0][INDEX_BITS-1:0]               consume_index;
  logic                                          swap;
  logic                                          swap_set;
  logic [10:0]                                   orphan_count;
  logic [WAYS-1:0]                               write;
  logic                                          write_set;
  logic [WAYS-1:0][INDEX_BITS-1:0]               write_index;
  logic [WAYS-1:0][FIGURE_BITS-1:0]              write_record;
  logic                                          read;
  logic                                          read_set;
  logic [WAYS-1:0][INDEX_BITS-1:0]               read_index;
  logic                                          read_data_set;
  logic [WAYS-1:0][FIGURE_BITS-1:0]              read_record;

  always #HALF_PERIOD clk = ~clk;

  carry_table u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .probe_set         (probe_set),
    .probe_index       (probe_index),
    .probe_valid       (probe_valid),
    .lookup_set        (lookup_set),
    .lookup_index      (lookup_index),
    .lookup_valid      (lookup_valid),
    .overflow_valid    (overflow_valid),
    .overflow_key      (overflow_key),
    .allocate_set      (allocate_set),
    .overflow_allocate (overflow_allocate),
    .allocate_key      (allocate_key),
    .store_count       (store_count),
    .store_set         (store_set),
    .consume           (consume),
    .consume_overflow  (consume_overflow),
    .consume_set       (consume_set),
    .consume_index     (consume_index),
    .swap              (swap),
    .swap_set          (swap_set),
    .orphan_count      (orphan_count),
    .write             (write),
    .write_set         (write_set),
    .write_index       (write_index),
    .write_record      (write_record),
    .read              (read),
    .read_set          (read_set),
    .read_index        (read_index),
    .read_data_set     (read_data_set),
    .read_record       (read_record)
  );

  // ====================================================================
  // Reference model
  // ====================================================================

  // The kit macro model ORs a write into the stored word and starts from
  // zero in Verilator, so the model ORs too and every row is written once.
  logic [FIGURE_BITS-1:0]    stored       [SETS][WAYS][ROWS];
  bit                        valid        [SETS][WAYS][ROWS];
  int                        written_rows [SETS][WAYS][$];
  int                        row_order    [SETS][WAYS][ROWS];
  int                        next_row     [SETS][WAYS];
  bit [OVERFLOW_SLOTS-1:0]   slot_valid   [SETS];
  logic [KEY_BITS-1:0]       slot_key     [SETS][OVERFLOW_SLOTS];
  int                        occupancy    [SETS];
  int                        expected_orphans;

  bit                        read_pending;
  bit                        pending_set;
  int                        pending_row  [WAYS];
  logic [FIGURE_BITS-1:0]    pending_data [WAYS];
  bit                        pending_known [WAYS];

  int                        errors;
  int                        phase_errors;
  int                        compared;
  int                        probes;
  int                        mask_writes  [SETS][MASKS+1];

  // ====================================================================
  // Helpers
  // ====================================================================

  function automatic logic [FIGURE_BITS-1:0] new_record();
    logic [FIGURE_BITS-1:0] record;
    record = {$urandom, $urandom, $urandom, $urandom};
    return record & ~ZERO_FIELD;
  endfunction

  function automatic int ones(input logic [WAYS-1:0] mask);
    int count = 0;
    for (int way = 0; way < WAYS; way++) count += int'(mask[way]);
    return count;
  endfunction

  function automatic void error(input string text);
    errors++;
    phase_errors++;
    if (errors <= SHOWN) $display("%0t ERROR %s", $realtime, text);
  endfunction

  function automatic void phase_result(input string name, input string detail);
    if (phase_errors == 0)
      $display("PASS: %s (%s)", name, detail);
    else
      $display("FAIL: %s (%s), %0d errors", name, detail, phase_errors);
    phase_errors = 0;
  endfunction

  function automatic void shuffle_rows(input int set, input int way);
    for (int row = 0; row < ROWS; row++) row_order[set][way][row] = row;
    for (int row = ROWS - 1; row > 0; row--) begin
      int other = $urandom_range(row, 0);
      int held  = row_order[set][way][row];
      row_order[set][way][row]   = row_order[set][way][other];
      row_order[set][way][other] = held;
    end
    next_row[set][way] = 0;
  endfunction

  // ====================================================================
  // Inputs of one cycle
  // ====================================================================

  // Unused index and record inputs carry random values, so a macro that
  // takes another way's inputs stores a word that the model never holds.
  function automatic void idle_inputs();
    write            = '0;
    write_set        = 1'($urandom);
    read             = 1'b0;
    read_set         = 1'($urandom);
    consume          = '0;
    consume_overflow = '0;
    consume_set      = 1'($urandom);
    overflow_allocate = '0;
    allocate_set     = 1'($urandom);
    store_count      = '0;
    store_set        = 1'($urandom);
    swap             = 1'b0;
    swap_set         = 1'($urandom);
    for (int way = 0; way < WAYS; way++) begin
      write_index[way]   = INDEX_BITS'($urandom);
      write_record[way]  = new_record();
      read_index[way]    = INDEX_BITS'($urandom);
      consume_index[way] = INDEX_BITS'($urandom);
    end
    for (int lane = 0; lane < 2; lane++)
      allocate_key[lane] = KEY_BITS'({$urandom, $urandom});
  endfunction

  function automatic void write_ways(input bit set, input logic [WAYS-1:0] mask);
    write     = mask;
    write_set = set;
    for (int way = 0; way < WAYS; way++) begin
      if (mask[way]) begin
        int row = row_order[set][way][next_row[set][way]++];
        write_index[way]  = INDEX_BITS'(row);
        stored[set][way][row] |= write_record[way];
        valid[set][way][row] = 1'b1;
        written_rows[set][way].push_back(row);
      end
    end
    store_count = 2'(ones(mask) > 2 ? 2 : ones(mask));
    store_set   = set;
    occupancy[set] += int'(store_count);
    mask_writes[set][mask]++;
  endfunction

  // A way with no written row yet reads a random row, unchecked.
  function automatic void read_ways(input bit set, input int rows [WAYS]);
    read     = 1'b1;
    read_set = set;
    read_pending = 1'b1;
    pending_set  = set;
    for (int way = 0; way < WAYS; way++) begin
      pending_row[way]   = rows[way];
      pending_known[way] = rows[way] >= 0;
      read_index[way]    = pending_known[way] ? INDEX_BITS'(rows[way]) : INDEX_BITS'($urandom);
      pending_data[way]  = pending_known[way] ? stored[set][way][rows[way]] : '0;
    end
  endfunction

  function automatic void read_written(input bit set);
    int rows [WAYS];
    for (int way = 0; way < WAYS; way++) begin
      int count = written_rows[set][way].size();
      rows[way] = count > 0 ? written_rows[set][way][$urandom_range(count - 1, 0)] : -1;
    end
    read_ways(set, rows);
  endfunction

  // ====================================================================
  // Checks after an edge
  // ====================================================================

  task automatic check_read();
    if (!read_pending) return;
    read_data_set = pending_set;
    #SETTLE;
    for (int way = 0; way < WAYS; way++) begin
      if (!pending_known[way]) continue;
      compared++;
      if (read_record[way] !== pending_data[way])
        error($sformatf("set %0d way %0d row %0d read %h, expected %h", pending_set, way,
                        pending_row[way], read_record[way], pending_data[way]));
    end
    read_pending  = 1'b0;
    read_data_set = 1'($urandom);
  endtask

  task automatic check_probes();
    for (int lane = 0; lane < 2; lane++) begin
      probe_set[lane] = 1'($urandom);
      for (int way = 0; way < WAYS; way++) probe_index[lane][way] = INDEX_BITS'($urandom);
    end
    lookup_set = 1'($urandom);
    for (int way = 0; way < WAYS; way++) lookup_index[way] = INDEX_BITS'($urandom);
    #SETTLE;
    for (int way = 0; way < WAYS; way++) begin
      for (int lane = 0; lane < 2; lane++)
        if (probe_valid[lane][way] !== valid[probe_set[lane]][way][probe_index[lane][way]])
          error($sformatf("lane %0d probe of set %0d way %0d row %0d valid %b", lane,
                          probe_set[lane], way, probe_index[lane][way], probe_valid[lane][way]));
      if (lookup_valid[way] !== valid[lookup_set][way][lookup_index[way]])
        error($sformatf("lookup of set %0d way %0d row %0d valid %b", lookup_set, way,
                        lookup_index[way], lookup_valid[way]));
    end
    probes++;
  endtask

  task automatic check_state();
    if (orphan_count !== 11'(expected_orphans))
      error($sformatf("orphan count %0d, expected %0d", orphan_count, expected_orphans));
    for (int set = 0; set < SETS; set++) begin
      if (overflow_valid[set] !== slot_valid[set])
        error($sformatf("set %0d overflow valid %b, expected %b", set, overflow_valid[set],
                        slot_valid[set]));
      for (int slot = 0; slot < OVERFLOW_SLOTS; slot++)
        if (slot_valid[set][slot] && overflow_key[set][slot] !== slot_key[set][slot])
          error($sformatf("set %0d overflow slot %0d key %h, expected %h", set, slot,
                          overflow_key[set][slot], slot_key[set][slot]));
    end
  endtask

  // Ends the cycle whose inputs are driven, then checks what it did.
  task automatic step();
    @(posedge clk);
    #SETTLE;
    check_read();
    check_state();
    check_probes();
    expected_orphans = 0;
    idle_inputs();
  endtask

  // Every valid bit through the probes of both lanes and the lookup.
  task automatic sweep_valid();
    for (int row = 0; row < ROWS; row++) begin
      probe_set  = 2'b10;
      for (int way = 0; way < WAYS; way++) begin
        probe_index[0][way] = INDEX_BITS'(row);
        probe_index[1][way] = INDEX_BITS'(ROWS - 1 - row);
      end
      for (int set = 0; set < SETS; set++) begin
        lookup_set = 1'(set);
        for (int way = 0; way < WAYS; way++) lookup_index[way] = INDEX_BITS'(row);
        #0.001;
        for (int way = 0; way < WAYS; way++) begin
          if (lookup_valid[way] !== valid[set][way][row])
            error($sformatf("lookup of set %0d way %0d row %0d valid %b", set, way, row,
                            lookup_valid[way]));
          if (probe_valid[set][way] !== valid[set][way][set == 0 ? row : ROWS - 1 - row])
            error($sformatf("lane %0d probe of set %0d way %0d valid %b", set, set, way,
                            probe_valid[set][way]));
        end
      end
    end
  endtask

  // ====================================================================
  // Test
  // ====================================================================

  typedef struct {
    bit              set;
    logic [WAYS-1:0] mask;
  } plan_entry_t;

  initial begin
    int          seed;
    int          quiet;
    int          other;
    bit          target;
    bit [1:0][OVERFLOW_SLOTS-1:0] taken;
    int          rows [WAYS];
    plan_entry_t plan [$];
    plan_entry_t entry;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("carry table bench, seed %0d", seed);

    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        for (int row = 0; row < ROWS; row++) begin
          stored[set][way][row] = '0;
          valid[set][way][row]  = 1'b0;
        end
        shuffle_rows(set, way);
      end
      slot_valid[set] = '0;
      occupancy[set]  = 0;
    end
    idle_inputs();
    read_data_set = 1'b0;
    probe_set     = '0;
    probe_index   = '0;
    lookup_set    = 1'b0;
    lookup_index  = '0;

    // reset
    repeat (RESET_CYCLES) @(posedge clk);
    #SETTLE;
    rst_n = 1'b1;
    step();
    sweep_valid();
    phase_result("reset clears the valid bits, overflow store and orphan count", "2048 valid bits");

    // writes of every way mask, reads of the other set
    for (int set = 0; set < SETS; set++)
      for (int mask = 1; mask <= MASKS; mask++)
        repeat (MASK_CYCLES) plan.push_back('{set: 1'(set), mask: WAYS'(mask)});
    for (int last = plan.size() - 1; last > 0; last--) begin
      other       = $urandom_range(last, 0);
      entry       = plan[last];
      plan[last]  = plan[other];
      plan[other] = entry;
    end

    quiet = 0;
    while (plan.size() > 0) begin
      if ($urandom_range(7, 0) == 0) begin
        if ($urandom_range(1, 0) == 1) read_written(1'($urandom));
        quiet++;
      end else begin
        entry = plan.pop_front();
        write_ways(entry.set, entry.mask);
        if ($urandom_range(3, 0) != 0) read_written(!entry.set);
      end
      step();
    end
    step();
    for (int set = 0; set < SETS; set++)
      for (int mask = 1; mask <= MASKS; mask++)
        if (mask_writes[set][mask] != MASK_CYCLES)
          error($sformatf("set %0d mask %b written in %0d cycles", set, mask, mask_writes[set][mask]));
    for (int set = 0; set < SETS; set++)
      for (int way = 0; way < WAYS; way++)
        if (written_rows[set][way].size() != ROWS)
          error($sformatf("set %0d way %0d has %0d rows written", set, way, written_rows[set][way].size()));
    phase_result("writes of all 15 way masks in both sets, each row once",
                 $sformatf("%0d write cycles, %0d other cycles, %0d records read", 2 * MASKS * MASK_CYCLES,
                           quiet, compared));

    // every row read back
    for (int set = 0; set < SETS; set++)
      for (int way = 0; way < WAYS; way++) shuffle_rows(set, way);
    for (int set = 0; set < SETS; set++) begin
      for (int index = 0; index < ROWS; index++) begin
        for (int way = 0; way < WAYS; way++) rows[way] = row_order[set][way][index];
        read_ways(1'(set), rows);
        step();
      end
    end
    step();
    sweep_valid();
    phase_result("read back of every row of both sets", $sformatf("%0d records", SETS * WAYS * ROWS));

    // consumption
    repeat (CONSUME_CYCLES) begin
      target      = 1'($urandom);
      consume     = WAYS'($urandom);
      consume_set = target;
      for (int way = 0; way < WAYS; way++)
        if (consume[way]) valid[target][way][consume_index[way]] = 1'b0;
      if (consume != 0) occupancy[target]--;
      step();
    end
    sweep_valid();
    phase_result("consumption clears the valid bit of each way", $sformatf("%0d cycles", CONSUME_CYCLES));

    // overflow store
    repeat (OVERFLOW_CYCLES) begin
      target       = 1'($urandom);
      allocate_set = target;
      store_set    = target;
      for (int lane = 0; lane < 2; lane++)
        overflow_allocate[lane] = $urandom_range(2, 0) == 0 ? '0 : OVERFLOW_SLOTS'(1) << $urandom_range(OVERFLOW_SLOTS - 1, 0);
      taken = overflow_allocate;
      for (int slot = 0; slot < OVERFLOW_SLOTS; slot++) begin
        if (taken[0][slot])
          slot_key[target][slot] = allocate_key[0];
        else if (taken[1][slot])
          slot_key[target][slot] = allocate_key[1];
      end
      store_count = 2'(int'(taken[0] != 0) + int'(taken[1] != 0));
      occupancy[target] += int'(store_count);
      slot_valid[target] |= taken[0] | taken[1];
      if ($urandom_range(3, 0) == 0) begin
        consume_set      = 1'($urandom);
        consume_overflow = OVERFLOW_SLOTS'($urandom) & OVERFLOW_SLOTS'($urandom);
        if (consume_overflow != 0) begin
          slot_valid[consume_set] &= ~consume_overflow;
          occupancy[consume_set]--;
        end
      end
      step();
    end
    phase_result("overflow allocation and consumption", $sformatf("%0d cycles", OVERFLOW_CYCLES));

    // set swaps
    for (int set = 0; set < SETS; set++) begin
      swap     = 1'b1;
      swap_set = 1'(set);
      expected_orphans = occupancy[set];
      occupancy[set]   = 0;
      slot_valid[set]  = '0;
      for (int way = 0; way < WAYS; way++)
        for (int row = 0; row < ROWS; row++) valid[set][way][row] = 1'b0;
      step();
      step();
      sweep_valid();
    end
    phase_result("swap clears one set and counts its orphans", "both sets");

    $display("carry table records compared: %0d, probe cycles: %0d", compared, probes);
    if (errors == 0) begin
      $display("PASS: carry table");
      $finish;
    end else begin
      $display("FAIL: carry table, %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
