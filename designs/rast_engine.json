{
  "top": "rast_engine",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/eng_cov_fp16.sv",
    "rtl/eng_cov_row.sv",
    "rtl/eng_coverage.sv",
    "rtl/eng_drain.sv",
    "rtl/eng_exp2_table.sv",
    "rtl/eng_inq.sv",
    "rtl/eng_lane.sv",
    "rtl/eng_qmax_table.sv",
    "rtl/eng_window.sv",
    "rtl/eng_xbar.sv",
    "rtl/rast_engine.sv",
    "rtl/sram_tp_acc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "scrubbird_rast_tb",
    "instance": "dut.u_engine0",
    "files": [
      "rtl/rast_ahb.sv",
      "rtl/rast_bcast.sv",
      "rtl/rast_dispatch.sv",
      "rtl/rast_drain_merge.sv",
      "rtl/rast_drain_skid.sv",
      "rtl/rast_event_count.sv",
      "rtl/rast_intake.sv",
      "rtl/rast_parambuf.sv",
      "rtl/rast_pixwr.sv",
      "rtl/rast_tilelist.sv",
      "rtl/scrubbird_rast.sv",
      "rtl/sram_sp_256x128.sv",
      "rtl/sram_sp_256x32.sv",
      "rtl/sync_bit.sv",
      "tb/bench_pkg.sv",
      "tb/tb_link_sender.sv",
      "tb/tb_pixel_receiver.sv",
      "tb/tb_ahb_master.sv",
      "tb/scrubbird_rast_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=split",
      "+test=offscreen",
      "+test=loop",
      "+test=cutoff",
      "+test=errors",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=ahb",
      "+test=ready"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rast_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rast_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_time_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
