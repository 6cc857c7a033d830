# Release 1.3: the 1.3 GHz grade. Release 1.1's function from its own synthesis at 769.231 ps,
# built from release 1.1's patched sources with the grade's own RTL patch on top.
FAST_BUILD ?= build/fast
FAST_SRC = $(FAST_BUILD)/src
FAST_PATCHES ?= eco/basis/rtl.patch eco/basis/tb.patch $(wildcard eco/fast/rtl.patch)
FAST_DESIGN = eco/fast/design.json
FAST_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_DESIGN)"))["files"]))' | sed 's|build/fast/src|$(FAST_SRC)|g')
FAST_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_DESIGN)"))["bench"]["files"]))' | sed 's|build/fast/src|$(FAST_SRC)|g')
FAST_PERIOD = 0.769231
FAST_VARS = BUILD=$(FAST_BUILD) RTL="$(FAST_RTL)" BENCH_FILES="$(FAST_BENCH)" CONSTRAINTS=constraints/fast GRADE=fast \
	BENCH_PERIOD=$(FAST_PERIOD)

$(shell $(CONTENT) settle $(FAST_BUILD) $(FAST_SRC)/applied)

.PHONY: fast-check-failures fast-src fast-synth fast-floorplan fast-place fast-cts fast-route fast-final fast-eco fast-gds fast-check \
	fast-equivalence fast-early fast-checks fast-picture

fast-src: $(FAST_SRC)/applied
$(FAST_SRC)/applied: $(FAST_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(FAST_SRC) && mkdir -p $(FAST_SRC)
	cp -r rtl tb $(FAST_SRC)/
	for patch in $(FAST_PATCHES); do patch -d $(FAST_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@
	$(CONTENT) record $(FAST_BUILD) $@ $^

$(FAST_RTL) $(FAST_BENCH): $(FAST_SRC)/applied

# the layout stages of the Makefile, in the grade's folder with its constraints and settings
fast-synth fast-floorplan fast-place fast-cts fast-route fast-final fast-eco fast-gds fast-check fast-equivalence: \
	fast-%: $(FAST_SRC)/applied
	$(MAKE) --no-print-directory $(FAST_VARS) $*

fast-early: fast-place
	signoff run signoff/ncal_fast.toml --early $(FAST_BUILD)/place.def --out $(FAST_BUILD)/early

# the project's checks on the grade's layout, and on its netlists
fast-checks: fast-gds
	@status=0; \
	$(MAKE) --no-print-directory -k $(FAST_VARS) checks || status=1; \
	$(MAKE) --no-print-directory fast-netlist-checks || status=1; \
	exit $$status

fast-check-failures: fast-gds
	@status=0; \
	$(MAKE) --no-print-directory $(FAST_VARS) check-failures || status=1; \
	$(MAKE) --no-print-directory fast-netlist-check-failures || status=1; \
	exit $$status

fast-picture: doc/layout_fast.png
doc/layout_fast.png: $(FAST_BUILD)/eco.odb flow/picture_routed.tcl
	BUILD_DIR=$(FAST_BUILD) QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture_routed.tcl > $(FAST_BUILD)/picture.log 2>&1
	python3 flow/png_palette.py $(FAST_BUILD)/layout_routed.png $@

# Latency and four-state runs on the grade's synthesized and routed netlists, with the kit's cell
# models. The benches take the half period in whole picoseconds, 385 for 769.231 ps, which a run
# without cell delays does not feel.
FAST_NETLIST_CHECKS = $(FAST_BUILD)/checks/netlists
FAST_HALF_PERIOD_PS = 385
FAST_NETLISTS = synth eco
.PHONY: fast-netlist-checks fast-netlist-check-failures
fast-netlist-checks: $(addprefix $(FAST_NETLIST_CHECKS)/,$(addsuffix /cells.f,$(FAST_NETLISTS)))
	@status=0; for netlist in $(FAST_NETLISTS); do \
	    folder=$(FAST_NETLIST_CHECKS)/$$netlist; \
	    $(CHECK_GATE_SIMULATE) -f $$folder/cells.f $(FAST_BUILD)/$$netlist.v models/fakeregfile_64x64.v $$folder/latency_probe.sv \
	        tests/latency/latency_tb.sv --top latency_tb +half_period_ps=$(FAST_HALF_PERIOD_PS) > $$folder/latency.log 2>&1; \
	    result=$$?; echo "$$netlist.v:"; \
	    grep -E 'latency: (PASS|FAIL)' $$folder/latency.log || echo "latency: FAIL no verdict, exit $$result"; \
	    [ $$result -eq 0 ] && grep -q 'latency: PASS' $$folder/latency.log || status=1; \
	    $(CHECK_GATE_SIMULATE) -f $$folder/cells.f $(FAST_BUILD)/$$netlist.v models/fakeregfile_64x64.v \
	        tests/four_state/four_state_tb.sv --top four_state_tb +half_period_ps=$(FAST_HALF_PERIOD_PS) > $$folder/four_state.log 2>&1; \
	    result=$$?; grep -E '^unknown' $$folder/four_state.log; \
	    grep -E 'four_state: (PASS|FAIL)' $$folder/four_state.log || echo "four_state: FAIL no verdict, exit $$result"; \
	    [ $$result -eq 0 ] && grep -q 'four_state: PASS' $$folder/four_state.log || status=1; \
	done; exit $$status

# each must fail: a latency limit of 7 cycles, and rx_en left unknown
fast-netlist-check-failures: $(addprefix $(FAST_NETLIST_CHECKS)/,$(addsuffix /cells.f,$(FAST_NETLISTS)))
	@for netlist in $(FAST_NETLISTS); do \
	    folder=$(FAST_NETLIST_CHECKS)/$$netlist; echo "$$netlist.v:"; \
	    ! $(CHECK_GATE_SIMULATE) -f $$folder/cells.f $(FAST_BUILD)/$$netlist.v models/fakeregfile_64x64.v $$folder/latency_probe.sv \
	        tests/latency/latency_tb.sv --top latency_tb +half_period_ps=$(FAST_HALF_PERIOD_PS) +limit=7 \
	        > $$folder/failure_latency.log 2>&1 || exit 1; \
	    grep 'latency: FAIL worst' $$folder/failure_latency.log || exit 1; \
	    ! $(CHECK_GATE_SIMULATE) -f $$folder/cells.f $(FAST_BUILD)/$$netlist.v models/fakeregfile_64x64.v \
	        tests/four_state/four_state_tb.sv --top four_state_tb +half_period_ps=$(FAST_HALF_PERIOD_PS) +floating_rx_en \
	        > $$folder/failure_four_state.log 2>&1 || exit 1; \
	    grep 'four_state: FAIL' $$folder/failure_four_state.log || exit 1; \
	done

$(FAST_NETLIST_CHECKS)/%/cells.f: $(FAST_BUILD)/%.v scripts/cell_wrappers.py scripts/latency_probe.py
	@mkdir -p $(@D)
	python3 scripts/cell_wrappers.py $(@D)/cells.v $@ $<
	python3 scripts/latency_probe.py $< $(@D)/latency_probe.sv

# The trial: release 1.1's RTL alone, synthesized and placed at the grade's period, with its setup
# endpoints by path group and unit (worst, failing, and below the 64 ps that release 1.1 would need).
FAST_TRIAL = build/fast-trial
.PHONY: fast-trial
fast-trial:
	$(MAKE) --no-print-directory fast-place FAST_BUILD=$(FAST_TRIAL) FAST_PATCHES="eco/basis/rtl.patch eco/basis/tb.patch"
	CHECK_DB=$(FAST_TRIAL)/place.odb CHECK_OUT=$(FAST_TRIAL)/unit_slack.txt BUILD_DIR=$(FAST_TRIAL) \
	    CONSTRAINTS=constraints/fast GRADE=fast $(CHECK_TIMING) scripts/unit_slack.tcl > $(FAST_TRIAL)/unit_slack.log 2>&1 \
	    || (tail -5 $(FAST_TRIAL)/unit_slack.log; false)
	cat $(FAST_TRIAL)/unit_slack.txt

# The grade's landing sweep and rule (integration notes, section Release 1.3): release 1.2's method on
# the grade's routed layout, with the grade's power at 1.3 GHz and 2.71 mW a macro. The rule is judged
# at 55 values of y across the placement step, 0.01 um apart.
FAST_GRID_RULE = 12 29.25
FAST_GRID_RULE_MX = 12 47.11
FAST_GRID_RULE_ROWS = 55
FAST_GRID_VARS = GRID_BUILD=$(FAST_BUILD)/grid GRID_LAYOUT=$(FAST_BUILD)/eco GRID_VCD=$(FAST_BUILD)/checks/power/workload.vcd \
	GRID_VCD_VARS='$$(FAST_VARS)' GRID_VCD_NETLIST=$(FAST_BUILD)/eco.v GRID_POWER_CONFIG=signoff/ncal_fast.toml \
	GRID_POWER_FILES="$(FAST_BUILD)/eco.def $(FAST_BUILD)/eco.gds $(FAST_BUILD)/synth.v signoff/ncal_fast.toml \
	signoff/ncal_fast.limits.toml signoff/ncal.block.toml signoff/ncal.modes.toml" GRID_CONFIG=signoff/ncal_fast.toml \
	GRID_MACRO_MW=2.71 GRID_RULE="$(FAST_GRID_RULE)" GRID_RULE_MX="$(FAST_GRID_RULE_MX)" GRID_RULE_ROWS=$(FAST_GRID_RULE_ROWS) \
	GRID_FAILURE_RULE="6.5 36.965"
.PHONY: fast-grid-sweep fast-grid-sweep-own fast-grid-rule fast-grid-rule-own fast-grid-rule-failure fast-grid-sources \
	fast-grid-sweep-failure fast-grid-sources-failure
fast-grid-sweep fast-grid-sweep-own fast-grid-rule fast-grid-rule-own fast-grid-rule-failure fast-grid-sources \
	fast-grid-sweep-failure: fast-grid-%: fast-gds
	$(MAKE) --no-print-directory $(FAST_GRID_VARS) grid-$*

# A scan across the rows of the chip's placement: R0 and MX at one x, every 0.5 um in y over the offsets at which
# VDD has two rows and VSS three, with sign-off's power. It shows how steeply the drop moves with y.
FAST_GRID_SCAN_X = 6.5
FAST_GRID_SCAN_Y = $(shell seq 27.25 0.5 49.25)
.PHONY: fast-grid-scan
fast-grid-scan: fast-gds
	$(MAKE) --no-print-directory $(FAST_GRID_VARS) $(FAST_BUILD)/grid/instances.tsv
	@mkdir -p $(FAST_BUILD)/grid/scan
	python3 scripts/ir_sweep.py --setrc $(FLOW_HOME)/platforms/asap7/setRC.tcl --tech-lef $(TECH_LEF) \
	    --workers $(GRID_WORKERS) --macro-mw 2.71 --def $(FAST_BUILD)/eco.def --power $(FAST_BUILD)/grid/instances.tsv \
	    --no-sweep $(foreach y,$(FAST_GRID_SCAN_Y),--landing R0 $(FAST_GRID_SCAN_X) $(y) --landing MX $(FAST_GRID_SCAN_X) $(y)) \
	    --out $(FAST_BUILD)/grid/scan > $(FAST_BUILD)/grid/scan.log 2>&1; status=$$?; grep -c '^ir_sweep: listed' $(FAST_BUILD)/grid/scan.log; \
	    exit $$status
	python3 scripts/ir_table.py $(FAST_BUILD)/grid/scan/landings.csv > $(FAST_BUILD)/grid/scan/table.rst

# the comparison of points must fail on a configuration that feeds another landing (release 1.2's)
fast-grid-sources-failure: fast-gds
	$(MAKE) --no-print-directory $(FAST_GRID_VARS) GRID_OTHER_CONFIG=signoff/ncal_grid.toml grid-sources-failure

# The grade's hand-off views and their checks, as release 1.0's, from the grade's last layout stage
# with its constraints at 769.231 ps. make fast-checks must have measured the layout first.
.PHONY: fast-handoff fast-handoff-failures
fast-handoff fast-handoff-failures: fast-%: fast-gds
	$(MAKE) --no-print-directory $(FAST_VARS) $*
