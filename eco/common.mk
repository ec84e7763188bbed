# Recipes that the ECOs' make files share. Each is a whole recipe, called with
# the ECO's own folders and lists. A line that runs make again carries "+",
# since make does not see $(MAKE) through a call.

# The copy of release 1.2.2's sources in $(1), with the patches $(2) applied
# in order; a patch that does not apply cleanly stops the build
define eco_source_copy
	rm -rf $(1)/rtl $(1)/model $(1)/tb
	cp -r rtl model tb $(1)/
	@for file in $(2); do \
		echo "applying $$file"; \
		patch -p1 --forward --batch --no-backup-if-mismatch -d $(1) < $$file || exit 1; \
	done
	@! find $(1) -name '*.rej' -o -name '*.orig' | grep . || { echo "a patch left rejects"; exit 1; }
	@touch $@
endef

# The ECO's own checks $(2), each the target $(3)NAME writing $(1)/NAME/result,
# with their PASS or FAIL lines gathered in $(1)/eco_summary.txt
define eco_own_checks
	+@mkdir -p $(1); \
	for check in $(2); do rm -f $(1)/$$check/result; \
		$(MAKE) --no-print-directory $(3)$$check > $(1)/$$check.log 2>&1; done; \
	for check in $(2); do \
		if [ -f $(1)/$$check/result ]; then cat $(1)/$$check/result; \
		else echo "FAIL $$check did not run, see $(1)/$$check.log"; fi; \
	done | tee $(1)/eco_summary.txt; \
	! grep -qv "^PASS" $(1)/eco_summary.txt
endef

# The top's own checks on the changed block in $(2), then the ECO's own
# checks (the target $(3)), all in $(1); the recipe fails if any failed
define eco_block_checks
	@mkdir -p $(1)
	+@failed=0; \
	$(MAKE) --no-print-directory own-checks CHECKS=$(1) OWN_DIR_sunfish_trk=$(2) || failed=1; \
	$(MAKE) --no-print-directory $(3) || failed=1; \
	exit $$failed
endef

# The fill check on the changed block in $(2) with one fill cell taken out,
# against the start in $(3), and the exception check on the configuration $(4)
# less one removed cell, must both fail; their files go to $(1)/selftest
define eco_layout_selftest
	@mkdir -p $(1)/selftest
	@awk '/^    - FILLER_0_0 / { next } { print }' $(2)/final.def > $(1)/selftest/fill_gone.def
	@$(PYTHON) scripts/eco_fill.py --start $(3)/final.def --eco $(1)/selftest/fill_gone.def \
		--lef $(CELL_LEF) --result $(1)/selftest/fill.result > $(1)/selftest/fill.log 2>&1; \
	scripts/expect_failure.sh eco_fill $$? $(1)/selftest/fill.log "fill FILLER_0_0 .* is gone, and no new cell stands on it"
	@removed=$$(sed -n 2p $(2)/eco.removed.txt | cut -f1); \
	grep -v "^    \"$$removed\",$$" $(4) > $(1)/selftest/except.toml; \
	$(PYTHON) scripts/eco_except.py --config $(1)/selftest/except.toml --removed $(2)/eco.removed.txt \
		--result $(1)/selftest/except.result > $(1)/selftest/except.log 2>&1; \
	scripts/expect_failure.sh eco_except $$? $(1)/selftest/except.log "removed, not in frozen.except"
endef
