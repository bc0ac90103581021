# Late change

ECO := build/rsu_top_eco
ECO_PATCH := eco/rsu_late_change.patch
ECO_INPUT ?= build/rsu_top/final.odb
ECO_TREE := design.json $(call design_files,design.json) $(wildcard tb/*) $(wildcard model/*) \
	scripts/checker_codes/run.sh

# Patched copy of the frozen sources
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
$(ECO)/synth.inputs: flow/synth.tcl flow/rsu_top.cfg.tcl flow/rsu_top_eco.cfg.tcl $(ECO)/src.inputs \
  $(ECO)/design.json $(KIT_FILES)

$(ECO)/synth.v: $(ECO)/synth.inputs
	LEVEL=rsu_top_eco $(YOSYS) -q -l $(ECO)/synth.log -c flow/synth.tcl
