# Own checks of the changed block, and their failing cases. Each writes a PASS
# or FAIL line to its folder's result.

# Code SRAM writes that a reset decides by one register bit at most
CODE_WRITES_SECONDS ?= 300
code_writes = mkdir -p $(2) && rm -f $(2)/result && \
	timeout $(CODE_WRITES_SECONDS) $(PYTHON) scripts/check_code_writes.py --netlist $(1) \
		--lib $(SRAM_INPUTS_LIBS) --result $(2)/result $(3) | tee $(2)/log || \
	{ status=$$?; test -f $(2)/result || echo "FAIL code_writes: no verdict on $(1) (exit $$status, limit $(CODE_WRITES_SECONDS) s)" \
		| tee $(2)/result; exit 1; }

.PHONY: code-writes code-writes-selftest

# NETLIST=path, a flat netlist of the top
code-writes:
	@test -n "$(NETLIST)" || { echo "code-writes needs NETLIST=path"; exit 1; }
	@$(call code_writes,$(NETLIST),$(CHECKS)/code_write/code_writes_$(notdir $(patsubst %/,%,$(dir $(NETLIST))))_$(basename $(notdir $(NETLIST))),--count $(SRAM_INPUTS_COUNT))

# The repaired block's synthesized netlist, whose SRAM input registers all
# follow the reset, and a small netlist with one fault a code SRAM, must fail
code-writes-selftest: $(ECO_RP_OUT)/synth.v
	@mkdir -p $(CHECKS)/code_write/code_writes_selftest
	@($(call code_writes,$(ECO_RP_OUT)/synth.v,$(CHECKS)/code_write/code_writes_selftest/repaired,--count $(SRAM_INPUTS_COUNT))) \
		> $(CHECKS)/code_write/code_writes_selftest/repaired.log 2>&1; \
	scripts/expect_failure.sh code_writes $$? $(CHECKS)/code_write/code_writes_selftest/repaired.log \
		"FAIL code_writes: 6 of 6 code SRAMs can take a split write" \
		"u_feeder.sram_address\[0\][^ ]* reads register u_feeder.g_queue"
	@($(call code_writes,tests/cases/code_writes/sunfish_trk_writes.v,$(CHECKS)/code_write/code_writes_selftest/faults)) \
		> $(CHECKS)/code_write/code_writes_selftest/faults.log 2>&1; \
	scripts/expect_failure.sh code_writes_faults $$? $(CHECKS)/code_write/code_writes_selftest/faults.log \
		"FAIL code_writes: 4 of 5 code SRAMs" "PASS u_feeder.good.u_ram" \
		"u_feeder.split_address.u_ram: with u_feeder.split_address_go set, A_ADDR\[0\] reads register" \
		"u_feeder.no_pending.u_ram: no register without an asynchronous clear or set holds" \
		"u_feeder.go_kept.u_ram: the data input of u_feeder.go_kept_go is not 0 once the reset is asserted" \
		"u_feeder.leaky_hold.u_ram: while u_feeder.leaky_hold_pending = 1, u_feeder.leaky_hold_address reads register u_feeder.leaky_hold_cleared"

# Own checks of the changed block: the top's own checks on its routed files,
# then the ECO's: fill against the start, the frozen table's exceptions
# against the cells removed, the code SRAMs' input sources and their writes on
# the synthesized and routed netlists, the record number's wrap on both, and
# the commands and code_reset runs at 72 channels
ECO_CW_CHECKS := build/checks/code_write_block
ECO_CW_OWN := fill except sram_inputs_synth sram_inputs code_writes_synth code_writes wrap_synth wrap commands_dp3 code_reset_dp3

.PHONY: own-checks-code-write code-write-checks code-write-checks-selftest code-write-pictures $(addprefix code-write-own-,$(ECO_CW_OWN))

code-write-own-fill:
	@mkdir -p $(ECO_CW_CHECKS)/fill
	$(PYTHON) scripts/eco_fill.py --start $(ECO_CW_START)/final.def --eco $(ECO_CW_OUT)/final.def --lef $(CELL_LEF) \
		--result $(ECO_CW_CHECKS)/fill/result

code_write_except = $(PYTHON) scripts/eco_except.py --config $(1) --removed $(ECO_CW_OUT)/eco.removed.txt --result $(2)

code-write-own-except:
	@mkdir -p $(ECO_CW_CHECKS)/except
	$(call code_write_except,signoff/sunfish_trk_code_write.toml,$(ECO_CW_CHECKS)/except/result)

code-write-own-sram_inputs_synth:
	@$(call sram_inputs,$(ECO_CW_OUT)/synth.v,$(ECO_CW_CHECKS)/sram_inputs_synth,--count $(SRAM_INPUTS_COUNT))

code-write-own-sram_inputs:
	@$(call sram_inputs,$(ECO_CW_OUT)/final.v,$(ECO_CW_CHECKS)/sram_inputs,--count $(SRAM_INPUTS_COUNT))

code-write-own-code_writes_synth:
	@$(call code_writes,$(ECO_CW_OUT)/synth.v,$(ECO_CW_CHECKS)/code_writes_synth,--count $(SRAM_INPUTS_COUNT))

code-write-own-code_writes:
	@$(call code_writes,$(ECO_CW_OUT)/final.v,$(ECO_CW_CHECKS)/code_writes,--count $(SRAM_INPUTS_COUNT))

code_write_wrap = RECORD_DESIGN=designs/sunfish_trk_code_write.json RECORD_SOURCE=$(ECO_CW_SRC) \
	$(call record_env,$(RECORD_THREADS)) $(PYTHON) $(ECO_RN)/record_wrap.py $(ECO_CW_CHECKS)/$(1) \
	--deposit $(RECORD_DEPOSIT) --netlist $(2) --tile $(B)/trk_tile/final.v

code-write-own-wrap_synth: code-write-source
	$(call code_write_wrap,wrap_synth,$(ECO_CW_OUT)/synth.v)

code-write-own-wrap: code-write-source
	$(call code_write_wrap,wrap,$(ECO_CW_OUT)/final.v)

# One bench run of the changed block at a chosen size: $(1) output folder,
# $(2) RTL folder, $(3) datapaths, $(4) run
code_write_bench = SIMULATE_BENCH="$(call simulate_top,$(REPAIRS_THREADS),sunfish_trk_tb)" \
	$(PYTHON) $(ECO_RP)/repairs_bench.py $(1) --design designs/sunfish_trk_code_write.json --source $(ECO_CW_SRC)/rtl \
	--rtl $(2) --datapaths $(3) --test $(4)

code-write-own-commands_dp3: code-write-source
	@$(call code_write_bench,$(ECO_CW_CHECKS)/commands_dp3,$(ECO_CW_SRC)/rtl,3,commands)

code-write-own-code_reset_dp3: code-write-source
	@$(call code_write_bench,$(ECO_CW_CHECKS)/code_reset_dp3,$(ECO_CW_SRC)/rtl,3,code_reset)

# The code_reset run must fail on a copy of the RTL whose write address takes
# an asynchronous clear (async_address.patch), the kind of register that let a
# reset split a write
CODE_RESET_SPLIT := BENCH FAIL code [0-9]* word [0-9]* holds

.PHONY: code-write-reset-selftest
code-write-reset-selftest: code-write-source
	@folder=$(CHECKS)/code_write/reset_selftest; rm -rf $$folder; mkdir -p $$folder; \
	cp -r $(ECO_CW_SRC)/rtl $$folder/rtl && patch -p1 --batch --no-backup-if-mismatch -d $$folder < $(ECO_CW)/async_address.patch > /dev/null || exit 1; \
	$(call code_write_bench,$$folder/run,$$folder/rtl,1,code_reset) > $$folder/run.log 2>&1; \
	scripts/expect_failure.sh code_reset $$? $$folder/run/sim.log "$(CODE_RESET_SPLIT)" | tee $$folder/result; \
	grep -q '^PASS' $$folder/result

code-write-checks:
	$(call eco_own_checks,$(ECO_CW_CHECKS),$(ECO_CW_OWN),code-write-own-)

own-checks-code-write:
	$(call eco_block_checks,$(ECO_CW_CHECKS),$(ECO_CW_OUT),code-write-checks)

# Each of the ECO's own checks must fail on its bad input: the start check on
# another GDS, the fill check on the layout with one fill cell taken out, the
# exception check on a frozen table that lacks one removed cell, and the code
# SRAM write check on the repaired block and on its own small case
code-write-checks-selftest: code-write-start-selftest code-writes-selftest
	$(call eco_layout_selftest,$(ECO_CW_CHECKS),$(ECO_CW_OUT),$(ECO_CW_START),signoff/sunfish_trk_code_write.toml)

# Pictures of the changed block, whole and round its new cells
code-write-pictures: $(ECO_CW_OUT)/final.def
	$(call views_env,sunfish_trk) PICTURE_DEF=$< PICTURE_FILE=runs/sunfish_trk_code_write_final.png PICTURE_WIDTH=900 \
		$(call run_openroad,scripts/layout_picture.tcl)
	$(PYTHON) scripts/eco_map.py --start $(ECO_CW_START)/final.def --eco $< --lef $(CELL_LEF) \
		--out runs/sunfish_trk_code_write_eco.png
