# turquino-ncal

`ncal` is the quantization-noise leakage calibrator of a 4.8 GS/s
continuous-time MASH ADC. It takes the stage-1 and stage-2 sample buses, four
4-bit samples a cycle each, subtracts an adaptive 8-tap FIR of the stage-2
stream from the delay-matched stage-1 stream and sends four 15-bit samples a
cycle to the decimator. A 64-channel windowed-FFT filter bank measures band
powers, eight register-file macros accumulate them for eight perturbation
states, and a sign search moves the taps so that the weighted out-of-band
energy falls. The chip places eight copies. The block is one flat level on
ASAP7 at 1.2 GHz, timed at SS 0.63 V 100 C and FF in functional and
scan-shift modes.

![routed block](doc/layout.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the review of the plan is `doc/design_review.rst` and the
notes for chip integration are `doc/integration.rst`.

## Status

The whole sign-off run on the layout of commit `cfde1d8` gives **SIGNOFF
PASS** (28 checks pass, `runs/third-signoff.rst`, `runs/signoff.csv`), and the
project's own checks pass on the same layout (`runs/checks.rst`). The RTL is
frozen at commit `223cf61`. `signoff/pending` holds only a project note on the
planned size.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, both modes, SS and FF | met | +27.4 ps worst | sign-off `slack`, layout of `cfde1d8` |
| Hold, both modes, SS and FF | met | +3.7 ps worst | sign-off `slack`, layout of `cfde1d8` |
| Static IR drop per rail | 3% | 1.57% VDD, 2.62% VSS | sign-off `ir`, layout of `cfde1d8` |
| Sustained stream | 4 samples a cycle | 4.000 | bench `+test=workload` under sign-off |
| core_clk skew, insertion | 80 ps, 350 ps | 40 ps, 269 ps at SS (26, 158 at FF) | `make check-clock-tree` on `cfde1d8` |
| Forwarded-clock insertion | 150 ps | 68 ps at SS, 41 ps at FF | `make check-clock-tree` on `cfde1d8` |
| Lane skew | 30 ps | 15.0 ps worst at SS, 10.5 at FF | `make check-lane-skew` on `cfde1d8` |
| Idle against workload power | at most 15% | 4.7% (2.29 against 48.49 mW) | `make check-idle-power` on `cfde1d8` |
| SLVT share | at most 35% | 4.5% | `make check-slvt` on `cfde1d8` |
| Latency, FIFO read register to `dec_data` | at most 8 cycles | 6 to 8 | `make check-latency`, RTL |
| Unknown outputs after reset | none | none in 5,296 samples | `make check-four-state`, RTL |
| Scan shift through every chain | 12 chains | 12 of 12 | `make check-scan` on `cfde1d8` |
| Utilization | 52% at the floorplan | 52.0% (core 179.3 x 119.6 um), 54.2% routed | `make place`, `make final` |
| Mutants | 85% all, 70% control | 93%, 75% | sign-off `mutants`, `runs/mutants.rst` |
| Coverage | 90% lines and branches | 99.4%, 98.4% | sign-off `coverage` |
| Planned size | about 50,000 cells | 64,815 routed cells at 8 taps | `runs/first-synthesis.rst` |

Open items and known weaknesses:

- The planned size of about 50,000 cells cannot be reached within the
  accepted tap range; the filter bank alone is about 39,000 cells, and the
  specification records the corrected size. The locked setting of 100,000
  cells differs from both.
- The calibration lowers the weighted out-of-band energy, but the reference
  model shows that the in-band leakage is not guaranteed to fall with it
  (`runs/model.rst`).
- Paths, power and IR drop of the register-file macros rest on their
  typical-only view and are estimates. VSS drop has 0.38% of margin.
- The timing views for the radio top (`make views`) are written but not yet
  compared against a flat run of a top.
- FIFO errors in steady state (DR-1) are checked by the bench, not by an RTL
  assertion.
- Eight mutants survive, each worked through as invisible at the ports
  (`runs/mutants.rst`).
- The block has one level, so flat timing across a hierarchy does not apply.

## Building and testing

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Verilator, KLayout, Python 3 with NumPy, and the ASAP7 platform under
`$FLOW_HOME`. `build/` may be a link to a folder elsewhere.

The test command, which CI runs:

    make ci

It runs `signoff run signoff/ncal.toml --only lock,design,bench,mutants,coverage`,
the flow through placement (which stops on an unconstrained endpoint or an
unconnected supply), the equivalence proof of the placed netlist against the
RTL, the early sign-off run on the placed design and the floorplan and scan
check.

| Target | What it does |
|---|---|
| `make synth` | synthesis at SS, cell count by unit |
| `make floorplan` | outline, macros, pins, taps, power grid, fences, scan swap |
| `make place` | global placement, scan stitching, repair, detailed placement |
| `make cts` | clock trees, port buffers, lane delay match, repair |
| `make route`, `make final` | routing, fill, final database, netlist and SPEF |
| `make gds` | the GDS |
| `make eco` | scripted changes on the routed database |
| `make check` | floorplan and scan targets on the placed design |
| `make equivalence` | placed netlist against the RTL |
| `make early` | early sign-off run on the placed DEF |
| `make checks` | the project's checks of targets that sign-off does not measure |
| `make check-failures` | each of those checks shown to fail on a bad input |
| `make signoff` | everything from a clean checkout, sign-off and the checks |
| `make views` | abstract LEF and timing views at SS, TT and FF |
| `make picture` | `doc/layout.png` from the routed DEF |

The reference model is in `model/`. `python3 model/gen_cases.py` writes the
test cases in `tests/cases/`. Run records are in `runs/`, with the table of
layout runs in `runs/runs.csv`.
