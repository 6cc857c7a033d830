{
  "top": "ncal",
  "files": [
    "rtl/ncal_pkg.sv",
    "rtl/align.sv",
    "rtl/band_power.sv",
    "rtl/booth_digits.sv",
    "rtl/booth_product_sum.sv",
    "rtl/clock_gate.sv",
    "rtl/combiner.sv",
    "rtl/energy.sv",
    "rtl/fft_butterfly.sv",
    "rtl/fft_commutator.sv",
    "rtl/fft_rotator.sv",
    "rtl/fft_twiddle.sv",
    "rtl/filter_bank.sv",
    "rtl/frame_control.sv",
    "rtl/frame_window.sv",
    "rtl/ncal.sv",
    "rtl/real_split.sv",
    "rtl/reg_port.sv",
    "rtl/regbank.sv",
    "rtl/reset_sync.sv",
    "rtl/rx_capture.sv",
    "rtl/rx_fifo.sv",
    "rtl/search.sv",
    "rtl/spectrum_reorder.sv",
    "rtl/sram_64x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/tap_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "stg1_fclk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "stg2_fclk",
      "period_ns": 0.833333,
      "target_ns": 0.833333
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "stg1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "stg2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ncal_tb",
    "files": [
      "tb/verdict.sv",
      "tb/case_data.sv",
      "tb/spectrum.sv",
      "tb/stage_driver.sv",
      "tb/reg_master.sv",
      "tb/dec_checker.sv",
      "tb/ncal_tb.sv"
    ],
    "inc": [],
    "defines": [
      "MACRO_CLOCK_CHECK"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 3,
    "plusargs": [
      "+test=workload +seed=2",
      "+test=idle +seed=3",
      "+test=registers +seed=4",
      "+test=resets +seed=5",
      "+test=reset_lengths +seed=7",
      "+test=phases +seed=6 +phase1=3 +phase2=830 +skew2=1 +stagger=7",
      "+test=phases +seed=9 +phase1=830 +phase2=3 +skew2=-1 +hold1=20",
      "+test=rx_en +seed=8 +phase1=2",
      "+test=dwell +seed=10",
      "+test=calibrate +seed=11",
      "+test=fixed +seed=12",
      "+test=spectrum +seed=13"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ncal_model/__init__.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
