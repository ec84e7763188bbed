# The repaired block with code SRAM writes that an assertion of rst_n cannot
# split, as one functional ECO on the repaired block's routed layout. The RTL,
# model and bench of release 1.2.2 stay as they are; the record number's and
# the repairs' patches and then these are applied to a copy, from which
# everything of this ECO is built.

ECO_CW := eco/code_write
ECO_CW_SRC := build/eco/code_write
# Applied in this order, each with patch -p1 in the copy's root
ECO_CW_PATCHES := $(ECO_RP_PATCHES) $(wildcard $(addprefix $(ECO_CW)/,rtl.patch model.patch tb.patch))

.PHONY: code-write-source

$(ECO_CW_SRC)/source.stamp: FORCE
	$(call stamp,$(ECO_RN_BASE) $(ECO_CW_PATCHES))

$(ECO_CW_SRC)/source.done: $(ECO_CW_SRC)/source.stamp
	$(call eco_source_copy,$(ECO_CW_SRC),$(ECO_CW_PATCHES))

code-write-source: $(ECO_CW_SRC)/source.done

# Synthesis of the patched RTL with the project's script and settings
ECO_CW_OUT := $(B)/sunfish_trk_code_write
ECO_CW_RTL = $(addprefix $(ECO_CW_SRC)/,$(RTL_sunfish_trk))

$(ECO_CW_OUT)/synth.stamp: $(ECO_CW_SRC)/source.done $(TILE_VIEWS)/trk_tile.lef $(TILE_VIEWS)/trk_tile_slow.lib FORCE
	$(call stamp,$(ECO_CW_RTL) $(ECO_CW_SRC)/rtl/trk_defines.svh tools/synth.tcl constraints/sunfish_trk.func.sdc $(MACRO_SLOW_LIBS_sunfish_trk),$(BLACKBOXES_sunfish_trk) $(DEFINES))

$(ECO_CW_OUT)/synth.v: INC_sunfish_trk := $(ECO_CW_SRC)/rtl
$(ECO_CW_OUT)/synth.v: $(ECO_CW_OUT)/synth.stamp
	$(call run_synth,sunfish_trk,$(ECO_CW_OUT),$(ECO_CW_RTL),constraints/sunfish_trk.func.sdc)
	@grep -h "FLOW-040" $(ECO_CW_OUT)/synth.log

.PHONY: code-write-synth
code-write-synth: $(ECO_CW_OUT)/synth.v

# The ECO starts from the repaired block as make rebuilds it, and only if that
# database's GDS is the repaired block's (start.sha256, from the hand-off
# manifest of R34)
ECO_CW_START := $(ECO_RP_OUT)
ECO_CW_START_SUM := $(ECO_CW)/start.sha256
code_write_start_check = $(PYTHON) scripts/check_sha256.py $(1) $(ECO_CW_START_SUM) sunfish_trk.gds

$(ECO_CW_OUT)/start.checked: $(ECO_CW_START)/final.gds $(ECO_CW_START_SUM) scripts/check_sha256.py
	@mkdir -p $(@D)
	$(call code_write_start_check,$<)
	@touch $@

# The check must fail on another GDS: release 1.3's block
.PHONY: code-write-start-selftest
code-write-start-selftest: $(ECO_RN_OUT)/final.gds
	@if $(call code_write_start_check,$<); then echo "the start check passed a wrong GDS"; exit 1; \
	else echo "the start check failed the wrong GDS, as it must"; fi

# The plan: the endpoints that the change makes, against the repaired block's
# synthesized netlist, with nets of the routed start taken by value
$(ECO_CW_OUT)/plan.tcl: $(ECO_RP_OUT)/synth.v $(ECO_CW_OUT)/synth.v $(ECO_CW_START)/final.v scripts/eco_cones.py scripts/netlist.py $(ECO_RN_LIBS)
	$(PYTHON) scripts/eco_cones.py --old $(ECO_RP_OUT)/synth.v --new $(ECO_CW_OUT)/synth.v \
		--lib $(ECO_RN_LIBS) --out $@ --report $(ECO_CW_OUT)/cones.rpt --support --gates --start-names \
		--reuse $(ECO_CW_START)/final.v

# The ECO stage on the repaired block's routed database. New cells and nets
# take the prefix "cwrite", since the two ECOs before hold "eco" and "repair".
eco_cw_env = $(call pnr_env,sunfish_trk) FLOW_OUT=$(ECO_CW_OUT) FLOW_ECO_PLAN=$(ECO_CW_OUT)/plan.tcl \
	FLOW_ECO_START=$(ECO_CW_START)/final.odb FLOW_ECO_START_SPEF=$(ECO_CW_START)/final.spef FLOW_ECO_PREFIX=cwrite

$(ECO_CW_OUT)/eco.stamp: $(ECO_CW_OUT)/start.checked $(ECO_CW_OUT)/plan.tcl FORCE
	$(call stamp,$(ECO_CW_START)/final.odb $(ECO_CW_START)/final.spef $(ECO_CW_OUT)/plan.tcl flow/run_eco_function.tcl flow/eco/function.tcl \
		$(FLOW_LIB) flow/sunfish_trk/setup.tcl flow/sunfish_trk/function_eco.tcl scripts/corner_spef.py $(MACRO_VIEWS_sunfish_trk),$(corner_cap_slow) $(corner_cap_fast) cwrite)

$(ECO_CW_OUT)/eco.odb: $(ECO_CW_OUT)/eco.stamp
	$(eco_cw_env) $(call run_pnr,flow/run_eco_function.tcl,$(ECO_CW_OUT)/eco.log)
	@cat $(ECO_CW_OUT)/eco.figures.tcl

.PHONY: code-write-eco
code-write-eco: $(ECO_CW_OUT)/eco.odb

# Hand-off files of the changed block (eco/layout_rules.mk)
$(eval $(call eco_layout_rules,$(ECO_CW_OUT),eco_cw_env))

.PHONY: code-write-final code-write-gds
code-write-final: $(ECO_CW_OUT)/final.def $(ECO_CW_OUT)/views/sunfish_trk.lef
code-write-gds: $(ECO_CW_OUT)/final.gds

include $(ECO_CW)/checks.mk

# The record number's own checks on this copy: the wrap at RTL with its failing
# case, and the mutants of the engine's record logic
code_write_record = RECORD_DESIGN=designs/sunfish_trk_code_write.json RECORD_SOURCE=$(ECO_CW_SRC) \
	RECORD_CHECKS=$(CHECKS)/code_write/record

.PHONY: code-write-record
code-write-record: code-write-source
	$(code_write_record) $(MAKE) --no-print-directory record-wrap record-wrap-selftest record-mutants
