// ----------------------------------------------------------------------
// powerup_start.sv : testbench from a fixed power-up state
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module powerup_start;

  kanpur_sst_tb bench ();

  // The control divider stands stopped at 0 with the control reset
  // register released, and the AXI registers hold a write response, a
  // read response and two readies. Every stage of the divider's reset
  // synchronizer starts at 0, so its output stays 0 while ctrl_rst_n is
  // held. The rest of the state keeps the simulator's random start.
  initial begin
    bench.dut.u_clock_reset.u_ctrl_divider_reset_sync.stage_q = 3'b000;
    bench.dut.u_clock_reset.ctrl_hold_q                       = 8'b0111_0100;
    bench.dut.u_clock_reset.divider_q                         = 1'b0;
    bench.dut.u_clock_reset.ctrl_rst_n_q                      = 1'b1;

    bench.dut.u_ctrl_regs.wready_q  = 1'b1;
    bench.dut.u_ctrl_regs.arready_q = 1'b1;
    bench.dut.u_ctrl_regs.bvalid_q  = 1'b1;
    bench.dut.u_ctrl_regs.rvalid_q  = 1'b1;
    bench.dut.u_ctrl_regs.rdata_q   = 32'h0981_B672;
  end

endmodule
