# Own checks of the repaired bench: the commands run at 24 and 72 channels on
# the repaired RTL, and the same bench on release 1.3's RTL, which must fail
# it. Each writes a PASS or FAIL line to its folder's result.

REPAIRS_CHECKS ?= $(CHECKS)/repairs
REPAIRS_THREADS ?= 4
REPAIRS_LATE := no record of the epoch at sample

# $(1) output folder, $(2) RTL folder, $(3) datapaths
repairs_commands = SIMULATE_BENCH="$(call simulate_top,$(REPAIRS_THREADS),sunfish_trk_tb)" \
	$(PYTHON) $(ECO_RP)/repairs_bench.py $(1) --rtl $(2) --datapaths $(3) --test commands

.PHONY: repairs-commands repairs-commands-dp3 repairs-commands-selftest

repairs-commands: repairs-source
	@$(call repairs_commands,$(REPAIRS_CHECKS)/commands,$(ECO_RP_SRC)/rtl,1)

repairs-commands-dp3: repairs-source
	@$(call repairs_commands,$(REPAIRS_CHECKS)/commands_dp3,$(ECO_RP_SRC)/rtl,3)

# Release 1.3 reads no dump in a visit that a refused start takes, so its
# records come late or not at all
repairs-commands-selftest: repairs-source eco-source
	@folder=$(REPAIRS_CHECKS)/commands_selftest; rm -f $$folder/result; mkdir -p $$folder; \
	for datapaths in 1 3; do \
		$(call repairs_commands,$$folder/dp$$datapaths,$(ECO_RN_SRC)/rtl,$$datapaths) > $$folder/dp$$datapaths.log 2>&1; \
		scripts/expect_failure.sh commands_dp$$datapaths $$? $$folder/dp$$datapaths/sim.log "$(REPAIRS_LATE)"; \
	done > $$folder/selftest.txt; \
	cat $$folder/selftest.txt; \
	if [ "$$(grep -c '^PASS' $$folder/selftest.txt)" = 2 ]; then \
		echo "PASS repairs_commands_selftest | release 1.3's RTL fails at 24 and 72 channels with \"$(REPAIRS_LATE)\"" > $$folder/result; \
	else \
		echo "FAIL repairs_commands_selftest | see $$folder/selftest.txt" > $$folder/result; \
	fi; \
	cat $$folder/result; grep -q '^PASS' $$folder/result
