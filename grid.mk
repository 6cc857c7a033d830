# Release 1.2: the block's static drop over the landings of the chip's bump grid, on release 1.1's layout,
# and the landing rule that the integration notes set (section Landing rule).
GRID_BUILD ?= build/grid
GRID_LAYOUT ?= $(BASIS_LAST)
GRID_VCD ?= $(BASIS_BUILD)/checks/power/workload.vcd
# the make variables that build GRID_VCD's layout checks, and its netlist
GRID_VCD_VARS ?= $(BASIS_CHECK_VARS)
GRID_VCD_NETLIST ?= $(BASIS_LAST).v
# the configuration whose power check gives each instance's power, with its files, and the one that the
# rule's worst points must feed
GRID_POWER_CONFIG ?= signoff/ncal_basis.toml
GRID_POWER_FILES ?= $(BASIS_LAST).def $(BASIS_LAST).gds $(BASIS_BUILD)/synth_change.v signoff/ncal_basis.toml \
	signoff/ncal.block.toml signoff/ncal_basis.limits.toml
GRID_CONFIG ?= signoff/ncal_grid.toml
# a configuration that feeds another landing, on which the comparison of points must fail
GRID_OTHER_CONFIG ?= signoff/ncal_basis.toml
# each macro's power added to the table, in mW (the specification's figure for the release)
GRID_MACRO_MW ?= 2.5
# Each analysis runs in one thread, so the figures do not depend on the number of sessions. Each session
# holds about 1.8 GB, and make signoff runs them beside a sign-off run.
GRID_WORKERS ?= 6
# The rule: offset (x, y) in um of the chip's VDD bump grid from the copy's lower left corner, modulo 50 um,
# and the chip's placement step in x and y within which a copy meets it.
GRID_RULE ?= 6.5 36.965
# the offset for MX copies, where it differs from R0's
GRID_RULE_MX ?=
# a rule that reads above the share on the layout, on which the rule's check must fail
GRID_FAILURE_RULE ?= 25 25
GRID_PLACEMENT_STEP = 0.054 0.27
# values of y at which the rule is judged across the placement step
GRID_RULE_ROWS ?= 11
# the block's share of the drop on each rail, in %, that every landing of the rule must keep
GRID_SHARE ?= 2.0
GRID_SWEEP = python3 scripts/ir_sweep.py --setrc $(FLOW_HOME)/platforms/asap7/setRC.tcl --tech-lef $(TECH_LEF) \
	--workers $(GRID_WORKERS) --macro-mw $(GRID_MACRO_MW)

GRID_STAGES = $(addprefix $(GRID_BUILD)/,instances.tsv sweep/landings.csv rule/landings.csv own/instances.tsv \
	own/sweep/landings.csv)
$(shell $(CONTENT) settle $(GRID_BUILD) $(GRID_STAGES))

.PHONY: grid-sweep grid-rule grid-rule-own grid-rule-failure grid-sources grid-sweep-failure grid-sources-failure grid-goal-failure

# Each instance's power as sign-off's power check gives it (workload at TT, sign-off's parasitics), with
# its own output folder. The sweep adds the macros' power itself.
GRID_SIGNOFF_POWER = $(GRID_BUILD)/signoff_power
$(GRID_BUILD)/instances.tsv: $(GRID_POWER_FILES)
	@mkdir -p $(GRID_BUILD)
	signoff run $(GRID_POWER_CONFIG) --only power --out $(GRID_SIGNOFF_POWER) > $(GRID_BUILD)/signoff_power.log 2>&1 \
	    || (tail -5 $(GRID_BUILD)/signoff_power.log; false)
	tail -2 $(GRID_BUILD)/signoff_power.log
	python3 scripts/ir_sweep.py --convert $(GRID_SIGNOFF_POWER)/power/instances.tsv $@
	$(CONTENT) record $(GRID_BUILD) $@ $^

# The same sweep with the project's own power check (its own workload window and the layout's own
# parasitics), to show how far the figures move with the window.
$(GRID_VCD): $(GRID_VCD_NETLIST)
	$(MAKE) --no-print-directory $(GRID_VCD_VARS) $(GRID_VCD:.vcd=.power)

$(GRID_BUILD)/own/instances.tsv: $(GRID_VCD) $(GRID_LAYOUT).def $(GRID_LAYOUT).spef scripts/cell_power.tcl
	@mkdir -p $(@D)
	CHECK_DESIGN=$(GRID_LAYOUT).def CHECK_VCD=$(GRID_VCD) CHECK_SPEF=$(GRID_LAYOUT).spef CHECK_INSTANCES=$@ \
	    openroad -exit -no_init -threads $(THREADS) scripts/cell_power.tcl > $(@D)/instances.log 2>&1 \
	    || (tail -3 $(@D)/instances.log; false)
	grep '^cell_power:' $(@D)/instances.log
	$(CONTENT) record $(GRID_BUILD) $@ $^

.PHONY: grid-sweep-own
grid-sweep-own: $(GRID_BUILD)/own/sweep/landings.csv
$(GRID_BUILD)/own/sweep/landings.csv: $(GRID_BUILD)/own/instances.tsv $(GRID_LAYOUT).def scripts/ir_sweep.py scripts/ir_landing.tcl
	@mkdir -p $(@D)
	$(GRID_SWEEP) --def $(GRID_LAYOUT).def --power $< --out $(@D) > $(GRID_BUILD)/own/sweep.log 2>&1; status=$$?; \
	    grep '^ir_sweep:' $(GRID_BUILD)/own/sweep.log; exit $$status
	$(CONTENT) record $(GRID_BUILD) $@ $^

# every landing over one 50 x 50 um cell in 5 um steps, R0 and MX, and where rows and columns cross edges
grid-sweep: $(GRID_BUILD)/sweep/landings.csv
$(GRID_BUILD)/sweep/landings.csv: $(GRID_BUILD)/instances.tsv $(GRID_LAYOUT).def scripts/ir_sweep.py scripts/ir_landing.tcl
	@mkdir -p $(@D)
	$(GRID_SWEEP) --def $(GRID_LAYOUT).def --power $< --out $(@D) > $(GRID_BUILD)/sweep.log 2>&1; status=$$?; \
	    grep '^ir_sweep:' $(GRID_BUILD)/sweep.log; exit $$status
	$(CONTENT) record $(GRID_BUILD) $@ $^

# every landing that the rule allows, in both orientations
grid-rule: $(GRID_BUILD)/rule/landings.csv
$(GRID_BUILD)/rule/landings.csv: $(GRID_BUILD)/instances.tsv $(GRID_LAYOUT).def scripts/ir_sweep.py scripts/ir_landing.tcl grid.mk
	@mkdir -p $(@D)
	$(GRID_SWEEP) --def $(GRID_LAYOUT).def --power $< --no-sweep --rule $(GRID_RULE) $(if $(GRID_RULE_MX),--rule-mx $(GRID_RULE_MX)) \
	    --tolerance $(GRID_PLACEMENT_STEP) --rows $(GRID_RULE_ROWS) --limit $(GRID_SHARE) --out $(@D) > $(GRID_BUILD)/rule.log 2>&1; \
	    status=$$?; grep '^ir_sweep:' $(GRID_BUILD)/rule.log; exit $$status
	$(CONTENT) record $(GRID_BUILD) $@ $^

# the same landings with the project's own power check (its workload window and the layout's parasitics)
grid-rule-own: $(GRID_BUILD)/own/rule/landings.csv
$(GRID_BUILD)/own/rule/landings.csv: $(GRID_BUILD)/own/instances.tsv $(GRID_LAYOUT).def scripts/ir_sweep.py scripts/ir_landing.tcl grid.mk
	@mkdir -p $(@D)
	$(GRID_SWEEP) --def $(GRID_LAYOUT).def --power $< --no-sweep --rule $(GRID_RULE) $(if $(GRID_RULE_MX),--rule-mx $(GRID_RULE_MX)) \
	    --tolerance $(GRID_PLACEMENT_STEP) --rows $(GRID_RULE_ROWS) --limit $(GRID_SHARE) --out $(@D) > $(GRID_BUILD)/own/rule.log 2>&1; \
	    status=$$?; grep '^ir_sweep:' $(GRID_BUILD)/own/rule.log; exit $$status
	$(CONTENT) record $(GRID_BUILD) $@ $^

# The rule's check must fail where a landing of the rule reads above the share: release 1.2's rule on the
# layout, judged at the present 11 values of y.
grid-rule-failure: $(GRID_BUILD)/instances.tsv
	@mkdir -p $(GRID_BUILD)/failures
	! $(GRID_SWEEP) --def $(GRID_LAYOUT).def --power $< --no-sweep --rule $(GRID_FAILURE_RULE) \
	    --tolerance $(GRID_PLACEMENT_STEP) --limit $(GRID_SHARE) --out $(GRID_BUILD)/failures/rule \
	    > $(GRID_BUILD)/failures/rule.log 2>&1
	grep 'ir_sweep: FAIL rule: .* above the share of $(GRID_SHARE)%' $(GRID_BUILD)/failures/rule.log

# The configuration of release 1.2 must feed each rail at the points of its worst landing under the rule.
grid-sources: $(GRID_BUILD)/rule/landings.csv
	python3 scripts/ir_sources.py $< $(GRID_CONFIG)

# The sweep must fail on a power table that lacks an instance of the layout (here the first macro),
# and the comparison of points on a configuration that feeds another landing (release 1.1's).
grid-sweep-failure: $(GRID_BUILD)/instances.tsv
	@mkdir -p $(GRID_BUILD)/failures
	grep -v -m1 'fakeregfile_64x64' $< > $(GRID_BUILD)/failures/instances.tsv
	grep -v 'u_energy.g_bank\[0\].u_copy_a.u_macro	' $< | tail -n +2 >> $(GRID_BUILD)/failures/instances.tsv
	! $(GRID_SWEEP) --def $(GRID_LAYOUT).def --power $(GRID_BUILD)/failures/instances.tsv --no-sweep \
	    --out $(GRID_BUILD)/failures/sweep > $(GRID_BUILD)/failures/sweep.log 2>&1
	grep 'ir_sweep: FAIL .* has no power for 1 instances of the layout, such as u_energy.g_bank\[0\].u_copy_a.u_macro$$' \
	    $(GRID_BUILD)/failures/sweep.log

grid-sources-failure: $(GRID_BUILD)/rule/landings.csv
	@mkdir -p $(GRID_BUILD)/failures
	! python3 scripts/ir_sources.py $< $(GRID_OTHER_CONFIG) > $(GRID_BUILD)/failures/sources.log
	grep 'ir_sources: FAIL' $(GRID_BUILD)/failures/sources.log

# The configuration's goal must fail where the block reads above its share: the same configuration fed at
# release 1.1's landing (VSS 2.61% at sign-off). Only the power, drop and goal checks run.
GRID_GOAL_FAILURE = $(GRID_BUILD)/failures/ncal_grid_release_1_1_landing.toml
grid-goal-failure:
	@mkdir -p $(GRID_BUILD)/failures
	python3 scripts/ir_sources.py --copy signoff/ncal_grid.toml signoff/ncal_basis.toml $(GRID_GOAL_FAILURE)
	! signoff run $(GRID_GOAL_FAILURE) --only power,ir,goals --out $(GRID_BUILD)/failures/goal \
	    > $(GRID_BUILD)/failures/goal.log 2>&1
	python3 scripts/ir_sources.py --goal $(GRID_BUILD)/failures/goal/report.json
