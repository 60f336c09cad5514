{
  "top": "prach_top",
  "files": [
    "build/eco/tree/rtl/sync_2ff.sv",
    "build/eco/tree/rtl/reset_sync.sv",
    "build/eco/tree/rtl/clock_gate.sv",
    "build/eco/tree/rtl/sram_sp_256x64.sv",
    "build/eco/tree/rtl/sram_rf_128x64.sv",
    "build/eco/tree/rtl/sram_rf_64x64.sv",
    "build/eco/tree/rtl/twiddle_rom.sv",
    "build/eco/tree/rtl/complex_multiplier.sv",
    "build/eco/tree/rtl/ifft_delay_line.sv",
    "build/eco/tree/rtl/ifft_twiddle.sv",
    "build/eco/tree/rtl/ifft_stage.sv",
    "build/eco/tree/rtl/ifft_head.sv",
    "build/eco/tree/rtl/ifft_tail.sv",
    "build/eco/tree/rtl/ingest.sv",
    "build/eco/tree/rtl/bin_buffer_long.sv",
    "build/eco/tree/rtl/bin_buffer_short.sv",
    "build/eco/tree/rtl/root_gen.sv",
    "build/eco/tree/rtl/correlator.sv",
    "build/eco/tree/rtl/accumulator.sv",
    "build/eco/tree/rtl/window_divider.sv",
    "build/eco/tree/rtl/peak_detector.sv",
    "build/eco/tree/rtl/report_fifo.sv",
    "build/eco/tree/rtl/ahb_slave.sv",
    "build/eco/tree/rtl/config_regs.sv",
    "build/eco/tree/rtl/ifft_arbiter.sv",
    "build/eco/tree/rtl/clock_enables.sv",
    "build/eco/tree/rtl/prach_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "prach_tb",
    "files": [
      "build/eco/tree/tb/ahb_master.sv",
      "build/eco/tree/tb/ingest_driver.sv",
      "build/eco/tree/tb/report_monitor.sv",
      "build/eco/tree/tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/tree/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco/tree/tests/cases",
      "+test=latency +cases=build/eco/tree/tests/cases",
      "+test=basic +cases=build/eco/tree/tests/cases",
      "+test=shift_large +cases=build/eco/tree/tests/cases",
      "+test=shift_small +cases=build/eco/tree/tests/cases",
      "+test=list_max +cases=build/eco/tree/tests/cases",
      "+test=list_one +cases=build/eco/tree/tests/cases",
      "+test=mixed +cases=build/eco/tree/tests/cases",
      "+test=stall +cases=build/eco/tree/tests/cases",
      "+test=errors +cases=build/eco/tree/tests/cases",
      "+test=resets +cases=build/eco/tree/tests/cases",
      "+test=registers +cases=build/eco/tree/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/tree/model/prach_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/config.mk",
    "sdc": [
      "constraints/prach_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ifft_busy_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
