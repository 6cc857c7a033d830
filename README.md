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
- Release 1.4: release 1.0 with its register reply mended in metal, by moving
  seven pins of two gates on release 1.0's routed database, under release
  1.2's landing rule.

<img src="doc/layout_fast.png" alt="routed block, release 1.3" width="360">

The specification is `doc/spec.rst`, the interface manual `doc/interface.rst`,
the review of the plan `doc/design_review.rst` and the integration notes, with
each release's views and landing rule, `doc/integration.rst`.

## Results

| Target | Limit | Release 1.0 | Release 1.1 (1.2) | Release 1.3 | Release 1.4 | Run |
|---|---|---|---|---|---|---|
| Clocks | | 833.333 ps | 833.333 ps | 769.231 ps | 833.333 ps | |
| Setup, both modes, SS and FF | met | +23.3 ps | +26.2 ps | +23.1 ps (frame window) | +23.3 ps | sign-off `slack` |
| Hold, both modes, SS and FF | met | +3.6 ps | +3.6 ps | +4.2 ps (`scan_in[9]`, FF) | +3.6 ps | sign-off `slack` |
| Static drop per rail at the worst allowed landing, R0 and MX | block's share 2.0% | | 1.71% VDD, 1.57% VSS (release 1.2's rule) | 1.67% VDD, 1.67% VSS (the grade's rule) | 1.70% VDD, 1.57% VSS (release 1.2's rule) | sign-off `ir`, `goals` |
| Same, the project's workload window | block's share 2.0% | | | 1.77% VDD, 1.74% VSS | 1.84% VDD, 1.72% VSS | `make fast-grid-rule-own`, `metal-grid-rule-own` |
| Die area | 22,761 um2; grade 23,678 um2 | 22,760 um2 | 22,760 um2 | 23,677 um2 | 22,760 um2 | sign-off `goals` |
| Synthesized cells | 100,000 | 60,985 | 62,586 | 63,936 | 60,985 | sign-off `size` |
| Cells changed from release 1.0's layout | release 1.4: none | | | | 0 added, removed, moved or resized; 8 nets rerouted | sign-off `frozen` |
| Mask layers that differ from release 1.0's GDS | release 1.4: no base layer | | | | V1, M2, V2, M3, V3, M4 | `make metal-mask-layers` |
| Placed cells, routed utilization | | 63,606, 53.7% | 65,418, 55.1% | 65,872, 53.5% | 63,606, 53.7% | sign-off `placement` |
| Wire length | | 291,778 um | 309,625 um | 307,962 um | 291,781 um | sign-off `routing` |
| Power, workload at TT | | 80.36 mW | 81.25 mW | 88.65 mW | 80.36 mW | sign-off `power` |
| core_clk skew, insertion at SS | 80 ps, 350 ps | 41.2 ps, 271.0 ps | 43.0 ps, 272.3 ps | 28.5 ps, 255.5 ps | 41.2 ps, 271.0 ps | `make checks`, `basis-checks`, `fast-checks`, `metal-checks` |
| Lane skew, SS and FF | 30 ps | 14.4 ps, 10.3 ps | 14.4 ps, 10.3 ps | 11.0 ps, 7.2 ps | 14.4 ps, 10.3 ps | same |
| Idle against workload power | at most 15% | 4.6% | 5.3% | 5.2% | 4.6% | same |
| SLVT share | at most 35% | 3.5% | 4.4% | 18.0% | 3.5% | same |
| Scan shift, all chains | 12 chains | 12 of 12 | 12 of 12 | 12 of 12 | 12 of 12 | same |
| Latency, FIFO read register to `dec_data` | at most 8 cycles | 8 | 8 | 8 (RTL, synthesized and routed netlists) | 8 (RTL, reference and routed netlists) | same |
| Sustained stream | 4 samples a cycle | 4 | 4 | 4 | 4 | sign-off `goals` |
| Mutants, all and control | 85%, 70% | 96.7%, 70% | 96.7%, 75% | 96.7%, 75% | 96.7%, 70% | sign-off `mutants` |
| Coverage, lines and branches | 90% | 99.4%, 98.6% | 99.5%, 98.6% | 99.5%, 98.6% | 99.4%, 98.6% | sign-off `coverage` |
| Calibration target on the model | below the nominal taps | missed | listed miss (gain errors up to +4.4 dB) | release 1.1's function | release 1.0's function | `runs/calibration-third.rst` |

Every figure but the calibration row comes from the release run of
`a900a7c` (`make signoff SIGNOFF_FLAGS="--release -j 7"` in a clean clone,
`runs/release-1.4.rst`), which reproduced each configuration's recorded
figures; release 1.3's equal those of its third whole sign-off run
(`runs/fast-grade.rst`), and release 1.4's those of its recorded run
(`runs/metal-change.rst`).

## Status

Signed off, each with SIGNOFF PASS: release 1.0 (`ncal`), 1.1
(`ncal_basis`), 1.2 (`ncal_grid`), 1.3 (`ncal_fast`, the 1.3 GHz grade at its
own landing rule, with its views) and 1.4 (`ncal_metal`, release 1.0's reply
mended in metal, with no cell changed and nothing pending for it). The release
run of `a900a7c`, in a clean clone with an empty build folder and HOME, gave
SIGNOFF PASS for all five with `record` matching, and every check, failure
check, proof, hand-off and rule figure passed (make exit 0, 163 minutes).
Releases 1.1 to 1.3 share release 1.1's calibration search, whose calibration
target on the model is a listed miss (`signoff/pending`, row
`calibration_target`), so they are not closed as a whole. The history of each
release's status is in the release records (`runs/release-1.3.rst`,
`runs/release-1.4.rst`).

Open and listed:

- Calibration target of release 1.1, missed after three attempts (run record *Calibration along three directions*).
- Memory power, paths and drop are estimates on a typical-only view; the drop moves with the workload window (up to 0.10% at the grade's rule) and steeply with the landing in y, so a copy must keep to its release's rule (integration notes, *Landing rule*, *Landing rule of the grade*).
- Thin margins: setup +23.1 ps and hold +4.2 ps (`scan_in[9]`, FF) in release 1.3; hold +3.6 ps in releases 1.0 to 1.2.
- The grade's full landing sweep under the project's own workload window did not finish (578 of 720 analyses); its rule was judged in full under both windows (run record *The 1.3 GHz grade*).
- The grade's east VSS bump column stands 0.33 to 0.43 um inside the die edge under its rule; a copy 0.4 um further east reads 2.56% on VSS.
- DRC ran on 50 of the die's 247 windows; the views were not checked in a flat run of a real top (integration notes).
- FIFO errors in steady state (DR-1) are checked by the bench only; mutant survivors are reasoned unobservable at the ports (run record *Mutants and coverage*).
- Release 1.0 can return 0 for a read acknowledged after a register-port reset (integration notes, *Release 1.1*). Release 1.4 mends it in metal on release 1.0's layout; release 1.0 itself is unchanged.
- Release 1.4's proof of its reference against the patched RTL takes 45 to 47 minutes, against about one for release 1.1's, for a cause not traced; the block holds no spare cells, so a later metal-only change that needs new logic is not possible (run record *Metal-only change of the register reply*).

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
| `make basis-checks`, `make basis-unit`, `make basis-check-failures` | release 1.1: the project's checks on its layout, its unit benches, and each check shown to fail on a bad input |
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
