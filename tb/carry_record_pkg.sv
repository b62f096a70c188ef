// ----------------------------------------------------------------------
// carry_record_pkg.sv : expected carry records and their macro checks
// ----------------------------------------------------------------------

`timescale 1ns/1ps

package carry_record_pkg;

  import sst_pkg::*;

  // ====================================================================
  // Record layout
  // ====================================================================

  localparam int FIELDS = 8;
  localparam int ROWS   = 1 << INDEX_BITS;
  localparam int HIGH   = 1;
  localparam int LOW    = 0;

  function automatic string field_name(int field);
    case (field)
      0:       return "tag";
      1:       return "flags";
      2:       return "y_bottom";
      3:       return "bottom_left";
      4:       return "bottom_right";
      5:       return "slope_left";
      6:       return "slope_right";
      default: return "zero";
    endcase
  endfunction

  function automatic int field_low(int field);
    case (field)
      0:       return 112;
      1:       return 108;
      2:       return 92;
      3:       return 73;
      4:       return 54;
      5:       return 38;
      6:       return 22;
      default: return 0;
    endcase
  endfunction

  function automatic int field_width(int field);
    case (field)
      0:       return 16;
      1:       return 4;
      2:       return 16;
      3:       return 19;
      4:       return 19;
      5:       return 16;
      6:       return 16;
      default: return 22;
    endcase
  endfunction

  function automatic logic [31:0] field_of(logic [127:0] record, int field);
    logic [127:0] shifted;
    shifted = record >> field_low(field);
    return shifted[31:0] & ((32'd1 << field_width(field)) - 32'd1);
  endfunction

  function automatic logic [INDEX_BITS-1:0] row_of(int way, logic [127:0] record);
    return way_hash(way, record[91:78], record[72:59]);
  endfunction

  function automatic string record_text(logic [127:0] record);
    return $sformatf("tag %h flags %h y_bottom %h bottom %h %h slopes %h %h zero %h",
                     record[127:112], record[111:108], record[107:92], record[91:73],
                     record[72:54], record[53:38], record[37:22], record[21:0]);
  endfunction

  // ====================================================================
  // State
  // ====================================================================

  typedef struct {
    bit           set;
    int           epoch;
    int           way;
    logic [127:0] record;
  } expected_record_t;

  // Records in the order that the model stored them. A way of -1 marks a
  // record that the model put in the overflow store.
  expected_record_t expected_records [$];

  // Writes are judged only while the testbench holds this high, which it
  // does from the end of each core reset.
  bit          records_open     = 1'b0;

  int          record_failures  = 0;
  int          posted           = 0;
  int          compared         = 0;
  int          other_way        = 0;
  int          from_overflow    = 0;
  int          left_in_overflow = 0;
  int          set_epoch        [2] = '{0, 0};
  bit          macro_checked    [int];

  // half records waiting for the other word of their way
  bit          half_valid       [2][WAYS][2];
  realtime     half_time        [2][WAYS][2];
  logic [7:0]  half_row         [2][WAYS][2];
  logic [63:0] half_data        [2][WAYS][2];

  // slots written since the set was last cleared
  bit          taken            [2][WAYS][ROWS];
  int          taken_epoch      [2];

  function automatic void record_failure(string message);
    record_failures++;
    $display("%0t ERROR %s", $time, message);
    if (record_failures == 1)
      $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  // ====================================================================
  // Model side
  // ====================================================================

  function automatic void flush();
    expected_records.delete();
    for (int set = 0; set < 2; set++) begin
      set_epoch[set]   = 0;
      taken_epoch[set] = 0;
      for (int way = 0; way < WAYS; way++) begin
        half_valid[set][way] = '{1'b0, 1'b0};
        for (int row = 0; row < ROWS; row++)
          taken[set][way][row] = 1'b0;
      end
    end
  endfunction

  function automatic void set_cleared(bit set);
    set_epoch[set]++;
  endfunction

  function automatic void expect_record(bit set, int way, logic [127:0] record);
    expected_record_t entry;
    entry.set    = set;
    entry.epoch  = set_epoch[set];
    entry.way    = way;
    entry.record = record;
    expected_records.push_back(entry);
    posted++;
  endfunction

  // ====================================================================
  // Leftover records
  // ====================================================================

  function automatic bit pair_full(bit set, int first_way, logic [127:0] record);
    return taken[set][first_way][row_of(first_way, record)] &&
           taken[set][first_way + 1][row_of(first_way + 1, record)];
  endfunction

  // A record that no macro received must sit in the overflow store. When
  // both lanes carry in one cycle each lane has only two ways, so the RTL
  // can store a record there that the model put in a way. That is only
  // possible while both ways of one lane are taken at the record's rows,
  // and at most eight records of one set fit.
  function automatic void settle(bit set, int before_epoch);
    expected_record_t kept [$];
    int               count [int];
    foreach (expected_records[i]) begin
      expected_record_t entry;
      entry = expected_records[i];
      if (entry.set != set || entry.epoch >= before_epoch) begin
        kept.push_back(entry);
        continue;
      end
      count[entry.epoch] = count.exists(entry.epoch) ? count[entry.epoch] + 1 : 1;
      if (entry.way >= 0 &&
          !(entry.epoch == taken_epoch[set] && (pair_full(set, 0, entry.record) || pair_full(set, 2, entry.record))))
        record_failure($sformatf("carry record for set %0d way %0d row %0d never written, with a free way for it on both lanes (%s)",
                                 set, entry.way, row_of(entry.way, entry.record), record_text(entry.record)));
      left_in_overflow++;
    end
    expected_records = kept;
    foreach (count[epoch])
      if (count[epoch] > OVERFLOW_SLOTS)
        record_failure($sformatf("%0d carry records for set %0d never written, more than the overflow store holds",
                                 count[epoch], set));
  endfunction

  // ====================================================================
  // Macro side
  // ====================================================================

  function automatic int digit_at(string text, int index);
    byte character;
    if (index >= text.len())
      return -1;
    character = text[index];
    return (character >= "0" && character <= "9") ? int'(character - "0") : -1;
  endfunction

  // Set, way and word from an instance name such as
  // u_seam_unit.u_carry_table.u_set1_way2_high.u_macro, which the netlists
  // keep as one escaped name.
  function automatic bit macro_place(string path, output int set, output int way, output int word);
    set  = -1;
    way  = -1;
    word = -1;
    for (int i = 0; i + 13 <= path.len(); i++) begin
      if (path.substr(i, i + 2) == "set" && path.substr(i + 4, i + 7) == "_way" &&
          digit_at(path, i + 3) inside {[0:1]} && digit_at(path, i + 8) inside {[0:WAYS-1]}) begin
        set = digit_at(path, i + 3);
        way = digit_at(path, i + 8);
        if (path.substr(i + 9, i + 13) == "_high")
          word = HIGH;
        else if (path.substr(i + 9, i + 12) == "_low")
          word = LOW;
        if (word >= 0) begin
          macro_checked[(set * WAYS + way) * 2 + word] = 1'b1;
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void lone_halves(realtime now);
    for (int set = 0; set < 2; set++)
      for (int way = 0; way < WAYS; way++)
        for (int word = 0; word < 2; word++)
          if (half_valid[set][way][word] && half_time[set][way][word] != now) begin
            record_failure($sformatf("carry record at set %0d way %0d row %0d: only the %s word was written",
                                     set, way, half_row[set][way][word], word == HIGH ? "high" : "low"));
            half_valid[set][way][word] = 1'b0;
          end
  endfunction

  function automatic void macro_written(int set, int way, int word, logic [7:0] row, logic [63:0] data);
    realtime now;
    now = $realtime;
    lone_halves(now);
    half_valid[set][way][word] = 1'b1;
    half_time[set][way][word]  = now;
    half_row[set][way][word]   = row;
    half_data[set][way][word]  = data;
    if (!half_valid[set][way][1 - word])
      return;
    half_valid[set][way] = '{1'b0, 1'b0};
    if (half_row[set][way][HIGH] !== half_row[set][way][LOW]) begin
      record_failure($sformatf("carry record at set %0d way %0d: high word at row %0d, low word at row %0d",
                               set, way, half_row[set][way][HIGH], half_row[set][way][LOW]));
      return;
    end
    record_written(set, way, row, {half_data[set][way][HIGH], half_data[set][way][LOW]});
  endfunction

  // ====================================================================
  // Record check
  // ====================================================================

  function automatic void record_written(int set, int way, logic [7:0] row, logic [127:0] record);
    string            place;
    int               found;
    expected_record_t entry;
    place = $sformatf("carry record at set %0d way %0d row %0d", set, way, row);

    found = -1;
    foreach (expected_records[i]) begin
      if (expected_records[i].set == set && expected_records[i].record === record) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      report_difference(set, way, row, record, place);
      return;
    end
    entry = expected_records[found];
    expected_records.delete(found);

    // a new stripe in this set: settle the records of the last one
    if (entry.epoch < taken_epoch[set]) begin
      record_failure({place, ": written after its set was cleared for a later stripe"});
      return;
    end
    if (entry.epoch > taken_epoch[set]) begin
      settle(set, entry.epoch);
      for (int slot_way = 0; slot_way < WAYS; slot_way++)
        for (int slot_row = 0; slot_row < ROWS; slot_row++)
          taken[set][slot_way][slot_row] = 1'b0;
      taken_epoch[set] = entry.epoch;
    end

    // index and way choice
    if (row !== row_of(way, record))
      record_failure($sformatf("%s: index differs, row %0d expected from the bottom crossings (%s)",
                               place, row_of(way, record), record_text(record)));
    else if (taken[set][way][row])
      record_failure($sformatf("%s: slot already written in this stripe (%s)", place, record_text(record)));
    else if (way % 2 == 1 && !taken[set][way - 1][row_of(way - 1, record)])
      record_failure($sformatf("%s: way %0d row %0d was free (%s)",
                               place, way - 1, row_of(way - 1, record), record_text(record)));
    taken[set][way][row] = 1'b1;

    compared++;
    if (entry.way != way)
      other_way++;
    if (entry.way < 0)
      from_overflow++;
  endfunction

  // The closest expected record shares the set and the row or the tag,
  // so that one wrong field is named as such.
  function automatic void report_difference(int set, int way, logic [7:0] row, logic [127:0] record, string place);
    int best;
    int best_score;
    best       = -1;
    best_score = 0;
    foreach (expected_records[i]) begin
      bit same_set;
      bit same_row;
      bit same_tag;
      int score;
      same_set = expected_records[i].set == set;
      same_row = row_of(way, expected_records[i].record) == row;
      same_tag = expected_records[i].record[127:112] === record[127:112];
      score    = 4 * int'(same_set) + 2 * int'(same_row) + int'(same_tag);
      if ((same_set && (same_row || same_tag) || same_row && same_tag) && score > best_score) begin
        best       = i;
        best_score = score;
      end
    end
    if (best < 0) begin
      record_failure($sformatf("%s: no such record expected (%s)", place, record_text(record)));
      return;
    end

    for (int field = 0; field < FIELDS; field++) begin
      logic [31:0] seen;
      logic [31:0] wanted;
      seen   = field_of(record, field);
      wanted = field_of(expected_records[best].record, field);
      if (seen !== wanted) begin
        record_failure($sformatf("%s: %s is 'h%0h, expected 'h%0h (%s)", place, field_name(field), seen, wanted,
                                 record_text(expected_records[best].record)));
        expected_records.delete(best);
        return;
      end
    end
    record_failure($sformatf("%s: expected in set %0d (%s)", place, expected_records[best].set,
                             record_text(record)));
    expected_records.delete(best);
  endfunction

  // ====================================================================
  // End of run
  // ====================================================================

  // Called once the pipeline has drained.
  function automatic void close_records();
    lone_halves(-1.0);
    for (int set = 0; set < 2; set++)
      settle(set, set_epoch[set] + 1);
    if (macro_checked.num() != 2 * WAYS * 2)
      record_failure($sformatf("carry record checker bound to %0d of %0d carry macros",
                               macro_checked.num(), 2 * WAYS * 2));
    $display("%0t carry records compared: %0d", $time, compared);
    $display("%0t carry records in another way than the model chose: %0d; from the model's overflow store: %0d; left in the overflow store: %0d",
             $time, other_way, from_overflow, left_in_overflow);
    if (posted > 0 && compared == 0)
      record_failure($sformatf("%0d carry records expected and none written to the carry macros", posted));
  endfunction

endpackage
