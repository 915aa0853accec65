{
  "top": "oncilla_utx",
  "files": [
    "rtl/oncilla_pkg.sv",
    "rtl/oncilla_back.sv",
    "rtl/oncilla_back_window.sv",
    "rtl/oncilla_buffer_ram.sv",
    "rtl/oncilla_clock_gate.sv",
    "rtl/oncilla_clocking.sv",
    "rtl/oncilla_counters.sv",
    "rtl/oncilla_crossbar.sv",
    "rtl/oncilla_decoder.sv",
    "rtl/oncilla_elastic_buffer.sv",
    "rtl/oncilla_encoder.sv",
    "rtl/oncilla_fold_lane.sv",
    "rtl/oncilla_fold_ram.sv",
    "rtl/oncilla_front.sv",
    "rtl/oncilla_front_bound.sv",
    "rtl/oncilla_front_estimate.sv",
    "rtl/oncilla_front_first.sv",
    "rtl/oncilla_front_prefix.sv",
    "rtl/oncilla_front_scan.sv",
    "rtl/oncilla_front_slots.sv",
    "rtl/oncilla_pass_segment.sv",
    "rtl/oncilla_prefix.sv",
    "rtl/oncilla_regs.sv",
    "rtl/oncilla_staging.sv",
    "rtl/oncilla_stream_in.sv",
    "rtl/oncilla_stream_out.sv",
    "rtl/oncilla_sync.sv",
    "rtl/oncilla_table_arbiter.sv",
    "rtl/oncilla_utx.sv",
    "rtl/oncilla_validator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "oncilla_utx_tb",
    "files": [
      "tb/oncilla_utx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=utf16_ascii",
      "+test=multipass",
      "+test=illformed",
      "+test=backpressure",
      "+test=pauses",
      "+test=tables",
      "+test=mode_change",
      "+test=resets",
      "+test=reset_min",
      "+test=phase",
      "+test=mixed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/utx.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/oncilla_utx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_peak_gbytes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}