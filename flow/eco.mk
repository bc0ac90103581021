# Late change

ECO := build/rsu_top_eco
ECO_PATCH := eco/rsu_late_change.patch
ECO_INPUT ?= build/rsu_top/final.odb
ECO_TREE := design.json $(call design_files,design.json) $(wildcard tb/*) $(wildcard model/*) \
	scripts/checker_codes/run.sh

# Patched copy of the frozen sources. The stamp names its own settings,
# or it inherits synthesis's and changes with the order that make reaches it.
$(ECO)/src.inputs: SETTINGS = patch
$(ECO)/src.inputs: $(ECO_PATCH) $(ECO_TREE)

$(ECO)/src/design.json: $(ECO)/src.inputs
	rm -rf $(ECO)/src
	mkdir -p $(ECO)/src/scripts
	cp -r rtl tb model design.json $(ECO)/src/
	cp -r scripts/checker_codes $(ECO)/src/scripts/
	patch -p1 -s -d $(ECO)/src < $(ECO_PATCH)

# Name the copy's files from the project's root, as sign-off and synthesis
# read them
$(ECO)/design.json: $(ECO)/src/design.json
	sed -E -e 's#"(rtl|tb|model)/#"$(ECO)/src/\1/#' -e 's#"tb"#"$(ECO)/src/tb"#' $< > $@.tmp
	! grep -E '"(rtl|tb|model)/' $@.tmp
	mv $@.tmp $@

# Synthesis of the patched top
$(ECO)/synth.inputs: SETTINGS = $(shell yosys -V)
$(eval $(call synth_view,$(ECO)/synth_design.txt,$(ECO)/design.json))
$(ECO)/synth.inputs: flow/synth.tcl flow/rsu_top.cfg.tcl flow/rsu_top_eco.cfg.tcl $(ECO)/synth_design.txt $(KIT_FILES)

$(ECO)/synth.v: $(ECO)/synth.inputs
	LEVEL=rsu_top_eco $(YOSYS) -q -l $(ECO)/synth.log -c flow/synth.tcl

# Listings of the frozen and the patched netlist, with the names that the
# database gives their cells
eco_listing = mkdir -p $(@D); LEVEL=rsu_top_eco NETLIST=$(1) LISTING=$@ $(OPENROAD) flow/eco_netlist.tcl > $@.log 2>&1 \
  || { tail -20 $@.log; exit 1; }; grep '^eco: ' $@.log
$(ECO)/frozen_cells.txt: build/rsu_top/synth.v flow/eco_netlist.tcl flow/rsu_top_eco.cfg.tcl $(TILE_VIEWS)
	$(call eco_listing,$<)
$(ECO)/patched_cells.txt: $(ECO)/synth.v flow/eco_netlist.tcl flow/rsu_top_eco.cfg.tcl $(TILE_VIEWS)
	$(call eco_listing,$<)

# The change as an edit of the frozen routed database (make eco-edit). The
# first session swaps the changed modules' cells and routes them, then
# setup and hold are repaired on extracted parasitics as the frozen top's
# repair stage does, and the frozen top's fix and last fast sessions
# follow. Its detailed routing does not converge in the merge column (the
# r25, r27, r35 and r36 records), so the late change's top is laid out
# anew from the frozen floorplan instead (below).
ECO_EDITS := STAGE_EDITS=flow/eco.tcl ECO_FROZEN=$(ECO)/frozen_cells.txt ECO_PATCHED=$(ECO)/patched_cells.txt \
  ECO_ROOM=$(dir $(ECO_INPUT))eco_room.txt
$(ECO)/6_eco.inputs: SETTINGS = $(OPENROAD_VERSION) $(ECO_INPUT)
$(ECO)/6_eco.inputs: $(ECO_INPUT) $(dir $(ECO_INPUT))eco_room.txt $(ECO)/frozen_cells.txt $(ECO)/patched_cells.txt \
  flow/eco.tcl flow/repair.tcl flow/extract.tcl flow/rsu_top_eco.cfg.tcl $(call stage_scripts,rsu_top)

$(ECO)/6_eco.odb: $(ECO)/6_eco.inputs
	cp $(ECO_INPUT) $(ECO)/frozen.odb
	$(call run_stage,rsu_top_eco,extract,frozen_ss_100C_1v60_extract,CORNER=ss_100C_1v60 \
	  ODB=$(ECO)/frozen.odb SPEF=$(ECO)/frozen_ss_100C_1v60.spef)
	$(call run_stage,rsu_top_eco,repair,6_eco_edit,STAGE_ROLES=slow STAGE_INPUT=frozen STAGE_OUTPUT=6_eco_edit $(ECO_EDITS))
	$(call run_stage,rsu_top_eco,extract,6_eco_edit_ss_100C_1v60_extract,CORNER=ss_100C_1v60 \
	  ODB=$(ECO)/6_eco_edit.odb SPEF=$(ECO)/6_eco_edit_ss_100C_1v60.spef)
	$(call run_stage,rsu_top_eco,repair,6_eco_setup,STAGE_ROLES=slow STAGE_INPUT=6_eco_edit STAGE_OUTPUT=6_eco_setup)
	$(call run_stage,rsu_top_eco,extract,6_eco_setup_ff_n40C_1v95_extract,CORNER=ff_n40C_1v95 \
	  ODB=$(ECO)/6_eco_setup.odb SPEF=$(ECO)/6_eco_setup_ff_n40C_1v95.spef)
	$(call run_stage,rsu_top_eco,repair,6_eco_fast,STAGE_ROLES=fast STAGE_INPUT=6_eco_setup STAGE_OUTPUT=6_eco_fast)
	$(call run_stage,rsu_top_eco,extract,6_eco_fast_ss_100C_1v60_extract,CORNER=ss_100C_1v60 \
	  ODB=$(ECO)/6_eco_fast.odb SPEF=$(ECO)/6_eco_fast_ss_100C_1v60.spef)
	$(call run_stage,rsu_top_eco,repair,6_eco_fix,STAGE_ROLES=slow REPAIR_STEPS=fix STAGE_INPUT=6_eco_fast \
	  STAGE_OUTPUT=6_eco_fix)
	$(call run_stage,rsu_top_eco,extract,6_eco_fix_ff_n40C_1v95_extract,CORNER=ff_n40C_1v95 \
	  ODB=$(ECO)/6_eco_fix.odb SPEF=$(ECO)/6_eco_fix_ff_n40C_1v95.spef)
	$(call run_stage,rsu_top_eco,repair,6_eco,STAGE_ROLES=fast STAGE_INPUT=6_eco_fix STAGE_OUTPUT=6_eco)

# The late change's top, laid out anew by the top's own stages
# (flow/pnr.mk) from its patched netlist: the same floorplan scripts give
# it the frozen top's outline, pins, macros and power grid
.PHONY: eco eco-edit
eco: $(addprefix $(ECO)/,final.odb final.def final.gds final.png)
eco-edit: $(ECO)/6_eco.odb

# The late change's clock tree steps (flow/rsu_top_eco.cfg.tcl)
$(ECO)/4_cts.inputs $(ECO)/5_route.inputs: flow/cts_top_eco.tcl
