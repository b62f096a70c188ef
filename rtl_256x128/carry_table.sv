// ----------------------------------------------------------------------
// carry_table.sv : carry records in one 256x128 macro per way
// ----------------------------------------------------------------------

module carry_table
  import sst_pkg::*;
#(
  localparam int KEY_BITS  = 16 + 2 * CROSS_BITS,
  localparam int ROWS      = 1 << INDEX_BITS,
  localparam int OCCUPANCY = ROWS * WAYS + OVERFLOW_SLOTS
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  // carry probes, one per lane
  input  logic [1:0]                                    probe_set,
  input  logic [1:0][WAYS-1:0][INDEX_BITS-1:0]          probe_index,
  output logic [1:0][WAYS-1:0]                          probe_valid,

  // lookup probe
  input  logic                                          lookup_set,
  input  logic [WAYS-1:0][INDEX_BITS-1:0]               lookup_index,
  output logic [WAYS-1:0]                               lookup_valid,

  // overflow store contents
  output logic [1:0][OVERFLOW_SLOTS-1:0]                overflow_valid,
  output logic [1:0][OVERFLOW_SLOTS-1:0][KEY_BITS-1:0]  overflow_key,

  // overflow allocation by the carry writer
  input  logic                                          allocate_set,
  input  logic [1:0][OVERFLOW_SLOTS-1:0]                overflow_allocate,
  input  logic [1:0][KEY_BITS-1:0]                      allocate_key,
  input  logic [1:0]                                    store_count,
  input  logic                                          store_set,

  // consumption by lookups
  input  logic [WAYS-1:0]                               consume,
  input  logic [OVERFLOW_SLOTS-1:0]                     consume_overflow,
  input  logic                                          consume_set,
  input  logic [WAYS-1:0][INDEX_BITS-1:0]               consume_index,

  // set swap
  input  logic                                          swap,
  input  logic                                          swap_set,
  output logic [10:0]                                   orphan_count,

  // way allocation and record macros
  input  logic [WAYS-1:0]                               write,
  input  logic                                          write_set,
  input  logic [WAYS-1:0][INDEX_BITS-1:0]               write_index,
  input  logic [WAYS-1:0][FIGURE_BITS-1:0]              write_record,
  input  logic                                          read,
  input  logic                                          read_set,
  input  logic [WAYS-1:0][INDEX_BITS-1:0]               read_index,
  input  logic                                          read_data_set,
  output logic [WAYS-1:0][FIGURE_BITS-1:0]              read_record
);

  // ====================================================================
  // Valid bits
  // ====================================================================

  logic [1:0][WAYS-1:0][ROWS-1:0] valid_bits;

  for (genvar set = 0; set < 2; set++) begin : g_valid_set
    for (genvar way = 0; way < WAYS; way++) begin : g_valid_way
      logic            allocate_here;
      logic            consume_here;
      logic            swap_here;
      logic            update;
      logic            gated_clk;
      logic [ROWS-1:0] bits_q;

      assign allocate_here = write[way] && write_set == 1'(set);
      assign consume_here  = consume[way] && consume_set == 1'(set);
      assign swap_here     = swap && swap_set == 1'(set);
      assign update        = !rst_n || allocate_here || consume_here || swap_here;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (update),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (!rst_n || swap_here) begin
          bits_q <= '0;
        end else begin
          if (allocate_here)
            bits_q[write_index[way]] <= 1'b1;
          if (consume_here)
            bits_q[consume_index[way]] <= 1'b0;
        end
      end

      assign valid_bits[set][way] = bits_q;
    end
  end

  // probes
  for (genvar way = 0; way < WAYS; way++) begin : g_probe
    assign probe_valid[0][way] = valid_bits[probe_set[0]][way][probe_index[0][way]];
    assign probe_valid[1][way] = valid_bits[probe_set[1]][way][probe_index[1][way]];
    assign lookup_valid[way]   = valid_bits[lookup_set][way][lookup_index[way]];
  end

  // ====================================================================
  // Overflow store
  // ====================================================================

  for (genvar set = 0; set < 2; set++) begin : g_overflow
    logic                                   swap_here;
    logic [1:0][OVERFLOW_SLOTS-1:0]         allocate_here;
    logic [OVERFLOW_SLOTS-1:0]              consume_here;
    logic                                   gated_clk;
    logic [OVERFLOW_SLOTS-1:0]              valid_q;
    logic [OVERFLOW_SLOTS-1:0][KEY_BITS-1:0] key_q;

    assign swap_here        = swap && swap_set == 1'(set);
    assign allocate_here[0] = allocate_set == 1'(set) ? overflow_allocate[0] : '0;
    assign allocate_here[1] = allocate_set == 1'(set) ? overflow_allocate[1] : '0;
    assign consume_here     = consume_set == 1'(set) ? consume_overflow : '0;

    always_ff @(posedge clk) begin
      if (!rst_n || swap_here)
        valid_q <= '0;
      else
        valid_q <= (valid_q | allocate_here[0] | allocate_here[1]) & ~consume_here;
    end

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (|allocate_here),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    for (genvar slot = 0; slot < OVERFLOW_SLOTS; slot++) begin : g_slot
      always_ff @(posedge gated_clk) begin
        if (allocate_here[0][slot])
          key_q[slot] <= allocate_key[0];
        else if (allocate_here[1][slot])
          key_q[slot] <= allocate_key[1];
      end
    end

    assign overflow_valid[set] = valid_q;
    assign overflow_key[set]   = key_q;
  end

  // ====================================================================
  // Occupancy and orphans
  // ====================================================================

  logic [1:0][10:0] occupancy_q;
  logic             consumed;

  assign consumed = |consume || |consume_overflow;

  for (genvar set = 0; set < 2; set++) begin : g_occupancy
    logic [10:0] added;
    logic [10:0] removed;

    assign added   = store_set == 1'(set) ? 11'(store_count) : 11'd0;
    assign removed = consumed && consume_set == 1'(set) ? 11'd1 : 11'd0;

    always_ff @(posedge clk) begin
      if (!rst_n || (swap && swap_set == 1'(set)))
        occupancy_q[set] <= '0;
      else
        occupancy_q[set] <= occupancy_q[set] + added - removed;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      orphan_count <= '0;
    else if (swap)
      orphan_count <= occupancy_q[swap_set];
    else
      orphan_count <= '0;
  end

  // ====================================================================
  // Record macros
  // ====================================================================

  logic [1:0][WAYS-1:0]                   macro_enable;
  logic [1:0][WAYS-1:0]                   macro_write;
  logic [1:0][WAYS-1:0][INDEX_BITS-1:0]   macro_address;
  logic [1:0][WAYS-1:0][FIGURE_BITS-1:0]  macro_data;

  for (genvar set = 0; set < 2; set++) begin : g_macro_control
    for (genvar way = 0; way < WAYS; way++) begin : g_way
      assign macro_write[set][way]   = write[way] && write_set == 1'(set);
      assign macro_enable[set][way]  = macro_write[set][way] || (read && read_set == 1'(set));
      assign macro_address[set][way] = macro_write[set][way] ? write_index[way] : read_index[way];
    end
  end

  assign read_record = macro_data[read_data_set];

  sram_sp_256x128 u_set0_way0 (
    .clk        (clk),
    .enable     (macro_enable[0][0]),
    .write      (macro_write[0][0]),
    .address    (macro_address[0][0]),
    .write_data (write_record[0]),
    .read_data  (macro_data[0][0])
  );

  sram_sp_256x128 u_set0_way1 (
    .clk        (clk),
    .enable     (macro_enable[0][1]),
    .write      (macro_write[0][1]),
    .address    (macro_address[0][1]),
    .write_data (write_record[1]),
    .read_data  (macro_data[0][1])
  );

  sram_sp_256x128 u_set0_way2 (
    .clk        (clk),
    .enable     (macro_enable[0][2]),
    .write      (macro_write[0][2]),
    .address    (macro_address[0][2]),
    .write_data (write_record[2]),
    .read_data  (macro_data[0][2])
  );

  sram_sp_256x128 u_set0_way3 (
    .clk        (clk),
    .enable     (macro_enable[0][3]),
    .write      (macro_write[0][3]),
    .address    (macro_address[0][3]),
    .write_data (write_record[3]),
    .read_data  (macro_data[0][3])
  );

  sram_sp_256x128 u_set1_way0 (
    .clk        (clk),
    .enable     (macro_enable[1][0]),
    .write      (macro_write[1][0]),
    .address    (macro_address[1][0]),
    .write_data (write_record[0]),
    .read_data  (macro_data[1][0])
  );

  sram_sp_256x128 u_set1_way1 (
    .clk        (clk),
    .enable     (macro_enable[1][1]),
    .write      (macro_write[1][1]),
    .address    (macro_address[1][1]),
    .write_data (write_record[1]),
    .read_data  (macro_data[1][1])
  );

  sram_sp_256x128 u_set1_way2 (
    .clk        (clk),
    .enable     (macro_enable[1][2]),
    .write      (macro_write[1][2]),
    .address    (macro_address[1][2]),
    .write_data (write_record[2]),
    .read_data  (macro_data[1][2])
  );

  sram_sp_256x128 u_set1_way3 (
    .clk        (clk),
    .enable     (macro_enable[1][3]),
    .write      (macro_write[1][3]),
    .address    (macro_address[1][3]),
    .write_data (write_record[3]),
    .read_data  (macro_data[1][3])
  );

  // ====================================================================
  // Assertions
  // ====================================================================

`ifndef SYNTHESIS
  for (genvar set = 0; set < 2; set++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n)
      occupancy_q[set] <= 11'(OCCUPANCY))
      else $error("set %0d occupancy %0d above %0d", set, occupancy_q[set], OCCUPANCY);

    assert property (@(posedge clk) disable iff (!rst_n)
      consumed && consume_set == 1'(set) |-> occupancy_q[set] != 0)
      else $error("set %0d record consumed at zero occupancy", set);

    assert property (@(posedge clk) disable iff (!rst_n)
      !(|macro_write[set] && read && read_set == 1'(set)))
      else $error("set %0d read and written in one cycle", set);

    assert property (@(posedge clk) disable iff (!rst_n)
      swap && swap_set == 1'(set) |-> !(store_count != 0 && store_set == 1'(set)))
      else $error("set %0d cleared while a carry is counted", set);
  end
`endif

endmodule
