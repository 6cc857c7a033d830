# turquino-ncal

`ncal` is the quantization-noise leakage calibrator of a 4.8 GS/s
continuous-time MASH ADC, and the chip places eight copies. It subtracts an
adaptive 8-tap FIR of the stage-2 stream from the delay-matched stage-1 stream,
four samples a cycle. A 64-channel filter bank measures band powers into eight
register-file macros, and a sign search moves the taps so that the weighted
out-of-band energy falls. The block is one flat level on ASAP7 at 1.2 GHz, timed at
SS and FF in functional and scan-shift modes, so flat timing across a
hierarchy does not apply. Release 1.1 searches along mismatch directions held
in registers (specification, section *Search along directions*) and is laid
out by a change stage on the routed database of release 1.0. Release 1.2 is
release 1.1's layout under a landing rule for the chip's bump grid, which
holds the block's static drop to its 2.0% share of the 3% per rail in R0 and
MX (integration notes, section *Landing rule*). Release 1.3 is a 1.3 GHz grade
of release 1.1 from its own synthesis and layout, not yet signed off.

![routed block, release 1.1](doc/layout_basis.png)

The specification is `doc/spec.rst`, the interface manual `doc/interface.rst`,
the review of the plan `doc/design_review.rst` and the integration notes, with
the hand-off views, `doc/integration.rst`.

## Results

| Target | Limit | Release 1.0 | Release 1.1 | Run |
|---|---|---|---|---|
| Setup, both modes, SS and FF | met | +23.3 ps (twiddle product) | +26.2 ps (frame window) | sign-off `slack` |
| Hold, both modes, SS and FF | met | +3.6 ps (`scan_in[9]`) | +3.6 ps (`scan_in[9]`) | sign-off `slack` |
| Static IR drop per rail, at release 1.1's landing, R0 | 3% | 1.55% VDD, 2.60% VSS | 1.57% VDD, 2.61% VSS | sign-off `ir` |
| Release 1.2: static IR drop per rail at the worst landing that the rule allows, R0 and MX alike | block's share 2.0% | | 1.71% VDD, 1.57% VSS; 1.29% and 1.43% left to the chip | sign-off `ir` and `goals` of `ncal_grid` |
| Die area | 22,761 um2 | 22,760 um2 | 22,760 um2 | sign-off `goals` |
| Synthesized cells | 100,000 | 60,985 | 62,586 (the change's own synthesis) | sign-off `size` |
| Placed cells, routed utilization | | 63,606, 53.7% | 65,418, 55.1% | sign-off `placement` |
| Wire length | | 291,778 um | 309,625 um | sign-off `routing` |
| Power, workload at TT | | 80.36 mW | 81.25 mW | sign-off `power` |
| core_clk skew, insertion at SS | 80 ps, 350 ps | 41.2 ps, 271.0 ps | 43.0 ps, 272.3 ps | `make checks`, `make basis-checks` |
| Lane skew, SS and FF | 30 ps | 14.4 ps, 10.3 ps | 14.4 ps, 10.3 ps | `make checks`, `make basis-checks` |
| Idle against workload power | at most 15% | 4.6% (2.24 against 48.41 mW) | 5.3% (2.60 against 49.39 mW) | `make checks`, `make basis-checks` |
| SLVT share | at most 35% | 3.5% | 4.4% | `make checks`, `make basis-checks` |
| Scan shift, all chains | 12 chains | 12 of 12 | 12 of 12 | `make checks`, `make basis-checks` |
| Latency, FIFO read register to `dec_data` | at most 8 cycles | 8 at worst | 8 at worst | `make checks`, `make basis-checks` (RTL) |
| Sustained stream | 4 samples a cycle | 4 | 4 | sign-off `goals` (bench `+test=workload`) |
| Mutants, all and control | 85%, 70% | 96.7%, 70% | 96.7%, 75% | sign-off `mutants` |
| Coverage, lines and branches | 90% | 99.4%, 98.6% | 99.5%, 98.6% | sign-off `coverage` |
| Calibration target on the model | below the nominal taps | missed (in-band leakage between -10 and +9 dB) | listed miss: gain errors up to +2.7 dB, +4.4 dB with a tone or the workload, 18 of 48 judged runs | model: `runs/model.rst`, `runs/calibration-third.rst` |

Every figure but the last comes from one run, `make signoff SIGNOFF_FLAGS="--release -j 7"` in a clean
clone of `25df9c3` with an empty build folder (`runs/release-1.1.rst`).

## Status

Release 1.0 (RTL frozen at `223cf61`) was first signed off at commit `22c8ae0`
on the layout of `116ae09` (`runs/release.rst`). Release 1.1 is laid out by a
change stage on that routed database and signed off by `signoff/ncal_basis.toml`.
It is still not signed off as a whole, because its calibration target stays a
listed miss after three attempts. Release 1.2 is release 1.1's layout under the
landing rule, signed off by `signoff/ncal_grid.toml`. The release run of
`e2a1b84`, in a clean clone with an empty build folder, gave **SIGNOFF PASS**
for all three configurations (29, 30 and 30 checks). In the same target every
check, proof, failure check, hand-off, rule figure and point check passed
(make exit 0, 135 minutes). CI passed in a fresh clone of `e2a1b84` with an
empty HOME (7 passed, 15 minutes). Later commits change only the README, the
run records and the tools notes.

Release 1.3, a 1.3 GHz grade for the 5.2 GS/s ADC (specification, section
*The 1.3 GHz grade*), is release 1.1's RTL synthesized and laid out afresh at
769.231 ps, and its RTL is frozen without a change of its own. Its second
whole sign-off run (`signoff run signoff/ncal_fast.toml --record` on the
layout of `40f7c10`) passed 27 checks, with setup +23.1 ps and hold +4.2 ps
over both modes at SS and FF, and failed only the 2.0% drop goal: 2.08% on
VDD at release 1.2's landing offset, now a row of `signoff/pending`. The
grade's own landing rule, its hand-off views and its release run are still to
come, so it is not signed off (run record *The 1.3 GHz grade*,
`runs/fast-grade.rst`). With the grade's changes to common files in,
`make signoff SIGNOFF_FLAGS="--release -j 6"` in a clean clone of `2d2a842`
again gave **SIGNOFF PASS** for releases 1.0, 1.1 and 1.2 with their recorded
figures (make exit 0, 144 minutes), and CI passed in a fresh clone of
`e57d632` with an empty HOME (12 passed, 15 minutes).

Open items:

- Release 1.3: static drop of 2.08% on VDD at release 1.2's landing offset, above the block's 2.0% share, until the grade has its own landing rule (`signoff/pending`, row `ncal_fast:goals:ir_drop_pct`); no hand-off views yet.

- Calibration target of release 1.1, missed after three attempts (`signoff/pending`, row `calibration_target`; run record *Calibration along three directions*, `runs/calibration-third.rst`).
- Paths, power and IR drop of the memories are estimates on their typical-only view (integration notes, *Estimates*). Under release 1.2's landing rule the block reads at most 1.71%, but off the rule up to 3.52%. The drop moves about 10% with the workload window, and in steps of up to 0.17% within one placement step (run record *Static drop over the landings of the chip's bump grid*, `runs/landing-sweep.rst`, *Open points*).
- DRC ran on 50 of the die's 247 windows (integration notes, *DRC coverage*).
- The worst hold path, +3.6 ps at FF, starts at `scan_in[9]` (run record *Fourth whole sign-off run*, `runs/fourth-signoff.rst`).
- The timing views were not checked in a flat run of a real top (integration notes, *How the views were checked*).
- FIFO errors in steady state (DR-1) are checked by the bench only (`doc/design_review.rst`).
- Mutant survivors are reasoned unobservable at the ports (run record *Mutants and coverage*, `runs/mutants.rst`).
- Release 1.0 can return 0 for a read acknowledged after a register-port reset (integration notes, *Release 1.1*).
- Wire length grows 6.1% in release 1.1 (run record *Layout of release 1.1 on the routed database of release 1.0*, `runs/basis-layout.rst`).

## Building and testing

The project needs the sign-off command `signoff`, which alone gives the
sign-off verdict, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Verilator, KLayout, Python 3 with NumPy,
`patch`, and the ASAP7 platform under `$FLOW_HOME`. `build/` may be a link to
a folder elsewhere.

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on
`signoff/ncal.toml`, `signoff/ncal_basis.toml` and `signoff/ncal_fast.toml`,
the flow through placement (which stops on an unconstrained endpoint or an
unconnected supply), the early sign-off run, the floorplan and scan check, and
the equivalence proofs of the placed netlists of releases 1.0, 1.1 and 1.3.
The steps of release 1.3 run in a second lane beside the others.

| Target | What it does |
|---|---|
| `make synth` | synthesis at SS, cell count by unit |
| `make floorplan` | outline, macros, pins, taps, power grid, fences, scan swap |
| `make place` | global placement, scan stitching, repair, detailed placement |
| `make cts` | clock trees, port buffers, scan chains by clock leaf, lane delay match, repair |
| `make route`, `make final` | routing, fill, final database, netlist and SPEF |
| `make eco`, `make gds` | change stage on the routed database with its own extraction and repair, and its GDS |
| `make check`, `make equivalence`, `make early` | on the placed design: outline, utilization band, floorplan and scan targets, equivalence with the RTL, and the early sign-off run |
| `make checks`, `make check-failures` | the project's checks of targets that sign-off does not measure, and each shown to fail on a bad input |
| `make handoff`, `make handoff-failures` | one folder of views for chip integration with its checks, and each check shown to fail on a bad input |
| `make signoff` | every release from a clean checkout (`make signoff-1.0`, `make signoff-1.1`, `make signoff-1.2`, `make signoff-1.3`): sign-off, the checks and the hand-off (`SIGNOFF_FLAGS=--record` or `--release`); release 1.3 has no hand-off yet |
| `make picture`, `make basis-picture` | `doc/layout.png` and `doc/layout_basis.png` from the routed DEFs |
| `make basis` | release 1.1: patches of `eco/basis` applied to a copy in `build/basis/src`, synthesis, change stage on release 1.0's routed database, GDS, frozen table compared |
| `make basis-checks`, `make basis-unit`, `make basis-check-failures` | release 1.1: the project's checks on its layout, its unit benches, and each check shown to fail on a bad input |
| `make basis-equivalence`, `make basis-equivalence-final` | release 1.1: placed and routed netlists against the patched RTL |
| `make basis-synthesis-equivalence`, `make basis-synthesis-equivalence-failure` | release 1.1: the change's own synthesis (`files.synth`) against the patched RTL, and the same proof failing with release 1.0's search logic |
| `make basis-path-trace` | release 1.1: both releases' worst setup paths compared stage by stage |
| `make basis-handoff`, `make basis-handoff-failures` | release 1.1: the views for chip integration in `build/basis/handoff`, and their failures |
| `make basis-wires` | release 1.1: wire length by net against release 1.0's layout |
| `make grid-sweep` | release 1.2: static drop of both rails at every landing of the chip's bump grid over one 50 um cell, R0 and MX, with sign-off's power and solver (about 50 minutes on 12 sessions) |
| `make grid-rule`, `make grid-sources` | release 1.2: the drop at every landing that the rule allows, and the check that `signoff/ncal_grid.toml` feeds each rail at its worst |
| `make grid-sweep-failure`, `make grid-sources-failure`, `make grid-goal-failure` | release 1.2: the sweep on a power table without a macro, the point check on release 1.1's points, and the 2.0% goal at release 1.1's landing, each failing as it must |
| `make grid-sweep-own` | release 1.2: the sweep with the project's own workload window, to show how far the figures move |
| `make fast-trial` | release 1.3: release 1.1's RTL synthesized and placed at 769.231 ps, setup endpoints by path group and unit |
| `make fast-gds`, `make fast-check`, `make fast-equivalence`, `make fast-early` | release 1.3: the layout stages on the grade's own synthesis in `build/fast`, with `constraints/fast` and `flow/settings_fast.tcl`, and the checks of the placed design |
| `make fast-checks`, `make fast-check-failures` | release 1.3: the project's checks on the grade's layout, the latency and four-state runs on its synthesized and routed netlists, and each shown to fail on a bad input |
| `make fast-picture` | `doc/layout_fast.png` from the grade's routed DEF |

The reference model is in `model/`. `python3 model/gen_cases.py` writes the
test cases in `tests/cases/`. Run records are in `runs/`, with the table of
layout runs in `runs/runs.csv`.
