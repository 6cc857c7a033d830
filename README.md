# turquino-ncal

`ncal` is the quantization-noise leakage calibrator of a 4.8 GS/s
continuous-time MASH ADC. It takes the stage-1 and stage-2 sample buses, four
4-bit samples a cycle each, subtracts an adaptive FIR of the stage-2 stream from
the delay-matched stage-1 stream and sends four 15-bit samples a cycle to the
decimator. A 64-channel windowed-FFT filter bank measures band powers, eight
register-file macros accumulate them for eight perturbation states, and a sign
search moves the taps so that the weighted out-of-band energy falls. The chip
places eight copies. The block is one flat level on ASAP7 at 1.2 GHz, timed at
SS 0.63 V 100 C and FF, in functional and scan-shift modes.

![placed block](doc/layout.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and `doc/design_review.rst` keeps the review of the plan.

## Status

The design is **not signed off**. The RTL, reference model, testbench and the
flow through detailed placement are in place, and the function checks pass
under sign-off. Clock trees, routing and the GDS are being built, and no whole
sign-off run has been made yet. Open items stand in `signoff/pending`.

Figures below come from commit `334b332` unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained stream | 4 samples a cycle | 4.000 | bench `+test=workload`, sign-off `bench` |
| Bench, coverage of runs | 12 runs pass | 12 of 12 | sign-off `--only lock,design,bench` |
| Setup at SS, `func`, after placement | WNS no worse than -42 ps | +30.5 ps core_clk, +199 ps stg1_fclk, +245 ps stg2_fclk, +1,661 ps reg_clk | `make place`, ideal clocks |
| Latency, FIFO read register to `dec_data` | at most 8 cycles | 6 to 8 cycles | `make check-latency`, RTL |
| Unknown outputs after reset | none | none in 5,296 samples | `make check-four-state`, RTL |
| Scan shift through every chain | all 12 chains | 12 of 12 | `make check-scan`, placed netlist |
| SLVT share | at most 35% | 4.0% | `make check-slvt`, placed design |
| Utilization | 52% at the floorplan | 52.0% (core 179.3 x 119.6 um), 52.8% placed | `make place` |
| Planned size | about 50,000 cells | 61,606 placed cells at 8 taps | `make place`, see `runs/first-synthesis.rst` |
| core_clk skew and insertion | 80 ps, 350 ps | not measured (no tree yet) | |
| Forwarded-clock insertion | 150 ps | not measured (no tree yet) | |
| Lane skew | 30 ps | not measured (no lane matching yet) | |
| Idle power ratio | at most 15% | not measured | |
| Setup and hold, both modes, SS and FF | met | not run | |
| IR drop | 3% | not run | |

The planned size of about 50,000 cells cannot be reached within the accepted
tap range: the filter bank alone is about 39,000 cells, and the specification
records the corrected size. The calibration lowers the weighted out-of-band
energy, but the reference model shows that the in-band leakage is not
guaranteed to fall with it (`runs/model.rst`).

## Building and testing

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Verilator, KLayout, Python 3 with NumPy, and the ASAP7 platform under
`$FLOW_HOME`. `build/` may be a link to a folder elsewhere.

The test command, which CI runs:

    make ci

It runs `signoff run signoff/ncal.toml --only lock,design,bench,mutants`, the
flow through placement (which stops on an unconstrained endpoint or an
unconnected supply), the equivalence proof of the placed netlist against the
RTL, the early sign-off run on the placed design and the floorplan and scan
check.

| Target | What it does |
|---|---|
| `make synth` | synthesis at SS, cell count by unit |
| `make floorplan` | outline, macros, pins, taps, power grid, fences, scan swap |
| `make place` | global placement, scan stitching, repair, detailed placement |
| `make check` | floorplan and scan targets on the placed design |
| `make equivalence` | placed netlist against the RTL |
| `make early` | early sign-off run on the placed DEF |
| `make checks` | the project's checks of targets that sign-off does not measure |
| `make check-failures` | each of those checks shown to fail on a bad input |
| `make picture` | `doc/layout.png` |

The reference model is in `model/`. `python3 model/gen_cases.py` writes the
test cases in `tests/cases/`.
