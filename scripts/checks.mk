# Checks of our own, for what sign-off leaves to the project. Each writes
# build/checks/NAME/result, a PASS or FAIL line with its figures.

CHECKS ?= build/checks
CHECK_THREADS := 4

OWN_CHECKS := scan reset flat models targets floorplan

# Netlist and parasitics of each level, from the routed hand-off files once the
# flow has written them, else from the clock tree database with estimated
# parasitics. Copies keep one run consistent while the flow goes on. The
# extraction is nominal; each corner gets its copy with the capacitance of
# sign-off's RC at that corner (the Makefile's corner_cap_* factors): max at
# slow, nominal at typical, min at fast.
# A level's layout folder: the flow's own, or the one that OWN_DIR_LEVEL names,
# as for the changed block of an ECO
INPUTS := $(CHECKS)/inputs
level_dir = $(if $(OWN_DIR_$(1)),$(OWN_DIR_$(1)),$(B)/$(1))
define own_inputs
	@if [ -f $(call level_dir,$(1))/final.v ] && [ -f $(call level_dir,$(1))/final.spef ]; then \
		cp $(call level_dir,$(1))/final.v $(INPUTS)/$(1).v && cp $(call level_dir,$(1))/final.spef $(INPUTS)/$(1).spef && \
		echo "$(1): routed database of $$(date -r $(call level_dir,$(1))/final.odb '+%F %H:%M') in $(call level_dir,$(1)), parasitics extracted" > $(INPUTS)/$(1).source; \
	else \
		$(call pnr_env,$(1)) CHECK_STAGE=cts CHECK_OUT=$(INPUTS)/$(1) \
			$(call run_pnr,scripts/write_parasitics.tcl,$(INPUTS)/$(1).log) && \
		echo "$(1): clock tree database of $$(date -r $(B)/$(1)/cts.odb '+%F %H:%M'), parasitics estimated from the placement" > $(INPUTS)/$(1).source; \
	fi
	@for corner in slow typ fast; do \
		case $$corner in slow) factor=$(corner_cap_slow);; typ) factor=$(corner_cap_typ);; fast) factor=$(corner_cap_fast);; esac; \
		$(PYTHON) scripts/corner_spef.py $(INPUTS)/$(1).spef $(INPUTS)/$(1).$$corner.spef $$factor > /dev/null || exit 1; \
	done
	@echo "$$(cat $(INPUTS)/$(1).source), capacitance times $(corner_cap_slow) at slow and $(corner_cap_fast) at fast" > $(INPUTS)/$(1).source.new
	@mv $(INPUTS)/$(1).source.new $(INPUTS)/$(1).source
	@cat $(INPUTS)/$(1).source
endef

own-inputs: THREADS = $(CHECK_THREADS)
own-inputs:
	@rm -rf $(INPUTS) $(TIMING) && mkdir -p $(INPUTS)
	$(call own_inputs,trk_tile)
	$(call own_inputs,sunfish_trk)
	@$(PYTHON) scripts/boundary_pins.py $(INPUTS)/sunfish_trk.v $(INPUTS)/trk_tile.v $(INPUTS)/boundary.tsv

.PHONY: own-inputs own-checks own-checks-selftest $(addprefix own-,$(OWN_CHECKS)) $(addprefix own-selftest-,$(OWN_CHECKS))

# Scan shift through every chain
own-scan:
	SIMULATE="$(call simulate,$(CHECK_THREADS))" scripts/check_scan.sh $(CHECKS)/scan \
		$(INPUTS)/trk_tile.v $(INPUTS)/sunfish_trk.v

own-selftest-scan:
	@mkdir -p $(CHECKS)/selftest
	@SIMULATE="$(call simulate,$(CHECK_THREADS))" scripts/check_scan.sh $(CHECKS)/selftest/scan \
		tests/cases/scan/trk_tile_bad.v > $(CHECKS)/selftest/scan.log 2>&1; \
	scripts/expect_failure.sh scan $$? $(CHECKS)/selftest/scan.log \
		"crosses clock domains" "synchronizer's first stage" "trk_tile: [0-9]* bits compared, [1-9][0-9]* wrong"

# Block netlist from an unknown state through both resets
own-reset:
	SIMULATE="$(call simulate,$(CHECK_THREADS))" scripts/check_reset_x.sh $(CHECKS)/reset \
		$(INPUTS)/sunfish_trk.v $(INPUTS)/trk_tile.v

own-selftest-reset:
	@mkdir -p $(CHECKS)/selftest
	@SIMULATE="$(call simulate,$(CHECK_THREADS))" scripts/check_reset_x.sh $(CHECKS)/selftest/reset \
		tests/cases/reset/sunfish_trk_unreset.v > $(CHECKS)/selftest/reset.log 2>&1; \
	scripts/expect_failure.sh reset $$? $(CHECKS)/selftest/reset.log "meas_valid unknown" "[1-9][0-9]* unknown,"

# Block timing at each corner, flat or by the tile's Liberty models, one session
# each: $(1) flat or model, $(2) corner, $(3) folder, $(4) script sourced behind the constraints,
# $(5) 0 to leave out the credit for common clock paths
TIMING := $(CHECKS)/timing
check_cells_slow := slow_1p08V_125C
check_cells_typ := typ_1p20V_25C
check_cells_fast := fast_1p32V_m40C
check_srams_slow := slow_1p08V_125C
check_srams_typ := typ_1p20V_25C
check_srams_fast := fast_1p32V_m55C
corner_libs = $(call cell_lib,$(check_cells_$(1))) $(foreach m,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(m)_$(check_srams_$(1)).lib)
block_timing = @mkdir -p $(3) && CHECK_VIEW=$(1) CHECK_LIBS="$(call corner_libs,$(2)) $(if $(filter model,$(1)),$(TILE_VIEWS)/trk_tile_$(2).lib)" \
	CHECK_NETLISTS="$(if $(filter flat,$(1)),$(INPUTS)/trk_tile.v) $(INPUTS)/sunfish_trk.v" \
	CHECK_TILE_SPEF=$(INPUTS)/trk_tile.$(2).spef CHECK_TOP_SPEF=$(INPUTS)/sunfish_trk.$(2).spef \
	CHECK_NETS=$(INPUTS)/boundary.tsv CHECK_OUT=$(3)/$(1)_$(2) CHECK_EXTRA=$(4) CHECK_CRPR=$(if $(5),$(5),1) \
	$(call run_pnr,scripts/block_timing.tcl,$(3)/$(1)_$(2).log)
timing_source = --source "$$(cat $(INPUTS)/*.source | tr '\n' ';' | sed 's/;$$//; s/;/, /')"
CORNER_NAMES := slow typ fast

$(TIMING)/flat_%.boundary.tsv:
	$(call block_timing,flat,$*,$(TIMING))

COMPARE := $(TIMING)/compare
.PRECIOUS: $(COMPARE)/flat_%.boundary.tsv $(TIMING)/flat_%.boundary.tsv

$(COMPARE)/flat_%.boundary.tsv:
	$(call block_timing,flat,$*,$(COMPARE),,0)

# The comparison is redone when the tile's view at that corner changes: one
# made against a typical view left from before the tile's last build read
# 199 ps between model and flat
$(COMPARE)/model_%.boundary.tsv: $(COMPARE)/flat_%.boundary.tsv $(TILE_VIEWS)/trk_tile_%.lib
	$(call block_timing,model,$*,$(COMPARE),,0)

# Flat timing across the hierarchy
own-flat: THREADS = $(CHECK_THREADS)
own-flat: $(foreach corner,$(CORNER_NAMES),$(TIMING)/flat_$(corner).boundary.tsv)
	@$(PYTHON) scripts/judge_timing.py flat $(TIMING) --result $(CHECKS)/flat/result $(timing_source)

# The constraints with 5 ns of setup and 1.5 ns of hold uncertainty must fail
own-selftest-flat: THREADS = $(CHECK_THREADS)
own-selftest-flat:
	@mkdir -p $(CHECKS)/selftest
	$(call block_timing,flat,slow,$(CHECKS)/selftest/flat,tests/cases/flat/wide_uncertainty.tcl)
	$(call block_timing,flat,fast,$(CHECKS)/selftest/flat,tests/cases/flat/wide_uncertainty.tcl)
	@$(PYTHON) scripts/judge_timing.py flat $(CHECKS)/selftest/flat --corners slow fast \
		--result $(CHECKS)/selftest/flat/result > $(CHECKS)/selftest/flat.log 2>&1; \
	scripts/expect_failure.sh flat $$? $(CHECKS)/selftest/flat.log "slow: setup -" "between tiles setup -" "fast: .*hold -"

# Tile models against flat timing on every tile boundary net
own-models: THREADS = $(CHECK_THREADS)
own-models: $(foreach corner,$(CORNER_NAMES),$(COMPARE)/model_$(corner).boundary.tsv)
	@$(PYTHON) scripts/judge_timing.py models $(COMPARE) --result $(CHECKS)/models/result $(timing_source)

# Tile models 20% slower than the layout must fail
own-selftest-models: THREADS = $(CHECK_THREADS)
own-selftest-models: $(COMPARE)/flat_slow.boundary.tsv
	@mkdir -p $(CHECKS)/selftest/models
	@cp $(COMPARE)/flat_slow.boundary.tsv $(COMPARE)/flat_slow.figures $(CHECKS)/selftest/models/
	$(call block_timing,model,slow,$(CHECKS)/selftest/models,tests/cases/models/slow_tile_views.tcl,0)
	@$(PYTHON) scripts/judge_timing.py models $(CHECKS)/selftest/models --corners slow \
		--result $(CHECKS)/selftest/models/result > $(CHECKS)/selftest/models.log 2>&1; \
	scripts/expect_failure.sh models $$? $(CHECKS)/selftest/models.log "slow: .* [1-9][0-9]* over 100 ps"

# Figures of each level's newest database, and of the tile's placement
newest_stage = $$(if [ -f $(call level_dir,$(1))/final.v ] && [ -f $(call level_dir,$(1))/final.spef ]; then echo final; else echo cts; fi)
level_targets = @mkdir -p $(TARGETS) && $(call pnr_env,$(1)) FLOW_OUT=$(call level_dir,$(1)) CHECK_STAGE=$(2) CHECK_SPEF=$(INPUTS)/$(1).slow.spef \
	CHECK_OUT=$(TARGETS)/$(1)_$(3) $(call run_pnr,scripts/level_targets.tcl,$(TARGETS)/$(1)_$(3).log)
TARGETS := $(CHECKS)/targets

# Clock arrival at the tiles' clock pins at one corner, the tiles by their Liberty views
tile_clock_pins = CHECK_LIBS="$(call corner_libs,$(1)) $(TILE_VIEWS)/trk_tile_$(1).lib" CHECK_NETLIST=$(INPUTS)/sunfish_trk.v \
	CHECK_SPEF=$(INPUTS)/sunfish_trk.$(1).spef CHECK_OUT=$(TARGETS)/tile_pins_$(1).arrivals.tsv \
	$(call run_pnr,scripts/tile_clock_pins.tcl,$(TARGETS)/tile_pins_$(1).log)

own-target-figures: THREADS = $(CHECK_THREADS)
own-target-figures:
	$(call level_targets,trk_tile,place,place)
	$(call level_targets,trk_tile,$(call newest_stage,trk_tile),newest)
	$(call level_targets,sunfish_trk,$(call newest_stage,sunfish_trk),newest)
	$(call tile_clock_pins,slow)
	$(call tile_clock_pins,typ)
	$(call tile_clock_pins,fast)

# Targets that sign-off leaves out: utilization, clock trees, the clocks of chain
# neighbours, hold delays, channels, outline, repair buffers on the reset trees
# and tile pins
judge_targets = $(PYTHON) scripts/judge_targets.py --plan flow/plan.tcl --synth $(B)/trk_tile/synth.v --lib $(SLOW_LIB)

own-targets: THREADS = $(CHECK_THREADS)
own-targets: own-target-figures $(TIMING)/flat_slow.boundary.tsv
	@$(judge_targets) --figures $(TARGETS) --flat-arrivals $(TIMING)/flat_slow.arrivals.tsv --result $(CHECKS)/targets/result

own-selftest-targets:
	@mkdir -p $(CHECKS)/selftest
	@$(PYTHON) scripts/judge_targets.py --plan tests/cases/targets/plan.tcl --synth tests/cases/targets/trk_tile_synth.v \
		--lib $(SLOW_LIB) --figures tests/cases/targets --flat-arrivals tests/cases/targets/flat_slow.arrivals.tsv \
		--result $(CHECKS)/selftest/targets/result > $(CHECKS)/selftest/targets.log 2>&1; \
	scripts/expect_failure.sh targets $$? $(CHECKS)/selftest/targets.log "MISS utilization" "MISS tile_clock" \
		"MISS block_clock" "MISS neighbour_clock fast: .* u_tile_4 and u_tile_5 0.150 ns apart" \
		"MISS hold_buffers" "MISS channels" "MISS outline" "MISS reset_buffers 3 repair buffers" "MISS tile_pins"

# Floorplan and scan targets of the top, on the flow's placed top (place.def). The
# changed block of an ECO is held on its final.def instead, because the ECO edits
# the routed database and writes no placement. A missing DEF fails the check.
floorplan_def = $(if $(OWN_DIR_sunfish_trk),$(OWN_DIR_sunfish_trk)/final.def,$(B)/sunfish_trk/place.def)
floorplan_top = mkdir -p $(3) && rm -f $(3)/result; \
	if [ -f $(1) ]; then \
		CHECK_RESULT=$(3)/result $(call check_floorplan,sunfish_trk,$(2),$(1)) > $(3)/sunfish_trk.log 2>&1 || \
			grep -qs "^FAIL" $(3)/result || echo "FAIL floorplan | sunfish_trk: the check stopped, see $(3)/sunfish_trk.log" > $(3)/result; \
		grep -h "^MISS\|^      " $(3)/sunfish_trk.log; \
	else echo "FAIL floorplan | sunfish_trk: $(1) is missing" > $(3)/result; fi; \
	cat $(3)/result; grep -q "^PASS" $(3)/result

own-floorplan: THREADS = $(CHECK_THREADS)
own-floorplan:
	@$(call floorplan_top,$(floorplan_def),flow/sunfish_trk/setup.tcl,$(CHECKS)/floorplan)

# Settings against the layout and the targets must fail, and so must a missing DEF
own-selftest-floorplan: THREADS = $(CHECK_THREADS)
own-selftest-floorplan:
	@mkdir -p $(CHECKS)/selftest
	@($(call floorplan_top,$(floorplan_def),tests/cases/check_floorplan/bad_top_setup.tcl,$(CHECKS)/selftest/floorplan)) \
		> $(CHECKS)/selftest/floorplan.log 2>&1; \
	scripts/expect_failure.sh floorplan $$? $(CHECKS)/selftest/floorplan.log \
		"MISS  signal place_layers end at or below Metal5" "MISS  signal route_layers end at or below Metal5" \
		"MISS  SRAM columns west to east" "MISS  nine SRAMs, each with a keep-out of 20.0 um round it (9 without)" \
		"MISS  chain scan_in\[12\] to scan_out\[13\]: .* does not reach its output" "MISS  4 chains stitched by the flow (2)"
	@($(call floorplan_top,$(CHECKS)/selftest/absent.def,flow/sunfish_trk/setup.tcl,$(CHECKS)/selftest/floorplan_absent)) \
		> $(CHECKS)/selftest/floorplan_absent.log 2>&1; \
	scripts/expect_failure.sh floorplan $$? $(CHECKS)/selftest/floorplan_absent.log "FAIL floorplan | sunfish_trk: .*absent.def is missing"

# Every check, then one line each. A check that left no result could not run.
own-checks:
	@mkdir -p $(CHECKS)
	@$(MAKE) --no-print-directory own-inputs
	@for check in $(OWN_CHECKS); do rm -f $(CHECKS)/$$check/result; $(MAKE) --no-print-directory own-$$check > $(CHECKS)/$$check.log 2>&1; done; \
	for check in $(OWN_CHECKS); do \
		if [ -f $(CHECKS)/$$check/result ]; then cat $(CHECKS)/$$check/result; else echo "FAIL $$check did not run, see $(CHECKS)/$$check.log"; fi; \
	done | tee $(CHECKS)/summary.txt; \
	! grep -qv "^PASS" $(CHECKS)/summary.txt

# Every check must fail on its bad input
own-checks-selftest:
	@test -f $(INPUTS)/boundary.tsv || $(MAKE) --no-print-directory own-inputs
	@failed=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory own-selftest-$$check || failed=1; done; \
	exit $$failed
