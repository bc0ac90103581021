# Project checks beside sign-off

# The top level checked: rsu_top, or rsu_top_eco for the late change's top
# (make checks-eco)
CHECK_TOP ?= rsu_top
CHECKS ?= build/checks
CHECK_LEVELS := rsu_tile $(CHECK_TOP)
CHECK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CHECK_MODES := func shift
CHECK_STA := sta -no_init -exit
CHECK_OPENROAD := openroad -no_init -no_splash -exit
CHECK_KIT := build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lib \
	$(foreach corner,$(CHECK_CORNERS),build/kit/sky130_fd_sc_hd__$(corner).lib)

# Netlists and parasitics of each level
# Sign-off's final netlist and extracted parasitics are used once they exist.
# Before that, both are written from the level's latest database, with
# parasitics estimated from placement.
signoff_netlist = build/signoff/$(1)/layout/final.v
signoff_spef = build/signoff/$(1)/parasitics/$(2).spef
layout_stage = $(if $(wildcard build/$(1)/final.odb),final,3_place)
level_netlist = $(or $(wildcard $(call signoff_netlist,$(1))),$(CHECKS)/netlist/$(1)_$(call layout_stage,$(1)).v)
level_final = $(or $(wildcard $(call signoff_netlist,$(1))),$(wildcard build/$(1)/final.odb))

TILE_NETLIST ?= $(call level_netlist,rsu_tile)
TOP_NETLIST ?= $(call level_netlist,$(CHECK_TOP))
TILE_CHAINS ?= build/rsu_tile/scan_chains.txt
TOP_CHAINS ?= build/$(CHECK_TOP)/scan_chains.txt

define level_views
$(CHECKS)/netlist/$(1)_%.v: build/$(1)/%.odb scripts/scan_shift/write_netlist.tcl
	mkdir -p $$(@D)
	ODB=$$< NETLIST=$$@ $(CHECK_OPENROAD) scripts/scan_shift/write_netlist.tcl > $$@.log 2>&1 \
	  || { tail -20 $$@.log; exit 1; }
	grep '^netlist:' $$@.log

$(CHECKS)/parasitics/$(1)_%.spef: build/$(1)/%.odb scripts/flat_timing/estimate_parasitics.tcl $(CHECK_KIT)
	mkdir -p $$(@D)
	ODB=$$< SPEF=$$@ $(CHECK_OPENROAD) scripts/flat_timing/estimate_parasitics.tcl > $$@.log 2>&1 \
	  || { tail -20 $$@.log; exit 1; }
	grep '^estimate:' $$@.log
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call level_views,$(level))))

# Flat sessions
# Extracted parasitics are read once both levels have sign-off netlists.
# Until then each level's estimate serves every corner, read with the netlist
# written from the same database, whose names it matches. Clocks propagate
# once both levels have their final layout.
FLAT_EXTRACTED := $(and $(wildcard $(call signoff_netlist,rsu_tile)),$(wildcard $(call signoff_netlist,$(CHECK_TOP))))
FLAT_CLOCK_TREE := $(if $(and $(call level_final,rsu_tile),$(call level_final,$(CHECK_TOP))),1,0)
flat_netlist = $(if $(FLAT_EXTRACTED),$(call signoff_netlist,$(1)),$(CHECKS)/netlist/$(1)_$(call layout_stage,$(1)).v)
flat_spef = $(if $(FLAT_EXTRACTED),$(call signoff_spef,$(1),$(2)),$(CHECKS)/parasitics/$(1)_$(call layout_stage,$(1)).spef)
FLAT_TILE_NETLIST ?= $(call flat_netlist,rsu_tile)
FLAT_TOP_NETLIST ?= $(call flat_netlist,$(CHECK_TOP))
flat_mode = $(word 1,$(subst -, ,$(1)))
flat_corner = $(word 2,$(subst -, ,$(1)))

# Run one flat session: $(1) check, $(2) mode-corner, $(3) output folder, $(4) more settings
flat_session = set -o pipefail; mkdir -p $(3); \
  CORNER=$(call flat_corner,$(2)) MODE=$(call flat_mode,$(2)) OUT=$(3) \
  PARASITICS=$(if $(FLAT_EXTRACTED),extracted,estimate) CLOCK_TREE=$(FLAT_CLOCK_TREE) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
  TOP_SPEF=$(call flat_spef,$(CHECK_TOP),$(call flat_corner,$(2))) \
  TILE_SPEF=$(call flat_spef,rsu_tile,$(call flat_corner,$(2))) $(4) \
  $(CHECK_STA) scripts/$(1)/$(1).tcl 2>&1 | tee $(3)/$(subst -,_,$(2)).log | grep --line-buffered '^$(1):'; \
  grep -q '^$(1): .*: pass' $(3)/$(subst -,_,$(2)).log

FLAT_RUNS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(mode)-$(corner)))
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TILE_NETLIST) \
	$(foreach level,$(CHECK_LEVELS),$(foreach corner,$(CHECK_CORNERS),$(call flat_spef,$(level),$(corner)))) \
	scripts/flat_timing/flat_session.tcl $(CHECK_KIT) \
	$(foreach mode,$(CHECK_MODES),constraints/rsu_top_$(mode).sdc)

# Scan shift through every chain
.PHONY: scan-shift scan-shift-flat scan-shift-fault $(addprefix scan-shift-,$(CHECK_LEVELS))
scan-shift: $(addprefix scan-shift-,$(CHECK_LEVELS))

$(addprefix scan-shift-,$(CHECK_LEVELS)) scan-shift-flat: scan-shift-%: $(TILE_NETLIST) $(TOP_NETLIST) scripts/scan_shift/run.sh scripts/scan_shift/scan_shift_tb.sv
	TILE_NETLIST=$(TILE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) TILE_CHAINS=$(TILE_CHAINS) TOP_CHAINS=$(TOP_CHAINS) \
	  OUT=$(CHECKS)/scan_shift/$* scripts/scan_shift/run.sh $(patsubst %_eco,%,$*)

# Break two tile chains, one a flop short and one open, and expect both caught
scan-shift-fault: build/rsu_tile/$(call layout_stage,rsu_tile).odb scripts/scan_shift/break_chains.tcl scripts/scan_shift/run.sh
	mkdir -p $(CHECKS)/scan_shift_fault
	ODB=$< CHAINS=$(TILE_CHAINS) NETLIST=$(CHECKS)/scan_shift_fault/rsu_tile.v \
	  $(CHECK_OPENROAD) scripts/scan_shift/break_chains.tcl > $(CHECKS)/scan_shift_fault/break.log 2>&1 \
	  || { tail -20 $(CHECKS)/scan_shift_fault/break.log; exit 1; }
	grep '^fault:' $(CHECKS)/scan_shift_fault/break.log
	set -o pipefail; \
	if TILE_NETLIST=$(CHECKS)/scan_shift_fault/rsu_tile.v TILE_CHAINS=$(TILE_CHAINS) OUT=$(CHECKS)/scan_shift_fault \
	  scripts/scan_shift/run.sh rsu_tile | tee $(CHECKS)/scan_shift_fault/check.log; then \
	  echo "scan-shift-fault: the broken chains passed"; exit 1; fi
	grep -q 'chain 1 FAIL: length' $(CHECKS)/scan_shift_fault/check.log
	grep -q 'chain 2 FAIL: broken' $(CHECKS)/scan_shift_fault/check.log
	@echo "scan-shift-fault: both faults caught"

# Flat timing in every mode and corner
.PHONY: flat-timing flat-timing-fault $(addprefix flat-timing-,$(FLAT_RUNS))
flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%: $(FLAT_INPUTS) scripts/flat_timing/flat_timing.tcl
	$(call flat_session,flat_timing,$*,$(CHECKS)/flat_timing)

# Time the design at a 4 ns period and expect negative slack
flat-timing-fault: $(FLAT_INPUTS) scripts/flat_timing/flat_timing.tcl
	mkdir -p $(CHECKS)/flat_timing_fault
	sed 's/-period 12.5/-period 4.0/' constraints/rsu_top_func.sdc > $(CHECKS)/flat_timing_fault/rsu_top_func.sdc
	grep -q -- '-period 4.0' $(CHECKS)/flat_timing_fault/rsu_top_func.sdc
	if $(call flat_session,flat_timing,func-ss_100C_1v60,$(CHECKS)/flat_timing_fault,SDC=$(CHECKS)/flat_timing_fault/rsu_top_func.sdc); then \
	  echo "flat-timing-fault: the short period passed"; exit 1; fi
	grep -q 'FAIL, negative setup slack' $(CHECKS)/flat_timing_fault/func_ss_100C_1v60.log
	@echo "flat-timing-fault: negative slack caught"

# Drop every tenth net of the tile's parasitics and expect the nets left
# unannotated to stop the session
.PHONY: flat-annotation-fault
flat-annotation-fault: $(FLAT_INPUTS) scripts/flat_timing/flat_timing.tcl
	mkdir -p $(CHECKS)/flat_annotation_fault
	awk '/^\*D_NET /{count++; skip = count % 10 == 0} skip && /^\*END/{skip = 0; next} !skip' \
	  $(call flat_spef,rsu_tile,ss_100C_1v60) > $(CHECKS)/flat_annotation_fault/rsu_tile.spef
	@echo "flat-annotation-fault: $$(grep -c '^\*D_NET' $(CHECKS)/flat_annotation_fault/rsu_tile.spef) of" \
	  "$$(grep -c '^\*D_NET' $(call flat_spef,rsu_tile,ss_100C_1v60)) tile nets kept"
	if $(call flat_session,flat_timing,func-ss_100C_1v60,$(CHECKS)/flat_annotation_fault,TILE_SPEF=$(CHECKS)/flat_annotation_fault/rsu_tile.spef); then \
	  echo "flat-annotation-fault: the partial parasitics passed"; exit 1; fi
	grep -q 'FAIL, unannotated nets' $(CHECKS)/flat_annotation_fault/func_ss_100C_1v60.log
	@echo "flat-annotation-fault: unannotated nets caught"

# Clock arrival at the port registers in every mode and corner
.PHONY: clock-skew clock-skew-fault $(addprefix clock-skew-,$(FLAT_RUNS))
clock-skew: $(addprefix clock-skew-,$(FLAT_RUNS))

$(addprefix clock-skew-,$(FLAT_RUNS)): clock-skew-%: $(FLAT_INPUTS) scripts/clock_skew/clock_skew.tcl
	$(call flat_session,clock_skew,$*,$(CHECKS)/clock_skew)

# Propagate the clock through the placed netlists, whose clock nets have no
# tree yet, and expect the port registers far from the mean
SKEW_FAULT_VIEWS := $(foreach level,$(CHECK_LEVELS),$(CHECKS)/netlist/$(level)_3_place.v $(CHECKS)/parasitics/$(level)_3_place.spef)
clock-skew-fault: $(SKEW_FAULT_VIEWS) scripts/flat_timing/flat_session.tcl scripts/clock_skew/clock_skew.tcl $(CHECK_KIT)
	set -o pipefail; mkdir -p $(CHECKS)/clock_skew_fault; \
	if CORNER=ss_100C_1v60 MODE=func OUT=$(CHECKS)/clock_skew_fault PARASITICS=estimate CLOCK_TREE=1 \
	  TOP_NETLIST=$(CHECKS)/netlist/rsu_top_3_place.v TILE_NETLIST=$(CHECKS)/netlist/rsu_tile_3_place.v \
	  TOP_SPEF=$(CHECKS)/parasitics/rsu_top_3_place.spef TILE_SPEF=$(CHECKS)/parasitics/rsu_tile_3_place.spef \
	  $(CHECK_STA) scripts/clock_skew/clock_skew.tcl 2>&1 | tee $(CHECKS)/clock_skew_fault/func_ss_100C_1v60.log \
	  | grep --line-buffered '^clock_skew:'; then \
	  echo "clock-skew-fault: the clock without a tree passed"; exit 1; fi
	grep -q 'dc_tile0 clk: .*: FAIL' $(CHECKS)/clock_skew_fault/func_ss_100C_1v60.log
	@echo "clock-skew-fault: port registers off the mean caught"

# Static IR drop of both levels added per rail
TILE_IR_REPORT ?= build/signoff/rsu_tile/report.json
TOP_IR_REPORT ?= build/signoff/$(CHECK_TOP)/report.json

.PHONY: ir-sum ir-sum-fault
ir-sum: scripts/ir_sum/ir_sum.tcl
	TILE_REPORT=$(TILE_IR_REPORT) TOP_REPORT=$(TOP_IR_REPORT) tclsh scripts/ir_sum/ir_sum.tcl

# Give the levels 0.9% and 2.4% on VDD, within each level's share but 3.3%
# together, and expect that rail to fail
ir-sum-fault: scripts/ir_sum/ir_sum.tcl
	mkdir -p $(CHECKS)/ir_sum_fault/rsu_tile $(CHECKS)/ir_sum_fault/rsu_top
	printf '{"checks": {"ir": {"status": "pass", "items": [%s, %s]}}}\n' \
	  '{"name": "drop/VDD", "status": "pass", "text": "0.9 % (at most 1), 16.2 mV"}' \
	  '{"name": "drop/VSS", "status": "pass", "text": "0.8 % (at most 1), 14.4 mV"}' \
	  > $(CHECKS)/ir_sum_fault/rsu_tile/report.json
	printf '{"checks": {"ir": {"status": "fail", "items": [%s, %s]}}}\n' \
	  '{"name": "drop/VDD", "status": "fail", "text": "2.4 % (at most 2), 43.2 mV"}' \
	  '{"name": "drop/VSS", "status": "pass", "text": "1.5 % (at most 2), 27 mV"}' \
	  > $(CHECKS)/ir_sum_fault/rsu_top/report.json
	set -o pipefail; \
	if TILE_REPORT=$(CHECKS)/ir_sum_fault/rsu_tile/report.json TOP_REPORT=$(CHECKS)/ir_sum_fault/rsu_top/report.json \
	  tclsh scripts/ir_sum/ir_sum.tcl | tee $(CHECKS)/ir_sum_fault/check.log; then \
	  echo "ir-sum-fault: 3.3% on VDD passed"; exit 1; fi
	grep -q 'VDD .*= 3.300 % .*FAIL' $(CHECKS)/ir_sum_fault/check.log
	@echo "ir-sum-fault: VDD over 3% caught"

# The late change's top keeps the frozen top's macros in place
.PHONY: macro-places macro-places-fault
macro-places: build/rsu_top/final.odb build/rsu_top_eco/final.odb scripts/macro_places/macro_places.tcl
	set -o pipefail; REFERENCE_ODB=build/rsu_top/final.odb ODB=build/rsu_top_eco/final.odb \
	  $(CHECK_OPENROAD) scripts/macro_places/macro_places.tcl 2>&1 | grep '^macro_places: .*macros'

# Turn the elastic buffer in a copy of the frozen top's floorplan and
# expect the comparison with the frozen floorplan to fail
macro-places-fault: build/rsu_top/1_floorplan.odb scripts/macro_places/macro_places.tcl scripts/floorplan_check/rotate_macro.tcl
	mkdir -p $(CHECKS)/macro_places_fault
	SOURCE_ODB=$< TARGET_ODB=$(CHECKS)/macro_places_fault/rotated.odb $(CHECK_OPENROAD) scripts/floorplan_check/rotate_macro.tcl
	if REFERENCE_ODB=$< ODB=$(CHECKS)/macro_places_fault/rotated.odb $(CHECK_OPENROAD) \
	  scripts/macro_places/macro_places.tcl > $(CHECKS)/macro_places_fault/check.log 2>&1; then \
	  echo "macro-places-fault: the turned macro passed"; exit 1; fi
	grep -q 'elastic.*FAIL' $(CHECKS)/macro_places_fault/check.log
	@echo "macro-places-fault: the turned macro caught"

# The top's delays at each tile pin against the tile's own constraints, both
# measured by the hand-off's constraint sessions
BUDGET_MODES := func shift
budget_log = $(HANDOFF)/logs/$(1)_$(2).log

.PHONY: tile-budgets tile-budgets-fault
tile-budgets: $(foreach mode,$(BUDGET_MODES),$(HANDOFF)/rsu_tile/rsu_tile_$(mode).sdc \
  $(HANDOFF)/$(CHECK_TOP)/$(CHECK_TOP)_$(mode).sdc) scripts/tile_budgets/tile_budgets.tcl
	mkdir -p $(CHECKS)/tile_budgets
	set -o pipefail; status=0; \
	for mode in $(BUDGET_MODES); do \
	  MODE=$$mode TILE_LOG=$(call budget_log,rsu_tile,$$mode) TOP_LOG=$(call budget_log,$(CHECK_TOP),$$mode) \
	    TOP_VIEW=$(CHECK_TOP) tclsh scripts/tile_budgets/tile_budgets.tcl \
	    | tee $(CHECKS)/tile_budgets/$$mode.log || status=1; \
	done; \
	exit $$status

# Give a copy of the tile's own figures 0.5 ns more on dc_valid's input
# maximum and expect that group to fail
tile-budgets-fault: $(HANDOFF)/rsu_tile/rsu_tile_func.sdc scripts/tile_budgets/tile_budgets.tcl
	mkdir -p $(CHECKS)/tile_budgets_fault
	awk '/^handoff: own constraints func ports, dc_valid input/ {$$9 = sprintf("%.3f", $$9 + 0.5)} \
	  {sub(/^handoff: own constraints/, "handoff: fault"); print}' \
	  $(call budget_log,rsu_tile,func) > $(CHECKS)/tile_budgets_fault/top.log
	grep 'dc_valid input' $(CHECKS)/tile_budgets_fault/top.log
	set -o pipefail; \
	if MODE=func TILE_LOG=$(call budget_log,rsu_tile,func) TOP_LOG=$(CHECKS)/tile_budgets_fault/top.log TOP_VIEW=fault \
	  tclsh scripts/tile_budgets/tile_budgets.tcl | tee $(CHECKS)/tile_budgets_fault/check.log; then \
	  echo "tile-budgets-fault: the later dc_valid passed"; exit 1; fi
	grep -q 'dc_valid .*margin -0.500 .*FAIL' $(CHECKS)/tile_budgets_fault/check.log
	@echo "tile-budgets-fault: dc_valid over its budget caught"

# Every check and every fault case
.PHONY: checks checks-fault
checks: scan-shift flat-timing clock-skew ir-sum tile-budgets

# The same checks on the late change's top, with its sign-off netlist and
# parasitics
.PHONY: checks-eco
checks-eco:
	$(MAKE) -k CHECK_TOP=rsu_top_eco CHECKS=build/checks_eco checks macro-places
checks-fault: scan-shift-fault flat-timing-fault flat-annotation-fault clock-skew-fault ir-sum-fault macro-places-fault \
  tile-budgets-fault
