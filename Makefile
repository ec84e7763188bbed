# Sunfish-TRK build: synthesis and layout of the tile and the top

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
PYTHON ?= python3
B ?= build/flow

# Kit. Cell views come from the open flow's platform, which sign-off reads too
# (its technology LEF names the via rules that the power grid uses).
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM)/lef/sg13g2_stdcell.lef
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
cell_lib = $(PLATFORM)/lib/sg13g2_stdcell_$(1).lib
SLOW_LIB := $(call cell_lib,slow_1p08V_125C)
FAST_LIB := $(call cell_lib,fast_1p32V_m40C)
SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_LEFS := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(m).lef)
SRAM_SLOW_LIBS := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS := $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

# Sources of each level, from its design file
design_key = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' designs/$(1).json $(2) 2>/dev/null)
RTL_trk_tile ?= $(call design_key,trk_tile,files)
RTL_sunfish_trk ?= $(call design_key,sunfish_trk,files)
INC_trk_tile ?= $(call design_key,trk_tile,inc)
INC_sunfish_trk ?= $(call design_key,sunfish_trk,inc)

# The tile is hardened: the top sees the views of the routed tile
TILE_VIEWS := $(B)/trk_tile/views
BLACKBOXES_sunfish_trk := trk_tile
MACRO_LEFS_sunfish_trk := $(SRAM_LEFS) $(TILE_VIEWS)/trk_tile.lef
# The layout stages read a copy of each SRAM's LEF with every input's gate area
# on its pin's own layer: the kit puts a few address inputs' gate area one layer
# above their Metal2 pins, which the router's antenna check then leaves out and
# sign-off's counts (R25)
LAYOUT_SRAM_LEFS := $(foreach m,$(SRAMS),$(B)/sram_views/$(m).lef)
LAYOUT_LEFS_trk_tile := $(MACRO_LEFS_trk_tile)
LAYOUT_LEFS_sunfish_trk := $(LAYOUT_SRAM_LEFS) $(TILE_VIEWS)/trk_tile.lef
MACRO_SLOW_LIBS_sunfish_trk := $(SRAM_SLOW_LIBS) $(TILE_VIEWS)/trk_tile_slow.lib
MACRO_FAST_LIBS_sunfish_trk := $(SRAM_FAST_LIBS) $(TILE_VIEWS)/trk_tile_fast.lib
# Every layout stage times against the macros' views, so their content is one
# of each stage's inputs
# The top's placement plans its reset trees with a script of its own
PLACE_FILES_sunfish_trk := flow/sunfish_trk/reset_tree.tcl scripts/reset_plan.py
MACRO_VIEWS_sunfish_trk := $(LAYOUT_LEFS_sunfish_trk) $(MACRO_SLOW_LIBS_sunfish_trk) $(MACRO_FAST_LIBS_sunfish_trk)

# Sign-off's RC at each corner: the nominal extraction's capacitance times this
corner_cap_slow := 1.12
corner_cap_typ := 1
corner_cap_fast := 0.88

include tools/tools.mk

FLOW_LIB := flow/plan.tcl $(wildcard flow/lib/*.tcl)

.PHONY: FORCE synth-tile synth-top floorplan-tile floorplan-top place-tile place-top abstract-tile gds-tile lef-tile lib-tile gds-top lef-top netlist-top spef-top sdc-top cts-tile cts-top grt-tile grt-top route-tile route-top route-eco-top eco-tile eco-top \
	equiv-tile equiv-tile-placed early-tile early-top check-floorplan check-floorplan-selftest ci-flow pictures track-use-top congestion-picture signoff \
	handoff handoff-selftest power-sources power-sources-check power-sources-selftest

# A stamp holds the hash of its inputs' content and changes only when that does,
# so a stage is redone for a new input and never for a new date alone
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stage inputs changed: $@"; fi
endef

pnr_env = FLOW_LEVEL=$(1) FLOW_OUT=$(B)/$(1) FLOW_NETLIST=$(B)/$(1)/synth.v FLOW_SDC=constraints/$(1).func.sdc \
	FLOW_TECH_LEF=$(TECH_LEF) FLOW_CELL_LEF=$(CELL_LEF) FLOW_SLOW_LIB=$(SLOW_LIB) FLOW_FAST_LIB=$(FAST_LIB) \
	FLOW_MACRO_LEFS="$(LAYOUT_LEFS_$(1))" FLOW_MACRO_SLOW_LIBS="$(MACRO_SLOW_LIBS_$(1))" \
	FLOW_MACRO_FAST_LIBS="$(MACRO_FAST_LIBS_$(1))" FLOW_PYTHON=$(PYTHON) FLOW_CORNER_SPEF=scripts/corner_spef.py FLOW_RESET_PLAN=scripts/reset_plan.py \
	FLOW_CORNER_CAP_SLOW=$(corner_cap_slow) FLOW_CORNER_CAP_FAST=$(corner_cap_fast)

# Stages of one level
define level_rules
$(B)/$(1)/synth.stamp: FORCE
	$$(call stamp,$$(RTL_$(1)) $$(wildcard $$(addsuffix /*.svh,$$(INC_$(1)))) tools/synth.tcl constraints/$(1).func.sdc $$(MACRO_SLOW_LIBS_$(1)),$$(PARAMETERS_$(1)) $$(BLACKBOXES_$(1)) $$(INC_$(1)) $$(DEFINES))

$(B)/$(1)/synth.v: $(B)/$(1)/synth.stamp
	@test -n "$$(RTL_$(1))" || { echo "no RTL files for $(1): designs/$(1).json lists none"; exit 1; }
	$$(call run_synth,$(1),$(B)/$(1),$$(RTL_$(1)),constraints/$(1).func.sdc)
	@grep -h "FLOW-040" $(B)/$(1)/synth.log

$(B)/$(1)/floorplan.stamp: $(B)/$(1)/synth.v FORCE
	$$(call stamp,$(B)/$(1)/synth.v flow/run_floorplan.tcl $$(FLOW_LIB) $$(wildcard $$(addprefix flow/$(1)/,setup.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl)) constraints/$(1).func.sdc $$(MACRO_VIEWS_$(1)))

$(B)/$(1)/floorplan.def: $(B)/$(1)/floorplan.stamp
	$$(call pnr_env,$(1)) $$(call run_pnr,flow/run_floorplan.tcl,$(B)/$(1)/floorplan.log)

$(B)/$(1)/place.stamp: $(B)/$(1)/floorplan.def FORCE
	$$(call stamp,$(B)/$(1)/floorplan.def flow/run_place.tcl $$(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/place.tcl $$(PLACE_FILES_$(1)) $$(MACRO_VIEWS_$(1)))

$(B)/$(1)/place.def: $(B)/$(1)/place.stamp
	$$(call pnr_env,$(1)) $$(call run_pnr,flow/run_place.tcl,$(B)/$(1)/place.log)
	@cat $(B)/$(1)/place.figures.tcl

$(B)/$(1)/cts.stamp: $(B)/$(1)/place.def FORCE
	$$(call stamp,$(B)/$(1)/place.def flow/run_cts.tcl $$(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/cts.tcl $$(wildcard flow/$(1)/sram_clock.tcl flow/$(1)/tile_clock.tcl) $$(MACRO_VIEWS_$(1)))

$(B)/$(1)/cts.def: $(B)/$(1)/cts.stamp
	$$(call pnr_env,$(1)) $$(call run_pnr,flow/run_cts.tcl,$(B)/$(1)/cts.log)
	@cat $(B)/$(1)/cts.figures.tcl

$(B)/$(1)/grt.stamp: $(B)/$(1)/cts.def FORCE
	$$(call stamp,$(B)/$(1)/cts.def flow/run_grt.tcl $$(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/grt.tcl $$(MACRO_VIEWS_$(1)))

$(B)/$(1)/grt.def: $(B)/$(1)/grt.stamp
	$$(call pnr_env,$(1)) $$(call run_pnr,flow/run_grt.tcl,$(B)/$(1)/grt.log)
	@cat $(B)/$(1)/grt.figures.tcl

$(B)/$(1)/route.stamp: $(B)/$(1)/grt.def FORCE
	$$(call stamp,$(B)/$(1)/grt.def flow/run_route.tcl $$(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/route.tcl $$(MACRO_VIEWS_$(1)))

$(B)/$(1)/route.def: $(B)/$(1)/route.stamp
	$$(call pnr_env,$(1)) $$(call run_pnr,flow/run_route.tcl,$(B)/$(1)/route.log)
	@cat $(B)/$(1)/route.figures.tcl

$(B)/$(1)/route_eco.stamp: $(B)/$(1)/route.def FORCE
	$$(call stamp,$(B)/$(1)/route.def flow/run_route_eco.tcl $$(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/route_eco.tcl scripts/corner_spef.py $$(MACRO_VIEWS_$(1)),$$(corner_cap_slow) $$(corner_cap_fast))

$(B)/$(1)/route_eco.def: $(B)/$(1)/route_eco.stamp
	$$(call pnr_env,$(1)) $$(call run_pnr,flow/run_route_eco.tcl,$(B)/$(1)/route_eco.log)
	@cat $(B)/$(1)/route_eco.figures.tcl

$(B)/$(1)/eco.stamp: $(B)/$(1)/cts.def FORCE
	@test -f "$$(ECO)" || { echo "name the ECO's edit script: make eco-... ECO=eco/NAME.tcl"; exit 1; }
	$$(call stamp,$(B)/$(1)/cts.def $$(ECO) flow/run_eco.tcl $$(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/eco.tcl)

$(B)/$(1)/eco.def: $(B)/$(1)/eco.stamp
	$$(call pnr_env,$(1)) FLOW_ECO=$$(ECO) $$(call run_pnr,flow/run_eco.tcl,$(B)/$(1)/eco.log)
	@cat $(B)/$(1)/eco.figures.tcl
endef
$(eval $(call level_rules,trk_tile))
$(eval $(call level_rules,sunfish_trk))

# The top's netlist and floorplan wait for the tile's views
$(B)/sunfish_trk/synth.stamp $(B)/sunfish_trk/floorplan.stamp: $(TILE_VIEWS)/trk_tile.lef $(TILE_VIEWS)/trk_tile_slow.lib $(TILE_VIEWS)/trk_tile_fast.lib
$(B)/sunfish_trk/floorplan.stamp: $(LAYOUT_SRAM_LEFS)

$(B)/sram_views/%.lef: $(KIT)/sg13g2_sram/lef/%.lef scripts/sram_antenna_lef.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/sram_antenna_lef.py $< $@

# Hand-off files of a level, from its last routed stage: database, DEF, netlist,
# SDC and SPEF, then the GDS with every cell's own layout merged in
FINAL_trk_tile ?= route
FINAL_sunfish_trk ?= route_eco
GDS_trk_tile := $(PLATFORM)/gds/sg13g2_stdcell.gds
GDS_sunfish_trk := $(PLATFORM)/gds/sg13g2_stdcell.gds $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(m).gds) $(B)/trk_tile/final.gds

# Fill of each level's merged GDS, in its top cell, by our own script. The kit's
# filler works only inside a seal ring, left Metal2 at 13% in the tile and four of
# the top's five metals at 30 to 34%, and took 22 minutes and 22 GB for the top's
# Activ, which it left at 33.9% (35% needed). The tile's TopMetal fill keeps clear
# of the places where the top's straps will cross it (flow/top_straps.tcl), and
# the top's fill stays outside the tiles.
FILL_trk_tile := Activ Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
FILL_sunfish_trk := Activ Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2
FILL_MACROS_sunfish_trk := trk_tile $(SRAMS)
FILL_STRAPS_trk_tile := $(B)/trk_tile/top_straps.txt

define final_rules
$(B)/$(1)/final.stamp: $(B)/$(1)/$$(FINAL_$(1)).def FORCE
	$$(call stamp,$(B)/$(1)/$$(FINAL_$(1)).def flow/run_final.tcl flow/lib/read.tcl flow/lib/route.tcl constraints/$(1).func.sdc)

$(B)/$(1)/final.def $(B)/$(1)/final.odb $(B)/$(1)/final.v $(B)/$(1)/final.sdc $(B)/$(1)/final.spef &: $(B)/$(1)/final.stamp
	$$(call pnr_env,$(1)) FLOW_STAGE=$$(FINAL_$(1)) $$(call run_pnr,flow/run_final.tcl,$(B)/$(1)/final.log)

$(B)/$(1)/merged.stamp: $(B)/$(1)/final.def $$(GDS_$(1)) FORCE
	$$(call stamp,$(B)/$(1)/final.def flow/merge_gds.py $$(GDS_$(1)) $(PLATFORM)/sg13g2.lyt $(TECH_LEF) $(CELL_LEF) $$(MACRO_LEFS_$(1)))

$(B)/$(1)/merged.gds: $(B)/$(1)/merged.stamp
	klayout -zz -r flow/merge_gds.py -rd def_file=$(B)/$(1)/final.def -rd lyt=$(PLATFORM)/sg13g2.lyt \
		-rd lefs="$(TECH_LEF) $(CELL_LEF) $$(MACRO_LEFS_$(1))" -rd gds="$$(GDS_$(1))" -rd out=$$@ \
		> $(B)/$(1)/gds.log 2>&1 || (tail -n 20 $(B)/$(1)/gds.log; exit 1)
	@tail -n 1 $(B)/$(1)/gds.log

$(B)/$(1)/fill.stamp: $(B)/$(1)/merged.gds $$(FILL_STRAPS_$(1)) FORCE
	$$(call stamp,$(B)/$(1)/merged.gds flow/fill_gds.py $$(FILL_STRAPS_$(1)),$$(FILL_$(1)) / $$(FILL_MACROS_$(1)))

$(B)/$(1)/final.gds: $(B)/$(1)/fill.stamp
	klayout -zz -r flow/fill_gds.py -rd gds=$(B)/$(1)/merged.gds -rd out=$$@ -rd layers="$$(FILL_$(1))" \
		-rd macros="$$(FILL_MACROS_$(1))" -rd straps=$$(FILL_STRAPS_$(1)) \
		> $(B)/$(1)/fill.log 2>&1 || (tail -n 20 $(B)/$(1)/fill.log; exit 1)
	@grep "^fill:" $(B)/$(1)/fill.log


$(B)/$(1)/views/lef.stamp: $(B)/$(1)/final.def FORCE
	$$(call stamp,$(B)/$(1)/final.def flow/run_abstract.tcl flow/lib/read.tcl flow/lib/route.tcl $(TECH_LEF) $(CELL_LEF) $$(LAYOUT_LEFS_$(1)))

$(B)/$(1)/views/$(1).lef: $(B)/$(1)/views/lef.stamp
	@mkdir -p $$(@D)
	$$(call pnr_env,$(1)) FLOW_VIEWS=$(B)/$(1)/views FLOW_VIEW=lef $$(call run_pnr,flow/run_abstract.tcl,$(B)/$(1)/views/lef.log)
endef
$(eval $(call final_rules,trk_tile))

$(B)/trk_tile/top_straps.stamp: $(B)/trk_tile/final.def FORCE
	$(call stamp,$(B)/trk_tile/final.def flow/top_straps.tcl flow/plan.tcl)

$(B)/trk_tile/top_straps.txt: $(B)/trk_tile/top_straps.stamp
	STRAPS_DEF=$(B)/trk_tile/final.def STRAPS_OUT=$@ $(call run_openroad,flow/top_straps.tcl) > /dev/null
	@cat $@
$(eval $(call final_rules,sunfish_trk))

# Tile's Liberty, each corner in a session of its own, from the routed tile.
# Views, like stages, are redone when their inputs' content changes.
corner_name_slow := slow_1p08V_125C
corner_name_typ := typ_1p20V_25C
corner_name_fast := fast_1p32V_m40C
$(TILE_VIEWS)/lib_%.stamp: $(B)/trk_tile/final.def FORCE
	$(call stamp,$(B)/trk_tile/final.def flow/run_abstract.tcl flow/lib/read.tcl flow/lib/route.tcl $(PLATFORM)/rcx_patterns.rules scripts/corner_spef.py constraints/trk_tile.func.sdc $(call cell_lib,$(corner_name_$*)),$(corner_cap_$*))

.SECONDARY: $(foreach corner,slow typ fast,$(TILE_VIEWS)/lib_$(corner).stamp)
$(TILE_VIEWS)/trk_tile_%.lib: $(TILE_VIEWS)/lib_%.stamp
	@mkdir -p $(@D)
	$(call pnr_env,trk_tile) FLOW_VIEWS=$(TILE_VIEWS) FLOW_VIEW=lib FLOW_CORNER=$* FLOW_CORNER_CAP_FACTOR=$(corner_cap_$*) \
		FLOW_PYTHON=$(PYTHON) FLOW_CORNER_SPEF=scripts/corner_spef.py FLOW_CORNER_LIBS=$(call cell_lib,$(corner_name_$*)) \
		$(call run_pnr,flow/run_abstract.tcl,$(TILE_VIEWS)/lib_$*.log)

synth-tile: $(B)/trk_tile/synth.v
synth-top: $(B)/sunfish_trk/synth.v
floorplan-tile: $(B)/trk_tile/floorplan.def
floorplan-top: $(B)/sunfish_trk/floorplan.def
place-tile: $(B)/trk_tile/place.def
place-top: $(B)/sunfish_trk/place.def
gds-tile: $(B)/trk_tile/final.gds
lef-tile: $(TILE_VIEWS)/trk_tile.lef
lib-tile: $(foreach c,slow typ fast,$(TILE_VIEWS)/trk_tile_$(c).lib)
abstract-tile: lef-tile lib-tile
gds-top: $(B)/sunfish_trk/final.gds
lef-top: $(B)/sunfish_trk/views/sunfish_trk.lef
netlist-top: $(B)/sunfish_trk/final.v
spef-top: $(B)/sunfish_trk/final.spef
sdc-top: $(B)/sunfish_trk/final.sdc
cts-tile: $(B)/trk_tile/cts.def
cts-top: $(B)/sunfish_trk/cts.def
grt-tile: $(B)/trk_tile/grt.def
grt-top: $(B)/sunfish_trk/grt.def
route-tile: $(B)/trk_tile/route.def
route-top: $(B)/sunfish_trk/route.def
route-eco-top: $(B)/sunfish_trk/route_eco.def

# Hand-off to chip integration: the views of both levels in one folder, with the
# top's constraints of each mode, its parasitics at each corner's RC, the figures
# that the integration notes quote, and a list of the files and their sums
HANDOFF := build/handoff
# The block handed off is the changed block of the code SRAM writes' ECO
HANDOFF_TOP := $(B)/sunfish_trk_code_write
HANDOFF_WORK := $(HANDOFF_TOP)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_FILES := trk_tile.gds trk_tile.lef $(foreach corner,$(HANDOFF_CORNERS),trk_tile_$(corner).lib) \
	sunfish_trk.gds sunfish_trk.lef sunfish_trk.v $(foreach mode,$(HANDOFF_MODES),sunfish_trk.$(mode).sdc) \
	$(foreach corner,$(HANDOFF_CORNERS),sunfish_trk_$(corner).spef) sunfish_trk.figures.txt
handoff_copy = @mkdir -p $(@D) && cp $< $@ && echo "copied $< to $@"

$(HANDOFF)/trk_tile.gds: $(B)/trk_tile/final.gds
	$(handoff_copy)
$(HANDOFF)/trk_tile.lef: $(TILE_VIEWS)/trk_tile.lef
	$(handoff_copy)
$(HANDOFF)/trk_tile_%.lib: $(TILE_VIEWS)/trk_tile_%.lib
	$(handoff_copy)
$(HANDOFF)/sunfish_trk.gds: $(HANDOFF_TOP)/final.gds
	$(handoff_copy)
$(HANDOFF)/sunfish_trk.lef: $(HANDOFF_TOP)/views/sunfish_trk.lef
	$(handoff_copy)
$(HANDOFF)/sunfish_trk.v: $(HANDOFF_TOP)/final.v
	$(handoff_copy)
$(HANDOFF)/sunfish_trk.%.sdc: $(HANDOFF_WORK)/sunfish_trk.%.sdc
	$(handoff_copy)
$(HANDOFF)/sunfish_trk_%.spef: $(HANDOFF_WORK)/sunfish_trk_%.spef
	$(handoff_copy)

# Work files stay, so that a lost copy is all that a run redoes
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/sunfish_trk_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sunfish_trk.$(mode).sdc)

# Top's parasitics at sign-off's RC of each corner
$(HANDOFF_WORK)/sunfish_trk_%.spef: $(HANDOFF_TOP)/final.spef scripts/corner_spef.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/corner_spef.py $< $@ $(corner_cap_$*)

# Constraints of each mode as the timer resolves them on the routed netlist
$(HANDOFF_WORK)/sunfish_trk.%.sdc: $(HANDOFF_TOP)/final.v constraints/sunfish_trk.%.sdc flow/run_mode_sdc.tcl flow/lib/read.tcl $(MACRO_VIEWS_sunfish_trk)
	@mkdir -p $(@D)
	$(call pnr_env,sunfish_trk) FLOW_SDC=constraints/sunfish_trk.$*.sdc FLOW_FINAL_NETLIST=$< FLOW_MODE_SDC=$@ \
		$(call run_pnr,flow/run_mode_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log)

# Clock arrivals at one corner, from the hand-off's own netlist, SDC and SPEF,
# with the tiles by their Liberty views
clock_insertion = CHECK_LIBS="$(call corner_libs,$(1)) $(TILE_VIEWS)/trk_tile_$(1).lib" CHECK_NETLIST=$(HANDOFF_TOP)/final.v \
	CHECK_SDC=$(HANDOFF_WORK)/sunfish_trk.func.sdc CHECK_SPEF=$(2) CHECK_OUT=$(3) $(call run_pnr,scripts/clock_insertion.tcl,$(3).log)

$(HANDOFF_WORK)/insertion_%.arrivals.tsv: $(HANDOFF_TOP)/final.v $(HANDOFF_WORK)/sunfish_trk.func.sdc $(HANDOFF_WORK)/sunfish_trk_%.spef \
		$(TILE_VIEWS)/trk_tile_%.lib scripts/clock_insertion.tcl scripts/clock_arrivals.tcl
	@rm -f $(HANDOFF_WORK)/insertion_$*.*.tsv
	$(call clock_insertion,$*,$(HANDOFF_WORK)/sunfish_trk_$*.spef,$(HANDOFF_WORK)/insertion_$*)

$(HANDOFF_WORK)/scan/sunfish_trk.chains.json: $(B)/trk_tile/final.v $(HANDOFF_TOP)/final.v scripts/scan_chains.py scripts/netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_chains.py --tile $(B)/trk_tile/final.v --top $(HANDOFF_TOP)/final.v --out $(@D) \
		> $(@D)/trace.log || (cat $(@D)/trace.log; exit 1)

handoff_figures = $(PYTHON) scripts/handoff_figures.py --lef $(1) --design designs/sunfish_trk.json \
	--chains $(HANDOFF_WORK)/scan/sunfish_trk.chains.json --timing $(HANDOFF_WORK)/insertion --corners $(HANDOFF_CORNERS) --out $(2)

$(HANDOFF)/sunfish_trk.figures.txt: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/insertion_$(corner).arrivals.tsv) \
		$(HANDOFF_WORK)/scan/sunfish_trk.chains.json $(HANDOFF_TOP)/views/sunfish_trk.lef designs/sunfish_trk.json scripts/handoff_figures.py
	@mkdir -p $(@D)
	$(call handoff_figures,$(HANDOFF_TOP)/views/sunfish_trk.lef,$@)

# The list is written again when a file, the commit or the working tree changes
handoff_state = $(shell git rev-parse HEAD) $(shell git status --porcelain | sha256sum)

$(HANDOFF_WORK)/manifest.stamp: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) FORCE
	$(call stamp,$(addprefix $(HANDOFF)/,$(HANDOFF_FILES)),$(handoff_state))

$(HANDOFF)/manifest.txt: $(HANDOFF_WORK)/manifest.stamp
	@commit=$$(git rev-parse HEAD) && changes=$$(git status --porcelain) || exit 1; \
	{ \
		echo "Sunfish-TRK hand-off views, written by make handoff on $$(date -u '+%F %H:%M') UTC"; \
		echo; \
		echo "Commit: $$commit"; \
		if [ -z "$$changes" ]; then echo "Working tree: clean"; \
		else echo "Working tree: UNCOMMITTED CHANGES, so these files need not match what the commit builds:"; \
			echo "$$changes" | sed 's/^/  /'; fi; \
		echo "SPEF: the nominal extraction with the capacitance times $(corner_cap_slow) at slow, $(corner_cap_typ) at typ and $(corner_cap_fast) at fast"; \
		echo; \
		printf '%-26s %12s  %s\n' file bytes sha256; \
		for file in $(HANDOFF_FILES); do \
			size=$$(stat -c %s $(HANDOFF)/$$file) && sum=$$(sha256sum < $(HANDOFF)/$$file) || exit 1; \
			printf '%-26s %12s  %s\n' $$file $$size $${sum%% *}; \
		done; \
	} > $@.new && mv $@.new $@

handoff: $(HANDOFF)/manifest.txt
	@cat $(HANDOFF)/manifest.txt

# The figures must fail on a wrong input: the tile's parasitics read as the top's,
# and the tile's LEF read as the top's
handoff-selftest: $(HANDOFF)/sunfish_trk.figures.txt
	@mkdir -p $(HANDOFF_WORK)/selftest
	@$(call clock_insertion,slow,$(B)/trk_tile/final.spef,$(HANDOFF_WORK)/selftest/insertion_slow) > /dev/null; \
	scripts/expect_failure.sh clock_insertion $$? $(HANDOFF_WORK)/selftest/insertion_slow.log "loaded nets lack parasitics"
	@$(call handoff_figures,$(TILE_VIEWS)/trk_tile.lef,$(HANDOFF_WORK)/selftest/figures.txt) > $(HANDOFF_WORK)/selftest/figures.log 2>&1; \
	scripts/expect_failure.sh handoff_figures $$? $(HANDOFF_WORK)/selftest/figures.log "no pins of the group meas_"

# An ECO's edits, from the script that ECO names, on the clock tree database
eco-tile: $(B)/trk_tile/eco.def
eco-top: $(B)/sunfish_trk/eco.def

# Equivalence of the tile's synthesized netlist with its RTL
equiv-tile: $(B)/trk_tile/synth.v
	$(call run_equiv,trk_tile,$$(realpath $(B))/trk_tile/equiv,$$(realpath $(B)/trk_tile/synth.v),$(RTL_trk_tile),$$(realpath $(B)/trk_tile/stages))

# The same for the placed netlist, scan chains in, which the CI flow ends with
equiv-tile-placed: $(B)/trk_tile/place.def
	$(call run_equiv,trk_tile,$$(realpath $(B))/trk_tile/equiv_placed,$$(realpath $(B)/trk_tile/place.v),$(RTL_trk_tile),$$(realpath $(B)/trk_tile/stages))

# Sign-off's early checks on the placed DEF
early-tile: $(B)/trk_tile/place.def
	signoff run signoff/trk_tile.toml --early $< --out build/signoff-flow/trk_tile.early

early-top: $(B)/sunfish_trk/place.def
	signoff run signoff/sunfish_trk.toml --early $< --out build/signoff-flow/sunfish_trk.early

# Floorplan and scan targets held against a placed level: $(1) the level, $(2) its
# settings, $(3) the DEF when not the level's place.def
views_env = FLOW_TECH_LEF=$(TECH_LEF) FLOW_CELL_LEF=$(CELL_LEF) FLOW_MACRO_LEFS="$(MACRO_LEFS_$(1))"
check_floorplan = $(call views_env,$(1)) CHECK_LEVEL=$(1) CHECK_DEF=$(if $(3),$(3),$(B)/$(1)/place.def) CHECK_SETUP=$(2) \
	$(call run_openroad,scripts/check_floorplan.tcl)

# The tile's half, which CI can run. The top's half is the own check floorplan
# (scripts/checks.mk), because CI builds the top only to synthesis.
check-floorplan: $(B)/trk_tile/place.def
	$(call check_floorplan,trk_tile,flow/trk_tile/setup.tcl)

# The check must fail on a setting that breaks the targets
check-floorplan-selftest: $(B)/trk_tile/place.def
	@$(call check_floorplan,trk_tile,tests/cases/check_floorplan/bad_tile_setup.tcl) > $(B)/trk_tile/check_floorplan_selftest.log 2>&1; \
	scripts/expect_failure.sh check_floorplan $$? $(B)/trk_tile/check_floorplan_selftest.log \
		"MISS  signal place_layers end at or below Metal5" "MISS  signal route_layers end at or below Metal5" \
		"MISS  chain pins are set on Metal3"

# Supply source points of both levels' IR analysis, from the top's grid
power_sources = $(PYTHON) scripts/power_sources.py --def $(B)/sunfish_trk/floorplan.def
power_tile = --level trk_tile --lef $(TILE_VIEWS)/trk_tile.lef
power_top = --level sunfish_trk

power-sources: $(B)/sunfish_trk/floorplan.def
	$(power_sources) $(power_tile) --toml signoff/trk_tile.toml --write
	$(power_sources) $(power_top) --toml signoff/sunfish_trk.toml --write

power-sources-check: $(B)/sunfish_trk/floorplan.def
	$(power_sources) $(power_tile) --toml signoff/trk_tile.toml --check
	$(power_sources) $(power_top) --toml signoff/sunfish_trk.toml --check

# The check must fail on a table with one point moved
power-sources-selftest: $(B)/sunfish_trk/floorplan.def
	@sed '0,/\["Metal5", \([0-9.]*\),/s//["Metal5", 1\1,/' signoff/trk_tile.toml > $(B)/trk_tile/power_selftest.toml
	@if $(power_sources) $(power_tile) --toml $(B)/trk_tile/power_selftest.toml --check; then \
		echo "power_sources passed a moved point"; exit 1; \
	else echo "power_sources failed the moved point, as it must"; fi

# Layout pictures from the DEFs
picture = $(call views_env,$(1)) PICTURE_DEF=$(B)/$(1)/$(2).def PICTURE_FILE=runs/$(1)_$(2).png PICTURE_WIDTH=$(3) \
	$(call run_openroad,scripts/layout_picture.tcl)

pictures:
	$(call picture,trk_tile,place,600)
	@if [ -f $(B)/sunfish_trk/place.def ]; then $(call picture,sunfish_trk,place,900); fi
	@if [ -f $(B)/trk_tile/final.def ]; then $(call picture,trk_tile,final,600); fi
	@if [ -f $(B)/sunfish_trk/final.def ]; then $(call picture,sunfish_trk,final,900); fi

# Track use of the top's global routes in the margins beside the tile rows
track-use-top: $(B)/sunfish_trk/grt.def
	$(PYTHON) flow/track_use.py $(B)/sunfish_trk/grt.guides $< $(TILE_VIEWS)/trk_tile.lef 5.04 5.0 10.0 70 | tee $(B)/sunfish_trk/grt.track_use.rpt

# Congestion picture of the top's global routes, with the gcells that the
# router's congestion report names ringed
congestion-picture: $(B)/sunfish_trk/grt.def
	$(PYTHON) flow/congestion_map.py $(B)/sunfish_trk/grt.guides $< $(TILE_VIEWS)/trk_tile.lef \
		$(B)/sunfish_trk/grt.congestion.rpt runs/sunfish_trk_congestion.png

# Every level from its sources to GDS and its hand-off views: the tile and its
# sign-off, the top of release 1.2.2 with its own checks, release 1.3's block
# (the record number's ECO), the repaired block (the repairs' ECO), and on it
# the code SRAM writes' ECO, with its sign-off and the own checks of the
# changed block. Every step runs, and the target fails at the end if any of
# them failed. The sign-off of release 1.2.2's top and of release 1.3's block
# ran here up to release 1.3 (signoff/sunfish_trk.toml and
# signoff/sunfish_trk_record_number.toml, own-checks-record-number), and that
# of the repaired block up to a5ab527 (signoff/sunfish_trk_repairs.toml,
# own-checks-repairs).
SIGNOFF_OUT := build/signoff-layout
SIGNOFF_CORES := 12
SIGNOFF_FLAGS ?=
signoff:
	@failed=0; \
	$(MAKE) gds-tile abstract-tile || exit 1; \
	$(MAKE) power-sources-check || failed=1; \
	signoff run signoff/trk_tile.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/trk_tile || failed=1; \
	$(MAKE) gds-top lef-top netlist-top spef-top sdc-top track-use-top || exit 1; \
	$(MAKE) own-checks || failed=1; \
	$(MAKE) eco-final eco-gds || exit 1; \
	$(MAKE) repairs-final repairs-gds || exit 1; \
	$(MAKE) code-write-final code-write-gds || exit 1; \
	signoff run signoff/sunfish_trk_code_write.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/sunfish_trk_code_write || failed=1; \
	$(MAKE) own-checks-code-write || failed=1; \
	exit $$failed

# Synthesis and the tile through placement, with its gates, the floorplan check
# and the equivalence of the placed netlist
ci-flow: $(B)/trk_tile/place.def
	$(PYTHON) scripts/check_stage.py $(B)/trk_tile floorplan place
	$(call check_floorplan,trk_tile,flow/trk_tile/setup.tcl)
	$(MAKE) check-floorplan-selftest equiv-tile-placed
include scripts/checks.mk
include eco/common.mk
include eco/layout_rules.mk
include eco/record_number/record_number.mk
include eco/repairs/repairs.mk
include eco/code_write/code_write.mk
