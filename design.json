{
  "top": "jilin_irx",
  "files": [
    "rtl/jilin_irx_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/backend_control.sv",
    "rtl/bank_channel.sv",
    "rtl/bin_output.sv",
    "rtl/buffer_control.sv",
    "rtl/chan_estimator.sv",
    "rtl/chan_table.sv",
    "rtl/clock_gate.sv",
    "rtl/cordic_rotate.sv",
    "rtl/cordic_vector.sv",
    "rtl/equalizer.sv",
    "rtl/exp2_convert.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_complex_multiplier.sv",
    "rtl/fft_engine.sv",
    "rtl/fft_read_shuffle.sv",
    "rtl/fft_scaler.sv",
    "rtl/fft_sequencer.sv",
    "rtl/fft_twiddle_rom.sv",
    "rtl/fft_twiddle_table.sv",
    "rtl/fft_write_shuffle.sv",
    "rtl/jilin_irx.sv",
    "rtl/lms_update.sv",
    "rtl/log2_convert.sv",
    "rtl/reg_bridge_compute.sv",
    "rtl/reg_bridge_fabric.sv",
    "rtl/reg_file.sv",
    "rtl/sample_packer.sv",
    "rtl/sco_tracker.sv",
    "rtl/separator.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x256.sv",
    "rtl/sync_2ff.sv"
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
      "period_ns": 3.0,
      "target_ns": 3.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "jilin_irx_tb",
    "files": [
      "tb/jilin_irx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=backpressure +seed=4 +case=mixed",
      "+test=overflow",
      "+test=mixed",
      "+test=reset_compute",
      "+test=reset_fabric+reset_short",
      "+test=ahb",
      "+test=ahb +seed=2 +clk_ns=4.0",
      "+test=table_reads",
      "+test=tonemap",
      "+test=fullscale"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/receiver.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jilin_irx.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
