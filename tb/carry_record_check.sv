// ----------------------------------------------------------------------
// carry_record_check.sv : carry record check at every carry macro
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module carry_record_check (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [7:0]  addr_in,
  input logic [63:0] wd_in
);

  import carry_record_pkg::*;

  int set  = -1;
  int way  = -1;
  int word = -1;

  initial begin
    if (!macro_place($sformatf("%m"), set, way, word))
      record_failure($sformatf("no carry table set and way in the instance name %m"));
  end

  // The pins are sampled on the macro's own clock edge, as the macro
  // samples them, so the RTL and both netlists give the same writes.
  always @(posedge clk) begin
    if (records_open && set >= 0 && ce_in === 1'b1 && we_in === 1'b1)
      macro_written(set, way, word, addr_in, wd_in);
  end

endmodule

// ======================================================================
// Binding
// ======================================================================

bind fakeram_256x64 carry_record_check u_carry_record_check (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in)
);
