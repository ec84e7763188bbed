# Release 1.3's block with three repairs, as one functional ECO on its routed
# layout: dump reads behind refused channel commands, the code SRAMs' inputs
# under an assertion of rst_n, and the top's floorplan check. The RTL, model and
# bench of release 1.2.2 stay as they are; the record number's patches and then
# these are applied to a copy, from which everything of this ECO is built.

ECO_RP := eco/repairs
ECO_RP_SRC := build/eco/repairs
# Applied in this order, each with patch -p1 in the copy's root
ECO_RP_PATCHES := $(ECO_RN_PATCHES) $(wildcard $(addprefix $(ECO_RP)/,rtl.patch model.patch tb.patch))

.PHONY: repairs-source

$(ECO_RP_SRC)/source.stamp: FORCE
	$(call stamp,$(ECO_RN_BASE) $(ECO_RP_PATCHES))

$(ECO_RP_SRC)/source.done: $(ECO_RP_SRC)/source.stamp
	$(call eco_source_copy,$(ECO_RP_SRC),$(ECO_RP_PATCHES))

repairs-source: $(ECO_RP_SRC)/source.done

# Synthesis of the patched RTL with the project's script and settings
ECO_RP_OUT := $(B)/sunfish_trk_repairs
ECO_RP_RTL = $(addprefix $(ECO_RP_SRC)/,$(RTL_sunfish_trk))

$(ECO_RP_OUT)/synth.stamp: $(ECO_RP_SRC)/source.done $(TILE_VIEWS)/trk_tile.lef $(TILE_VIEWS)/trk_tile_slow.lib FORCE
	$(call stamp,$(ECO_RP_RTL) $(ECO_RP_SRC)/rtl/trk_defines.svh tools/synth.tcl constraints/sunfish_trk.func.sdc $(MACRO_SLOW_LIBS_sunfish_trk),$(BLACKBOXES_sunfish_trk) $(DEFINES))

$(ECO_RP_OUT)/synth.v: INC_sunfish_trk := $(ECO_RP_SRC)/rtl
$(ECO_RP_OUT)/synth.v: $(ECO_RP_OUT)/synth.stamp
	$(call run_synth,sunfish_trk,$(ECO_RP_OUT),$(ECO_RP_RTL),constraints/sunfish_trk.func.sdc)
	@grep -h "FLOW-040" $(ECO_RP_OUT)/synth.log

.PHONY: repairs-synth
repairs-synth: $(ECO_RP_OUT)/synth.v

# The ECO starts from release 1.3's routed block as make rebuilds it, and only
# if that database's GDS is the one of release 1.3
ECO_RP_START := $(ECO_RN_OUT)
ECO_RP_START_SUM := $(ECO_RP)/start.sha256
repairs_start_check = $(PYTHON) scripts/check_sha256.py $(1) $(ECO_RP_START_SUM) sunfish_trk.gds

$(ECO_RP_OUT)/start.checked: $(ECO_RP_START)/final.gds $(ECO_RP_START_SUM) scripts/check_sha256.py
	@mkdir -p $(@D)
	$(call repairs_start_check,$<)
	@touch $@

# The check must fail on another GDS: release 1.2.2's top
.PHONY: repairs-start-selftest
repairs-start-selftest: $(B)/sunfish_trk/final.gds
	@if $(call repairs_start_check,$<); then echo "the start check passed a wrong GDS"; exit 1; \
	else echo "the start check failed the wrong GDS, as it must"; fi

# The plan: the endpoints that the repairs change, against release 1.3's netlist.
# Registers that now reload at a clock edge keep their names under another
# kind's suffix, and the engine's change shows on a few values in ten thousand,
# which random values miss, but its cone reads more leaves.
$(ECO_RP_OUT)/plan.tcl: $(ECO_RN_OUT)/synth.v $(ECO_RP_OUT)/synth.v $(ECO_RP_START)/final.v scripts/eco_cones.py scripts/netlist.py $(ECO_RN_LIBS)
	$(PYTHON) scripts/eco_cones.py --old $(ECO_RN_OUT)/synth.v --new $(ECO_RP_OUT)/synth.v \
		--lib $(ECO_RN_LIBS) --out $@ --report $(ECO_RP_OUT)/cones.rpt --renamed --support --gates \
		--reuse $(ECO_RP_START)/final.v

# The ECO stage on release 1.3's routed database. New cells and nets take the
# prefix "repair", since release 1.3's own ECO cells hold "eco".
eco_rp_env = $(call pnr_env,sunfish_trk) FLOW_OUT=$(ECO_RP_OUT) FLOW_ECO_PLAN=$(ECO_RP_OUT)/plan.tcl \
	FLOW_ECO_START=$(ECO_RP_START)/final.odb FLOW_ECO_START_SPEF=$(ECO_RP_START)/final.spef FLOW_ECO_PREFIX=repair

$(ECO_RP_OUT)/eco.stamp: $(ECO_RP_OUT)/start.checked $(ECO_RP_OUT)/plan.tcl FORCE
	$(call stamp,$(ECO_RP_START)/final.odb $(ECO_RP_START)/final.spef $(ECO_RP_OUT)/plan.tcl flow/run_eco_function.tcl flow/eco/function.tcl \
		$(FLOW_LIB) flow/sunfish_trk/setup.tcl flow/sunfish_trk/function_eco.tcl scripts/corner_spef.py $(MACRO_VIEWS_sunfish_trk),$(corner_cap_slow) $(corner_cap_fast) repair)

$(ECO_RP_OUT)/eco.odb: $(ECO_RP_OUT)/eco.stamp
	$(eco_rp_env) $(call run_pnr,flow/run_eco_function.tcl,$(ECO_RP_OUT)/eco.log)
	@cat $(ECO_RP_OUT)/eco.figures.tcl

.PHONY: repairs-eco
repairs-eco: $(ECO_RP_OUT)/eco.odb

# Hand-off files of the changed block (eco/layout_rules.mk)
$(eval $(call eco_layout_rules,$(ECO_RP_OUT),eco_rp_env))

.PHONY: repairs-final repairs-gds
repairs-final: $(ECO_RP_OUT)/final.def $(ECO_RP_OUT)/views/sunfish_trk.lef
repairs-gds: $(ECO_RP_OUT)/final.gds

include $(ECO_RP)/checks.mk
include $(ECO_RP)/sram_inputs.mk

# The record number's own checks on this copy: the wrap at RTL with its failing
# case, and the mutants of the engine's record logic
repairs_record = RECORD_DESIGN=designs/sunfish_trk_repairs.json RECORD_SOURCE=$(ECO_RP_SRC) \
	RECORD_CHECKS=$(CHECKS)/repairs/record

.PHONY: repairs-record
repairs-record: repairs-source
	$(repairs_record) $(MAKE) --no-print-directory record-wrap record-wrap-selftest record-mutants

# Own checks of the changed block: the top's own checks on its routed files,
# then the ECO's: fill against the start, the frozen table's exceptions
# against the cells removed, the sources of the code SRAMs' inputs and the
# record number's wrap on the synthesized and routed netlists, and the
# commands run at 72 channels
ECO_RP_CHECKS := build/checks/repairs_block
ECO_RP_OWN := fill except sram_inputs_synth sram_inputs wrap_synth wrap commands_dp3

.PHONY: own-checks-repairs repairs-checks repairs-checks-selftest $(addprefix repairs-own-,$(ECO_RP_OWN))

repairs-own-fill:
	@mkdir -p $(ECO_RP_CHECKS)/fill
	$(PYTHON) scripts/eco_fill.py --start $(ECO_RP_START)/final.def --eco $(ECO_RP_OUT)/final.def --lef $(CELL_LEF) \
		--result $(ECO_RP_CHECKS)/fill/result

repairs_except = $(PYTHON) scripts/eco_except.py --config $(1) --removed $(ECO_RP_OUT)/eco.removed.txt --result $(2)

repairs-own-except:
	@mkdir -p $(ECO_RP_CHECKS)/except
	$(call repairs_except,signoff/sunfish_trk_repairs.toml,$(ECO_RP_CHECKS)/except/result)

repairs-own-sram_inputs_synth:
	@$(call sram_inputs,$(ECO_RP_OUT)/synth.v,$(ECO_RP_CHECKS)/sram_inputs_synth,--count $(SRAM_INPUTS_COUNT))

repairs-own-sram_inputs:
	@$(call sram_inputs,$(ECO_RP_OUT)/final.v,$(ECO_RP_CHECKS)/sram_inputs,--count $(SRAM_INPUTS_COUNT))

repairs_wrap = RECORD_DESIGN=designs/sunfish_trk_repairs.json RECORD_SOURCE=$(ECO_RP_SRC) \
	$(call record_env,$(RECORD_THREADS)) $(PYTHON) $(ECO_RN)/record_wrap.py $(ECO_RP_CHECKS)/$(1) \
	--deposit $(RECORD_DEPOSIT) --netlist $(2) --tile $(B)/trk_tile/final.v

repairs-own-wrap_synth: repairs-source
	$(call repairs_wrap,wrap_synth,$(ECO_RP_OUT)/synth.v)

repairs-own-wrap: repairs-source
	$(call repairs_wrap,wrap,$(ECO_RP_OUT)/final.v)

repairs-own-commands_dp3: repairs-source
	@$(call repairs_commands,$(ECO_RP_CHECKS)/commands_dp3,$(ECO_RP_SRC)/rtl,3)

repairs-checks:
	$(call eco_own_checks,$(ECO_RP_CHECKS),$(ECO_RP_OWN),repairs-own-)

own-checks-repairs:
	$(call eco_block_checks,$(ECO_RP_CHECKS),$(ECO_RP_OUT),repairs-checks)

# Each of the ECO's own checks must fail on its bad input: the start check on
# another GDS, the fill check on the layout with one fill cell taken out, the
# exception check on a frozen table that lacks one removed cell, and the SRAM
# input check on release 1.3's netlist
repairs-checks-selftest: repairs-start-selftest repairs-sram-inputs-selftest
	$(call eco_layout_selftest,$(ECO_RP_CHECKS),$(ECO_RP_OUT),$(ECO_RP_START),signoff/sunfish_trk_repairs.toml)

# Pictures of the changed block, whole and round its new cells
.PHONY: repairs-pictures
repairs-pictures: $(ECO_RP_OUT)/final.def
	$(call views_env,sunfish_trk) PICTURE_DEF=$< PICTURE_FILE=runs/sunfish_trk_repairs_final.png PICTURE_WIDTH=900 \
		$(call run_openroad,scripts/layout_picture.tcl)
	$(PYTHON) scripts/eco_map.py --start $(ECO_RP_START)/final.def --eco $< --lef $(CELL_LEF) \
		--out runs/sunfish_trk_repairs_eco.png
