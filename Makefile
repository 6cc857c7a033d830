include tools/tools.mk

BUILD ?= build/ncal
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS ?= constraints
SDC = $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc constraints/clocks_ports.sdc
# a grade's settings (flow/settings_GRADE.tcl) and constraints
GRADE ?=
GRADE_SETTINGS = $(if $(GRADE),flow/settings_$(GRADE).tcl)
BENCH_PERIOD ?= 0.833333
export BUILD_DIR = $(BUILD)
export THREADS NTAPS CONSTRAINTS GRADE

.PHONY: all synth floorplan place cts route final eco gds check picture picture-placed equivalence early clean
.DELETE_ON_ERROR:

# A stage is redone when the content of its inputs changes, not only their dates.
CONTENT_STAGES = $(addprefix $(BUILD)/,synth.v floorplan.odb place.odb cts.odb route.odb final.odb eco.odb eco.gds)
CONTENT = python3 flow/content.py
$(shell $(CONTENT) settle $(BUILD) $(CONTENT_STAGES))

all: place

synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(RTL) $(SDC) tools/synth.tcl tools/tools.mk
	@mkdir -p $(BUILD)
	$(SYNTHESIZE) $(BUILD) $(THREADS) $(RTL) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; false)
	$(REFERENCE) $(if $(NTAPS),-G NTAPS=$(NTAPS)) --findings $(BUILD)/reference.findings -o $(BUILD)/reference.v $(RTL) \
		> $(BUILD)/reference.log 2>&1 || (cat $(BUILD)/reference.log; false)
	python3 flow/units.py $@ > $(BUILD)/synth.units.txt
	cat $(BUILD)/synth.units.txt
	$(CONTENT) record $(BUILD) $@ $^

floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(addprefix flow/,floorplan.tcl settings.tcl libraries.tcl rc.tcl macros.tcl pins.tcl pdn.tcl fences.tcl scan.tcl queries.tcl outline.tcl) $(SDC) $(GRADE_SETTINGS)
	$(LAYOUT) -log $(BUILD)/floorplan.log flow/floorplan.tcl
	$(CONTENT) record $(BUILD) $@ $^

place: $(BUILD)/place.odb
$(BUILD)/place.odb: $(BUILD)/floorplan.odb flow/place.tcl flow/rc.tcl flow/scan.tcl flow/report.tcl flow/gates.tcl $(SDC)
	$(LAYOUT) -log $(BUILD)/place.log flow/place.tcl
	$(CONTENT) record $(BUILD) $@ $^

$(BUILD)/place.def: $(BUILD)/place.odb

# scripts that every stage from the clock tree on sources
STAGE_TCL = $(addprefix flow/,settings.tcl libraries.tcl scenes.tcl queries.tcl regions.tcl report.tcl rc.tcl) $(SDC) $(GRADE_SETTINGS)

cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(BUILD)/place.odb flow/cts.tcl flow/lanes.tcl flow/scan.tcl $(STAGE_TCL)
	$(LAYOUT) -log $(BUILD)/cts.log flow/cts.tcl
	$(CONTENT) record $(BUILD) $@ $^

route: $(BUILD)/route.odb
$(BUILD)/route.odb: $(BUILD)/cts.odb flow/route.tcl $(STAGE_TCL)
	$(LAYOUT) -log $(BUILD)/route.log flow/route.tcl
	$(CONTENT) record $(BUILD) $@ $^

final: $(BUILD)/final.odb
$(BUILD)/final.odb: $(BUILD)/route.odb flow/finish.tcl $(STAGE_TCL)
	$(LAYOUT) -log $(BUILD)/final.log flow/finish.tcl
	$(CONTENT) record $(BUILD) $@ $^

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb

# The change stage reads the routed database and writes its own, with its own parasitics.
eco: $(BUILD)/eco.odb
$(BUILD)/eco.odb: $(BUILD)/final.odb flow/eco.tcl $(STAGE_TCL)
	$(LAYOUT) -log $(BUILD)/eco.log flow/eco.tcl
	$(CONTENT) record $(BUILD) $@ $^

$(BUILD)/eco.def $(BUILD)/eco.v $(BUILD)/eco.spef: $(BUILD)/eco.odb

# the layout of the last stage
gds: $(BUILD)/eco.gds
$(BUILD)/eco.gds: $(BUILD)/eco.odb flow/gds.py
	python3 flow/gds.py --def $(BUILD)/eco.def --out $@
	$(CONTENT) record $(BUILD) $@ $^

check: $(BUILD)/place.odb
	$(LAYOUT) -log $(BUILD)/check.log flow/check.tcl

picture: doc/layout.png
doc/layout.png: $(BUILD)/eco.odb flow/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture_routed.tcl > $(BUILD)/picture.log 2>&1
	python3 flow/png_palette.py $(BUILD)/layout_routed.png $@

# the placed block, without wires
picture-placed: $(BUILD)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture_placed.log 2>&1

equivalence: $(BUILD)/place.odb
	$(EQUIVALENCE) $(BUILD)

early: $(BUILD)/place.def
	signoff run signoff/ncal.toml --early $(BUILD)/place.def

clean:
	rm -rf $(BUILD)

# continuous integration: function checks, the flow through placement with its
# gates, equivalence, the early sign-off run and the floorplan and scan targets;
# for release 1.1 the function checks of the patched copy and the equivalence of
# its placed netlist, which starts from release 1.0's routed database; for the
# 1.3 GHz grade, the same from its own synthesis; for release 1.4 the function
# checks of its patched copy. The grade's steps and release 1.4's run beside
# the others, in a second lane, so that CI stays near 20 minutes.
CI_STEPS = function place check equivalence early basis-function basis-equivalence
CI_FAST_STEPS = fast-function fast-place fast-check fast-equivalence fast-early metal-function
.PHONY: ci ci-lane-main ci-lane-fast $(addprefix ci-,$(CI_STEPS) $(CI_FAST_STEPS))
ci:
	@mkdir -p build/ci
	@$(MAKE) --no-print-directory -j2 ci-lane-main ci-lane-fast; \
	cat build/ci/lane-main.log build/ci/lane-fast.log; \
	passed=$$(cat build/ci/lane-*.passed | wc -l); failed=$$(cat build/ci/lane-*.failed | wc -l); \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -eq $(words $(CI_STEPS) $(CI_FAST_STEPS))

ci-lane-main ci-lane-fast: ci-lane-%:
	@rm -f build/ci/lane-$*.passed build/ci/lane-$*.failed build/ci/lane-$*.log; touch build/ci/lane-$*.passed build/ci/lane-$*.failed
	@steps="$(if $(filter fast,$*),$(CI_FAST_STEPS),$(CI_STEPS))"; \
	for step in $$steps; do \
		if $(MAKE) --no-print-directory ci-$$step >> build/ci/lane-$*.log 2>&1; then echo $$step >> build/ci/lane-$*.passed; \
		else echo $$step >> build/ci/lane-$*.failed; echo "ci step $$step failed" >> build/ci/lane-$*.log; fi; \
	done

ci-function:
	signoff run signoff/ncal.toml --only lock,design,bench,mutants,coverage --out build/ci/function
ci-place: place
ci-check: check
ci-equivalence: equivalence
ci-early: early
ci-basis-function: basis-src
	signoff run signoff/ncal_basis.toml --only lock,design,bench,mutants,coverage --out build/ci/basis-function
ci-basis-equivalence: basis-equivalence
# The grade's RTL is release 1.1's with the grade's own patch, so its mutants and coverage come
# from its own run at the grade's period.
ci-fast-function: fast-src
	signoff run signoff/ncal_fast.toml --only lock,design,bench,mutants,coverage --out build/ci/fast-function
ci-fast-place: fast-place
ci-fast-check: fast-check
ci-fast-equivalence: fast-equivalence
ci-fast-early: fast-early
ci-metal-function: metal-src
	signoff run signoff/ncal_metal.toml --only lock,design,bench,mutants,coverage --out build/ci/metal-function

include tools/checks.mk
include fast.mk

# checks of the targets that sign-off does not measure
CHECKS ?= $(BUILD)/checks
FINAL_DEF ?= $(BUILD)/eco.def
FINAL_NETLIST ?= $(BUILD)/eco.v
SPEF_SS ?= $(BUILD)/eco.spef
SPEF_FF ?= $(BUILD)/eco.spef
SPEF_TT ?= $(BUILD)/eco.spef
CHECK_DEF = $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(BUILD)/place.def)
CHECK_NETLIST = $(if $(wildcard $(FINAL_DEF)),$(FINAL_NETLIST),$(BUILD)/place.v)
BENCH_FILES = $(filter-out tb/ncal_tb.sv,$(wildcard tb/*.sv)) tb/ncal_tb.sv

.PHONY: check-always checks check-slvt check-clock-tree check-lane-skew check-latency check-four-state check-scan check-idle-power check-failures
check-always:

checks: check-slvt check-clock-tree check-lane-skew check-latency check-four-state check-scan check-idle-power

check-slvt:
	python3 scripts/slvt_share.py $(CHECK_DEF)

check-clock-tree check-lane-skew: check-%:
	@mkdir -p $(CHECKS)
	@status=0; for corner in SS FF; do \
	    spef=$(SPEF_SS); [ $$corner = FF ] && spef=$(SPEF_FF); \
	    CHECK_DESIGN=$(CHECK_DEF) CHECK_CORNER=$$corner CHECK_SPEF=$$spef \
	        $(CHECK_TIMING) scripts/$(subst -,_,$*).tcl > $(CHECKS)/$*.$$corner.log 2>&1 || status=1; \
	    grep -E '^(corner|core_clk|stg[12]_data|$(subst -,_,$*):|FAIL)' $(CHECKS)/$*.$$corner.log; \
	done; exit $$status

$(CHECKS)/rtl_cells.f: $(RTL)
	@mkdir -p $(CHECKS)
	python3 scripts/cell_wrappers.py $(CHECKS)/rtl_cells.v $@ $(RTL)

check-latency check-four-state: check-%: $(CHECKS)/rtl_cells.f
	$(CHECK_SIMULATE) -f $< $(RTL) models/fakeregfile_64x64.v tests/$(subst -,_,$*)/$(subst -,_,$*)_tb.sv \
	    --top $(subst -,_,$*)_tb > $(CHECKS)/$*.log 2>&1; status=$$?; grep -E '^(DELAY|unknown)' $(CHECKS)/$*.log; \
	    grep -E '$(subst -,_,$*): (PASS|FAIL)' $(CHECKS)/$*.log; [ $$status -eq 0 ] && grep -q '$(subst -,_,$*): PASS' $(CHECKS)/$*.log

check-scan:
	python3 scripts/scan_setup.py $(CHECK_NETLIST) $(BUILD)/scan_chains.txt $(CHECKS)/scan
	$(CHECK_GATE_SIMULATE) -f $(CHECKS)/scan/scan.f --top scan_shift_tb > $(CHECKS)/scan/scan.log 2>&1; status=$$?; \
	    grep -E '^chain|scan_shift: (PASS|FAIL)' $(CHECKS)/scan/scan.log; \
	    [ $$status -eq 0 ] && grep -q 'scan_shift: PASS' $(CHECKS)/scan/scan.log

# The bench's power windows come from a run on the RTL, and the netlist run must pass over the same windows.
# Each run takes the seed that design.json gives it, so the stimulus is the sign-off power check's.
SEED_workload = 2
SEED_idle = 3
check-idle-power: $(CHECKS)/power/workload.power $(CHECKS)/power/idle.power
	python3 scripts/idle_power.py judge $^

$(CHECKS)/power/%.power: $(CHECKS)/rtl_cells.f check-always
	@mkdir -p $(CHECKS)/power
	$(CHECK_SIMULATE) -f $< $(RTL) models/fakeregfile_64x64.v $(BENCH_FILES) --top ncal_tb \
	    +test=$* +seed=$(SEED_$*) +period_ns=$(BENCH_PERIOD) > $(CHECKS)/power/rtl_$*.log 2>&1 || (tail -3 $(CHECKS)/power/rtl_$*.log; false)
	python3 scripts/idle_power.py window $* $(CHECKS)/power/rtl_$*.log > $(CHECKS)/power/$*.window
	python3 scripts/cell_wrappers.py $(CHECKS)/power/cells.v $(CHECKS)/power/cells.f $(CHECK_NETLIST)
	$(CHECK_GATE_SIMULATE) -f $(CHECKS)/power/cells.f $(CHECK_NETLIST) models/fakeregfile_64x64.v $(BENCH_FILES) \
	    tests/power/power_window.sv --top ncal_tb --top power_window +test=$* +seed=$(SEED_$*) +period_ns=$(BENCH_PERIOD) \
	    $$(cat $(CHECKS)/power/$*.window) +vcd=$(CHECKS)/power/$*.full.vcd \
	    > $(CHECKS)/power/gate_$*.log 2>&1 || (tail -3 $(CHECKS)/power/gate_$*.log; false)
	python3 scripts/idle_power.py bench $* $(CHECKS)/power/rtl_$*.log $(CHECKS)/power/gate_$*.log
	python3 scripts/vcd_window.py $(CHECKS)/power/$*.full.vcd $(CHECKS)/power/$*.vcd
	rm $(CHECKS)/power/$*.full.vcd
	CHECK_DESIGN=$(CHECK_DEF) CHECK_VCD=$(CHECKS)/power/$*.vcd CHECK_SPEF=$(SPEF_TT) \
	    openroad -exit -no_init -threads $(THREADS) scripts/cell_power.tcl > $(CHECKS)/power/$*.log 2>&1 \
	    || (tail -3 $(CHECKS)/power/$*.log; false)
	grep '^cell_power:' $(CHECKS)/power/$*.log > $@

# Release 1.0's search controller loses a TAP or SLIP write that meets the end of a trial, so the unit
# bench gives that case its own verdict line, and the target fails on it while the miss stands.
.PHONY: search-unit
search-unit:
	@mkdir -p $(CHECKS)
	@$(CHECK_SIMULATE) -f tests/unit/search.f --top search_tb > $(CHECKS)/search_unit.log 2>&1; \
	    grep -E '^search_tb: (trial (end|start|evaluation) )?(PASS|FAIL)' $(CHECKS)/search_unit.log || echo "search_tb: FAIL no verdict"; \
	    grep -q '^search_tb: PASS' $(CHECKS)/search_unit.log && grep -q '^search_tb: trial end PASS' $(CHECKS)/search_unit.log \
	    && grep -q '^search_tb: trial start PASS' $(CHECKS)/search_unit.log \
	    && grep -q '^search_tb: trial evaluation PASS' $(CHECKS)/search_unit.log

# Each check must fail on a bad input: an outline wider than the settings, two SLVT cells of three, a missing
# file, the layout before its clock tree, a tighter latency limit, a floating input, a broken chain and swapped
# power windows. Run it after the checks.
OUTLINE_FAULT = $(abspath $(CHECKS))/failures/outline
PRE_TREE_DEF ?= $(BUILD)/place.def
OUTLINE_SYNTH ?= $(BUILD)/synth.v
check-failures: $(CHECKS)/rtl_cells.f
	@mkdir -p $(CHECKS)/failures
	rm -rf $(OUTLINE_FAULT) && mkdir -p $(OUTLINE_FAULT)/build
	cp -r flow constraints $(OUTLINE_FAULT)/
	sed -i 's/^set die_width .*/set die_width 195.0/' $(OUTLINE_FAULT)/flow/settings.tcl
	$(if $(GRADE),sed -i 's/^set die_width .*/set die_width 195.0/' $(OUTLINE_FAULT)/flow/settings_$(GRADE).tcl)
	ln -s $(abspath $(OUTLINE_SYNTH)) $(OUTLINE_FAULT)/build/synth.v
	cd $(OUTLINE_FAULT) && BUILD_DIR=build $(LAYOUT) -log floorplan.log flow/floorplan.tcl > /dev/null
	! CHECK_DB=$(OUTLINE_FAULT)/build/floorplan.odb BUILD_DIR=$(OUTLINE_FAULT)/build \
	    $(LAYOUT) -log $(CHECKS)/failures/outline.log flow/check.tcl > /dev/null
	grep -E '^FAIL  (outline|utilization)' $(CHECKS)/failures/outline.log
	printf 'DESIGN ncal ;\nCOMPONENTS 3 ;\n- a INVx1_ASAP7_75t_SL ;\n- b NAND2xp5_ASAP7_75t_SL ;\n- c INVx1_ASAP7_75t_L ;\nEND COMPONENTS\nEND DESIGN\n' \
	    > $(CHECKS)/failures/slvt.def
	! python3 scripts/slvt_share.py $(CHECKS)/failures/slvt.def > $(CHECKS)/failures/slvt.log
	grep 'slvt_share: FAIL SLVT' $(CHECKS)/failures/slvt.log
	! python3 scripts/slvt_share.py $(CHECKS)/failures/missing.def > $(CHECKS)/failures/slvt_missing.log
	grep 'slvt_share: FAIL cannot read' $(CHECKS)/failures/slvt_missing.log
	! CHECK_DESIGN=$(PRE_TREE_DEF) CHECK_CORNER=SS $(CHECK_TIMING) scripts/clock_tree.tcl > $(CHECKS)/failures/clock_tree.log 2>&1
	grep 'clock_tree: FAIL core_clk' $(CHECKS)/failures/clock_tree.log
	! CHECK_DESIGN=$(PRE_TREE_DEF) CHECK_CORNER=SS $(CHECK_TIMING) scripts/lane_skew.tcl > $(CHECKS)/failures/lane_skew.log 2>&1
	grep 'lane_skew: FAIL worst' $(CHECKS)/failures/lane_skew.log
	! $(CHECK_SIMULATE) -f $< $(RTL) models/fakeregfile_64x64.v tests/latency/latency_tb.sv \
	    --top latency_tb +limit=7 > $(CHECKS)/failures/latency.log 2>&1
	grep 'latency: FAIL worst' $(CHECKS)/failures/latency.log
	! $(CHECK_SIMULATE) -f $< $(RTL) models/fakeregfile_64x64.v tests/four_state/four_state_tb.sv \
	    --top four_state_tb +floating_rx_en > $(CHECKS)/failures/four_state.log 2>&1
	grep 'four_state: FAIL' $(CHECKS)/failures/four_state.log
	python3 scripts/scan_setup.py $(CHECK_NETLIST) $(BUILD)/scan_chains.txt $(CHECKS)/failures/scan --break-chain 4
	! $(CHECK_GATE_SIMULATE) -f $(CHECKS)/failures/scan/scan.f --top scan_shift_tb > $(CHECKS)/failures/scan.log 2>&1
	grep -E '^chain  4|scan_shift: FAIL' $(CHECKS)/failures/scan.log
	! python3 scripts/idle_power.py judge $(CHECKS)/power/idle.power $(CHECKS)/power/workload.power \
	    > $(CHECKS)/failures/idle_power.log
	grep 'idle_power: FAIL idle is' $(CHECKS)/failures/idle_power.log

# the whole sign-off of every release: every result rebuilt, the sign-off command, then the project's checks
# (SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, --release applies the release bars).
# Releases 1.1 and 1.2 start from release 1.0's layout, so they follow it in one lane; release 1.3 has its
# own synthesis and runs in a second lane beside them, and release 1.4's sign-off follows it there. Release
# 1.4's proofs, checks, views and landing rule need no sign-off run, and take longer than its sign-off, so
# they run in a third lane from the start. The layouts that more than one lane reads (releases 1.0, 1.1,
# 1.3 and 1.4, and release 1.0's abstract) are built first, in one make. Each lane's output is printed when
# it ends. Two whole sign-off runs side by side at -j 7 ran this 47 GB machine out of memory, so the lanes
# take turns for the sign-off command and run their other steps side by side.
SIGNOFF_ONE = mkdir -p build && flock build/.signoff.lock signoff run
.PHONY: signoff signoff-layouts signoff-lane-1.0 signoff-lane-1.3 signoff-lane-1.4 signoff-1.0 signoff-1.1 \
	signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.4-steps
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k signoff-layouts || status=1; \
	$(MAKE) --no-print-directory -k -j3 --output-sync=target signoff-lane-1.0 signoff-lane-1.3 signoff-lane-1.4 \
	    || status=1; \
	exit $$status

signoff-layouts:
	$(MAKE) --no-print-directory -j2 $(BASIS_BUILD)/basis.gds fast-gds $(METAL_BUILD)/metal.gds build/ncal/handoff/ncal.lef

signoff-lane-1.0:
	@status=0; \
	$(MAKE) --no-print-directory signoff-1.0 || status=1; \
	$(MAKE) --no-print-directory signoff-1.1 || status=1; \
	$(MAKE) --no-print-directory signoff-1.2 || status=1; \
	echo "signoff: releases 1.0 to 1.2 $$([ $$status -eq 0 ] && echo passed || echo failed)"; \
	exit $$status

signoff-lane-1.3:
	@status=0; \
	$(MAKE) --no-print-directory signoff-1.3 || status=1; \
	$(MAKE) --no-print-directory signoff-1.4 || status=1; \
	echo "signoff: release 1.3 and release 1.4's sign-off $$([ $$status -eq 0 ] && echo passed || echo failed)"; \
	exit $$status

signoff-lane-1.4:
	@status=0; \
	$(MAKE) --no-print-directory signoff-1.4-steps || status=1; \
	echo "signoff: release 1.4's proofs, checks, views and rule $$([ $$status -eq 0 ] && echo passed || echo failed)"; \
	exit $$status

signoff-1.0: gds
	@status=0; \
	$(SIGNOFF_ONE) signoff/ncal.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory check-failures || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory handoff-failures || status=1; \
	exit $$status

signoff-1.1: basis
	@status=0; \
	$(SIGNOFF_ONE) signoff/ncal_basis.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory basis-equivalence-final || status=1; \
	$(MAKE) --no-print-directory basis-checks || status=1; \
	$(MAKE) --no-print-directory basis-check-failures || status=1; \
	$(MAKE) --no-print-directory basis-handoff || status=1; \
	$(MAKE) --no-print-directory basis-handoff-failures || status=1; \
	exit $$status

# Release 1.2 is release 1.1's layout under the landing rule: its configuration feeds each rail at the
# worst landing that the rule allows. The release 1.1 targets above build and check the layout.
signoff-1.2: basis
	@status=0; \
	$(SIGNOFF_ONE) signoff/ncal_grid.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory grid-rule || status=1; \
	$(MAKE) --no-print-directory grid-sources || status=1; \
	$(MAKE) --no-print-directory grid-sweep-failure || status=1; \
	$(MAKE) --no-print-directory grid-sources-failure || status=1; \
	exit $$status

# Release 1.3, the 1.3 GHz grade, from its own synthesis, fed at the worst landing of its own rule.
signoff-1.3: fast-gds
	@status=0; \
	$(SIGNOFF_ONE) signoff/ncal_fast.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory fast-equivalence || status=1; \
	$(MAKE) --no-print-directory fast-checks || status=1; \
	$(MAKE) --no-print-directory fast-check-failures || status=1; \
	$(MAKE) --no-print-directory fast-handoff || status=1; \
	$(MAKE) --no-print-directory fast-handoff-failures || status=1; \
	$(MAKE) --no-print-directory fast-grid-rule || status=1; \
	$(MAKE) --no-print-directory fast-grid-rule-own || status=1; \
	$(MAKE) --no-print-directory fast-grid-sources || status=1; \
	$(MAKE) --no-print-directory fast-grid-rule-failure || status=1; \
	$(MAKE) --no-print-directory fast-grid-sweep-failure || status=1; \
	$(MAKE) --no-print-directory fast-grid-sources-failure || status=1; \
	exit $$status

# Release 1.4, release 1.0's reply mended in metal on release 1.0's routed database, fed at the worst
# landing of release 1.2's rule on its own layout: its sign-off, and its other steps. The rule's sessions
# are fewer here, since they run beside the other lanes.
signoff-1.4: metal
	$(SIGNOFF_ONE) signoff/ncal_metal.toml $(SIGNOFF_FLAGS)

METAL_STEPS = metal-rewiring metal-stop-failure metal-synthesis-equivalence metal-synthesis-equivalence-failure \
	metal-reply metal-reply-failure metal-unit metal-checks metal-check-failures metal-handoff metal-handoff-failures \
	metal-mask-layers metal-mask-layers-failure metal-lef-compare metal-lef-compare-failure metal-paths \
	metal-grid-rule metal-grid-rule-own metal-grid-sources metal-grid-rule-failure metal-grid-sweep-failure \
	metal-grid-sources-failure
signoff-1.4-steps: metal
	@status=0; \
	for step in $(METAL_STEPS); do \
	    $(MAKE) --no-print-directory GRID_WORKERS=3 $$step || status=1; \
	done; exit $$status

include handoff.mk
include basis.mk
include grid.mk
include metal.mk

# Worst setup and hold slack at the register files' inputs in every release's routed layout, both modes,
# SS and FF, with the checks derated as the constraints give and at the typical view. The flow's
# extraction serves both corners here, so sign-off's slack stays the verdict.
MACRO_LAYOUTS = 1.0:build/ncal/eco:constraints 1.1:$(BASIS_LAST):constraints 1.3:$(FAST_BUILD)/eco:constraints/fast \
	1.4:$(METAL_BUILD)/metal:constraints
.PHONY: macro-paths
macro-paths: gds $(BASIS_LAST).gds fast-gds $(METAL_BUILD)/metal.gds
	@mkdir -p build/macro_paths
	@status=0; for entry in $(MACRO_LAYOUTS); do \
	    release=$${entry%%:*}; rest=$${entry#*:}; layout=$${rest%%:*}; constraints=$${rest#*:}; \
	    for mode in func shift; do for corner in SS FF; do \
	        CHECK_DESIGN=$$layout.def CHECK_SPEF=$$layout.spef CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	            CONSTRAINTS=$$constraints $(CHECK_TIMING) scripts/macro_checks.tcl \
	            > build/macro_paths/$$release.$$mode.$$corner.log 2>&1 || status=1; \
	        grep -h '^macro_checks:' build/macro_paths/$$release.$$mode.$$corner.log | sed "s/^/$$release /" \
	            || { echo "$$release macro_checks: FAIL no result"; status=1; }; \
	    done; done; \
	done; exit $$status
