{
  "top": "agu_slice",
  "files": [
    "rtl/agu_pkg.sv",
    "rtl/agu_clock_gate.sv",
    "rtl/agu_sram_elem.sv",
    "rtl/agu_sram_scale.sv",
    "rtl/agu_slice_write.sv",
    "rtl/agu_slice_read.sv",
    "rtl/agu_slice_check.sv",
    "rtl/agu_rescale_lane.sv",
    "rtl/agu_rescale.sv",
    "rtl/agu_scale_queue.sv",
    "rtl/agu_reorder.sv",
    "rtl/agu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bootes_agu_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/agu_sync.sv",
      "rtl/agu_reset_sync.sv",
      "rtl/agu_clock_mux.sv",
      "rtl/agu_clock_buf.sv",
      "rtl/agu_wt_station.sv",
      "rtl/agu_write_path.sv",
      "rtl/agu_ahb_slave.sv",
      "rtl/agu_reg_crossing.sv",
      "rtl/agu_core_regs.sv",
      "rtl/agu_window.sv",
      "rtl/agu_starve_count.sv",
      "rtl/agu_entry_queue.sv",
      "rtl/agu_expander.sv",
      "rtl/agu_scale_lookahead.sv",
      "rtl/agu_elem_sched.sv",
      "rtl/agu_reducer.sv",
      "rtl/agu_slot_mirror.sv",
      "rtl/agu_beat_table.sv",
      "rtl/agu_beat_buffer.sv",
      "rtl/agu_tile_out.sv",
      "rtl/agu_gather.sv",
      "rtl/bootes_agu.sv",
      "tb/agu_pll_pkg.sv",
      "tb/agu_tb_pkg.sv",
      "tb/bootes_agu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke +period_is_core",
      "+test=workload +period_is_core",
      "+test=peak +period_is_core",
      "+test=short +period_is_core",
      "+test=writes +period_is_core",
      "+test=errors +period_is_core",
      "+test=core_reset +period_is_core",
      "+test=fab_reset +period_is_core",
      "+test=ahb +period_is_core"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/agu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/agu_slice/config.mk",
    "sdc": [
      "flow/sdc/agu_slice_func.sdc",
      "flow/sdc/agu_slice_shift.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
