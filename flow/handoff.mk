# Hand-off views

HANDOFF := build/handoff
HANDOFF_VIEWS ?= rsu_tile rsu_top rsu_top_eco
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := flow/handoff.tcl flow/handoff_register_port.tcl flow/handoff_lef.tcl \
	flow/handoff_sdc.tcl flow/common.tcl

# Run one session of a view with one thread, keeping its log, and show the
# script's own progress lines. Run make with -j to run sessions side by side.
handoff_session = mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/logs; \
  LEVEL=$(2) VIEW=$(1) OUT=$(HANDOFF)/$(1) THREADS=1 $(5) $(OPENROAD) flow/$(3).tcl \
    > $(HANDOFF)/logs/$(1)_$(4).log 2>&1 || { tail -30 $(HANDOFF)/logs/$(1)_$(4).log; exit 1; }; \
  grep '^handoff: ' $(HANDOFF)/logs/$(1)_$(4).log

# Views of one level: $(1) view, also the folder of its database, $(2) level
define handoff_view
.PHONY: handoff-$(1)
handoff-$(1): $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1).v \
  $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc))

$(HANDOFF)/$(1)/views.inputs: SETTINGS = $(OPENROAD_VERSION)
$(HANDOFF)/$(1)/views.inputs: build/$(1)/final.odb $(HANDOFF_SCRIPTS) flow/$(2).cfg.tcl \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(2)_$(mode).sdc) $(KIT_FILES) \
  $(if $(filter rsu_top,$(2)),$(TILE_VIEWS))

# Parasitics and timing model of each corner
$(HANDOFF)/$(1)/$(1)_%.lib $(HANDOFF)/$(1)/$(1)_%.spef &: $(HANDOFF)/$(1)/views.inputs
	$$(call handoff_session,$(1),$(2),handoff,$$*,CORNER=$$*)
	$(if $(filter rsu_top,$(2)),$$(call handoff_session,$(1),$(2),handoff_register_port,$$*_register_port,CORNER=$$*))

# Constraints of each mode, which the top's session follows with the
# tile's port budgets
$(HANDOFF)/$(1)/$(1)_%.sdc $(if $(filter rsu_top,$(2)),$(HANDOFF)/$(1)/rsu_tile_%_budget.sdc) &: \
  $(HANDOFF)/$(1)/views.inputs $(HANDOFF)/$(1)/$(1)_$(firstword $(VIEW_CORNERS)).spef
	$$(call handoff_session,$(1),$(2),handoff_sdc,$$*,MODE=$$*)

# Layout and netlist as the flow wrote them
$(HANDOFF)/$(1)/$(1).gds: build/$(1)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: build/$(1)/final.v
	mkdir -p $$(@D)
	cp $$< $$@
endef

# Abstract, tile budgets and flat netlist of a top: $(1) view
define handoff_top_view
handoff-$(1): $(addprefix $(HANDOFF)/$(1)/,$(1)_flat.v $(foreach mode,$(HANDOFF_MODES),rsu_tile_$(mode)_budget.sdc))

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/views.inputs
	$$(call handoff_session,$(1),rsu_top,handoff_lef,lef)

# Link the flat netlist once as a check
$(HANDOFF)/$(1)/$(1)_flat.v: build/rsu_tile/final.v build/$(1)/final.v flow/handoff_flat.tcl
	mkdir -p $$(@D) $(HANDOFF)/logs
	cat build/rsu_tile/final.v build/$(1)/final.v > $$@
	LEVEL=rsu_top NETLIST=$$@ $(STA) flow/handoff_flat.tcl > $(HANDOFF)/logs/$(1)_flat.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(1)_flat.log; rm $$@; exit 1; }
	grep '^handoff: ' $(HANDOFF)/logs/$(1)_flat.log
endef

$(eval $(call handoff_view,rsu_tile,rsu_tile))
$(eval $(call handoff_view,rsu_top,rsu_top))
$(eval $(call handoff_view,rsu_top_eco,rsu_top))
$(eval $(call handoff_top_view,rsu_top))
$(eval $(call handoff_top_view,rsu_top_eco))

# The tile's abstract, as its flow wrote it for the top with antenna areas
$(HANDOFF)/rsu_tile/rsu_tile.lef: build/rsu_tile/rsu_tile.lef
	mkdir -p $(@D)
	cp $< $@

.PHONY: handoff handoff-as-built
handoff: $(addprefix handoff-,$(HANDOFF_VIEWS))

# Build the views from the layout files in build/ as they stand, for example
# when build/ was copied from another run: make takes each final file and the
# tile's flow views as up to date and runs no layout stage for them.
HANDOFF_LAYOUT = $(wildcard $(foreach level,rsu_tile rsu_top rsu_top_eco, \
  $(addprefix build/$(level)/,final.odb final.def final.gds final.v)) $(TILE_VIEWS))
handoff-as-built:
	$(MAKE) handoff $(addprefix -o ,$(HANDOFF_LAYOUT))
