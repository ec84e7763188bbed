# Sources of the code SRAMs' inputs on a netlist of the top

SRAM_INPUTS_CHECKS := $(CHECKS)/repairs
SRAM_INPUTS_LIBS := $(SLOW_LIB) $(MACRO_SLOW_LIBS_sunfish_trk)
SRAM_INPUTS_SECONDS ?= 300
# The code feeder's SRAMS
SRAM_INPUTS_COUNT := 6

# A run killed at the time limit writes no result of its own, so the recipe
# writes the FAIL line for it
sram_inputs = mkdir -p $(2) && rm -f $(2)/result && \
	timeout $(SRAM_INPUTS_SECONDS) $(PYTHON) scripts/check_sram_inputs.py --netlist $(1) \
		--lib $(SRAM_INPUTS_LIBS) --result $(2)/result $(3) | tee $(2)/log || \
	{ status=$$?; test -f $(2)/result || echo "FAIL sram_inputs: no verdict on $(1) (exit $$status, limit $(SRAM_INPUTS_SECONDS) s)" \
		| tee $(2)/result; exit 1; }

.PHONY: repairs-sram-inputs repairs-sram-inputs-selftest

# NETLIST=path, a flat netlist of the top
repairs-sram-inputs:
	@test -n "$(NETLIST)" || { echo "repairs-sram-inputs needs NETLIST=path"; exit 1; }
	@$(call sram_inputs,$(NETLIST),$(SRAM_INPUTS_CHECKS)/sram_inputs_$(notdir $(patsubst %/,%,$(dir $(NETLIST))))_$(basename $(notdir $(NETLIST))),--count $(SRAM_INPUTS_COUNT))

# Release 1.3's synthesized netlist before the repair, and a small netlist with
# each kind of bad source, must fail
repairs-sram-inputs-selftest:
	@mkdir -p $(SRAM_INPUTS_CHECKS)/sram_inputs_selftest
	@($(call sram_inputs,$(ECO_RN_OUT)/synth.v,$(SRAM_INPUTS_CHECKS)/sram_inputs_selftest/unrepaired,--count $(SRAM_INPUTS_COUNT))) \
		> $(SRAM_INPUTS_CHECKS)/sram_inputs_selftest/unrepaired.log 2>&1; \
	scripts/expect_failure.sh sram_inputs $$? $(SRAM_INPUTS_CHECKS)/sram_inputs_selftest/unrepaired.log \
		"FAIL sram_inputs: 6 of 6 code SRAMs" "u_feeder.sram_address\[0\][^ ]* (RESET_B on " \
		"u_feeder.sram_write[^ ]* (RESET_B on " "u_register_file.code_data\[0\][^ ]* (RESET_B on "
	@($(call sram_inputs,tests/cases/sram_inputs/sunfish_trk_sources.v,$(SRAM_INPUTS_CHECKS)/sram_inputs_selftest/sources)) \
		> $(SRAM_INPUTS_CHECKS)/sram_inputs_selftest/sources.log 2>&1; \
	scripts/expect_failure.sh sram_inputs_sources $$? $(SRAM_INPUTS_CHECKS)/sram_inputs_selftest/sources.log \
		"2 with a live asynchronous clear or set, 6 flip-flops without, 4 constants, 1 latches, 1 input ports, 2 not classified" \
		"(on RESET_B, SET_B)"
