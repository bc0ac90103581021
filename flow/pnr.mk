# Layout stages

OPENROAD := openroad -no_init -no_splash -exit
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
TILE_VIEW_SOURCE ?= final
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
# The top and the late change's top share their stages: the late change
# is laid out anew from the same floorplan scripts, with its own netlist
TOP_LEVELS := rsu_top rsu_top_eco
TILE_VIEWS := build/rsu_tile/rsu_tile.lef $(foreach corner,$(VIEW_CORNERS),build/rsu_tile/rsu_tile_$(corner).lib)

# Run one stage script, keeping its log beside the checkpoint and showing
# the script's own progress lines
run_stage = LEVEL=$(1) $(4) $(OPENROAD) flow/$(2).tcl > build/$(1)/$(3).log 2>&1 \
  || { tail -30 build/$(1)/$(3).log; exit 1; }; \
  grep -E '^[a-z]+: ' build/$(1)/$(3).log || true

# Stage inputs: the previous checkpoint, the scripts and the settings
stage_scripts = flow/common.tcl flow/$(1).cfg.tcl $(if $(filter %_eco,$(1)),flow/$(patsubst %_eco,%,$(1)).cfg.tcl) \
  constraints/$(patsubst %_eco,%,$(1))_func.sdc
define stage_inputs
$(foreach stage,1_floorplan 2_pdn 3_place 4_cts 5_route final,build/$(1)/$(stage).inputs): SETTINGS = $(OPENROAD_VERSION)
build/$(1)/1_floorplan.inputs: build/$(1)/synth.v flow/floorplan.tcl $(call stage_scripts,$(1)) $(KIT_FILES)
build/$(1)/2_pdn.inputs: build/$(1)/1_floorplan.odb flow/pdn.tcl $(call stage_scripts,$(1))
build/$(1)/3_place.inputs: build/$(1)/2_pdn.odb flow/place.tcl flow/scan.tcl $(call stage_scripts,$(1))
build/$(1)/4_cts.inputs: build/$(1)/3_place.odb flow/cts.tcl flow/clock_gates.tcl $(call stage_scripts,$(1))
build/$(1)/5_route.inputs: build/$(1)/4_cts.odb flow/route.tcl $(call stage_scripts,$(1))
build/$(1)/final.inputs: build/$(1)/5_route.odb flow/finish.tcl $(call stage_scripts,$(1))
endef
$(foreach level,rsu_tile $(TOP_LEVELS),$(eval $(call stage_inputs,$(level))))
build/rsu_tile/1_floorplan.inputs: flow/floorplan_tile.tcl

# Floorplan, power grid and placement
build/%/1_floorplan.odb: build/%/1_floorplan.inputs
	$(call run_stage,$*,floorplan,1_floorplan)

build/%/2_pdn.odb: build/%/2_pdn.inputs
	$(call run_stage,$*,pdn,2_pdn)

build/%/3_place.odb: build/%/3_place.inputs
	$(call run_stage,$*,place,3_place)

# Clock tree, routing and the final database
build/%/4_cts.odb: build/%/4_cts.inputs
	$(call run_stage,$*,cts,4_cts)

build/%/5_route.odb: build/%/5_route.inputs
	$(call run_stage,$*,route,5_route)



# The top's stages, for the top and for the late change's top
define top_level
build/$(1)/1_floorplan.inputs: $$(TILE_VIEWS) flow/floorplan_top.tcl
build/$(1)/3_place.inputs: flow/place_top.tcl
build/$(1)/4_cts.inputs: flow/cts_top.tcl flow/hold.tcl
build/$(1)/5_route.inputs: flow/route_top.tcl

# Parasitics of a routed database, one corner a session
$$(foreach corner,$$(VIEW_CORNERS),$$(eval $$(call extract_corner,$(1),$$(corner))))

# The top repairs each corner in a session of its own, because with both
# loaded the register clock's latency mixes them
build/$(1)/4_cts.odb: build/$(1)/4_cts.inputs
	$$(call run_stage,$(1),cts,4_cts,STAGE_ROLES=slow)
	$$(call run_stage,$(1),hold,4_cts_hold,STAGE_INPUT=4_cts STAGE_OUTPUT=4_cts)

# The top repairs hold on the global routes at the fast corner alone, in
# a session between the global and the detailed part of the route stage
build/$(1)/5_route.inputs: flow/route_hold.tcl flow/cts_top.tcl flow/clock_gates.tcl
build/$(1)/5_route.odb: build/$(1)/5_route.inputs
	$$(call run_stage,$(1),route,5_groute,STAGE_ROLES=slow ROUTE_PART=global STAGE_OUTPUT=5_groute)
	$$(call run_stage,$(1),route_hold,5_groute_hold,STAGE_INPUT=5_groute STAGE_OUTPUT=5_groute_hold)
	$$(call run_stage,$(1),route,5_route,STAGE_ROLES=slow ROUTE_PART=detail STAGE_INPUT=5_groute_hold)

# Repair of the top's slew, setup and hold on the routed and extracted
# database: slew, setup and hold at the slow corner, then hold at the fast
# one. Each session routes only the nets that it changed. The slow session
# runs twice, because the nets that it adds are timed without wires until
# they are routed: on r17 its hold buffers and diodes left 176 slew misses
# once routed, against 52 estimated. The last session repairs hold at ff
# in the shift mode, whose port references differ (r17: -0.047 ns from
# s_axi_wstrb). Two last slow sessions repair slew alone on the routes
# that the hold sessions left. The second one reads the routes of the
# first one's buffers, which it timed without wires: after r32's single
# session, 94 pins were over at ss against 59 estimated. A fix session
# then mends what those leave: port registers clocked early or late, and
# slow nets with no room on the line from driver to loads (r35), and a
# fast session repairs the hold that its clock delays cost. A last slow
# session splits the nets that that session's hold buffers drive over the
# slew limit, which only adds delay to their paths: in a trial on r42's
# frozen top, two dlygate4sd3_1 hold buffers drove scan inputs of the east
# data register at 1.35 and 0.95 ns at ss.
build/$(1)/6_repair.inputs: SETTINGS = $$(OPENROAD_VERSION)
build/$(1)/6_repair.inputs: build/$(1)/5_route.odb flow/repair.tcl flow/extract.tcl flow/pnr.mk $$(call stage_scripts,$(1)) \
  constraints/rsu_top_shift.sdc
build/$(1)/6_repair.odb: build/$(1)/6_repair.inputs build/$(1)/5_route_ss_100C_1v60.spef
	$$(call run_stage,$(1),repair,6_repair_setup,STAGE_ROLES=slow STAGE_INPUT=5_route STAGE_OUTPUT=6_repair_setup)
	$$(call run_stage,$(1),extract,6_repair_setup_ss_100C_1v60_extract,CORNER=ss_100C_1v60 \
	  ODB=build/$(1)/6_repair_setup.odb SPEF=build/$(1)/6_repair_setup_ss_100C_1v60.spef)
	$$(call run_stage,$(1),repair,6_repair_slow,STAGE_ROLES=slow STAGE_INPUT=6_repair_setup STAGE_OUTPUT=6_repair_slow)
	$$(call run_stage,$(1),extract,6_repair_slow_ff_n40C_1v95_extract,CORNER=ff_n40C_1v95 \
	  ODB=build/$(1)/6_repair_slow.odb SPEF=build/$(1)/6_repair_slow_ff_n40C_1v95.spef)
	$$(call run_stage,$(1),repair,6_repair_fast,STAGE_ROLES=fast STAGE_INPUT=6_repair_slow STAGE_OUTPUT=6_repair_fast)
	$$(call run_stage,$(1),extract,6_repair_fast_ff_n40C_1v95_extract,CORNER=ff_n40C_1v95 \
	  ODB=build/$(1)/6_repair_fast.odb SPEF=build/$(1)/6_repair_fast_ff_n40C_1v95.spef)
	$$(call run_stage,$(1),repair,6_repair_shift,STAGE_ROLES=fast REPAIR_MODE=shift STAGE_INPUT=6_repair_fast \
	  STAGE_OUTPUT=6_repair_shift)
	$$(call run_stage,$(1),extract,6_repair_shift_ss_100C_1v60_extract,CORNER=ss_100C_1v60 \
	  ODB=build/$(1)/6_repair_shift.odb SPEF=build/$(1)/6_repair_shift_ss_100C_1v60.spef)
	$$(call run_stage,$(1),repair,6_repair_slew,STAGE_ROLES=slow REPAIR_STEPS=slew STAGE_INPUT=6_repair_shift \
	  STAGE_OUTPUT=6_repair_slew)
	$$(call run_stage,$(1),extract,6_repair_slew_ss_100C_1v60_extract,CORNER=ss_100C_1v60 \
	  ODB=build/$(1)/6_repair_slew.odb SPEF=build/$(1)/6_repair_slew_ss_100C_1v60.spef)
	$$(call run_stage,$(1),repair,6_repair_slew2,STAGE_ROLES=slow REPAIR_STEPS=slew STAGE_INPUT=6_repair_slew \
	  STAGE_OUTPUT=6_repair_slew2)
	$$(call run_stage,$(1),extract,6_repair_slew2_ss_100C_1v60_extract,CORNER=ss_100C_1v60 \
	  ODB=build/$(1)/6_repair_slew2.odb SPEF=build/$(1)/6_repair_slew2_ss_100C_1v60.spef)
	$$(call run_stage,$(1),repair,6_repair_fix,STAGE_ROLES=slow REPAIR_STEPS=fix STAGE_INPUT=6_repair_slew2 \
	  STAGE_OUTPUT=6_repair_fix)
	$$(call repair_wires,$(1))
	$$(call run_stage,$(1),extract,6_repair_wires2_ff_n40C_1v95_extract,CORNER=ff_n40C_1v95 \
	  ODB=build/$(1)/6_repair_wires2.odb SPEF=build/$(1)/6_repair_wires2_ff_n40C_1v95.spef)
	$$(call run_stage,$(1),repair,6_repair_hold,STAGE_ROLES=fast STAGE_INPUT=6_repair_wires2 STAGE_OUTPUT=6_repair_hold)
	$$(call run_stage,$(1),extract,6_repair_hold_ss_100C_1v60_extract,CORNER=ss_100C_1v60 \
	  ODB=build/$(1)/6_repair_hold.odb SPEF=build/$(1)/6_repair_hold_ss_100C_1v60.spef)
	$$(call run_stage,$(1),repair,6_repair,STAGE_ROLES=slow REPAIR_STEPS=wires STAGE_INPUT=6_repair_hold \
	  STAGE_OUTPUT=6_repair)
# Pin each top's repair threads to those of its signed-off build (r35f, r38)
build/$(1)/6_repair.odb: export REPAIR_THREADS = $(if $(filter rsu_top_eco,$(1)),8,6)

# Extraction and streaming rerun on content too, as the stages do. On
# dates alone a new checkout made every parasitics file again, and with it
# the repair stage that reads the routed database's.
build/$(1)/extract.inputs: SETTINGS = $$(OPENROAD_VERSION)
build/$(1)/extract.inputs: flow/extract.tcl flow/$(1).cfg.tcl
build/$(1)/gds.inputs: SETTINGS = gds
build/$(1)/gds.inputs: flow/stream_gds.py

# The top's final database comes from the repair on the routed database
build/$(1)/final.inputs: build/$(1)/6_repair.odb
build/$(1)/final.odb build/$(1)/final.def &: build/$(1)/final.inputs
	$$(call run_stage,$(1),finish,final,STAGE_INPUT=6_repair)

build/$(1)/final.gds: build/$(1)/final.def build/$(1)/gds.inputs build/rsu_tile/final.gds
	$$(call stream_gds,$(1),$$(KIT)/sky130_fd_sc_hd.tlef $$(KIT)/sky130_fd_sc_hd_merged.lef \
	  $$(KIT)/$$(SRAM).lef build/rsu_tile/rsu_tile.lef,$$(CELL_GDS) $$(SRAM_VIEWS)/gds/$$(SRAM).gds build/rsu_tile/final.gds,rsu_top)
endef
# Each top splits the nets that the fix session leaves over the slew or
# capacitance limit along their routed wires, at ss, before the last fast
# session, and buffers short nets whose drivers have no stronger size. A
# second such session takes the neighbours that the first one's routing
# pushes over (r39: one SRAM output). The frozen top ran without them up to
# r42, whose fix session left four long nets from repeaters in the south
# strip to the merge column and two a222oi_1 outputs over the limit: 61
# pins at ss in sign-off.
define repair_wires
$(call run_stage,$(1),extract,6_repair_fix_ss_100C_1v60_extract,CORNER=ss_100C_1v60 \
  ODB=build/$(1)/6_repair_fix.odb SPEF=build/$(1)/6_repair_fix_ss_100C_1v60.spef)
$(call run_stage,$(1),repair,6_repair_wires,STAGE_ROLES=slow REPAIR_STEPS=wires \
  STAGE_INPUT=6_repair_fix STAGE_OUTPUT=6_repair_wires)
$(call run_stage,$(1),extract,6_repair_wires_ss_100C_1v60_extract,CORNER=ss_100C_1v60 \
  ODB=build/$(1)/6_repair_wires.odb SPEF=build/$(1)/6_repair_wires_ss_100C_1v60.spef)
$(call run_stage,$(1),repair,6_repair_wires2,STAGE_ROLES=slow REPAIR_STEPS=wires \
  STAGE_INPUT=6_repair_wires STAGE_OUTPUT=6_repair_wires2)
endef

define extract_corner
build/$(1)/%_$(2).spef: build/$(1)/%.odb build/$(1)/extract.inputs
	$$(call run_stage,$(1),extract,$$*_$(2)_extract,CORNER=$(2) ODB=$$< SPEF=$$@)
endef
$(foreach level,$(TOP_LEVELS),$(eval $(call top_level,$(level))))

# Timing of a routed top in every mode and corner, one session each, as
# sign-off times it (make timing-6_repair, timing-final)
TIMING_MODES := func shift
timing-%: $(foreach corner,$(VIEW_CORNERS),build/rsu_top/%_$(corner).spef) flow/timing.tcl
	for mode in $(TIMING_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    reports=build/rsu_top/timing/$*/$$mode/$$corner; mkdir -p $$reports; \
	    LEVEL=rsu_top MODE=$$mode CORNER=$$corner ODB=build/rsu_top/$*.odb SPEF=build/rsu_top/$*_$$corner.spef \
	      REPORTS=$$reports $(OPENROAD) flow/timing.tcl > $$reports/timing.log 2>&1 \
	      || { tail -20 $$reports/timing.log; exit 1; }; \
	    grep -E '^timing: ' $$reports/timing.log; \
	  done; \
	done

# Keep every checkpoint that a stage wrote, even when a later command of the
# same recipe fails
.PRECIOUS: build/%.odb build/%.spef

build/%/final.odb build/%/final.def &: build/%/final.inputs
	$(call run_stage,$*,finish,final,STAGE_INPUT=5_route)


# GDS, merged from the cells' and macros' own layouts: $(1) folder, $(2)
# LEF files, $(3) GDS files, $(4) design when it differs from the folder
KLAYOUT := klayout -zz
CELL_GDS := $(PLATFORM)/gds/sky130_fd_sc_hd.gds
stream_gds = $(KLAYOUT) -r flow/stream_gds.py -rd design=$(or $(4),$(1)) -rd def_file=build/$(1)/final.def \
  -rd lef_files="$(2)" -rd gds_files="$(3)" -rd tech_file=$(PLATFORM)/sky130hd.lyt -rd out_file=$@ \
  > build/$(1)/final_gds.log 2>&1 || { tail -20 build/$(1)/final_gds.log; exit 1; }; \
  grep -E '^gds: ' build/$(1)/final_gds.log | tail -3
build/rsu_tile/gds.inputs: SETTINGS = gds
build/rsu_tile/gds.inputs: flow/stream_gds.py
build/rsu_tile/final.gds: build/rsu_tile/final.def build/rsu_tile/gds.inputs
	$(call stream_gds,rsu_tile,$(KIT)/sky130_fd_sc_hd.tlef $(KIT)/sky130_fd_sc_hd_merged.lef,$(CELL_GDS))

# Tile views for the top, one session for each corner
build/rsu_tile/views.inputs: SETTINGS = $(OPENROAD_VERSION) $(TILE_VIEW_SOURCE)
build/rsu_tile/views.inputs: build/rsu_tile/$(TILE_VIEW_SOURCE).odb flow/views.tcl $(call stage_scripts,rsu_tile)

$(TILE_VIEWS) &: build/rsu_tile/views.inputs
	for corner in $(VIEW_CORNERS); do \
	  LEVEL=rsu_tile CORNER=$$corner VIEW_SOURCE=$(TILE_VIEW_SOURCE) $(OPENROAD) flow/views.tcl \
	    > build/rsu_tile/views_$$corner.log 2>&1 || { tail -30 build/rsu_tile/views_$$corner.log; exit 1; }; \
	done

# Layout pictures
build/%.png: build/%.odb scripts/layout_picture/layout_picture.tcl
	ODB=$< PNG=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/layout_picture/layout_picture.tcl \
	  > build/$*_png.log 2>&1 || { tail -20 build/$*_png.log; exit 1; }

# Floorplan and scan targets of both levels
.PHONY: floorplan-check
floorplan-check: build/rsu_tile/3_place.odb build/rsu_top/3_place.odb
	status=0; \
	for level in rsu_tile rsu_top; do \
	  LEVEL=$$level $(OPENROAD) scripts/floorplan_check/floorplan_check.tcl \
	    > build/$$level/floorplan_check.log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL|check:)' build/$$level/floorplan_check.log; \
	done; \
	exit $$status

# The check must fail on a floorplan whose elastic buffer is turned
.PHONY: floorplan-check-fault
floorplan-check-fault: build/rsu_top/1_floorplan.odb build/rsu_top/3_place.odb
	mkdir -p build/floorplan_check_fault
	SOURCE_ODB=build/rsu_top/1_floorplan.odb TARGET_ODB=build/floorplan_check_fault/rotated_elastic_buffer.odb \
	  $(OPENROAD) scripts/floorplan_check/rotate_macro.tcl
	if LEVEL=rsu_top FLOORPLAN_ODB=build/floorplan_check_fault/rotated_elastic_buffer.odb \
	  $(OPENROAD) scripts/floorplan_check/floorplan_check.tcl > build/floorplan_check_fault/check.log 2>&1; then \
	  echo "floorplan check passed a turned elastic buffer"; exit 1; \
	fi
	grep -E '^FAIL' build/floorplan_check_fault/check.log

floorplan: build/rsu_tile/1_floorplan.odb build/rsu_top/1_floorplan.odb
place: build/rsu_tile/3_place.odb build/rsu_top/3_place.odb build/rsu_tile/3_place.png build/rsu_top/3_place.png
views: $(TILE_VIEWS)
cts: build/rsu_tile/4_cts.odb build/rsu_top/4_cts.odb
route: build/rsu_tile/5_route.odb build/rsu_top/5_route.odb
repair: build/rsu_top/6_repair.odb
# Name the final databases here, so that make keeps them: reached only
# through pattern rules, the top's was deleted as an intermediate file at
# the end of make signoff
finish: build/rsu_tile/final.gds build/rsu_top/final.gds build/rsu_tile/final.png build/rsu_top/final.png \
  build/rsu_tile/final.odb build/rsu_top/final.odb

TILE_EARLY := build/rsu_tile/3_place.odb
TOP_EARLY := build/rsu_top/3_place.odb
