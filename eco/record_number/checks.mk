# Own checks of the record number: the wrap from 65,535 to 0 at RTL and on a
# block netlist, and the mutants of the engine's new logic. Each writes a PASS
# or FAIL line to its folder's result.

include tools/record_number.mk

RECORD_CHECKS ?= $(CHECKS)/record
RECORD_THREADS ?= 4
RECORD_JOBS ?= 4
RECORD_DEPOSIT ?= 65530
RECORD_START ?= $(RECORD_DEPOSIT)
TILE_NETLIST ?= build/flow/trk_tile/final.v

record_env = SIMULATE_BENCH="$(call simulate_top,$(1),sunfish_trk_tb)" SIMULATE_WRAP="$(call simulate_top,$(1),record_wrap_tb)"

.PHONY: record-wrap record-wrap-netlist record-wrap-selftest record-mutants

# The records run across the wrap, at RTL
record-wrap: eco-source
	@$(call record_env,$(RECORD_THREADS)) $(PYTHON) $(ECO_RN)/record_wrap.py $(RECORD_CHECKS)/wrap_rtl \
		--deposit $(RECORD_DEPOSIT) --start $(RECORD_START)

# The same on a block netlist, NETLIST=path, with the tile's netlist
record-wrap-netlist: eco-source
	@test -n "$(NETLIST)" || { echo "record-wrap-netlist needs NETLIST=path"; exit 1; }
	@$(call record_env,$(RECORD_THREADS)) $(PYTHON) $(ECO_RN)/record_wrap.py \
		$(RECORD_CHECKS)/wrap_$(notdir $(patsubst %/,%,$(dir $(NETLIST))))_$(basename $(notdir $(NETLIST))) \
		--deposit $(RECORD_DEPOSIT) --start $(RECORD_START) --netlist $(NETLIST) --tile $(TILE_NETLIST)

# The model started one above the deposit must fail on the first record
record-wrap-selftest: eco-source
	@mkdir -p $(RECORD_CHECKS)
	@$(call record_env,$(RECORD_THREADS)) $(PYTHON) $(ECO_RN)/record_wrap.py $(RECORD_CHECKS)/selftest_wrap \
		--deposit 65530 --start 65531 > $(RECORD_CHECKS)/selftest_wrap.log 2>&1; \
	scripts/expect_failure.sh record_wrap $$? $(RECORD_CHECKS)/selftest_wrap.log "record mismatch in number"

# Every mutant of mutants.txt killed, and the RTL as patched passing
record-mutants: eco-source
	@$(call record_env,1) $(PYTHON) $(ECO_RN)/record_mutants.py $(RECORD_CHECKS)/mutants \
		--list $(ECO_RN)/mutants.txt --jobs $(RECORD_JOBS)
