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

.PHONY: fast-src fast-synth fast-floorplan fast-place fast-cts fast-route fast-final fast-eco fast-gds fast-check \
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

# the project's checks on the grade's layout
fast-checks: fast-gds
	$(MAKE) --no-print-directory -k $(FAST_VARS) checks
