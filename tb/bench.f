rtl/sst_pkg.sv
rtl/carry_table.sv
rtl/carry_writer.sv
rtl/clip_lane.sv
rtl/clock_buffer.sv
rtl/clock_gate.sv
rtl/clock_mux.sv
rtl/clock_reset.sv
rtl/crossing_unit.sv
rtl/ctrl_regs.sv
rtl/event_counters.sv
rtl/issue_unit.sv
rtl/kanpur_sst.sv
rtl/lane_input.sv
rtl/lookup_unit.sv
rtl/merge_unit.sv
rtl/output_queue.sv
rtl/pipe_delay.sv
rtl/pll_control.sv
rtl/seam_unit.sv
rtl/sram_2p_128x64.sv
rtl/sram_sp_256x64.sv
rtl/sync_cell.sv
views/channel_pll_model.sv
views/fakeregfile_128x64.sv
tb/carry_record_pkg.sv
model/sst_model.sv
tb/sst_stimulus_pkg.sv
tb/kanpur_sst_tb.sv
tb/carry_record_check.sv
