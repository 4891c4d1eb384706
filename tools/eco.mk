# Tool commands for the TAP ECO

# Synthesis of the patched copy, by the base's script and settings:
# $(call run_eco_synthesis,FILES)
define run_eco_synthesis
	@SYNTH_OUT=$(ECO_FLOW)/synth SYNTH_REPORTS=$(ECO_REPORTS) THREADS=$(THREADS) C2_LANES=$(C2_LANES) \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_FILES="$(1)" \
	$(SYNTHESIS_TOOL) tools/synth.tcl > $(ECO_LOGS)/1_synth.log 2>&1 || { tail -30 $(ECO_LOGS)/1_synth.log; exit 1; }
	@grep -E '^(synthesis:|cells|registers|area|worst slack)' $(ECO_LOGS)/1_synth.log
endef

# ECO layout steps: $(call run_eco_layout,SCRIPT,LOG)
define run_eco_layout
	@$(ECO_LAYOUT_ENV) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) $(1) > $(ECO_LOGS)/$(2).log 2>&1 || { tail -40 $(ECO_LOGS)/$(2).log; exit 1; }
	@grep -E '^(eco|clock|route|antenna|final|view|timing|tck|worst slack):? ' $(ECO_LOGS)/$(2).log || true
endef

.PHONY: eco-equivalence eco-equivalence-run

# The ECO's final netlist against the patched RTL, by the base recipe in a
# make of its own that takes the copy's sources and the ECO's logs
eco-equivalence: $(ECO_FLOW)/7_final.v $(ECO_NETLIST)
	@$(MAKE) --no-print-directory eco-equivalence-run RTL_FILES="$(ECO_FILES)" LOGS=$(ECO_LOGS)

eco-equivalence-run:
	@echo "equivalence: the ECO's final netlist against the patched RTL"
	$(call run_equivalence,$(ECO_FLOW)/7_final.v,$(ECO_FLOW)/synth/stages,$(ECO_FLOW)/equivalence_final,9_final)
	$(call equivalence_passed,$(ECO_FLOW)/equivalence_final,eco-equivalence)
