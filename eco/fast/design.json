{
  "top": "ncal",
  "files": [
    "build/fast/src/rtl/ncal_pkg.sv",
    "build/fast/src/rtl/align.sv",
    "build/fast/src/rtl/band_power.sv",
    "build/fast/src/rtl/booth_digits.sv",
    "build/fast/src/rtl/booth_product_sum.sv",
    "build/fast/src/rtl/clock_gate.sv",
    "build/fast/src/rtl/combiner.sv",
    "build/fast/src/rtl/energy.sv",
    "build/fast/src/rtl/fft_butterfly.sv",
    "build/fast/src/rtl/fft_commutator.sv",
    "build/fast/src/rtl/fft_rotator.sv",
    "build/fast/src/rtl/fft_twiddle.sv",
    "build/fast/src/rtl/filter_bank.sv",
    "build/fast/src/rtl/frame_control.sv",
    "build/fast/src/rtl/frame_window.sv",
    "build/fast/src/rtl/ncal.sv",
    "build/fast/src/rtl/real_split.sv",
    "build/fast/src/rtl/reg_port.sv",
    "build/fast/src/rtl/regbank.sv",
    "build/fast/src/rtl/reset_sync.sv",
    "build/fast/src/rtl/rx_capture.sv",
    "build/fast/src/rtl/rx_fifo.sv",
    "build/fast/src/rtl/search.sv",
    "build/fast/src/rtl/spectrum_reorder.sv",
    "build/fast/src/rtl/sram_64x64.sv",
    "build/fast/src/rtl/sync_2ff.sv",
    "build/fast/src/rtl/tap_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.769231,
      "target_ns": 0.769231
    },
    {
      "port": "stg1_fclk",
      "period_ns": 0.769231,
      "target_ns": 0.769231
    },
    {
      "port": "stg2_fclk",
      "period_ns": 0.769231,
      "target_ns": 0.769231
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
      "build/fast/src/tb/verdict.sv",
      "build/fast/src/tb/case_data.sv",
      "build/fast/src/tb/spectrum.sv",
      "build/fast/src/tb/stage_driver.sv",
      "build/fast/src/tb/reg_master.sv",
      "build/fast/src/tb/dec_checker.sv",
      "build/fast/src/tb/ncal_tb.sv"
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
      "+test=phases +seed=6 +phase1=3 +phase2=766 +skew2=1 +stagger=7",
      "+test=phases +seed=9 +phase1=766 +phase2=3 +skew2=-1 +hold1=20",
      "+test=rx_en +seed=8 +phase1=2",
      "+test=dwell +seed=10",
      "+test=calibrate +seed=11",
      "+test=fixed +seed=12",
      "+test=basis +seed=13"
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
      "constraints/fast/func.sdc"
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
