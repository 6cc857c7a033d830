# hand-off to chip integration, from the last layout stage
LAST ?= $(BUILD)/eco
CHECKS ?= $(BUILD)/checks
HANDOFF = $(BUILD)/handoff
HANDOFF_CHECKS = $(CHECKS)/handoff
TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# The kit's extraction rules have one corner, so every corner takes the same parasitics.
HANDOFF_SPEF_SS ?= $(LAST).spef
HANDOFF_SPEF_FF ?= $(LAST).spef
HANDOFF_SPEF_TT ?= $(LAST).spef

# timing views by mode and corner, with TT for power
VIEW_SETS = func_SS func_FF func_TT shift_SS shift_FF
mode_of = $(word 1,$(subst _, ,$1))
corner_of = $(word 2,$(subst _, ,$1))
view_env = VIEW_LAST=$(LAST) VIEW_FOLDER=$(HANDOFF) VIEW_MODE=$(call mode_of,$1) VIEW_CORNER=$(call corner_of,$1) \
	VIEW_SPEF=$(HANDOFF_SPEF_$(call corner_of,$1))

HANDOFF_FILES = $(addprefix $(HANDOFF)/,ncal.gds ncal.lef ncal.v ncal_SS.spef ncal_FF.spef \
	$(VIEW_SETS:%=ncal_%.lib) $(VIEW_SETS:%=ncal_%.sdc) scan_chains.txt measured.txt README.txt)
HANDOFF_VERDICTS = $(addprefix $(HANDOFF_CHECKS)/,$(VIEW_SETS:%=sdc_%.verdict) $(VIEW_SETS:%=boundary_%.verdict) lef.verdict)

.PHONY: handoff handoff-always handoff-failures
handoff: $(HANDOFF_FILES) $(HANDOFF_VERDICTS)
	@cat $(HANDOFF_VERDICTS)
handoff-always:

# files of the last stage as they are
$(HANDOFF)/ncal.gds: $(LAST).gds
$(HANDOFF)/ncal.v: $(LAST).v
$(HANDOFF)/ncal_SS.spef: $(HANDOFF_SPEF_SS)
$(HANDOFF)/ncal_FF.spef: $(HANDOFF_SPEF_FF)
$(addprefix $(HANDOFF)/,ncal.gds ncal.v ncal_SS.spef ncal_FF.spef):
	@mkdir -p $(@D)
	cp $< $@

# abstract, timing views and constraints, one session each
$(HANDOFF)/ncal.lef: $(LAST).odb flow/views.tcl flow/settings.tcl
	@mkdir -p $(@D)
	VIEW_LAST=$(LAST) VIEW_FOLDER=$(HANDOFF) $(LAYOUT) -log $(BUILD)/views.abstract.log flow/views.tcl

HANDOFF_SPEFS = $(sort $(HANDOFF_SPEF_SS) $(HANDOFF_SPEF_FF) $(HANDOFF_SPEF_TT))
$(HANDOFF)/ncal_%.lib: $(LAST).odb $(HANDOFF_SPEFS) flow/views.tcl flow/settings.tcl $(SDC) /opt/signoff/sdc.tcl
	@mkdir -p $(@D)
	$(call view_env,$*) $(LAYOUT) -log $(BUILD)/views.$*.log flow/views.tcl

$(HANDOFF)/ncal_%.sdc: $(LAST).odb $(HANDOFF_SPEFS) flow/handoff_sdc.tcl flow/settings.tcl $(SDC) /opt/signoff/sdc.tcl
	@mkdir -p $(@D)
	$(call view_env,$*) $(LAYOUT) -log $(BUILD)/handoff_sdc.$*.log flow/handoff_sdc.tcl
	! grep -nE '^\s*source|at_mean_arrival|mean_clock_arrival' $@

$(HANDOFF)/scan_chains.txt: $(LAST).v $(BUILD)/scan_chains.txt scripts/handoff_tables.py
	@mkdir -p $(@D)
	python3 scripts/handoff_tables.py --out $@ chains $(LAST).v $(BUILD)/scan_chains.txt

# The figures are read from the logs of make checks, which must have measured this layout.
$(HANDOFF)/measured.txt: scripts/handoff_tables.py handoff-always
	@mkdir -p $(@D)
	python3 scripts/handoff_tables.py --out $@ measured $(CHECKS) $(LAST).def $(HANDOFF_SPEF_TT)

$(HANDOFF)/README.txt: scripts/handoff_tables.py $(HANDOFF_SPEF_SS) $(HANDOFF_SPEF_FF)
	@mkdir -p $(@D)
	python3 scripts/handoff_tables.py --out $@ readme $(LAST) $(HANDOFF_SPEF_SS) $(HANDOFF_SPEF_FF)

# The handed constraints must give the routed netlist exactly the worst slacks of the project's.
slack_env = SLACK_CORNER=$(call corner_of,$1) SLACK_NETLIST=$(LAST).v SLACK_SPEF=$(HANDOFF_SPEF_$(call corner_of,$1))
$(HANDOFF_CHECKS)/sdc_%.verdict: $(HANDOFF)/ncal_%.sdc $(LAST).v $(HANDOFF_SPEFS) scripts/sdc_slack.tcl scripts/slack_compare.py
	@mkdir -p $(@D)
	$(call slack_env,$*) SLACK_SDC=$(CONSTRAINTS)/$(call mode_of,$*).sdc \
	    $(CHECK_TIMING) scripts/sdc_slack.tcl > $(@D)/sdc_$*.project.log 2>&1 || (tail -3 $(@D)/sdc_$*.project.log; false)
	$(call slack_env,$*) SLACK_SDC=$< \
	    $(CHECK_TIMING) scripts/sdc_slack.tcl > $(@D)/sdc_$*.handed.log 2>&1 || (tail -3 $(@D)/sdc_$*.handed.log; false)
	python3 scripts/slack_compare.py --label sdc_compare --prefix sdc_slack --tolerance 0 \
	    $(@D)/sdc_$*.project.log $(@D)/sdc_$*.handed.log > $(@D)/sdc_$*.log; status=$$?; \
	    grep 'sdc_compare:' $(@D)/sdc_$*.log | sed 's/^/$* /' > $@; exit $$status

# Each abstract, as the only cell of a top, must time every port as the routed netlist does,
# within the specification's tolerance in ps.
BOUNDARY_TOLERANCE = 2
# The reset ports are bounded from the block's constraints without clock latency, which the
# abstract holds inside its setup arcs, so their figures are printed but not compared.
RESET_PORTS = core_rst_n reg_rst_n stg1_rst_n stg2_rst_n
boundary_env = BOUNDARY_CORNER=$(call corner_of,$1) BOUNDARY_MODE=$(call mode_of,$1) BOUNDARY_NETLIST=$(LAST).v
$(HANDOFF_CHECKS)/boundary_%.verdict: $(HANDOFF)/ncal_%.lib $(LAST).v $(HANDOFF_SPEFS) scripts/boundary_timing.tcl scripts/slack_compare.py
	@mkdir -p $(@D)
	$(call boundary_env,$*) BOUNDARY_SPEF=$(HANDOFF_SPEF_$(call corner_of,$*)) $(CHECK_TIMING) scripts/boundary_timing.tcl \
	    > $(@D)/boundary_$*.layout.log 2>&1 || (tail -3 $(@D)/boundary_$*.layout.log; false)
	$(call boundary_env,$*) BOUNDARY_VIEW=$< BOUNDARY_TOP=$(@D)/boundary_$*.top.v $(CHECK_TIMING) scripts/boundary_timing.tcl \
	    > $(@D)/boundary_$*.view.log 2>&1 || (tail -3 $(@D)/boundary_$*.view.log; false)
	python3 scripts/slack_compare.py --label boundary_compare --prefix boundary --tolerance $(BOUNDARY_TOLERANCE) $(addprefix --skip ,$(RESET_PORTS)) \
	    $(@D)/boundary_$*.layout.log $(@D)/boundary_$*.view.log > $(@D)/boundary_$*.log; status=$$?; \
	    grep 'boundary_compare:' $(@D)/boundary_$*.log | sed 's/^/$* /' > $@; exit $$status

$(HANDOFF_CHECKS)/lef.verdict: $(HANDOFF)/ncal.lef $(LAST).def scripts/lef_check.py
	@mkdir -p $(@D)
	python3 scripts/lef_check.py $< $(LAST).def --tech-lef $(TECH_LEF) > $(@D)/lef.log 2>&1; status=$$?; \
	    grep '^lef_check:' $(@D)/lef.log | tee $@; exit $$status

# Each hand-off check must fail on a bad input: the fast corner's abstract and constraints timed
# at the slow corner, an abstract with one pin moved and one without its M3 obstructions, a chain
# report with a wrong length and a folder without the checks' logs.
FAILURES = $(HANDOFF_CHECKS)/failures
handoff-failures: $(HANDOFF)/ncal_func_FF.lib $(HANDOFF)/ncal_func_FF.sdc $(HANDOFF)/ncal.lef \
		$(HANDOFF_CHECKS)/boundary_func_SS.verdict $(HANDOFF_CHECKS)/sdc_func_SS.verdict
	@mkdir -p $(FAILURES)
	$(call boundary_env,func_SS) BOUNDARY_VIEW=$(HANDOFF)/ncal_func_FF.lib BOUNDARY_TOP=$(FAILURES)/boundary.top.v \
	    $(CHECK_TIMING) scripts/boundary_timing.tcl > $(FAILURES)/boundary.view.log 2>&1
	! python3 scripts/slack_compare.py --label boundary_compare --prefix boundary --tolerance $(BOUNDARY_TOLERANCE) $(addprefix --skip ,$(RESET_PORTS)) \
	    $(HANDOFF_CHECKS)/boundary_func_SS.layout.log $(FAILURES)/boundary.view.log > $(FAILURES)/boundary.log
	grep 'boundary_compare: FAIL worst difference' $(FAILURES)/boundary.log
	$(call slack_env,func_SS) SLACK_SDC=$(HANDOFF)/ncal_func_FF.sdc $(CHECK_TIMING) scripts/sdc_slack.tcl \
	    > $(FAILURES)/sdc.handed.log 2>&1
	! python3 scripts/slack_compare.py --label sdc_compare --prefix sdc_slack --tolerance 0 \
	    $(HANDOFF_CHECKS)/sdc_func_SS.project.log $(FAILURES)/sdc.handed.log > $(FAILURES)/sdc.log
	grep 'sdc_compare: FAIL worst difference' $(FAILURES)/sdc.log
	awk '/^  PIN dec_valid$$/ { pin = 1 } pin && $$1 == "RECT" { $$3 += 1; $$5 += 1; pin = 0 } { print }' \
	    $(HANDOFF)/ncal.lef > $(FAILURES)/moved_pin.lef
	! python3 scripts/lef_check.py $(FAILURES)/moved_pin.lef $(LAST).def --tech-lef $(TECH_LEF) > $(FAILURES)/lef_pin.log 2>&1
	grep 'lef_check: FAIL pin dec_valid' $(FAILURES)/lef_pin.log
	awk '/^  OBS/ { inside = 1 } inside && /LAYER/ { layer = $$2 } !(inside && layer == "M3" && $$1 == "RECT")' \
	    $(HANDOFF)/ncal.lef > $(FAILURES)/no_m3.lef
	! python3 scripts/lef_check.py $(FAILURES)/no_m3.lef $(LAST).def --tech-lef $(TECH_LEF) > $(FAILURES)/lef_obstruction.log 2>&1
	grep 'lef_check: FAIL M3:' $(FAILURES)/lef_obstruction.log
	sed '1s/ [0-9]* flops/ 1 flops/' $(BUILD)/scan_chains.txt > $(FAILURES)/scan_chains.txt
	! python3 scripts/handoff_tables.py --out $(FAILURES)/chains.txt chains $(LAST).v $(FAILURES)/scan_chains.txt \
	    > $(FAILURES)/chains.log
	grep 'handoff_tables: FAIL chain 0 in the netlist has .* the chain report 1 from' $(FAILURES)/chains.log
	mkdir -p $(FAILURES)/no_checks
	! python3 scripts/handoff_tables.py --out $(FAILURES)/measured.txt measured $(FAILURES)/no_checks $(LAST).def \
	    $(HANDOFF_SPEF_TT) > $(FAILURES)/measured.log
	grep 'handoff_tables: FAIL .* is missing' $(FAILURES)/measured.log
