# RSU periphery build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

NUM_THREADS = 4
export NUM_THREADS
export TMPDIR := /tmp

YOSYS := yosys
STA := sta -no_init -exit
SIGNOFF := signoff run -j $(NUM_THREADS)

include flow/kit.mk

# Content stamps
# A stage depends on its .inputs file, which lists the hashes of the stage's
# prerequisites and of its SETTINGS. The file is rewritten only when one of
# them changes, so a stage reruns on content and never on dates alone. Give a
# stage its inputs with a line such as 'build/rsu_tile/synth.inputs: FILES'.
%.inputs: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(SETTINGS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi

.PHONY: FORCE
FORCE:

# List the RTL of a design JSON
design_files = $(if $(wildcard $(1)),$(shell echo 'package require json; puts [join [dict get [json::json2dict [read [open $(1)]]] files]]' | tclsh))

# The part of a design JSON that synthesis reads, with the hashes of its
# files. A change of the bench's entries then leaves synthesis alone.
define synth_view
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@echo 'package require json; set d [json::json2dict [read [open $(2)]]]; \
	  foreach key {top files inc defines} {if {[dict exists $$$$d $$$$key]} {puts "$$$$key: [dict get $$$$d $$$$key]"}}; \
	  foreach file [dict get $$$$d files] {puts [exec sha256sum $$$$file]}' | tclsh > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs changed: $$@"; fi
endef
$(eval $(call synth_view,build/rsu_tile/synth_design.txt,designs/rsu_tile.json))
$(eval $(call synth_view,build/rsu_top/synth_design.txt,design.json))

# Synthesis
build/%/synth.inputs: SETTINGS = $(shell yosys -V)
build/rsu_tile/synth.inputs: flow/synth.tcl flow/rsu_tile.cfg.tcl build/rsu_tile/synth_design.txt $(KIT_FILES)
build/rsu_top/synth.inputs: flow/synth.tcl flow/rsu_top.cfg.tcl build/rsu_top/synth_design.txt $(KIT_FILES)

build/%/synth.v: build/%/synth.inputs
	LEVEL=$* $(YOSYS) -q -l build/$*/synth.log -c flow/synth.tcl

# Constraints against the netlist
build/%/synth_timing.inputs: SETTINGS = $(shell sta -version)
build/rsu_tile/synth_timing.inputs: build/rsu_tile/synth.v flow/synth_timing.tcl flow/rsu_tile.cfg.tcl constraints/rsu_tile_func.sdc constraints/rsu_tile_shift.sdc
build/rsu_top/synth_timing.inputs: build/rsu_top/synth.v build/rsu_tile/synth.v flow/synth_timing.tcl flow/rsu_top.cfg.tcl constraints/rsu_top_func.sdc constraints/rsu_top_shift.sdc

build/%/synth_timing.done: build/%/synth_timing.inputs
	for mode in func shift; do \
	  LEVEL=$* MODE=$$mode $(STA) flow/synth_timing.tcl > build/$*/synth_timing_$$mode.log \
	    || { tail -20 build/$*/synth_timing_$$mode.log; exit 1; }; \
	  grep '^synth timing' build/$*/synth_timing_$$mode.log; \
	done
	touch $@

.PHONY: synth synth-tile synth-top
synth: synth-tile synth-top
synth-tile: build/rsu_tile/synth.v build/rsu_tile/synth_timing.done
synth-top: build/rsu_top/synth.v build/rsu_top/synth_timing.done

# Layout stages, one file per stage and level, in flow/pnr.mk
LAYOUT_GOALS := floorplan place cts route repair finish views
.PHONY: $(LAYOUT_GOALS)
ifneq ($(wildcard flow/pnr.mk),)
include flow/pnr.mk
else ifneq ($(filter $(LAYOUT_GOALS) signoff ci ci-place,$(MAKECMDGOALS)),)
$(error flow/pnr.mk is missing, so no layout stage can be built)
endif
include flow/eco.mk
include flow/handoff.mk

# Models
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else ifneq ($(filter model,$(MAKECMDGOALS)),)
$(error model/model.mk is missing)
endif

# Own checks of what sign-off doesn't measure
include scripts/checks.mk

# Four-state check of the control outputs after reset, and the count of
# code inputs that each checker cell sees in the workload, and in its first
# 20 cycles out of reset while the link is idle
.PHONY: xcheck checker-codes checker-codes-idle checker-codes-idle-fault assertions assertions-fault
xcheck:
	scripts/xcheck/run.sh
checker-codes:
	scripts/checker_codes/run.sh

# Internal invariants of the RTL, bound into the bench's runs
checker-codes-idle:
	scripts/checker_codes/run.sh +code_count_cycles=20
checker-codes-idle-fault:
	mkdir -p build/checker_codes
	if scripts/checker_codes/run.sh +code_count_cycles=1 > build/checker_codes/idle_fault.log 2>&1; then \
	  echo "checker_codes: a count of one cycle passed"; exit 1; fi
	grep -m 3 'never saw' build/checker_codes/idle_fault.log

assertions:
	scripts/assertions/run.sh
assertions-fault:
	scripts/assertions/run.sh fault

# Early sign-off on the placed tile once flow/pnr.mk names it, else on the netlists
TILE_EARLY ?= build/rsu_tile/synth.v
TOP_EARLY ?= build/rsu_top/synth.v

.PHONY: early early-tile early-top
early: early-tile early-top
early-tile: $(TILE_EARLY)
	$(SIGNOFF) signoff/rsu_tile.toml --early $< --out build/signoff_early_tile
early-top: $(TOP_EARLY)
	$(SIGNOFF) signoff/rsu_top.toml --early $< --out build/signoff_early_top

# Continuous integration: the steps and their summary are in scripts/ci
.PHONY: ci
ci:
	scripts/ci/run_ci.sh

# Sign-off of both levels and the late change from a clean checkout, then
# the own checks on the signed layouts. The frozen top and the late
# change's top are built side by side once the tile is, each with
# NUM_THREADS threads. Every step runs, and any failure fails the target.
# A build that writes into the checkout fails it too: OpenROAD's global
# router once wrote a congestion report over a flow script (record r37).
.PHONY: signoff
signoff:
	status=0; \
	before=$$(scripts/checkout_state.sh) || status=1; \
	$(MAKE) -k -j2 finish eco || status=1; \
	$(SIGNOFF) signoff/rsu_tile.toml || status=1; \
	$(SIGNOFF) signoff/rsu_top.toml || status=1; \
	$(SIGNOFF) signoff/rsu_top_eco.toml || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) -k checks-eco || status=1; \
	after=$$(scripts/checkout_state.sh) || status=1; \
	if [ -z "$$before" ] || [ "$$before" != "$$after" ]; then \
	  echo "signoff: the build changed the checkout's files or its state could not be read"; status=1; \
	fi; \
	exit $$status

.PHONY: clean
clean:
	rm -rf build/kit build/rsu_tile build/rsu_top build/rsu_top_eco build/signoff build/signoff_*
