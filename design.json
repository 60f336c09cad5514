{
  "top": "prach_top",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_rf_128x64.sv",
    "rtl/sram_rf_64x64.sv",
    "rtl/twiddle_rom.sv",
    "rtl/complex_multiplier.sv",
    "rtl/ifft_delay_line.sv",
    "rtl/ifft_twiddle.sv",
    "rtl/ifft_stage.sv",
    "rtl/ifft_head.sv",
    "rtl/ifft_tail.sv",
    "rtl/ingest.sv",
    "rtl/bin_buffer_long.sv",
    "rtl/bin_buffer_short.sv",
    "rtl/root_gen.sv",
    "rtl/correlator.sv",
    "rtl/accumulator.sv",
    "rtl/window_divider.sv",
    "rtl/peak_detector.sv",
    "rtl/report_fifo.sv",
    "rtl/ahb_slave.sv",
    "rtl/config_regs.sv",
    "rtl/ifft_arbiter.sv",
    "rtl/clock_enables.sv",
    "rtl/prach_top.sv"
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
      "tb/ahb_master.sv",
      "tb/ingest_driver.sv",
      "tb/report_monitor.sv",
      "tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=basic",
      "+test=shift_large",
      "+test=shift_small",
      "+test=list_max",
      "+test=list_one",
      "+test=mixed",
      "+test=stall",
      "+test=errors",
      "+test=resets",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/prach_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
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
