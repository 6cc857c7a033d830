# Release 1.4: release 1.0 with the register reply left out of the link reset, made by rewiring cells of
# release 1.0's routed database. The patched RTL and bench are copies in the build folder.
METAL_BUILD ?= build/metal
METAL_SRC = $(METAL_BUILD)/src
METAL_PATCHES = eco/metal/rtl.patch $(wildcard eco/metal/tb.patch)
METAL_DESIGN = eco/metal/design.json
METAL_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))')
METAL_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["bench"]["files"]))')

$(shell $(CONTENT) settle $(METAL_BUILD) $(METAL_SRC)/applied)
$(shell $(CONTENT) settle $(METAL_BUILD)/synth $(METAL_BUILD)/synth/synth.v)

.PHONY: metal-src metal-synth
metal-src: $(METAL_SRC)/applied
$(METAL_SRC)/applied: $(METAL_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	for patch in $(METAL_PATCHES); do patch -d $(METAL_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@
	$(CONTENT) record $(METAL_BUILD) $@ $^

$(METAL_RTL) $(METAL_BENCH): $(METAL_SRC)/applied

# the patched RTL's own synthesis, for its equivalence reference and hints
METAL_SYNTH = $(METAL_BUILD)/synth
metal-synth: $(METAL_SYNTH)/synth.v
ifneq ($(abspath $(BUILD)),$(abspath $(METAL_SYNTH)))
$(METAL_SYNTH)/synth.v: $(METAL_RTL) $(SDC) tools/synth.tcl tools/tools.mk
	$(MAKE) --no-print-directory synth BUILD=$(METAL_SYNTH) RTL="$(METAL_RTL)"
endif

# the rewiring found on a netlist, as a check of the structure (the change stage finds it on the database)
metal-find:
	@mkdir -p $(METAL_BUILD)
	python3 flow/metal_change.py --netlist $(METAL_FIND_NETLIST) --liberty $(SS_LIBS) --macro fakeregfile_64x64 \
	    --edits $(METAL_BUILD)/find.edits
METAL_FIND_NETLIST ?= $(RELEASE_BUILD)/eco.v

# the change stage: the rewiring found and made on release 1.0's routed database, the touched nets routed again
METAL_START = $(RELEASE_BUILD)/eco.odb
METAL_STAGES = $(addprefix $(METAL_BUILD)/,synth_metal.v metal.odb metal.gds)
$(shell $(CONTENT) settle $(METAL_BUILD) $(METAL_STAGES))

.PHONY: metal metal-layout metal-gds metal-find
metal: $(METAL_BUILD)/metal.gds
metal-layout: $(METAL_BUILD)/metal.odb
$(METAL_BUILD)/metal.odb: $(METAL_START) flow/metal.tcl flow/metal_change.py flow/basis_change.py $(STAGE_TCL)
	@mkdir -p $(METAL_BUILD)
	BUILD_DIR=$(METAL_BUILD) METAL_START=$(METAL_START) METAL_LIBERTY="$(SS_LIBS)" \
	    $(LAYOUT) -log $(METAL_BUILD)/metal.log flow/metal.tcl
	$(CONTENT) record $(METAL_BUILD) $@ $^

$(METAL_BUILD)/metal.def $(METAL_BUILD)/metal.v $(METAL_BUILD)/metal.spef: $(METAL_BUILD)/metal.odb

metal-gds: $(METAL_BUILD)/metal.gds
$(METAL_BUILD)/metal.gds: $(METAL_BUILD)/metal.odb flow/gds.py
	python3 flow/gds.py --def $(METAL_BUILD)/metal.def --out $@
	$(CONTENT) record $(METAL_BUILD) $@ $^

# The rewiring that the stage found is committed, and must equal the one that it finds on the start.
.PHONY: metal-rewiring metal-rewiring-update
metal-rewiring: $(METAL_BUILD)/metal.odb
	cmp $(METAL_BUILD)/metal.edits eco/metal/rewiring.txt \
	    || (echo "metal-rewiring: FAIL eco/metal/rewiring.txt differs from the stage's rewiring"; false)

metal-rewiring-update: $(METAL_BUILD)/metal.odb
	cp $(METAL_BUILD)/metal.edits eco/metal/rewiring.txt

# The reference for equivalence: release 1.0's synthesis with the same rewiring.
$(METAL_BUILD)/synth_metal.v: $(RELEASE_BUILD)/synth.v flow/metal_change.py flow/basis_change.py
	@mkdir -p $(METAL_BUILD)
	python3 flow/metal_change.py --netlist $(RELEASE_BUILD)/synth.v --liberty $(SS_LIBS) --macro fakeregfile_64x64 \
	    --edits $(METAL_BUILD)/synth_metal.edits --out $@
	$(CONTENT) record $(METAL_BUILD) $@ $^

# The reference proved equal to the patched RTL; release 1.0's own synthesis must fail that proof
# (only a proven difference counts). The routed netlist is proved against the patched RTL as well.
.PHONY: metal-synthesis-equivalence metal-synthesis-equivalence-failure metal-equivalence-final
metal-synthesis-equivalence: $(METAL_BUILD)/synth_metal.v $(METAL_SYNTH)/synth.v
	$(EQUIVALENCE) $(METAL_SYNTH) $< synthesis_equivalence

metal-synthesis-equivalence-failure: $(METAL_SYNTH)/synth.v
	EXPECT_DIFFERENCE=1 $(EQUIVALENCE) $(METAL_SYNTH) $(RELEASE_BUILD)/synth.v synthesis_failure

metal-equivalence-final: $(METAL_BUILD)/metal.odb $(METAL_SYNTH)/synth.v
	$(EQUIVALENCE) $(METAL_SYNTH) $(METAL_BUILD)/metal.v

# The project's checks on the change's layout, with the patched RTL and bench. The scan chains are
# release 1.0's, which the change leaves as they are. The outline's failure check floorplans release
# 1.0's synthesis.
METAL_CHECK_VARS = BUILD=$(METAL_BUILD) RTL="$(METAL_RTL)" BENCH_FILES="$(METAL_BENCH)" \
	FINAL_DEF=$(METAL_BUILD)/metal.def FINAL_NETLIST=$(METAL_BUILD)/metal.v SPEF_SS=$(METAL_BUILD)/metal.spef \
	SPEF_FF=$(METAL_BUILD)/metal.spef SPEF_TT=$(METAL_BUILD)/metal.spef LAST=$(METAL_BUILD)/metal \
	PRE_TREE_DEF=$(RELEASE_BUILD)/place.def OUTLINE_SYNTH=$(RELEASE_BUILD)/synth.v

$(METAL_BUILD)/scan_chains.txt: $(RELEASE_BUILD)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

.PHONY: metal-checks metal-check-failures metal-handoff metal-handoff-failures
metal-checks: $(METAL_BUILD)/metal.gds $(METAL_BUILD)/scan_chains.txt
	@status=0; \
	$(MAKE) --no-print-directory -k $(METAL_CHECK_VARS) checks || status=1; \
	$(MAKE) --no-print-directory metal-netlist-checks || status=1; \
	exit $$status

metal-check-failures: $(METAL_BUILD)/metal.gds $(METAL_BUILD)/scan_chains.txt
	@status=0; \
	$(MAKE) --no-print-directory $(METAL_CHECK_VARS) check-failures || status=1; \
	$(MAKE) --no-print-directory metal-netlist-check-failures || status=1; \
	exit $$status

# latency and four-state runs on the reference and routed netlists, as for the grade, at release 1.0's period
.PHONY: metal-netlist-checks metal-netlist-check-failures
metal-netlist-checks metal-netlist-check-failures: metal-%: $(METAL_BUILD)/metal.odb $(METAL_BUILD)/synth_metal.v
	$(MAKE) --no-print-directory FAST_BUILD=$(METAL_BUILD) FAST_NETLISTS="synth_metal metal" FAST_HALF_PERIOD_PS=417 fast-$*

metal-handoff metal-handoff-failures: metal-%: $(METAL_BUILD)/metal.gds $(METAL_BUILD)/scan_chains.txt
	$(MAKE) --no-print-directory $(METAL_CHECK_VARS) $*

# Release 1.2's landing rule on the change's layout, with release 1.0's power and 2.5 mW a macro. The
# configuration's points are the rule's worst under sign-off's window; the project's window is judged too.
METAL_GRID_VARS = GRID_BUILD=$(METAL_BUILD)/grid GRID_LAYOUT=$(METAL_BUILD)/metal \
	GRID_VCD=$(METAL_BUILD)/checks/power/workload.vcd GRID_VCD_VARS='$$(METAL_CHECK_VARS)' \
	GRID_VCD_NETLIST=$(METAL_BUILD)/metal.v GRID_POWER_CONFIG=signoff/ncal_metal.toml \
	GRID_POWER_FILES="$(METAL_BUILD)/metal.def $(METAL_BUILD)/metal.gds $(METAL_BUILD)/synth_metal.v signoff/ncal_metal.toml \
	signoff/ncal_metal.limits.toml signoff/ncal.block.toml signoff/ncal.modes.toml" GRID_CONFIG=signoff/ncal_metal.toml \
	GRID_OTHER_CONFIG=signoff/ncal.toml GRID_MACRO_MW=2.5
.PHONY: metal-grid-rule metal-grid-rule-own metal-grid-rule-failure metal-grid-sources metal-grid-sources-failure \
	metal-grid-sweep-failure
metal-grid-rule metal-grid-rule-own metal-grid-rule-failure metal-grid-sources metal-grid-sources-failure \
	metal-grid-sweep-failure: metal-grid-%: $(METAL_BUILD)/metal.gds $(METAL_BUILD)/scan_chains.txt $(METAL_SRC)/applied
	$(MAKE) --no-print-directory $(METAL_GRID_VARS) grid-$*

# The stage must stop where the start's structure differs: on the grade's routed database, whose register
# bank is release 1.1's, the reply's select is no NOR of the link reset.
METAL_STOP_START ?= $(FAST_BUILD)/eco.odb
.PHONY: metal-stop-failure
metal-stop-failure: fast-gds
	@mkdir -p $(METAL_BUILD)/failures/stop
	! BUILD_DIR=$(METAL_BUILD)/failures/stop METAL_START=$(METAL_STOP_START) METAL_LIBERTY="$(SS_LIBS)" \
	    $(LAYOUT) -log $(METAL_BUILD)/failures/stop/metal.log flow/metal.tcl > $(METAL_BUILD)/failures/stop.log 2>&1
	grep 'metal change: STOP' $(METAL_BUILD)/failures/stop.log
	test ! -e $(METAL_BUILD)/failures/stop/metal.odb

# Release 1.4's reply cases (eco/metal/tb.patch) on the patched RTL, where they pass, and the same bench on
# release 1.0's RTL in rtl/, where they must fail with their own message. The runs
# take the bench's files and defines from eco/metal/design.json and the clock period that sign-off adds.
# Logs are in $(METAL_BUILD)/bench.
METAL_BENCH_OUT = $(METAL_BUILD)/bench
metal_bench_list = $(shell python3 -c 'import json; b = json.load(open("$(METAL_DESIGN)"))["bench"]; print(" ".join($1))')
# Sign-off takes twelve runs at most, so the reply cases run at the end of the resets run, which
# these targets take from design.json.
METAL_REPLY_ARGS = $(call metal_bench_list,[p for p in b["plusargs"] if "+test=resets " in p + " "][:1])
METAL_BENCH_DEFINES = $(addprefix -D ,$(call metal_bench_list,b.get("defines") or []))
# release 1.0's RTL, the same files in the same order
METAL_RELEASE_RTL = $(patsubst $(METAL_SRC)/rtl/%,rtl/%,$(METAL_RTL))
# the reply run on the RTL files given
metal_reply_run = $(CHECK_SIMULATE) -f $(METAL_BENCH_OUT)/rtl_cells.f $1 models/fakeregfile_64x64.v $(METAL_BENCH) \
	$(METAL_BENCH_DEFINES) --top ncal_tb $(METAL_REPLY_ARGS) +period_ns=$(BENCH_PERIOD)
# the message of the reply case when a read acknowledged after the fall returns 0, followed by the reset's name
METAL_REPLY_FAILURE = ^BENCH FAIL register 0x[0-9a-f]+ reads 0x0000 in a read acknowledged at the first reg_clk edge after

$(METAL_BENCH_OUT)/rtl_cells.f: $(METAL_RTL)
	@mkdir -p $(METAL_BENCH_OUT)
	python3 scripts/cell_wrappers.py $(METAL_BENCH_OUT)/rtl_cells.v $@ $(METAL_RTL)

.PHONY: metal-reply metal-reply-failure
metal-reply: $(METAL_BENCH_OUT)/rtl_cells.f $(METAL_SRC)/applied
	$(call metal_reply_run,$(METAL_RTL)) > $(METAL_BENCH_OUT)/reply.log 2>&1; status=$$?; \
	    grep -E '^(reply|BENCH)' $(METAL_BENCH_OUT)/reply.log; \
	    [ $$status -eq 0 ] && ! grep -q 'BENCH FAIL' $(METAL_BENCH_OUT)/reply.log \
	    && [ "$$(tail -n 1 $(METAL_BENCH_OUT)/reply.log)" = "BENCH PASS" ]

# Passes only when each run ends on the reply case's own failure, so a bench that passes or cannot run fails it.
# The reply run stops at its first case, that of reg_rst_n; a second run, of core_rst_n
# alone (+reply_resets=core), shows that case failing too.
metal-reply-failure: $(METAL_BENCH_OUT)/rtl_cells.f $(METAL_SRC)/applied
	@mkdir -p $(METAL_BENCH_OUT)/failures
	@status=0; for resets in reg core; do \
	    log=$(METAL_BENCH_OUT)/failures/reply_release_1.0_$$resets.log; \
	    extra=; [ $$resets = core ] && extra=+reply_resets=core; \
	    echo "release 1.0's RTL, $(METAL_REPLY_ARGS) $$extra"; \
	    $(call metal_reply_run,$(METAL_RELEASE_RTL)) $$extra > $$log 2>&1; \
	    grep -E '^(reply|BENCH)' $$log; \
	    if grep -q '^BENCH PASS' $$log || ! grep -Eq "$(METAL_REPLY_FAILURE) $${resets}_rst_n fell" $$log; then \
	        echo "metal-reply-failure: FAIL the reply case of $${resets}_rst_n did not fail with its own message on release 1.0"; \
	        status=1; \
	    fi; \
	done; exit $$status

# release 1.4's search controller in search_tb, the trial-end, trial-start and trial-evaluation cases included
.PHONY: metal-unit
metal-unit: $(METAL_SRC)/applied
	@mkdir -p $(METAL_BUILD)/checks
	@$(CHECK_SIMULATE) +incdir+tests/unit $(METAL_SRC)/rtl/ncal_pkg.sv $(METAL_SRC)/rtl/search.sv tests/unit/search_tb.sv \
	    --top search_tb > $(METAL_BUILD)/checks/search_unit.log 2>&1; status=$$?; \
	    grep -E '^search_tb: (trial (end|start|evaluation) )?(PASS|FAIL)' $(METAL_BUILD)/checks/search_unit.log || echo "search_tb: FAIL no verdict"; \
	    [ $$status -eq 0 ] && grep -q '^search_tb: PASS' $(METAL_BUILD)/checks/search_unit.log \
	    && grep -q '^search_tb: trial end PASS' $(METAL_BUILD)/checks/search_unit.log \
	    && grep -q '^search_tb: trial start PASS' $(METAL_BUILD)/checks/search_unit.log \
	    && grep -q '^search_tb: trial evaluation PASS' $(METAL_BUILD)/checks/search_unit.log

# The worst setup and hold paths through the rewired gates' outputs and on every net whose wires
# changed, in release 1.0 and in release 1.4, by mode and corner, with each layout's own parasitics. The
# gates and nets are those of the committed rewiring.
METAL_THROUGH = $(sort $(shell awk '!/^\#/ { print $$1 "/Y"; print $$3; print $$4 }' eco/metal/rewiring.txt))
.PHONY: metal-paths
metal-paths: $(METAL_BUILD)/metal.odb
	@mkdir -p $(METAL_BUILD)/paths
	@status=0; for mode in func shift; do for corner in SS FF; do \
	    CHECK_DESIGN=$(RELEASE_BUILD)/eco.def CHECK_SPEF=$(RELEASE_BUILD)/eco.spef CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	        CHECK_THROUGH="$(METAL_THROUGH)" $(CHECK_TIMING) scripts/metal_paths.tcl > $(METAL_BUILD)/paths/1.0.$$mode.$$corner.log 2>&1 \
	        || status=1; \
	    CHECK_DESIGN=$(METAL_BUILD)/metal.def CHECK_SPEF=$(METAL_BUILD)/metal.spef CHECK_MODE=$$mode CHECK_CORNER=$$corner \
	        CHECK_THROUGH="$(METAL_THROUGH)" $(CHECK_TIMING) scripts/metal_paths.tcl > $(METAL_BUILD)/paths/1.4.$$mode.$$corner.log 2>&1 \
	        || status=1; \
	done; done; \
	python3 scripts/metal_paths.py $(METAL_BUILD)/paths | tee $(METAL_BUILD)/paths.txt; exit $$status

# Release 1.4's hand-off lists the mask layers whose shapes differ from release 1.0's GDS, and compares
# its abstract with release 1.0's. Both GDS files are flattened and compared layer by layer; a layer
# below M1, an implant or an outline that differs fails, since only wires and vias may change
# (scripts/mask_layers.py names the base layers). Obstructions may change on the signal layers only.
METAL_MASK_THREADS ?= 4
METAL_OBSTRUCTION_LAYERS ?= M1,M2,M3,M4,M5,M6,M7
METAL_FAILURES = $(METAL_BUILD)/failures

.PHONY: metal-mask-layers metal-mask-layers-failure metal-lef-compare metal-lef-compare-failure
metal-mask-layers: $(METAL_BUILD)/handoff/mask_layers.txt
$(METAL_BUILD)/handoff/mask_layers.txt: $(RELEASE_BUILD)/eco.gds $(METAL_BUILD)/metal.gds scripts/mask_layers.py
	@mkdir -p $(@D)
	python3 scripts/mask_layers.py $(RELEASE_BUILD)/eco.gds $(METAL_BUILD)/metal.gds --base-layers \
	    --threads $(METAL_MASK_THREADS) > $(METAL_BUILD)/mask_layers.log 2>&1; status=$$?; \
	    grep '^mask_layers:' $(METAL_BUILD)/mask_layers.log | tee $@; exit $$status

# release 1.1 moved and added cells, so the same comparison against its GDS must fail on base layers
metal-mask-layers-failure: $(RELEASE_BUILD)/eco.gds $(BASIS_BUILD)/basis.gds scripts/mask_layers.py
	@mkdir -p $(METAL_FAILURES)
	python3 scripts/mask_layers.py $(RELEASE_BUILD)/eco.gds $(BASIS_BUILD)/basis.gds --base-layers \
	    --threads $(METAL_MASK_THREADS) > $(METAL_FAILURES)/mask_layers.log 2>&1; test $$? -eq 1
	grep 'mask_layers: FAIL base layers differ: .*Active' $(METAL_FAILURES)/mask_layers.log

metal-lef-compare: $(METAL_BUILD)/handoff/lef_compare.txt
$(METAL_BUILD)/handoff/lef_compare.txt: $(RELEASE_BUILD)/handoff/ncal.lef $(METAL_BUILD)/handoff/ncal.lef \
		scripts/lef_compare.py
	@mkdir -p $(@D)
	python3 scripts/lef_compare.py $(RELEASE_BUILD)/handoff/ncal.lef $(METAL_BUILD)/handoff/ncal.lef \
	    --allow-obstructions $(METAL_OBSTRUCTION_LAYERS) > $(METAL_BUILD)/lef_compare.log 2>&1; status=$$?; \
	    grep '^lef_compare:' $(METAL_BUILD)/lef_compare.log | tee $@; exit $$status

# the comparison must fail on release 1.0's abstract with one pin moved
metal-lef-compare-failure: $(RELEASE_BUILD)/handoff/ncal.lef scripts/lef_compare.py
	@mkdir -p $(METAL_FAILURES)
	awk '/^  PIN dec_valid$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 1; $$5 += 1; pin = 0 } { print }' \
	    $(RELEASE_BUILD)/handoff/ncal.lef > $(METAL_FAILURES)/moved_pin.lef
	! python3 scripts/lef_compare.py $(RELEASE_BUILD)/handoff/ncal.lef $(METAL_FAILURES)/moved_pin.lef \
	    --allow-obstructions $(METAL_OBSTRUCTION_LAYERS) > $(METAL_FAILURES)/lef_compare.log
	grep 'lef_compare: FAIL pin dec_valid moved' $(METAL_FAILURES)/lef_compare.log

# release 1.4's sign-off reads the patched RTL and bench and the reference, which its layout does not need
signoff-1.4: $(METAL_SRC)/applied $(METAL_BUILD)/synth_metal.v
