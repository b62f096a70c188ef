// ----------------------------------------------------------------------
// carry_table_halves.sv : 256x128 macro as two 256x64 boxes
// ----------------------------------------------------------------------

// The proof takes this module in place of the 256x128 macro, so that each
// half meets one of release 1.2's two macros of the way. Bits 127:64 go to
// the high box and bits 63:0 to the low box.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  fakeram_256x64 u_high (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in[127:64]),
    .rd_out  (rd_out[127:64])
  );

  fakeram_256x64 u_low (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in[63:0]),
    .rd_out  (rd_out[63:0])
  );

endmodule
