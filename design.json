{
  "top": "prach",
  "files": [
    "rtl/prach_pkg.sv",
    "rtl/prach.sv",
    "rtl/reset_stage.sv",
    "rtl/clock_gate.sv",
    "rtl/stream_in.sv",
    "rtl/occasion_buffer.sv",
    "rtl/buffer_bank.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_decode.sv",
    "rtl/stage_one.sv",
    "rtl/diff_correlator.sv",
    "rtl/lag_delay.sv",
    "rtl/angle_unit.sv",
    "rtl/freq_estimator.sv",
    "rtl/nco.sv",
    "rtl/derotator.sv",
    "rtl/fft_engine.sv",
    "rtl/fft_stage_pair.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft_complex_multiply.sv",
    "rtl/fft_delay_line.sv",
    "rtl/fft_frame_delay.sv",
    "rtl/delay_file.sv",
    "rtl/root_multiply.sv",
    "rtl/root_store.sv",
    "rtl/profile_accumulator.sv",
    "rtl/peak_search.sv",
    "rtl/report_out.sv",
    "rtl/sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prach_tb",
    "files": [
      "tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter +start_reset_cycles=1",
      "+test=passes +start_reset_cycles=2",
      "+test=config_eco2",
      "+test=backpressure_deep +ready_pct=20 +seed=3",
      "+test=reset_short +max_cycles=120000",
      "+test=secded +flip_addr0=005 +flip_mask0=0000000004 +flip_addr1=10a +flip_mask1=0000000018",
      "+test=syndrome_eco1 +flip_addr0=233 +flip_mask0=0104000010 +flip_addr1=620 +flip_mask1=0004000000",
      "+test=fullscale_eco1",
      "+test=random +valid_pct=70 +ready_pct=60 +seed=7",
      "+test=corners"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/prach_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
