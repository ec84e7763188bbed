# Simulator command for the record number's own checks: $(1) threads, $(2) top module
simulate_top = $(call simulate,$(1)) --top $(2)
