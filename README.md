# turquino-ncal

`ncal` is the quantization-noise leakage calibrator of a continuous-time MASH
ADC, placed beside each modulator, eight copies a chip. It subtracts an
adaptive 8-tap FIR of the stage-2 stream from the delay-matched stage-1
stream, four samples a cycle, measures band powers in a 64-channel filter
bank into eight register-file macros, and moves the taps by a sign search so
that the weighted out-of-band energy falls. It is one flat block on ASAP7,
signed off in functional and scan-shift modes at SS and FF.

- Release 1.0: 1.2 GHz for the 4.8 GS/s ADC.
- Release 1.1: searches along mismatch directions, laid out by a change stage
  on release 1.0's routed database.
- Release 1.2: release 1.1's layout under a landing rule for the chip's bump
  grid.
- Release 1.3: a 1.3 GHz grade of release 1.1 for the 5.2 GS/s ADC, with its
  own synthesis, layout, landing rule and views.
- Release 1.4: release 1.0 with its register reply and a `TAP` or `SLIP`
  write lost at a trial's end or start mended in metal, by moving nine pins of
  three gates on release 1.0's routed database, under release 1.2's landing
  rule.

<img src="doc/layout_fast.png" alt="routed block, release 1.3" width="360">

The specification is `doc/spec.rst`, the interface manual `doc/interface.rst`,
the review of the plan `doc/design_review.rst` and the integration notes, with
each release's views and landing rule, `doc/integration.rst`.

## Results

| Target | Limit | Release 1.0 | Release 1.1 (1.2) | Release 1.3 | Release 1.4 | Run |
|---|---|---|---|---|---|---|
| Clocks | | 833.333 ps | 833.333 ps | 769.231 ps | 833.333 ps | |
| Setup, both modes, SS and FF | met | +23.8 ps | +25.6 ps | +20.0 ps | +23.8 ps | sign-off `slack` |
| Hold, both modes, SS and FF | met | +3.7 ps | +3.7 ps | +1.8 ps | +3.7 ps | sign-off `slack` |
| Setup and hold at the register files' inputs, checks derated by 1.10 | met | +197.8 ps, +22.7 ps | +170.4 ps, +22.8 ps | +197.6 ps, +18.6 ps | +197.8 ps, +22.7 ps | `make macro-paths` |
| Static drop per rail at the worst allowed landing, R0 and MX | block's share 2.0% | | 1.72% VDD, 1.51% VSS (release 1.2's rule) | 1.40% VDD, 1.22% VSS (the grade's rule) | 1.71% VDD, 1.50% VSS (release 1.2's rule) | sign-off `ir`, `goals`; `make grid-rule`, `fast-grid-rule`, `metal-grid-rule` |
| Same, the project's workload window | block's share 2.0% | | | 1.38% VDD, 1.15% VSS | 1.73% VDD, 1.55% VSS | `make fast-grid-rule-own`, `metal-grid-rule-own` |
| Die area | 22,761 um2; grade 23,678 um2 | 22,760 um2 | 22,760 um2 | 23,677 um2 | 22,760 um2 | sign-off `goals` |
| Placed cells | about 50,000 (requirements) | 63,591, missed | 65,306, missed | 66,804, missed | 63,591, missed | sign-off `placement` |
| Synthesized cells | 1.5 times 50,000 | 60,796 | 62,394 | 63,854 | 60,796 | sign-off `size` |
| Cells changed from release 1.0's layout | release 1.4: none | | | | 0 added, removed, moved or resized; 9 nets rerouted | sign-off `frozen` |
| Mask layers that differ from release 1.0's GDS | release 1.4: no base layer | | | | V1, M2, V2, M3, V3, M4, V4, M5 | `make metal-mask-layers` |
| Routed utilization | | 53.8% | 55.1% | 53.8% | 53.8% | sign-off `placement` |
| Wire length | | 299,068 um | 316,323 um | 311,592 um | 299,069 um | sign-off `routing` |
| Power, workload at TT | | 80.52 mW | 81.41 mW | 89.28 mW | 80.52 mW | sign-off `power` |
| core_clk skew, insertion at SS | 80 ps, 350 ps | 50.2 ps, 267.8 ps | 49.9 ps, 268.0 ps | 46.3 ps, 262.6 ps | 50.2 ps, 267.8 ps | `make checks`, `basis-checks`, `fast-checks`, `metal-checks` |
| Lane skew, SS and FF | 30 ps | 11.4 ps, 7.3 ps | 11.4 ps, 7.3 ps | 10.7 ps, 6.7 ps | 11.4 ps, 7.3 ps | same |
| Idle against workload power | at most 15% | 4.6% | 5.3% | 5.1% | 4.6% | same |
| SLVT share | at most 35% | 3.0% | 3.9% | 18.3% | 3.0% | same |
| Scan shift, all chains | 12 chains | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | same |
| Latency, FIFO read register to `dec_data` | at most 8 cycles | 8 | 8 | 8 (RTL, synthesized and routed netlists) | 8 (RTL, reference and routed netlists) | same |
| TAP or SLIP write at a trial's end or start | committed within the access | **lost, listed miss** | committed | committed | committed | `make search-unit`, `basis-unit`, `metal-unit` |
| Sustained stream | 4 samples a cycle | 4 | 4 | 4 | 4 | sign-off `goals` |
| Mutants, all and control | 85%, 70% | 96.7%, 70% | 96.7%, 75% | 96.7%, 75% | 96.7%, 70% | sign-off `mutants` |
| Coverage, lines and branches | 90% | 99.4%, 98.6% | 99.5%, 98.6% | 99.5%, 98.6% | 99.4%, 98.6% | sign-off `coverage` |
| Calibration target on the model | below the nominal taps | missed | listed miss (gain errors up to +4.4 dB) | release 1.1's function | release 1.0's function | `runs/calibration-third.rst` |

Release 1.3's figures come from the recorded run of `921bcf3` and release
1.4's from the recorded run of `46925f2`, whose sign-off ran again in the same
clone at `5354a14`, each in a clean clone with an empty build folder and HOME (run record `runs/trial-start-and-grade-drop.rst`), and
the register files' rows from `make macro-paths` on the same layouts. Releases
1.0 to 1.2 keep the figures of the recorded run of `346b888` (run record
`runs/trial-end-and-derate.rst`): their layouts were made again and came out
byte for byte the same, apart from the GDS dates. The calibration row comes
from its own run records.

## Status

Signed off, each with SIGNOFF PASS in a recorded run: release 1.0 (`ncal`),
1.1 (`ncal_basis`) and 1.2 (`ncal_grid`) in that of `346b888`, release 1.3
(`ncal_fast`, the 1.3 GHz grade at its own landing rule, with its views) in
that of `921bcf3`, and release 1.4 (`ncal_metal`, release 1.0's reply and lost
trial write mended in metal, with no cell changed) in that of `46925f2` and
`5354a14`.
Release 1.4 now commits a `TAP` or `SLIP` write that meets a trial's end or
start, by two more pins moved on the abandon gate, and release 1.3's core M5
straps stand 2.7 um apart, which brought its worst allowed landing from 2.055%
to 1.149% on VSS under the project's workload window. Release 1.4's write net
from the abandon gate climbed to M5, so its frozen list now leaves V4 and M5
free as well as V1 to M4, and its sign-off waits for the patched sources since
`5354a14` (run record, section *Sign-off*). CI passed on `921bcf3` (13 steps,
20 minutes 58 seconds beside the recorded run). No
release run of a clean clone with `--release` has been made on these layouts
yet. Releases 1.1 to 1.3 share release 1.1's calibration search, whose
calibration target on the model is a listed miss, so they are not closed as a
whole. The history of each release's status is in the release records
(`runs/release-1.3.rst`, `runs/release-1.4.rst`).

Open and listed (`signoff/pending` holds a row for each miss):

- Planned size: the requirements plan about 50,000 placed cells; the releases place 63,591 to 66,804, 27% to 34% above, because the filter bank alone takes about 39,000 cells at 8 taps, the least that the requirements accept (specification, *Size*).
- Release 1.0 loses a `TAP` or `SLIP` write with `SEARCH_EN` at 0 that reaches the search controller between a trial's last state_done and its evaluation start, or as a waiting trial starts. Release 1.0's layout is the start of releases 1.1 and 1.4 and stays as signed off, so `make search-unit` fails on both cases (interface manual, *Changes from release 1.0*).
- Release 1.4 abandons a trial one edge after a write reaches the search controller, where the other releases abandon on that edge: a state committing on that edge still commits, and a write whose request meets the edge on which the trial's evaluation ends finds the trial complete, so the trial's chosen slip replaces a written `SLIP` (interface manual, *Release 1.4*; review row DR-41).
- Calibration target of release 1.1, missed after three attempts (run record *Calibration along three directions*).
- The trial-end, trial-start and trial-evaluation unit cases drive the search controller with stand-ins for the register bank and the energy unit, and the locked top-level bench has no such case; a trial started by `stream_running` or `restart` rather than `rx_en` was not run, and the workaround for release 1.0 (clearing `TRIAL_EN` first) was not run. `basis_search_tb` fails in Verilator, which pops one of its queues twice, and passes in the project's simulator.
- The integration notes' sections on release 1.0 from *Outline* on keep the figures measured on the layout of `116ae09`; they were not measured again on the present layouts, whose figures are above and in each release's hand-off folder.
- Memory power, paths and drop are estimates on a typical-only view; the drop moves with the workload window (up to 0.16% at the grade's rule) and steeply with the landing in y, so a copy must keep to its release's rule (integration notes, *Landing rule*, *Landing rule of the grade*).
- Thin margins: hold +3.7 ps in releases 1.0, 1.1, 1.2 and 1.4, and +1.8 ps in release 1.3 (FF).
- The grade's full landing sweep under the project's own workload window did not finish (578 of 720 analyses, on an earlier layout), and the landing sweep and the scan in y were not run again on the present layout; its rule was judged in full under both windows.
- The grade's east VSS bump column stands 0.33 to 0.43 um inside the die edge under its rule; a copy 0.4 um further east read 2.56% on VSS on an earlier layout.
- DRC ran on 50 of the die's 247 windows; the views were not checked in a flat run of a real top (integration notes).
- FIFO errors in steady state (DR-1) are checked by the bench only; mutant survivors are reasoned unobservable at the ports (run record *Mutants and coverage*).
- Release 1.0 can return 0 for a read acknowledged after a register-port reset (integration notes, *Release 1.1*). Release 1.4 mends it in metal on release 1.0's layout; release 1.0 itself is unchanged.
- Release 1.4's proof of its reference against the patched RTL takes 43 to 48 minutes, against about one for release 1.1's, for a cause not traced; the block holds no spare cells, so a later metal-only change that needs new logic is not possible.

## Building and testing

The project needs the sign-off command `signoff`, which alone gives the
sign-off verdict, the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Verilator, KLayout, Python 3 with NumPy,
`patch`, and the ASAP7 platform under `$FLOW_HOME`. `build/` may be a link to
a folder elsewhere.

The test command, which CI runs:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` on
`signoff/ncal.toml`, `signoff/ncal_basis.toml`, `signoff/ncal_fast.toml` and
`signoff/ncal_metal.toml`,
the flow through placement (which stops on an unconstrained endpoint or an
unconnected supply), the early sign-off run, the floorplan and scan check, and
the equivalence proofs of the placed netlists of releases 1.0, 1.1 and 1.3.
The steps of releases 1.3 and 1.4 run in a second lane beside the others.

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
| `make signoff` | every release from a clean checkout (`make signoff-1.0` to `make signoff-1.4`, and `make signoff-1.4-steps`), releases 1.0 to 1.2 in one lane, release 1.3 and release 1.4's sign-off in a second, release 1.4's other steps in a third: sign-off, the checks, the hand-off and the rule (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make picture`, `make basis-picture` | `doc/layout.png` and `doc/layout_basis.png` from the routed DEFs |
| `make basis` | release 1.1: patches of `eco/basis` applied to a copy in `build/basis/src`, synthesis, change stage on release 1.0's routed database, GDS, frozen table compared |
| `make basis-checks`, `make basis-unit`, `make basis-check-failures` | release 1.1: the project's checks on its layout, its unit benches, and each check shown to fail on a bad input (`make basis-unit-failure`: the trial-end case on the search controller without its mend) |
| `make search-unit` | release 1.0's search controller's unit bench; its trial-end and trial-start cases fail, a listed miss |
| `make metal-unit` | release 1.4's search controller in the same bench, with the trial-end, trial-start and trial-evaluation cases |
| `make macro-paths` | worst setup and hold at the register files' inputs in every release's layout, with and without the check derate |
| `make basis-equivalence`, `make basis-equivalence-final` | release 1.1: placed and routed netlists against the patched RTL |
| `make basis-synthesis-equivalence`, `make basis-synthesis-equivalence-failure` | release 1.1: the change's own synthesis (`files.synth`) against the patched RTL, and the same proof failing with release 1.0's search logic |
| `make basis-path-trace` | release 1.1: both releases' worst setup paths compared stage by stage |
| `make basis-handoff`, `make basis-handoff-failures` | release 1.1: the views for chip integration in `build/basis/handoff`, and their failures |
| `make basis-wires` | release 1.1: wire length by net against release 1.0's layout |
| `make grid-sweep` | release 1.2: static drop of both rails at every landing of the chip's bump grid over one 50 um cell, R0 and MX, with sign-off's power and solver (about 50 minutes with `GRID_WORKERS=12`; the default is 6 sessions) |
| `make grid-rule`, `make grid-sources` | release 1.2: the drop at every landing that the rule allows, and the check that `signoff/ncal_grid.toml` feeds each rail at its worst |
| `make grid-sweep-failure`, `make grid-sources-failure`, `make grid-goal-failure` | release 1.2: the sweep on a power table without a macro, the point check on release 1.1's points, and the 2.0% goal at release 1.1's landing, each failing as it must |
| `make grid-sweep-own` | release 1.2: the sweep with the project's own workload window, to show how far the figures move |
| `make fast-trial` | release 1.3: release 1.1's RTL synthesized and placed at 769.231 ps, setup endpoints by path group and unit |
| `make fast-gds`, `make fast-check`, `make fast-equivalence`, `make fast-early` | release 1.3: the layout stages on the grade's own synthesis in `build/fast`, with `constraints/fast` and `flow/settings_fast.tcl`, and the checks of the placed design |
| `make fast-checks`, `make fast-check-failures` | release 1.3: the project's checks on the grade's layout, the latency and four-state runs on its synthesized and routed netlists, and each shown to fail on a bad input |
| `make fast-handoff`, `make fast-handoff-failures` | release 1.3: the grade's views in `build/fast/handoff` with release 1.0's checks, and their failures |
| `make fast-grid-sweep`, `make fast-grid-sweep-own`, `make fast-grid-scan` | release 1.3: the landing sweep on the grade's layout under sign-off's and the project's workload windows, and a scan every 0.5 um of y |
| `make fast-grid-rule`, `make fast-grid-rule-own`, `make fast-grid-sources` | release 1.3: the grade's rule at 55 values of y across the placement step under both windows, each failing above 2.0%, and the check that `signoff/ncal_fast.toml` feeds each rail at its worst |
| `make fast-grid-rule-failure`, `make fast-grid-sources-failure`, `make fast-grid-sweep-failure` | release 1.3: release 1.2's rule on the grade, release 1.2's points, and a power table without a memory, each failing as it must |
| `make fast-picture` | `doc/layout_fast.png` from the grade's routed DEF |
| `make metal` | release 1.4: patches of `eco/metal` applied to a copy in `build/metal/src`, the change stage on release 1.0's routed database (`flow/metal.tcl`, `flow/metal_change.py`), GDS |
| `make metal-rewiring`, `make metal-stop-failure` | release 1.4: the stage's rewiring against `eco/metal/rewiring.txt`, and the stage stopping on the grade's database |
| `make metal-synthesis-equivalence`, `make metal-synthesis-equivalence-failure` | release 1.4: the reference (`files.synth`) against the patched RTL, and release 1.0's synthesis failing that proof |
| `make metal-reply`, `make metal-reply-failure` | release 1.4: the reply cases of the `resets` run on the patched RTL, and on release 1.0's RTL, where they fail |
| `make metal-checks`, `make metal-check-failures`, `make metal-paths` | release 1.4: the project's checks on its layout and netlists, their failures, and the paths through the rewired gates against release 1.0's |
| `make metal-handoff`, `make metal-handoff-failures`, `make metal-mask-layers`, `make metal-lef-compare` | release 1.4: its views in `build/metal/handoff` with their checks, the mask layers that differ from release 1.0's GDS, and its abstract against release 1.0's, each with a failure target |
| `make metal-grid-rule`, `make metal-grid-rule-own`, `make metal-grid-sources` | release 1.4: release 1.2's rule on its layout under both windows, and the check of its supply points, with failure targets |

The reference model is in `model/`. `python3 model/gen_cases.py` writes the
test cases in `tests/cases/`. Run records are in `runs/`, with the table of
layout runs in `runs/runs.csv`.
