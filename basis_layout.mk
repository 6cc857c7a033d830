# Release 1.1, the search along mismatch directions, brought into the routed database of release 1.0.
# The defaults below serve where the including file does not set these names.
BASIS_BUILD ?= build/basis
BASIS_SRC ?= $(BASIS_BUILD)/src
BASIS_RTL ?= $(addprefix $(BASIS_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
BASIS_START ?= $(BUILD)/eco.odb
BASIS_START_NETLIST ?= $(BUILD)/eco.v
BASIS_START_SYNTH ?= $(BUILD)/synth.v
# units whose RTL the change touches, ncal for the top's own logic
BASIS_UNITS = u_search u_regbank ncal

BASIS_STAGES = $(addprefix $(BASIS_BUILD)/,synth.v basis.edits synth_change.edits synth_change.v basis_import.odb \
	basis.odb basis.gds)
$(shell $(CONTENT) settle $(BASIS_BUILD) $(BASIS_STAGES))

.PHONY: basis-synth basis-import basis-layout basis-gds

basis-synth: $(BASIS_BUILD)/synth.v
# a recursive call with BUILD set to the change's folder takes the Makefile's own synthesis rule
ifneq ($(abspath $(BUILD)),$(abspath $(BASIS_BUILD)))
$(BASIS_BUILD)/synth.v: $(BASIS_RTL) $(SDC) tools/synth.tcl tools/tools.mk
	$(MAKE) --no-print-directory synth BUILD=$(BASIS_BUILD) RTL="$(BASIS_RTL)"
endif

# registers of the changed units take their fan-in from the new netlist
$(BASIS_BUILD)/basis.edits: $(BASIS_BUILD)/synth.v $(BASIS_START_NETLIST) flow/basis_change.py
	python3 flow/basis_change.py --new $(BASIS_BUILD)/synth.v --layout $(BASIS_START_NETLIST) \
	    --liberty $(SS_LIBS) --macro fakeregfile_64x64 --units $(BASIS_UNITS) --edits $@ \
	    > $(BASIS_BUILD)/basis.edits.log || (cat $(BASIS_BUILD)/basis.edits.log; false)
	cat $(BASIS_BUILD)/basis.edits.log
	$(CONTENT) record $(BASIS_BUILD) $@ $^

# The change's own synthesis: the same edits made on release 1.0's synthesis, the netlist that the
# layout implements. Sign-off's equiv takes it as files.synth.
$(BASIS_BUILD)/synth_change.edits: $(BASIS_BUILD)/synth.v $(BASIS_START_SYNTH) flow/basis_change.py
	python3 flow/basis_change.py --synthesis --new $(BASIS_BUILD)/synth.v --layout $(BASIS_START_SYNTH) \
	    --liberty $(SS_LIBS) --macro fakeregfile_64x64 --units $(BASIS_UNITS) --edits $@ \
	    > $(BASIS_BUILD)/synth_change.edits.log || (cat $(BASIS_BUILD)/synth_change.edits.log; false)
	tail -3 $(BASIS_BUILD)/synth_change.edits.log
	$(CONTENT) record $(BASIS_BUILD) $@ $^

$(BASIS_BUILD)/synth_change.v: $(BASIS_BUILD)/synth_change.edits $(BASIS_START_SYNTH) flow/basis_synth.py flow/basis_change.py
	python3 flow/basis_synth.py --start $(BASIS_START_SYNTH) --edits $< --liberty $(SS_LIBS) \
	    --macro fakeregfile_64x64 --out $@
	$(CONTENT) record $(BASIS_BUILD) $@ $^

basis-import: $(BASIS_BUILD)/basis_import.odb
$(BASIS_BUILD)/basis_import.odb: $(BASIS_BUILD)/basis.edits $(BASIS_START) flow/basis_import.tcl flow/scan.tcl $(STAGE_TCL)
	BUILD_DIR=$(BASIS_BUILD) BASIS_START=$(BASIS_START) BASIS_EDITS=$(BASIS_BUILD)/basis.edits \
	    $(LAYOUT) -log $(BASIS_BUILD)/basis_import.log flow/basis_import.tcl
	$(CONTENT) record $(BASIS_BUILD) $@ $^

basis-layout: $(BASIS_BUILD)/basis.odb
$(BASIS_BUILD)/basis.odb: $(BASIS_BUILD)/basis_import.odb flow/basis_route.tcl $(STAGE_TCL)
	BUILD_DIR=$(BASIS_BUILD) $(LAYOUT) -log $(BASIS_BUILD)/basis.log flow/basis_route.tcl
	$(CONTENT) record $(BASIS_BUILD) $@ $^

$(BASIS_BUILD)/basis.def $(BASIS_BUILD)/basis.v $(BASIS_BUILD)/basis.spef: $(BASIS_BUILD)/basis.odb

basis-gds: $(BASIS_BUILD)/basis.gds
$(BASIS_BUILD)/basis.gds: $(BASIS_BUILD)/basis.odb flow/gds.py
	python3 flow/gds.py --def $(BASIS_BUILD)/basis.def --out $@
	$(CONTENT) record $(BASIS_BUILD) $@ $^
