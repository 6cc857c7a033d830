include tools/tools.mk

BUILD ?= build/ncal
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC = constraints/func.sdc constraints/shift.sdc constraints/clocks_ports.sdc
export BUILD_DIR = $(BUILD)
export THREADS NTAPS

.PHONY: all synth floorplan place check picture equivalence early clean
.DELETE_ON_ERROR:

all: place

synth: $(BUILD)/synth.v
$(BUILD)/synth.v: $(RTL) $(SDC) tools/synth.tcl tools/tools.mk
	@mkdir -p $(BUILD)
	$(SYNTHESIZE) $(BUILD) $(THREADS) $(RTL) > $(BUILD)/synth.log 2>&1 || (tail -20 $(BUILD)/synth.log; false)
	$(REFERENCE) $(if $(NTAPS),-G NTAPS=$(NTAPS)) --findings $(BUILD)/reference.findings -o $(BUILD)/reference.v $(RTL) \
		> $(BUILD)/reference.log 2>&1 || (cat $(BUILD)/reference.log; false)
	python3 flow/units.py $@ > $(BUILD)/synth.units.txt
	cat $(BUILD)/synth.units.txt

floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(addprefix flow/,floorplan.tcl settings.tcl libraries.tcl rc.tcl macros.tcl pins.tcl pdn.tcl fences.tcl scan.tcl queries.tcl)
	$(LAYOUT) -log $(BUILD)/floorplan.log flow/floorplan.tcl

place: $(BUILD)/place.odb
$(BUILD)/place.odb: $(BUILD)/floorplan.odb flow/place.tcl flow/rc.tcl flow/scan.tcl flow/report.tcl
	$(LAYOUT) -log $(BUILD)/place.log flow/place.tcl

$(BUILD)/place.def: $(BUILD)/place.odb

check: $(BUILD)/place.odb
	$(LAYOUT) -log $(BUILD)/check.log flow/check.tcl

picture: doc/layout.png
doc/layout.png: $(BUILD)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(BUILD)/picture.log 2>&1
	python3 flow/png_palette.py $(BUILD)/layout.png $@

equivalence: $(BUILD)/place.odb
	$(EQUIVALENCE) $(BUILD)

early: $(BUILD)/place.def
	signoff run signoff/ncal.toml --early $(BUILD)/place.def

clean:
	rm -rf $(BUILD)
