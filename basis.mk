# Release 1.1: the search along mismatch directions, a functional change on the routed database of release 1.0.
# The RTL and bench changes are patches, applied to a copy in the build folder; rtl/ and tb/ stay release 1.0.
BASIS_BUILD ?= build/basis
BASIS_SRC = $(BASIS_BUILD)/src
BASIS_PATCHES = eco/basis/rtl.patch eco/basis/tb.patch
BASIS_DESIGN = eco/basis/design.json
design_list = $(shell python3 -c 'import json; d = json.load(open("$(BASIS_DESIGN)")); print(" ".join($1))')
BASIS_RTL = $(call design_list,d["files"])
BASIS_BENCH = $(filter-out %/ncal_tb.sv,$(call design_list,d["bench"]["files"])) $(BASIS_SRC)/tb/ncal_tb.sv
BASIS_LAST = $(BASIS_BUILD)/basis
# release 1.0's build, whatever BUILD a recursive call gives
RELEASE_BUILD ?= build/ncal
BASIS_START = $(RELEASE_BUILD)/eco.odb
BASIS_START_NETLIST = $(RELEASE_BUILD)/eco.v
BASIS_START_SYNTH = $(RELEASE_BUILD)/synth.v

$(shell $(CONTENT) settle $(BASIS_BUILD) $(BASIS_SRC)/applied)

.PHONY: basis basis-src basis-checks basis-check-failures basis-handoff basis-handoff-failures basis-equivalence

basis-src: $(BASIS_SRC)/applied
$(BASIS_SRC)/applied: $(BASIS_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(BASIS_SRC) && mkdir -p $(BASIS_SRC)
	cp -r rtl tb $(BASIS_SRC)/
	for patch in $(BASIS_PATCHES); do patch -d $(BASIS_SRC) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@
	$(CONTENT) record $(BASIS_BUILD) $@ $^

$(BASIS_RTL) $(BASIS_BENCH): $(BASIS_SRC)/applied

include basis_layout.mk

# the change to GDS, its frozen table, and its own synthesis proved against the patched RTL
basis: $(BASIS_LAST).gds basis-frozen basis-synthesis-equivalence

# the project's checks on the change's layout, with the patched RTL and bench
BASIS_CHECK_VARS = BUILD=$(BASIS_BUILD) RTL="$(BASIS_RTL)" BENCH_FILES="$(BASIS_BENCH)" \
	FINAL_DEF=$(BASIS_LAST).def FINAL_NETLIST=$(BASIS_LAST).v \
	SPEF_SS=$(BASIS_LAST).spef SPEF_FF=$(BASIS_LAST).spef SPEF_TT=$(BASIS_LAST).spef LAST=$(BASIS_LAST)

basis-checks: $(BASIS_LAST).gds
	@status=0; \
	$(MAKE) --no-print-directory -k $(BASIS_CHECK_VARS) checks || status=1; \
	$(MAKE) --no-print-directory basis-unit || status=1; \
	exit $$status

basis-check-failures: $(BASIS_LAST).gds
	$(MAKE) --no-print-directory $(BASIS_CHECK_VARS) PRE_TREE_DEF=$(RELEASE_BUILD)/place.def check-failures
	$(MAKE) --no-print-directory basis-unit-failure
	$(MAKE) --no-print-directory basis-synthesis-equivalence-failure

basis-handoff: $(BASIS_LAST).gds
	$(MAKE) --no-print-directory $(BASIS_CHECK_VARS) handoff

basis-handoff-failures: $(BASIS_LAST).gds
	$(MAKE) --no-print-directory $(BASIS_CHECK_VARS) handoff-failures

# The sign-off's [frozen] table names the cells outside the changed units that the layout change touched.
# It is committed, and must equal the one written from this layout's record.
.PHONY: basis-frozen basis-frozen-update
basis-frozen: $(BASIS_LAST).odb scripts/frozen_except.py
	python3 scripts/frozen_except.py $(BASIS_BUILD)/basis.changes.txt --start $(RELEASE_BUILD)/eco.def \
	    --out $(BASIS_BUILD)/ncal_basis.frozen.toml
	cmp $(BASIS_BUILD)/ncal_basis.frozen.toml signoff/ncal_basis.frozen.toml \
	    || (echo "basis-frozen: FAIL signoff/ncal_basis.frozen.toml differs from the layout's record"; false)

basis-frozen-update: $(BASIS_LAST).odb scripts/frozen_except.py
	python3 scripts/frozen_except.py $(BASIS_BUILD)/basis.changes.txt --start $(RELEASE_BUILD)/eco.def \
	    --out signoff/ncal_basis.frozen.toml

# equivalence of the change's placed netlist with the patched RTL
basis-equivalence: $(BASIS_BUILD)/basis_import.odb
	$(EQUIVALENCE) $(BASIS_BUILD) $(BASIS_BUILD)/basis_import.v

# The change's own synthesis against the patched RTL. Its failure check gives the search controller's
# registers release 1.0's logic, which the proof must find different.
.PHONY: basis-synthesis-equivalence basis-synthesis-equivalence-failure
basis-synthesis-equivalence: $(BASIS_BUILD)/synth_change.v
	$(EQUIVALENCE) $(BASIS_BUILD) $< synthesis_equivalence

basis-synthesis-equivalence-failure: $(BASIS_BUILD)/synth_change.v
	@mkdir -p $(BASIS_BUILD)/failures
	python3 flow/basis_synth.py --start $(BASIS_START_SYNTH) --edits $(BASIS_BUILD)/synth_change.edits \
	    --liberty $(SS_LIBS) --macro fakeregfile_64x64 --old-unit u_search --out $(BASIS_BUILD)/failures/synth_old_search.v
	EXPECT_DIFFERENCE=1 $(EQUIVALENCE) $(BASIS_BUILD) $(BASIS_BUILD)/failures/synth_old_search.v synthesis_failure

# unit benches of the change's search controller and register bank, and entry_reset, which runs
# release 1.0's register bank through the same reset cuts for comparison
BASIS_UNITS_BENCHES = basis_search basis_regbank basis_entry_reset entry_reset
.PHONY: basis-unit
basis-unit: $(BASIS_SRC)/applied
	@mkdir -p $(BASIS_BUILD)/checks
	@status=0; for bench in $(BASIS_UNITS_BENCHES); do \
	    $(CHECK_SIMULATE) -f tests/unit/$$bench.f --top $${bench}_tb > $(BASIS_BUILD)/checks/$$bench.log 2>&1 || status=1; \
	    grep -E "^$${bench}_tb: (PASS|FAIL)" $(BASIS_BUILD)/checks/$$bench.log || echo "$$bench: FAIL no verdict"; \
	    grep -q "^$${bench}_tb: PASS" $(BASIS_BUILD)/checks/$$bench.log || status=1; \
	done; exit $$status

# The trial-end case must fail on the search controller without the abandon term that register_request
# holds for a write meeting FINISH or SWAP. The term is taken out of the patched copy with sed, and the
# copy must differ in that one line.
BASIS_UNMENDED = $(BASIS_BUILD)/failures/search_unmended
.PHONY: basis-unit-failure
basis-unit-failure: $(BASIS_SRC)/applied
	@rm -rf $(BASIS_UNMENDED) && mkdir -p $(BASIS_UNMENDED)
	sed 's/ || slip_commit || register_request;/ || slip_commit;/' $(BASIS_SRC)/rtl/search.sv > $(BASIS_UNMENDED)/search.sv
	@test "$$(diff $(BASIS_SRC)/rtl/search.sv $(BASIS_UNMENDED)/search.sv | grep -c '^>')" = 1 \
	    || (echo "basis-unit-failure: FAIL the abandon term was not found"; false)
	@$(CHECK_SIMULATE) +incdir+tests/unit $(BASIS_SRC)/rtl/ncal_pkg.sv $(BASIS_UNMENDED)/search.sv tests/unit/basis_search_tb.sv \
	    --top basis_search_tb > $(BASIS_UNMENDED)/basis_search.log 2>&1; \
	    grep -E '^basis_search_tb: (trial end )?(PASS|FAIL)' $(BASIS_UNMENDED)/basis_search.log || echo "basis_search: FAIL no verdict"; \
	    grep -q '^basis_search_tb: trial end FAIL' $(BASIS_UNMENDED)/basis_search.log

# equivalence of the change's routed netlist with the patched RTL
.PHONY: basis-equivalence-final
basis-equivalence-final: $(BASIS_LAST).odb
	$(EQUIVALENCE) $(BASIS_BUILD) $(BASIS_LAST).v

# picture of the change's layout
.PHONY: basis-picture
basis-picture: doc/layout_basis.png
doc/layout_basis.png: $(BASIS_LAST).odb flow/picture_routed.tcl
	BUILD_DIR=$(BASIS_BUILD) PICTURE_LAST=basis QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture_routed.tcl \
	    > $(BASIS_BUILD)/picture.log 2>&1
	python3 flow/png_palette.py $(BASIS_BUILD)/layout_routed.png $@

# wire length of the change against release 1.0's routed layout, by net
.PHONY: basis-wires
basis-wires: $(BASIS_LAST).odb
	python3 scripts/wire_change.py build/ncal/eco.def $(BASIS_BUILD)/basis.def | tee $(BASIS_BUILD)/wire_change.txt

# the worst setup paths of both releases at SS, compared stage by stage (twiddle product, frame window)
BASIS_TRACE_twiddle = 'u_filter_bank.u_twiddle.sine[3][14]$$_DFF_P_' 'u_filter_bank.u_twiddle.re_high[3][24]$$_DFF_P_/D'
BASIS_TRACE_window = 'u_filter_bank.word[48]$$_DFF_P_' 'u_filter_bank.u_frame_window.product[3][25]$$_DFF_P_/D'
.PHONY: basis-path-trace
basis-path-trace: $(BASIS_LAST).odb
	@mkdir -p $(BASIS_BUILD)/trace
	@for path in twiddle window; do \
	    case $$path in twiddle) set -- $(BASIS_TRACE_twiddle);; window) set -- $(BASIS_TRACE_window);; esac; \
	    CHECK_DESIGN=$(RELEASE_BUILD)/eco.def CHECK_CORNER=SS CHECK_SPEF=$(RELEASE_BUILD)/eco.spef CHECK_FROM="$$1" CHECK_TO="$$2" \
	        $(CHECK_TIMING) scripts/path_compare.tcl > $(BASIS_BUILD)/trace/$$path.1.0.log 2>&1 || exit 1; \
	    CHECK_DESIGN=$(BASIS_LAST).def CHECK_CORNER=SS CHECK_SPEF=$(BASIS_LAST).spef CHECK_FROM="$$1" CHECK_TO="$$2" \
	        $(CHECK_TIMING) scripts/path_compare.tcl > $(BASIS_BUILD)/trace/$$path.1.1.log 2>&1 || exit 1; \
	    python3 scripts/path_nets.py $(BASIS_BUILD)/trace/$$path.1.0.log $(BASIS_BUILD)/trace/$$path.1.1.log \
	        $(RELEASE_BUILD)/eco.def $(BASIS_LAST).def --spef $(RELEASE_BUILD)/eco.spef $(BASIS_LAST).spef \
	        > $(BASIS_BUILD)/trace/$$path.txt || exit 1; \
	    echo "$$path: $$1 to $$2"; grep -h '^slack' $(BASIS_BUILD)/trace/$$path.1.0.log $(BASIS_BUILD)/trace/$$path.1.1.log; \
	done
