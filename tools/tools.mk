# Tool commands for the flow

SYNTHESIS_TOOL = gatesyn
LAYOUT_TOOL = laypnr -exit
SIMULATOR_TOOL = poppy
EQUIVALENCE_TOOL = eqcheck

# Synthesis, by the script in this folder
define run_synthesis
	@SYNTH_OUT=$(FLOW)/synth SYNTH_REPORTS=$(REPORTS) THREADS=$(THREADS) C2_LANES=$(C2_LANES) \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_FILES="$(RTL_FILES)" \
	$(SYNTHESIS_TOOL) tools/synth.tcl > $(LOGS)/1_synth.log 2>&1 || { tail -30 $(LOGS)/1_synth.log; exit 1; }
	@grep -E '^(synthesis:|cells|registers|area|worst slack)' $(LOGS)/1_synth.log
endef

# Layout steps: $(call run_layout,SCRIPT,LOG). The flow scripts source
# the hooks in tools/hooks for the steps where the layout tool has
# commands of its own, and fall back to plain OpenROAD commands without.
LAYOUT_HOOKS = tools/hooks

define run_layout
	@$(LAYOUT_ENV) LAYOUT_HOOKS=$(LAYOUT_HOOKS) $(LAYOUT_TOOL) $(1) > $(LOGS)/$(2).log 2>&1 || { tail -40 $(LOGS)/$(2).log; exit 1; }
	@grep -E '^(flow|floorplan|scan|check|timing|clock|route|antenna|eco|final|view|wns|tns|worst slack):? ' $(LOGS)/$(2).log || true
endef

# Equivalence of the placed netlist with the RTL. The checker refuses
# inputs in its own folder and paths through links, so it runs in the
# build's real folder with its inputs one folder below.
EQUIVALENCE_DIR = $(FLOW)/equivalence

.PHONY: equivalence
equivalence: $(FLOW)/4_3_place.v
	@echo "equivalence: placed netlist against the RTL"
	@rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	@$(SYNTHESIS_TOOL) ref --top $(DESIGN) -G C2_LANES=$(C2_LANES) --lib $(SLOW_LIB) --lib $(MACRO_SLOW_LIB) \
	  --remove-port scan_out --findings $(EQUIVALENCE_DIR)/in/findings.txt \
	  -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES) > $(LOGS)/6_ref.log 2>&1 || { tail -20 $(LOGS)/6_ref.log; exit 1; }
	@perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out\s*,//; s/output\s+\[15:0\]\s+scan_out;/wire [15:0] scan_out;/' \
	  $(FLOW)/4_3_place.v > $(EQUIVALENCE_DIR)/in/net.v
	@cp -r $(FLOW)/synth/stages $(EQUIVALENCE_DIR)/in/stages
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIVALENCE_DIR)/in/findings.txt; then \
	  echo "equivalence: the reference holds values that the RTL leaves open, so they may take any value"; \
	  grep -E '^(x|undriven|full_case|parallel_case) ' $(EQUIVALENCE_DIR)/in/findings.txt; \
	  echo dont_care > $(EQUIVALENCE_DIR)/golden_x; \
	else \
	  echo free > $(EQUIVALENCE_DIR)/golden_x; \
	fi
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: ['$(SLOW_LIB)', '$(MACRO_SLOW_LIB)']"; \
	  echo "mode: replace"; \
	  echo "reset: {rst_n: 0, ring_rst_n: 0, trst_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "golden_x: $$(cat $(EQUIVALENCE_DIR)/golden_x)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, ring_clk, tck]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIVALENCE_DIR)/job.yaml
	@cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h 'Verdict' run.log | cut -c1-240 || tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: FAIL (exit $$status)"; exit 1; fi
	@echo "equivalence: PASS"

# Fail at once when a tool of the flow is missing
.PHONY: tools-check
tools-check:
	@for tool in $(firstword $(SYNTHESIS_TOOL)) $(firstword $(LAYOUT_TOOL)) $(SIMULATOR_TOOL) $(EQUIVALENCE_TOOL); do \
	  command -v $$tool >/dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: synthesis, layout, simulation and equivalence tools found"
