// ----------------------------------------------------------------------
// carry_record_check_256x128.sv : carry record check at 256x128 macros
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module carry_record_check_256x128 (
  input logic         clk,
  input logic         ce_in,
  input logic         we_in,
  input logic [7:0]   addr_in,
  input logic [127:0] wd_in
);

  import carry_record_pkg::*;

  int set  = -1;
  int way  = -1;
  int high = -1;
  int low  = -1;

  // "setS_wayW" from an instance name such as
  // u_seam_unit.u_carry_table.u_set1_way2.u_macro, or an empty string
  function automatic string set_way_of(string path);
    for (int i = 0; i + 9 <= path.len(); i++)
      if (path.substr(i, i + 2) == "set" && path.substr(i + 4, i + 7) == "_way" &&
          digit_at(path, i + 3) >= 0 && digit_at(path, i + 8) >= 0)
        return path.substr(i, i + 8);
    return "";
  endfunction

  // One macro holds both words of its way, so it is registered under the
  // names of the two 256x64 macros that it replaces.
  initial begin
    if (!macro_place({set_way_of($sformatf("%m")), "_high"}, set, way, high) ||
        !macro_place({set_way_of($sformatf("%m")), "_low"}, set, way, low)) begin
      set = -1;
      record_failure($sformatf("no carry table set and way in the instance name %m"));
    end
  end

  // Both words go to the package in the same time step, high word first,
  // so that they pair up as the two macros' writes of one record do.
  always @(posedge clk) begin
    if (records_open && set >= 0 && ce_in === 1'b1 && we_in === 1'b1) begin
      macro_written(set, way, high, addr_in, wd_in[127:64]);
      macro_written(set, way, low, addr_in, wd_in[63:0]);
    end
  end

endmodule

// ======================================================================
// Binding
// ======================================================================

bind fakeram_256x128 carry_record_check_256x128 u_carry_record_check (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in)
);
