{
  "top": "ncal",
  "files": [
    "build/metal/src/rtl/ncal_pkg.sv",
    "build/metal/src/rtl/align.sv",
    "build/metal/src/rtl/band_power.sv",
    "build/metal/src/rtl/booth_digits.sv",
    "build/metal/src/rtl/booth_product_sum.sv",
    "build/metal/src/rtl/clock_gate.sv",
    "build/metal/src/rtl/combiner.sv",
    "build/metal/src/rtl/energy.sv",
    "build/metal/src/rtl/fft_butterfly.sv",
    "build/metal/src/rtl/fft_commutator.sv",
    "build/metal/src/rtl/fft_rotator.sv",
    "build/metal/src/rtl/fft_twiddle.sv",
    "build/metal/src/rtl/filter_bank.sv",
    "build/metal/src/rtl/frame_control.sv",
    "build/metal/src/rtl/frame_window.sv",
    "build/metal/src/rtl/ncal.sv",
    "build/metal/src/rtl/real_split.sv",
    "build/metal/src/rtl/reg_port.sv",
    "build/metal/src/rtl/regbank.sv",
    "build/metal/src/rtl/reset_sync.sv",
    "build/metal/src/rtl/rx_capture.sv",
    "build/metal/src/rtl/rx_fifo.sv",
    "build/metal/src/rtl/search.sv",
    "build/metal/src/rtl/spectrum_reorder.sv",
    "build/metal/src/rtl/sram_64x64.sv",
    "build/metal/src/rtl/sync_2ff.sv",
    "build/metal/src/rtl/tap_bank.sv"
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
      "build/metal/src/tb/verdict.sv",
      "build/metal/src/tb/case_data.sv",
      "build/metal/src/tb/spectrum.sv",
      "build/metal/src/tb/stage_driver.sv",
      "build/metal/src/tb/reg_master.sv",
      "build/metal/src/tb/dec_checker.sv",
      "build/metal/src/tb/ncal_tb.sv"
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
