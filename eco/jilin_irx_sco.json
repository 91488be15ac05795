{
  "top": "jilin_irx",
  "files": [
    "build/eco/src/rtl/jilin_irx_pkg.sv",
    "build/eco/src/rtl/ahb_slave.sv",
    "build/eco/src/rtl/backend_control.sv",
    "build/eco/src/rtl/bank_channel.sv",
    "build/eco/src/rtl/bin_output.sv",
    "build/eco/src/rtl/buffer_control.sv",
    "build/eco/src/rtl/chan_estimator.sv",
    "build/eco/src/rtl/chan_table.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/cordic_rotate.sv",
    "build/eco/src/rtl/cordic_vector.sv",
    "build/eco/src/rtl/equalizer.sv",
    "build/eco/src/rtl/exp2_convert.sv",
    "build/eco/src/rtl/fft_butterfly.sv",
    "build/eco/src/rtl/fft_complex_multiplier.sv",
    "build/eco/src/rtl/fft_engine.sv",
    "build/eco/src/rtl/fft_read_shuffle.sv",
    "build/eco/src/rtl/fft_scaler.sv",
    "build/eco/src/rtl/fft_sequencer.sv",
    "build/eco/src/rtl/fft_twiddle_rom.sv",
    "build/eco/src/rtl/fft_twiddle_table.sv",
    "build/eco/src/rtl/fft_write_shuffle.sv",
    "build/eco/src/rtl/jilin_irx.sv",
    "build/eco/src/rtl/lms_update.sv",
    "build/eco/src/rtl/log2_convert.sv",
    "build/eco/src/rtl/reg_bridge_compute.sv",
    "build/eco/src/rtl/reg_bridge_fabric.sv",
    "build/eco/src/rtl/reg_file.sv",
    "build/eco/src/rtl/sample_packer.sv",
    "build/eco/src/rtl/sco_tracker.sv",
    "build/eco/src/rtl/separator.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/sram_256x256.sv",
    "build/eco/src/rtl/sync_2ff.sv"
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
      "build/eco/src/tb/jilin_irx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/release_1_1"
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
