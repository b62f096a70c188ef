// ----------------------------------------------------------------------
// sst_model.sv : transaction-level reference model of the stitcher
// ----------------------------------------------------------------------

package sst_model_pkg;

  import sst_pkg::*;

  // ====================================================================
  // Counter numbers and record layout
  // ====================================================================

  localparam int COUNT_DROPPED  = 0;
  localparam int COUNT_STALE    = 1;
  localparam int COUNT_MISMATCH = 2;
  localparam int COUNT_NORECORD = 3;
  localparam int COUNT_ORPHANS  = 4;
  localparam int COUNT_OVERFLOW = 5;

  localparam int ROWS = 1 << INDEX_BITS;

  typedef struct {
    logic [127:0] data;
    int           note;
    int           order;
  } expected_t;

  typedef struct {
    logic [127:0] data;
    int           note;
  } pending_t;

  // ====================================================================
  // Field access
  // ====================================================================

  function automatic logic [15:0] field_tag(logic [127:0] item);
    return item[127:112];
  endfunction

  function automatic logic is_marker(logic [127:0] item);
    return item[108];
  endfunction

  function automatic logic [15:0] field_y_top(logic [127:0] item);
    return item[107:92];
  endfunction

  function automatic logic [15:0] field_y_bottom(logic [127:0] item);
    return item[91:76];
  endfunction

  function automatic logic [127:0] make_figure(
      logic [15:0] tag,
      logic [15:0] y_top,
      logic [15:0] y_bottom,
      logic [21:0] x_left,
      logic [21:0] x_right,
      logic [15:0] slope_left,
      logic [15:0] slope_right,
      logic [2:0]  upper_flags = 3'b000);
    return {tag, upper_flags, 1'b0, y_top, y_bottom, x_left, x_right, slope_left, slope_right};
  endfunction

  function automatic logic [127:0] make_marker(
      logic [15:0] stripe,
      logic [15:0] field_border,
      logic [15:0] stripe_border,
      logic [2:0]  upper_flags = 3'b000,
      logic [75:0] filler = '0);
    return {stripe, upper_flags, 1'b1, field_border, stripe_border, filler};
  endfunction

  // ====================================================================
  // Crossing arithmetic
  // ====================================================================

  // The product and the sum are formed in 64 bits and cut to 22 bits at
  // the end, which gives the same bits as wrapping each step at 22 bits.
  function automatic logic [18:0] crossing(
      logic [21:0] x,
      logic [15:0] slope,
      logic [15:0] y_top,
      logic [15:0] line);
    longint distance;
    longint product;
    longint rescaled;
    longint sum;
    logic [21:0] sum_bits;
    logic [21:0] rounded;
    distance = longint'(line) - longint'(y_top);
    product  = longint'($signed(slope)) * distance;
    rescaled = product >>> 4;
    sum      = longint'($signed(x)) + rescaled;
    sum_bits = sum[21:0];
    rounded  = sum_bits + 22'd4;
    return rounded[21:3];
  endfunction

  function automatic logic [WHOLE_BITS-1:0] whole(logic [18:0] value);
    return value[18:5];
  endfunction

  function automatic logic serial_older(logic [15:0] a, logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return difference[15];
  endfunction

  // ====================================================================
  // Reset effects
  // ====================================================================

  // In functional mode a reference reset disables the PLL, so the core
  // and control domains lose their clock and are held in reset until the
  // next lock. In bypass it touches neither of them.
  function automatic bit core_cleared(bit reset_ref, bit reset_core, bit bypass);
    return reset_core || (reset_ref && !bypass);
  endfunction

  function automatic bit ctrl_cleared(bit reset_ref, bit reset_ctrl, bit bypass);
    return reset_ctrl || (reset_ref && !bypass);
  endfunction

  // ====================================================================
  // Model
  // ====================================================================

  class sst_model;

    // stripe state
    logic [15:0]  field_border;
    logic [15:0]  stripe_border;
    bit           stripe_open;
    bit           first_stripe;
    bit           current_set;

    // carry table, both border sets
    bit           way_valid       [2][WAYS][ROWS];
    logic [127:0] way_record      [2][WAYS][ROWS];
    bit           overflow_valid  [2][OVERFLOW_SLOTS];
    logic [127:0] overflow_record [2][OVERFLOW_SLOTS];
    int           occupancy       [2];

    // streams and counters
    pending_t     pending  [2][$];
    expected_t    expected [2][$];
    bit [31:0]    count    [COUNTERS];
    int           turn;
    int           emitted  [2];

    // statistics for the bench
    int           issued_figures;
    int           lookups;
    int           carries;
    int           records_stored;

    function new();
      reset();
    endfunction

    function void reset();
      field_border  = '0;
      stripe_border = '0;
      stripe_open   = 0;
      first_stripe  = 0;
      current_set   = 0;
      for (int set = 0; set < 2; set++) begin
        clear_set(set);
      end
      for (int lane = 0; lane < 2; lane++) begin
        pending[lane].delete();
        expected[lane].delete();
      end
      for (int k = 0; k < COUNTERS; k++) begin
        count[k] = '0;
      end
      turn           = 0;
      emitted        = '{0, 0};
      issued_figures = 0;
      lookups        = 0;
      carries        = 0;
      records_stored = 0;
      carry_record_pkg::flush();
    endfunction

    function void clear_set(int set);
      for (int way = 0; way < WAYS; way++) begin
        for (int row = 0; row < ROWS; row++) begin
          way_valid[set][way][row]  = 0;
          way_record[set][way][row] = '0;
        end
      end
      for (int slot = 0; slot < OVERFLOW_SLOTS; slot++) begin
        overflow_valid[set][slot]  = 0;
        overflow_record[set][slot] = '0;
      end
      occupancy[set] = 0;
    endfunction

    function void clear_counters(bit [COUNTERS-1:0] mask);
      for (int k = 0; k < COUNTERS; k++) begin
        if (mask[k])
          count[k] = '0;
      end
    endfunction

    // ==================================================================
    // Input and issue
    // ==================================================================

    function void push(int lane, logic [127:0] item, int note = 0);
      pending_t entry;
      entry.data = item;
      entry.note = note;
      pending[lane].push_back(entry);
      run();
    endfunction

    // Lanes are tried in turn, one item each, until neither can move. A
    // marker moves only together with a marker at the other lane's head.
    function void run();
      bit moved;
      do begin
        moved = 0;
        for (int step = 0; step < 2; step++) begin
          int lane;
          lane = turn ^ step;
          if (try_issue(lane))
            moved = 1;
        end
        turn ^= 1;
      end while (moved);
    endfunction

    function bit try_issue(int lane);
      int other;
      pending_t head;
      pending_t other_head;
      other = 1 - lane;
      if (pending[lane].size() == 0)
        return 0;
      head = pending[lane][0];

      if (!is_marker(head.data)) begin
        void'(pending[lane].pop_front());
        issue_figure(lane, head);
        return 1;
      end

      if (pending[other].size() == 0)
        return 0;
      other_head = pending[other][0];
      if (!is_marker(other_head.data))
        return 0;

      if (field_tag(head.data) == field_tag(other_head.data)) begin
        pending_t marker0;
        pending_t marker1;
        marker0 = pending[0].pop_front();
        marker1 = pending[1].pop_front();
        issue_pair(marker0, marker1);
      end else if (serial_older(field_tag(head.data), field_tag(other_head.data))) begin
        void'(pending[lane].pop_front());
        count[COUNT_STALE]++;
      end else begin
        void'(pending[other].pop_front());
        count[COUNT_STALE]++;
      end
      return 1;
    endfunction

    function void issue_pair(pending_t marker0, pending_t marker1);
      bit new_set;
      field_border  = field_y_top(marker0.data);
      stripe_border = field_y_bottom(marker0.data);
      current_set   = !current_set;
      first_stripe  = !stripe_open;
      stripe_open   = 1;

      new_set = current_set;
      count[COUNT_ORPHANS] += occupancy[new_set];
      clear_set(new_set);
      carry_record_pkg::set_cleared(new_set);

      emit(0, marker_output(marker0.data), marker0.note);
      emit(1, marker_output(marker1.data), marker1.note);
    endfunction

    function logic [127:0] marker_output(logic [127:0] item);
      return {item[127:112], 4'b0001, item[107:92], item[91:76], 76'b0};
    endfunction

    function void emit(int lane, logic [127:0] data, int note);
      expected_t entry;
      entry.data  = data;
      entry.note  = note;
      entry.order = emitted[lane]++;
      expected[lane].push_back(entry);
    endfunction

    // ==================================================================
    // Figures
    // ==================================================================

    function void issue_figure(int lane, pending_t entry);
      figure_t     figure;
      logic [15:0] top_line;
      logic [15:0] bottom_line;
      bit          need_lookup;
      bit          need_carry;
      logic [18:0] top_left;
      logic [18:0] top_right;
      logic [18:0] bottom_left;
      logic [18:0] bottom_right;
      logic [18:0] out_left;
      logic [18:0] out_right;
      logic [3:0]  flags;

      figure = figure_t'(entry.data);

      if (!stripe_open) begin
        count[COUNT_DROPPED]++;
        return;
      end
      if (figure.y_bottom <= field_border || figure.y_top >= stripe_border ||
          figure.y_bottom <= figure.y_top) begin
        count[COUNT_DROPPED]++;
        return;
      end

      top_line    = (figure.y_top > field_border) ? figure.y_top : field_border;
      bottom_line = (figure.y_bottom < stripe_border) ? figure.y_bottom : stripe_border;
      need_lookup = (figure.y_top < field_border) && !first_stripe;
      need_carry  = (figure.y_bottom > stripe_border);
      issued_figures++;

      top_left     = crossing(figure.x_left,  figure.slope_left,  figure.y_top, top_line);
      top_right    = crossing(figure.x_right, figure.slope_right, figure.y_top, top_line);
      bottom_left  = crossing(figure.x_left,  figure.slope_left,  figure.y_top, bottom_line);
      bottom_right = crossing(figure.x_right, figure.slope_right, figure.y_top, bottom_line);

      out_left  = top_left;
      out_right = top_right;
      flags     = 4'b0000;

      if (need_lookup) begin
        logic [127:0] found;
        lookups++;
        if (lookup(figure.tag, top_left, top_right, found)) begin
          out_left  = found[91:73];
          out_right = found[72:54];
          flags[FLAG_REJOINED] = 1;
          if (out_left != top_left || out_right != top_right) begin
            flags[FLAG_MISMATCH] = 1;
            count[COUNT_MISMATCH]++;
          end
        end else begin
          flags[FLAG_NORECORD] = 1;
          count[COUNT_NORECORD]++;
        end
      end

      if (need_carry) begin
        logic [127:0] record;
        carries++;
        record = {figure.tag, figure.flags, figure.y_bottom, bottom_left, bottom_right,
                  figure.slope_left, figure.slope_right, 22'b0};
        carry_write(record);
      end

      emit(lane, {figure.tag, flags, top_line, bottom_line,
                  out_left, out_right, bottom_left, bottom_right}, entry.note);
    endfunction

    // ==================================================================
    // Carry table
    // ==================================================================

    function logic [INDEX_BITS-1:0] index_of(int way, logic [18:0] left, logic [18:0] right);
      return way_hash(way, whole(left), whole(right));
    endfunction

    // One record at a time, as when a single lane carries in a cycle.
    // When both lanes carry in one cycle the RTL gives each lane two ways,
    // so a record may land in another way or in the overflow store. The
    // record is handed to the macro checker with the way chosen here, and
    // the checker takes the RTL's way from the macro it sees written.
    function void carry_write(logic [127:0] record);
      bit set;
      set = current_set;
      for (int way = 0; way < WAYS; way++) begin
        logic [INDEX_BITS-1:0] row;
        row = index_of(way, record[91:73], record[72:54]);
        if (!way_valid[set][way][row]) begin
          way_valid[set][way][row]  = 1;
          way_record[set][way][row] = record;
          occupancy[set]++;
          records_stored++;
          carry_record_pkg::expect_record(set, way, record);
          return;
        end
      end
      for (int slot = 0; slot < OVERFLOW_SLOTS; slot++) begin
        if (!overflow_valid[set][slot]) begin
          overflow_valid[set][slot]  = 1;
          overflow_record[set][slot] = record;
          occupancy[set]++;
          records_stored++;
          carry_record_pkg::expect_record(set, -1, record);
          return;
        end
      end
      count[COUNT_OVERFLOW]++;
    endfunction

    function bit candidate_hit(logic [127:0] record, logic [15:0] tag,
                               logic [18:0] left, logic [18:0] right, bit exact);
      if (record[127:112] != tag)
        return 0;
      if (exact)
        return record[91:73] == left && record[72:54] == right;
      return whole(record[91:73]) == whole(left) && whole(record[72:54]) == whole(right);
    endfunction

    // Exact hits win over whole-pixel hits, then the lowest way, then the
    // lowest overflow entry. The winner is consumed.
    function bit lookup(logic [15:0] tag, logic [18:0] left, logic [18:0] right,
                        output logic [127:0] found);
      bit set;
      set   = !current_set;
      found = '0;
      for (int pass = 0; pass < 2; pass++) begin
        bit exact;
        exact = (pass == 0);
        for (int way = 0; way < WAYS; way++) begin
          logic [INDEX_BITS-1:0] row;
          row = index_of(way, left, right);
          if (way_valid[set][way][row] &&
              candidate_hit(way_record[set][way][row], tag, left, right, exact)) begin
            found = way_record[set][way][row];
            way_valid[set][way][row] = 0;
            occupancy[set]--;
            return 1;
          end
        end
        for (int slot = 0; slot < OVERFLOW_SLOTS; slot++) begin
          if (overflow_valid[set][slot] &&
              candidate_hit(overflow_record[set][slot], tag, left, right, exact)) begin
            found = overflow_record[set][slot];
            overflow_valid[set][slot] = 0;
            occupancy[set]--;
            return 1;
          end
        end
      end
      return 0;
    endfunction

    // ==================================================================
    // Queries
    // ==================================================================

    function int pending_items();
      return pending[0].size() + pending[1].size();
    endfunction

    function int expected_items();
      return expected[0].size() + expected[1].size();
    endfunction

  endclass

endpackage
