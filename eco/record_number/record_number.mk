# Release 1.3: the record number, as a functional ECO on the routed top of
# release 1.2.2. The RTL, model and bench of release 1.2.2 stay as they are; the
# ECO's patches are applied to a copy of them, from which everything of the
# ECO is built.

ECO_RN := eco/record_number
ECO_RN_SRC := build/eco/record_number
include $(ECO_RN)/checks.mk
# Applied in this order, each with patch -p1 in the copy's root
ECO_RN_PATCHES := $(wildcard $(addprefix $(ECO_RN)/,rtl.patch model.patch tb.patch))
ECO_RN_BASE := $(sort $(shell find rtl model tb -type f))

.PHONY: eco-source

# The copy is made again when a source or a patch changes; a patch that does
# not apply cleanly stops the build
$(ECO_RN_SRC)/source.stamp: FORCE
	$(call stamp,$(ECO_RN_BASE) $(ECO_RN_PATCHES))

$(ECO_RN_SRC)/source.done: $(ECO_RN_SRC)/source.stamp
	$(call eco_source_copy,$(ECO_RN_SRC),$(ECO_RN_PATCHES))

eco-source: $(ECO_RN_SRC)/source.done

# Synthesis of the patched RTL with the project's script and settings; this
# netlist is the ECO's synthesized netlist for sign-off
ECO_RN_OUT := $(B)/sunfish_trk_record_number
ECO_RN_RTL = $(addprefix $(ECO_RN_SRC)/,$(RTL_sunfish_trk))

$(ECO_RN_OUT)/synth.stamp: $(ECO_RN_SRC)/source.done $(TILE_VIEWS)/trk_tile.lef $(TILE_VIEWS)/trk_tile_slow.lib FORCE
	$(call stamp,$(ECO_RN_RTL) $(ECO_RN_SRC)/rtl/trk_defines.svh tools/synth.tcl constraints/sunfish_trk.func.sdc $(MACRO_SLOW_LIBS_sunfish_trk),$(BLACKBOXES_sunfish_trk) $(DEFINES))

$(ECO_RN_OUT)/synth.v: INC_sunfish_trk := $(ECO_RN_SRC)/rtl
$(ECO_RN_OUT)/synth.v: $(ECO_RN_OUT)/synth.stamp
	$(call run_synth,sunfish_trk,$(ECO_RN_OUT),$(ECO_RN_RTL),constraints/sunfish_trk.func.sdc)
	@grep -h "FLOW-040" $(ECO_RN_OUT)/synth.log

.PHONY: eco-synth
eco-synth: $(ECO_RN_OUT)/synth.v

# The ECO starts from the routed top of release 1.2.2 as make rebuilds it, and
# only if that database's GDS is the one signed off in release 1.2.2
ECO_RN_START := $(B)/sunfish_trk
ECO_RN_START_SUM := $(ECO_RN)/start.sha256
eco_start_check = $(PYTHON) scripts/check_sha256.py $(1) $(ECO_RN_START_SUM) sunfish_trk.gds

$(ECO_RN_OUT)/start.checked: $(ECO_RN_START)/final.gds $(ECO_RN_START_SUM) scripts/check_sha256.py
	@mkdir -p $(@D)
	$(call eco_start_check,$<)
	@touch $@

# The check must fail on another GDS: the tile's
.PHONY: eco-start-selftest
eco-start-selftest: $(B)/trk_tile/final.gds
	@if $(call eco_start_check,$<); then echo "the start check passed a wrong GDS"; exit 1; \
	else echo "the start check failed the wrong GDS, as it must"; fi

# The plan: changed endpoints and the cones that the database takes
ECO_RN_LIBS := $(SLOW_LIB) $(MACRO_SLOW_LIBS_sunfish_trk)

$(ECO_RN_OUT)/plan.tcl: $(B)/sunfish_trk/synth.v $(ECO_RN_OUT)/synth.v scripts/eco_cones.py scripts/netlist.py $(ECO_RN_LIBS)
	$(PYTHON) scripts/eco_cones.py --old $(B)/sunfish_trk/synth.v --new $(ECO_RN_OUT)/synth.v \
		--lib $(ECO_RN_LIBS) --out $@ --report $(ECO_RN_OUT)/cones.rpt

# The ECO stage on the routed database: cones, sweep, places, clock, reset and
# scan of the new flops, repair of the touched paths, fill and routing
eco_rn_env = $(call pnr_env,sunfish_trk) FLOW_OUT=$(ECO_RN_OUT) FLOW_ECO_PLAN=$(ECO_RN_OUT)/plan.tcl \
	FLOW_ECO_START=$(ECO_RN_START)/final.odb FLOW_ECO_START_SPEF=$(ECO_RN_START)/final.spef

$(ECO_RN_OUT)/eco.stamp: $(ECO_RN_OUT)/start.checked $(ECO_RN_OUT)/plan.tcl FORCE
	$(call stamp,$(ECO_RN_START)/final.odb $(ECO_RN_START)/final.spef $(ECO_RN_OUT)/plan.tcl flow/run_eco_function.tcl flow/eco/function.tcl \
		$(FLOW_LIB) flow/sunfish_trk/setup.tcl flow/sunfish_trk/function_eco.tcl scripts/corner_spef.py $(MACRO_VIEWS_sunfish_trk),$(corner_cap_slow) $(corner_cap_fast))

$(ECO_RN_OUT)/eco.odb: $(ECO_RN_OUT)/eco.stamp
	$(eco_rn_env) $(call run_pnr,flow/run_eco_function.tcl,$(ECO_RN_OUT)/eco.log)
	@cat $(ECO_RN_OUT)/eco.figures.tcl

.PHONY: eco-top-record-number
eco-top-record-number: $(ECO_RN_OUT)/eco.odb

# Hand-off files of the changed block (eco/layout_rules.mk)
$(eval $(call eco_layout_rules,$(ECO_RN_OUT),eco_rn_env))

.PHONY: eco-final eco-gds
eco-final: $(ECO_RN_OUT)/final.def $(ECO_RN_OUT)/views/sunfish_trk.lef
eco-gds: $(ECO_RN_OUT)/final.gds

# Own checks of the changed block: the top's own checks on its routed files,
# then the ECO's: fill against the start, the frozen table's exceptions against
# the cells removed, and the record number's wrap on the ECO's synthesized and
# routed netlists
ECO_RN_CHECKS := build/checks/record_number
ECO_RN_OWN := fill except wrap_synth wrap
eco_fill = $(PYTHON) scripts/eco_fill.py --start $(ECO_RN_START)/final.def --eco $(1) --lef $(CELL_LEF) --result $(2)
eco_except = $(PYTHON) scripts/eco_except.py --config $(1) --removed $(ECO_RN_OUT)/eco.removed.txt --result $(2)

.PHONY: own-checks-record-number eco-checks eco-checks-selftest $(addprefix eco-own-,$(ECO_RN_OWN))

eco-own-fill:
	@mkdir -p $(ECO_RN_CHECKS)/fill
	$(call eco_fill,$(ECO_RN_OUT)/final.def,$(ECO_RN_CHECKS)/fill/result)

eco-own-except:
	@mkdir -p $(ECO_RN_CHECKS)/except
	$(call eco_except,signoff/sunfish_trk_record_number.toml,$(ECO_RN_CHECKS)/except/result)

eco_wrap = $(call record_env,$(RECORD_THREADS)) $(PYTHON) $(ECO_RN)/record_wrap.py $(ECO_RN_CHECKS)/$(1) \
	--deposit $(RECORD_DEPOSIT) --netlist $(2) --tile $(B)/trk_tile/final.v

eco-own-wrap_synth: eco-source
	$(call eco_wrap,wrap_synth,$(ECO_RN_OUT)/synth.v)

eco-own-wrap: eco-source
	$(call eco_wrap,wrap,$(ECO_RN_OUT)/final.v)

eco-checks:
	$(call eco_own_checks,$(ECO_RN_CHECKS),$(ECO_RN_OWN),eco-own-)

own-checks-record-number:
	$(call eco_block_checks,$(ECO_RN_CHECKS),$(ECO_RN_OUT),eco-checks)

# Each of the ECO's checks must fail on its bad input: the layout with one
# fill cell taken out far from the new cells, and a frozen table that lacks
# one removed cell
eco-checks-selftest: eco-start-selftest
	$(call eco_layout_selftest,$(ECO_RN_CHECKS),$(ECO_RN_OUT),$(ECO_RN_START),signoff/sunfish_trk_record_number.toml)

# Pictures of the changed block, whole and round its new cells
.PHONY: eco-pictures
eco-pictures: $(ECO_RN_OUT)/final.def
	$(call views_env,sunfish_trk) PICTURE_DEF=$< PICTURE_FILE=runs/sunfish_trk_record_number_final.png PICTURE_WIDTH=900 \
		$(call run_openroad,scripts/layout_picture.tcl)
	$(PYTHON) scripts/eco_map.py --start $(ECO_RN_START)/final.def --eco $< --lef $(CELL_LEF) \
		--out runs/sunfish_trk_record_number_eco.png
