# Hand-off files of an ECO's changed block, as for the top: database, DEF,
# netlist, SDC and SPEF, then the GDS with every cell's own layout merged in and
# filled, and the LEF. $(1) is the block's folder, $(2) the name of the variable
# that holds its layout environment.
define eco_layout_rules
$(1)/final.stamp: $(1)/eco.odb FORCE
	$$(call stamp,$(1)/eco.odb flow/run_final.tcl flow/lib/read.tcl flow/lib/route.tcl constraints/sunfish_trk.func.sdc)

$(1)/final.def $(1)/final.odb $(1)/final.v $(1)/final.sdc $(1)/final.spef &: $(1)/final.stamp
	$$($(2)) FLOW_STAGE=eco $$(call run_pnr,flow/run_final.tcl,$(1)/final.log)

$(1)/merged.stamp: $(1)/final.def $$(GDS_sunfish_trk) FORCE
	$$(call stamp,$(1)/final.def flow/merge_gds.py $$(GDS_sunfish_trk) $$(PLATFORM)/sg13g2.lyt $$(TECH_LEF) $$(CELL_LEF) $$(MACRO_LEFS_sunfish_trk))

$(1)/merged.gds: $(1)/merged.stamp
	klayout -zz -r flow/merge_gds.py -rd def_file=$(1)/final.def -rd lyt=$$(PLATFORM)/sg13g2.lyt \
		-rd lefs="$$(TECH_LEF) $$(CELL_LEF) $$(MACRO_LEFS_sunfish_trk)" -rd gds="$$(GDS_sunfish_trk)" -rd out=$$@ \
		> $(1)/gds.log 2>&1 || (tail -n 20 $(1)/gds.log; exit 1)
	@tail -n 1 $(1)/gds.log

$(1)/fill.stamp: $(1)/merged.gds FORCE
	$$(call stamp,$(1)/merged.gds flow/fill_gds.py,$$(FILL_sunfish_trk) / $$(FILL_MACROS_sunfish_trk))

$(1)/final.gds: $(1)/fill.stamp
	klayout -zz -r flow/fill_gds.py -rd gds=$(1)/merged.gds -rd out=$$@ -rd layers="$$(FILL_sunfish_trk)" \
		-rd macros="$$(FILL_MACROS_sunfish_trk)" -rd straps= \
		> $(1)/fill.log 2>&1 || (tail -n 20 $(1)/fill.log; exit 1)
	@grep "^fill:" $(1)/fill.log

$(1)/views/lef.stamp: $(1)/final.def FORCE
	$$(call stamp,$(1)/final.def flow/run_abstract.tcl flow/lib/read.tcl flow/lib/route.tcl $$(TECH_LEF) $$(CELL_LEF) $$(LAYOUT_LEFS_sunfish_trk))

$(1)/views/sunfish_trk.lef: $(1)/views/lef.stamp
	@mkdir -p $$(@D)
	$$($(2)) FLOW_VIEWS=$(1)/views FLOW_VIEW=lef $$(call run_pnr,flow/run_abstract.tcl,$(1)/views/lef.log)
endef
