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

### Release 1.1

Release 1.1 changes the calibration search, which now perturbs and moves the
taps along mismatch directions held in registers (specification, section
*Search along directions*; interface manual, *Changes from release 1.0*). It
also keeps the register bank's read reply through a register-port reset, so
that a read acknowledged after the reset pin fell returns its data, where
release 1.0 can return 0. It is built as patches on release 1.0
(`eco/basis/rtl.patch` and `eco/basis/tb.patch`, applied to a copy in
`build/basis/src`) and laid out by a change stage on release 1.0's routed
database (`make basis`), so die, core, pins and pin order and every cell
outside the search controller and the register bank stay as they are.
`signoff/ncal_basis.toml` signs it off.

**Release 1.1 is not signed off.** `make signoff SIGNOFF_FLAGS="--release
-j 7"` in a clean clone of commit `5627ab6` rebuilt both releases to GDS. Under
the release bars release 1.1's sign-off passed 29 checks and failed `equiv`
alone, whose item stands on the pending list as a `tool:` row; the whole run
of the same layout without `--release` gave SIGNOFF OPEN with `equiv` as its
only open item. The project's proof of the routed netlist, its checks, unit
benches, failure checks and hand-off passed in the same target
(`runs/release-1.1.rst`). Two items stay open: `equiv` leaves 377 registers
of the unchanged filter bank undecided, and the calibration target is missed
on the model after three attempts. The figures below come from the layout of
`6ac3859`, which the release run rebuilt to the same DEF.

![routed block, release 1.1](doc/layout_basis.png)

| Target | Limit | Release 1.0 | Release 1.1 | Run of release 1.1 |
|---|---|---|---|---|
| Setup, both modes, SS and FF | met | +23.3 ps | +26.2 ps | sign-off `slack`, layout of `6ac3859` |
| Hold, both modes, SS and FF | met | +3.6 ps | +3.6 ps (release 1.0's `scan_in[9]` path; the change's worst +9.1 ps) | sign-off `slack`, layout of `6ac3859` |
| Static IR drop per rail | 3% | 1.57% VDD, 2.62% VSS | 1.57% VDD, 2.61% VSS | sign-off `ir`, layout of `6ac3859` |
| Die area | 22,761 um2 | 22,760 um2 | 22,760 um2 (unchanged) | sign-off `goals`, `frozen` |
| Synthesized cells | 100,000 | 60,985 | 62,632 (+1,647) | sign-off `size` |
| Placed cells, routed utilization | | 63,606, 53.7% | 65,418, 55.1% | flow log of `make basis` |
| Wire length | | 291,778 um | 309,625 um (+6.1%) | sign-off `routing`, `make basis-wires` |
| core_clk skew, insertion at SS | 80 ps, 350 ps | 41.2, 271.0 ps | 43.0, 272.3 ps | `make basis-checks` |
| Lane skew | 30 ps | 14.4 ps | 14.4 ps | `make basis-checks` |
| Idle against workload power | at most 15% | 4.6% | 5.3% (2.60 against 49.39 mW) | `make basis-checks` |
| SLVT share | at most 35% | 3.5% | 4.4% | `make basis-checks` |
| Scan shift, all chains | 12 chains | 12 of 12 | 12 of 12 (1,141 flops a core chain) | `make basis-checks` |
| Mutants | 85% all, 70% control | 96.7%, 75% | 96.7%, 75% | sign-off `mutants` |
| Coverage | 90% lines and branches | 99.4%, 98.6% | 99.5%, 98.6% | sign-off `coverage` |
| Calibration target on the model | below the nominal taps | missed (one seed +2.0 dB) | missed (gain errors up to +2.7 dB, +4.4 dB with a tone or the workload, 18 of 48 judged runs) | `runs/calibration-third.rst` |

The control mutants of release 1.0 moved between 14 and 15 of 20 in earlier
runs: the draw picks among the same survivors, and in one clean-checkout run
the move-size reload in `search` was drawn and survived (`runs/mutants.rst`).

Open in release 1.1, besides the items of release 1.0 below:

- The calibration target is missed (`signoff/pending`, row
  `calibration_target`). With the reset values (`STEP` 8, `DWELL` 64, the pole
  and gain directions) every pole error and a combined error meet it on the
  judged seeds 31 to 36, but gain errors leak up to 2.7 dB above the nominal
  taps and up to 4.4 dB with a tone or the workload, in 18 of 48 runs. The
  weighted energy couples the pole and gain coefficients, and no direction or
  weighting that the registers hold brings that coupling near zero. A third
  reset direction for excess loop delay lowered that mismatch's leakage from
  16 to 21 dB to 2 to 11 dB above the nominal taps but missed the target in
  30 of 54 runs, so it is offered to software in the interface manual and not
  made the reset (`runs/calibration-third.rst`). With the reset values, an
  excess loop delay of 0.1 leaks 16 to 21 dB above the nominal taps on the
  model.
- Sign-off's `equiv` leaves 377 registers of the unchanged filter bank
  undecided between release 1.0's synthesis, which the layout keeps, and the
  resynthesis (`signoff/pending`, row `ncal_basis:equiv:registers`, a `tool:`
  row). The project's proof of the routed netlist against the patched RTL
  (`make basis-equivalence-final`, EQUIVALENT) stands in. On the
  first layout of the change, `equiv` alone with `patience = 6` left 49
  registers undecided in 61 minutes, and with `patience = 24` its SAT ran to
  its end in 56 minutes and left the same 49. Patience lengthens the
  time-out, not the SAT's conflict limit, so a higher patience does not
  decide them (`runs/release-1.1.rst`).
  The unchanged units come out restructured because synthesis builds the
  design as a whole and draws every unit's cells afresh when any unit's logic
  changes (`runs/basis-layout.rst`).
- Wire length grows 6.1%, mostly in the new logic, whose cells fill free sites
  between release 1.0's held cells (`runs/basis-layout.rst`).
- The change's cell count, about 1,500 cells in the two units, is above the
  proposal's estimate, since storage alone (about 345 flops) costs about 1,000
  cells.
- Three mutant survivors of the change are reasoned unobservable at the
  ports; one is caught by the search unit bench, which the sign-off draw does
  not run.
- Release 1.0 keeps its zero reply to a read acknowledged after a
  register-port reset (integration notes).

### Release 1.0

The whole sign-off run, `make signoff` in a clean clone of commit `116ae09`,
rebuilt the block to GDS and gave **SIGNOFF PASS** (27 checks pass,
`runs/fourth-signoff.rst`, `runs/signoff.csv`). The project's checks, the
hand-off target and its checks pass on the same layout. **Release 1.0 is
signed off at commit `22c8ae0`**: `make signoff SIGNOFF_FLAGS="--release -j 7"`
in a clean clone of that commit, on the same layout, gave SIGNOFF PASS under
the release bars (29 checks, lock and record among them), and the project's
checks, `make handoff` and `make handoff-failures` passed
(`runs/release.rst`).
The RTL of release 1.0 is frozen at commit `223cf61`, and the outline is fixed
in the flow's settings. Release 1.0's sign-off configuration was later split
into `signoff/ncal.toml` and the shared `signoff/ncal.block.toml`, with the same
settings, and its four-state check writes `DWELL` 8. In the release run of
`5627ab6` release 1.0 failed its `record` check alone, since the shared test
cases now write `BASIS` and move the bench window by 143 ns. With the bench
figures renewed, `make signoff-1.0 SIGNOFF_FLAGS="--release -j 4"` in a clean
clone of `4945235` gave SIGNOFF PASS (29 checks), and its checks, `check-failures`,
`make handoff` and `make handoff-failures` passed in the same target, in 50
minutes (`runs/release-1.1.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, both modes, SS and FF | met | +23.3 ps worst (func SS) | sign-off `slack`, layout of `116ae09` |
| Hold, both modes, SS and FF | met | +3.6 ps worst (FF, `scan_in[9]`) | sign-off `slack`, layout of `116ae09` |
| Static IR drop per rail | 3% | 1.57% VDD, 2.62% VSS | sign-off `ir`, layout of `116ae09` |
| Die area | 22,761 um2 | 22,760 um2 (183.654 x 123.930 um) | sign-off `goals` |
| Sustained stream | 4 samples a cycle | 4.000 | bench `+test=workload` under sign-off |
| core_clk skew, insertion | 80 ps, 350 ps | 41.2 ps, 271.0 ps at SS (26.8, 158.7 at FF) | `make check-clock-tree` on `116ae09` |
| Forwarded-clock insertion | 150 ps | 68.5 ps at SS, 40.8 ps at FF | `make check-clock-tree` on `116ae09` |
| Lane skew | 30 ps | 14.4 ps worst at SS, 10.3 at FF | `make check-lane-skew` on `116ae09` |
| Idle against workload power | at most 15% | 4.6% (2.24 against 48.40 mW) | `make check-idle-power` on `116ae09` |
| SLVT share | at most 35% | 3.5% | `make check-slvt` on `116ae09` |
| Latency, FIFO read register to `dec_data` | at most 8 cycles | 6 to 8 | `make check-latency`, RTL |
| Unknown outputs after reset | none | none in 5,296 samples | `make check-four-state`, RTL |
| Scan shift through every chain | 12 chains | 12 of 12 | `make check-scan` on `116ae09` |
| Utilization | 52% at the floorplan | 52.0% (band 51 to 53%), 53.7% routed | `make check`, sign-off `placement` |
| Mutants | 85% all, 70% control | 96.7%, 75% | sign-off `mutants`, `runs/mutants.rst` |
| Coverage | 90% lines and branches | 99.4%, 98.6% | sign-off `coverage` |
| Planned size | about 50,000 cells (an estimate) | 63,606 placed cells at 8 taps | sign-off `size`, `runs/first-synthesis.rst` |

The requirements' size of about 50,000 cells is an estimate. At the planned 12
taps the first synthesis gave 63,895 cells, and no tap count in the accepted
range of 8 to 16 comes near 50,000, since the filter bank alone is about 39,000
cells. `NTAPS` is 8, the setting nearest the estimate, and the specification
corrects the planned size to about 62,000 placed cells before the clock tree.
The limits' `cells` setting is a ceiling on the synthesized count, which the
design meets (60,782 cells).

Open items and known weaknesses:

- In release 1.0 the calibration lowers the weighted out-of-band energy, but
  the in-band leakage of the search is not guaranteed to fall with it: on the
  model it wanders between about -10 and +9 dB against the nominal taps
  (`runs/model.rst`). Release 1.1 is the change that addresses it.
- Paths, power and IR drop of the register-file macros rest on their
  typical-only view and are estimates. VSS drop has 0.38% of margin, which is
  all that the chip's own grid may add.
- DRC ran on 50 of the die's 247 windows; the other windows and the insides
  of the memories were not checked.
- The worst hold path, +3.6 ps at FF, runs from the `scan_in[9]` port to the
  first flop of its chain (`runs/fourth-signoff.rst`).
- A read acknowledged after `reg_rst_n` or `core_rst_n` fell can return 0
  (integration notes). The interface manual of release 1.1 gives what
  `ENTRY1` to `ENTRY3` hold after `reg_rst_n` cuts an `ENTRY0` read, and the
  unit bench `entry_reset` (in `make basis-unit`) shows release 1.0 giving
  the same outcomes apart from that reply. Release 1.0's own bench does not
  cut `ENTRY0` reads after the holding register was loaded.
- FIFO errors in steady state (DR-1) are checked by the bench, not by an RTL
  assertion.
- Six mutants survive over the two draws, each worked through as invisible
  at the ports, and one branch of `regbank` is covered but not checked
  (`runs/mutants.rst`).
- The timing views are checked against the routed netlist as the only cell of
  a top, not in a flat run of a real top. The abstracts carry no on-chip
  variation on their delay arcs, and their reset arcs are looser than the
  block (integration notes).
- The block has one level, so flat timing across a hierarchy does not apply.

The hand-off views, how each was checked and what the chip must provide are
in the integration notes (`doc/integration.rst`).

## Building and testing

The project needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
Verilator, KLayout, Python 3 with NumPy, `patch`, and the ASAP7 platform under
`$FLOW_HOME`. `build/` may be a link to a folder elsewhere.

The test command, which CI runs:

    make ci

It runs `signoff run signoff/ncal.toml --only lock,design,bench,mutants,coverage`,
the flow through placement (which stops on an unconstrained endpoint or an
unconnected supply), the equivalence proof of the placed netlist against the
RTL, the early sign-off run on the placed design and the floorplan and scan
check. For release 1.1 it runs the same function checks with
`signoff/ncal_basis.toml` on the patched copy, and the equivalence proof of the
change's placed netlist, which starts from release 1.0's routed database.

| Target | What it does |
|---|---|
| `make synth` | synthesis at SS, cell count by unit |
| `make floorplan` | outline, macros, pins, taps, power grid, fences, scan swap |
| `make place` | global placement, scan stitching, repair, detailed placement |
| `make cts` | clock trees, port buffers, scan chains by clock leaf, lane delay match, repair |
| `make route`, `make final` | routing, fill, final database, netlist and SPEF |
| `make eco` | change stage: own extraction and repair on the routed database, own database, DEF, netlist and SPEF |
| `make gds` | the GDS of the change stage |
| `make check` | outline, utilization band, floorplan and scan targets on the placed design |
| `make equivalence` | placed netlist against the RTL |
| `make early` | early sign-off run on the placed DEF |
| `make checks` | the project's checks of targets that sign-off does not measure |
| `make check-failures` | each of those checks shown to fail on a bad input |
| `make signoff` | everything from a clean checkout, sign-off, the checks and the hand-off (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make handoff` | one folder of views for chip integration, with its checks |
| `make handoff-failures` | each hand-off check shown to fail on a bad input |
| `make picture` | `doc/layout.png` from the routed DEF |
| `make basis` | release 1.1: patches applied, synthesis, change stage on release 1.0's routed database, GDS, frozen table compared |
| `make basis-checks`, `make basis-unit` | release 1.1: the project's checks on its layout, and its unit benches |
| `make basis-equivalence`, `make basis-equivalence-final` | release 1.1: placed and routed netlists against the patched RTL |
| `make basis-handoff` | release 1.1: the views for chip integration, in `build/basis/handoff` |
| `make basis-wires` | release 1.1: wire length by net against release 1.0's layout |
| `make signoff-1.0`, `make signoff-1.1` | the two halves of `make signoff` |

The reference model is in `model/`. `python3 model/gen_cases.py` writes the
test cases in `tests/cases/`. Run records are in `runs/`, with the table of
layout runs in `runs/runs.csv`.
