{
  "top": "kanpur_sst",
  "files": [
    "rtl/sst_pkg.sv",
    "rtl/carry_table.sv",
    "rtl/carry_writer.sv",
    "rtl/clip_lane.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/crossing_unit.sv",
    "rtl/ctrl_regs.sv",
    "rtl/event_counters.sv",
    "rtl/issue_unit.sv",
    "rtl/channel_pll.sv",
    "rtl/kanpur_sst.sv",
    "rtl/lane_input.sv",
    "rtl/lookup_unit.sv",
    "rtl/merge_unit.sv",
    "rtl/output_queue.sv",
    "rtl/pipe_delay.sv",
    "rtl/pll_control.sv",
    "rtl/seam_unit.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sync_cell.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_ref_clk",
      "period_ns": 6.944,
      "target_ns": 6.944
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kanpur_sst_tb",
    "files": [
      "tb/carry_record_pkg.sv",
      "model/sst_model.sv",
      "tb/sst_stimulus_pkg.sv",
      "tb/kanpur_sst_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=seams",
      "+test=overflow",
      "+test=markers",
      "+test=backpressure +seed=2",
      "+test=axi",
      "+test=bypass",
      "+test=lock_loss +pll_unlock_ns=700 +pll_unlock_cycles=12",
      "+test=resets_alone",
      "+test=resets_together",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+7",
      "+test=scan_capture"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sst_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "channel_pll"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kanpur_sst_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clip_figures_per_clock",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An Arithmetic Library and its Application to the N-body Problem"
    ]
  }
}