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

The design is **not signed off**. The whole sign-off run on the layout of
commit `6ed170a` ends in SIGNOFF OPEN: 27 checks pass and static IR drop fails
(`runs/second-signoff.rst`, `runs/signoff.csv`), which stands open in
`signoff/pending`. The RTL is frozen at commit `223cf61`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, both modes, SS and FF | met | +22.3 ps worst | sign-off `slack`, layout of `6ed170a` |
| Hold, both modes, SS and FF | met | +6.5 ps worst | sign-off `slack`, layout of `6ed170a` |
| Sustained stream | 4 samples a cycle | 4.000 | bench `+test=workload` under sign-off |
| core_clk skew, insertion | 80 ps, 350 ps | 33 ps, 247 ps at SS (18, 142 at FF) | `make check-clock-tree` on `6ed170a` |
| Forwarded-clock insertion | 150 ps | 65 ps at SS, 38 ps at FF | `make check-clock-tree` on `6ed170a` |
| Lane skew | 30 ps | 7.2 ps worst at SS, 6.1 at FF | `make check-lane-skew` on `6ed170a` |
| Idle against workload power | at most 15% | 4.7% (2.27 against 48.41 mW) | `make check-idle-power` on `6ed170a` |
| SLVT share | at most 35% | 6.7% | `make check-slvt` on `6ed170a` |
| Latency, FIFO read register to `dec_data` | at most 8 cycles | 6 to 8 | `make check-latency`, RTL |
| Unknown outputs after reset | none | none in 5,296 samples | `make check-four-state`, RTL |
| Scan shift through every chain | 12 chains | 12 of 12 | `make check-scan` on `6ed170a` |
| Utilization | 52% at the floorplan | 52.0% (core 179.3 x 119.6 um), 54.2% routed | `make place`, `make final` |
| Static IR drop per rail | 3% | **8.9% VDD, 9.0% VSS** at a macro | sign-off `ir`, layout of `6ed170a` |
| Mutants | 85% all, 70% control | 93%, 75% | sign-off `mutants`, `runs/mutants.rst` |
| Coverage | 90% lines and branches | 99.4%, 98.4% | sign-off `coverage` |
| Planned size | about 50,000 cells | 64,597 routed cells at 8 taps | `runs/first-synthesis.rst` |

Open items and known weaknesses:

- Static IR drop peaks at the south-east macros, which the grid feeds through
  one or two thin M5 straps each.
- The planned size of about 50,000 cells cannot be reached within the
  accepted tap range; the filter bank alone is about 39,000 cells, and the
  specification records the corrected size.
- The calibration lowers the weighted out-of-band energy, but the reference
  model shows that the in-band leakage is not guaranteed to fall with it
  (`runs/model.rst`).
- Paths and power of the register-file macros rest on their typical-only view
  and are estimates.
- Timing abstracts for the radio top are not written yet.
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
| `make picture` | `doc/layout.png` from the routed DEF |

The reference model is in `model/`. `python3 model/gen_cases.py` writes the
test cases in `tests/cases/`. Run records are in `runs/`, with the table of
layout runs in `runs/runs.csv`.
