{
  "top": "bootes_agu",
  "files": [
    "rtl/agu_pkg.sv",
    "rtl/agu_sync.sv",
    "rtl/agu_reset_sync.sv",
    "rtl/agu_clock_mux.sv",
    "rtl/agu_clock_buf.sv",
    "rtl/agu_clock_gate.sv",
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
    "rtl/agu_sram_elem.sv",
    "rtl/agu_sram_scale.sv",
    "rtl/agu_slice_write.sv",
    "rtl/agu_slice_read.sv",
    "rtl/agu_slice_check.sv",
    "rtl/agu_rescale_lane.sv",
    "rtl/agu_rescale.sv",
    "rtl/agu_scale_queue.sv",
    "rtl/agu_reorder.sv",
    "rtl/agu_slice.sv",
    "rtl/bootes_agu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "fab_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bootes_agu_tb",
    "files": [
      "tb/agu_pll_pkg.sv",
      "tb/agu_tb_pkg.sv",
      "tb/bootes_agu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=peak",
      "+test=short",
      "+test=writes",
      "+test=errors",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=ahb",
      "+test=reg_abort",
      "+test=pll_restart"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/agu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "core_pll",
    "agu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bootes_agu/config.mk",
    "sdc": [
      "flow/sdc/bootes_agu_func.sdc",
      "flow/sdc/bootes_agu_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_blocks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
