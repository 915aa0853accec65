{
  "top": "oncilla_utx",
  "files": [
    "build/eco/src/rtl/oncilla_pkg.sv",
    "build/eco/src/rtl/oncilla_back.sv",
    "build/eco/src/rtl/oncilla_back_window.sv",
    "build/eco/src/rtl/oncilla_buffer_ram.sv",
    "build/eco/src/rtl/oncilla_clock_gate.sv",
    "build/eco/src/rtl/oncilla_clocking.sv",
    "build/eco/src/rtl/oncilla_counters.sv",
    "build/eco/src/rtl/oncilla_crossbar.sv",
    "build/eco/src/rtl/oncilla_decoder.sv",
    "build/eco/src/rtl/oncilla_elastic_buffer.sv",
    "build/eco/src/rtl/oncilla_encoder.sv",
    "build/eco/src/rtl/oncilla_fold_lane.sv",
    "build/eco/src/rtl/oncilla_fold_ram.sv",
    "build/eco/src/rtl/oncilla_front.sv",
    "build/eco/src/rtl/oncilla_front_bound.sv",
    "build/eco/src/rtl/oncilla_front_estimate.sv",
    "build/eco/src/rtl/oncilla_front_first.sv",
    "build/eco/src/rtl/oncilla_front_prefix.sv",
    "build/eco/src/rtl/oncilla_front_scan.sv",
    "build/eco/src/rtl/oncilla_front_slots.sv",
    "build/eco/src/rtl/oncilla_pass_segment.sv",
    "build/eco/src/rtl/oncilla_prefix.sv",
    "build/eco/src/rtl/oncilla_regs.sv",
    "build/eco/src/rtl/oncilla_staging.sv",
    "build/eco/src/rtl/oncilla_stream_in.sv",
    "build/eco/src/rtl/oncilla_stream_out.sv",
    "build/eco/src/rtl/oncilla_sync.sv",
    "build/eco/src/rtl/oncilla_table_arbiter.sv",
    "build/eco/src/rtl/oncilla_utx.sv",
    "build/eco/src/rtl/oncilla_validator.sv"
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
      "build/eco/src/tb/oncilla_utx_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
  "model": "build/eco/src/model/utx.py",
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
