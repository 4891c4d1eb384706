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

comma := ,

# Equivalence of a netlist with the RTL:
# $(call run_equivalence,NETLIST,STAGES,FOLDER,LOG). The checker refuses
# inputs in its own folder and paths through links, so it runs in the
# build's real folder with its inputs one folder below. The recipe leaves
# the checker's exit status in FOLDER/status for the target to judge.
EQUIVALENCE_BUDGET ?= 1200

define run_equivalence
	@rm -rf $(3) && mkdir -p $(3)/in $(LOGS)
	@test -f $(1) || { echo "equivalence: $(1) is missing"; exit 1; }
	@test -d $(2) || { echo "equivalence: the synthesis stages $(2) are missing"; exit 1; }

	@echo "equivalence: reference of the RTL, scan_out removed"
	@$(SYNTHESIS_TOOL) ref --top $(DESIGN) -G C2_LANES=$(C2_LANES) --lib $(SLOW_LIB) --lib $(MACRO_SLOW_LIB) \
	  --remove-port scan_out --findings $(3)/in/findings.txt \
	  -o $(3)/in/ref.v $(RTL_FILES) > $(LOGS)/$(4)_ref.log 2>&1 || { tail -20 $(LOGS)/$(4)_ref.log; exit 1; }

	@echo "equivalence: $(1) with scan_out taken off"
	@perl -0pe 's/,\s*scan_out\s*\)/)/; s/\bscan_out\s*,//; s/output\s+\[15:0\]\s+scan_out;/wire [15:0] scan_out;/' \
	  $(1) > $(3)/in/net.v
	@if grep -qE 'output\s.*\bscan_out\b' $(3)/in/net.v; then echo "equivalence: scan_out is still an output of $(3)/in/net.v"; exit 1; fi
	@cp -r $(2) $(3)/in/stages

	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(3)/in/findings.txt; then \
	  echo "equivalence: the reference holds values that the RTL leaves open, so they may take any value"; \
	  grep -E '^(x|undriven|full_case|parallel_case) ' $(3)/in/findings.txt; \
	  echo dont_care > $(3)/golden_x; \
	else \
	  echo free > $(3)/golden_x; \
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
	  echo "golden_x: $$(cat $(3)/golden_x)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, ring_clk, tck]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(3)/job.yaml

	@echo "equivalence: $(EQUIVALENCE_TOOL) in $(3), $(THREADS) threads, at most $(EQUIVALENCE_BUDGET) s"
	@cd $$(realpath $(3)) && start=$$(date +%s); \
	  $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; \
	  echo $$? > status; \
	  grep -h 'Verdict' run.log | cut -c1-240 || tail -5 run.log; \
	  echo "equivalence: exit $$(cat status) after $$(( $$(date +%s) - start )) s"; \
	  python3 -c 'import json, sys; r = json.load(open("report.json")); c = r["comparison"]; \
	    print("equivalence: %s compare points of %s compared, %s differences, %s MB peak" % (c["compare_points_compared"], \
	    c["compare_points_comparable"], c["differences_found"], r["resources"]["peak_rss_mb"]))' || true
endef

# Judge a run: exit 0 alone passes
define equivalence_passed
	@if [ "$$(cat $(1)/status)" != 0 ]; then echo "$(2): FAIL (exit $$(cat $(1)/status))"; exit 1; fi
	@echo "$(2): PASS"
endef

# Judge a run that must find a difference: exit 1 with a difference listed
define equivalence_failed
	@if [ "$$(cat $(1)/status)" != 1 ]; then echo "$(2): FAIL, exit $$(cat $(1)/status) where a difference was expected"; exit 1; fi
	@python3 -c 'import json, sys; c = json.load(open("$(1)/report.json"))["comparison"]; \
	  first = c["differences"][0] if c["differences"] else {}; \
	  print("$(2): %d differences, first at %s in frame %s" % (c["differences_found"], first.get("golden"), first.get("frames"))); \
	  sys.exit(0 if c["differences_found"] > 0 else 1)' || { echo "$(2): FAIL, no difference listed"; exit 1; }
	@echo "$(2): PASS, the check failed as expected"
endef

.PHONY: equivalence equivalence-final equivalence-final-fault

# Placed netlist, as CI runs it
EQUIVALENCE_DIR = $(FLOW)/equivalence

equivalence: $(FLOW)/4_3_place.v
	@echo "equivalence: placed netlist against the RTL"
	$(call run_equivalence,$(FLOW)/4_3_place.v,$(FLOW)/synth/stages,$(EQUIVALENCE_DIR),6)
	$(call equivalence_passed,$(EQUIVALENCE_DIR),equivalence)

# Final netlist, after the clock trees, repair, routed ECO and fill
EQUIVALENCE_FINAL_DIR = $(FLOW)/equivalence_final

equivalence-final: $(FLOW)/7_final.v
	@echo "equivalence-final: final netlist against the RTL"
	$(call run_equivalence,$(FLOW)/7_final.v,$(FLOW)/synth/stages,$(EQUIVALENCE_FINAL_DIR),9_final)
	$(call equivalence_passed,$(EQUIVALENCE_FINAL_DIR),equivalence-final)

# The final-netlist check must fail on a copy of the netlist in which the
# output buffer of axis_tvalid is an inverter. A gate deep in the logic
# can leave the checker without an answer, which is no proof of a fault.
EQUIVALENCE_FAULT_DIR = $(FLOW)/equivalence_final_fault

equivalence-final-fault: $(FLOW)/7_final.v
	@mkdir -p $(EQUIVALENCE_FAULT_DIR)
	@perl -0pe '$$done = s/sg13g2_buf_\d+ (\S+) \(\.A\((\S+)\),(\s*)\.X\(axis_tvalid\)\)/sg13g2_inv_1 $$1 (.A($$2),$$3.Y(axis_tvalid))/; print STDERR "equivalence-final-fault: the output buffer of axis_tvalid is an inverter\n" if $$done; END { $$? = 1 unless $$done }' \
	  $(FLOW)/7_final.v > $(EQUIVALENCE_FAULT_DIR)/7_final_fault.v || { echo "equivalence-final-fault: no output buffer on axis_tvalid in $(FLOW)/7_final.v"; exit 1; }
	$(call run_equivalence,$(EQUIVALENCE_FAULT_DIR)/7_final_fault.v,$(FLOW)/synth/stages,$(EQUIVALENCE_FAULT_DIR)/run,9_final_fault)
	$(call equivalence_failed,$(EQUIVALENCE_FAULT_DIR)/run,equivalence-final-fault)

# Mutants that the testbench cannot kill, each planted by its patch in
# tests/mutants on a copy of the RTL: $(call mutant_rtl,NUMBER,PATCH)
MUTANT_DIR = $(FLOW)/mutants

define mutant_rtl
	@rm -rf $(MUTANT_DIR)/$(1) && mkdir -p $(MUTANT_DIR)/$(1)/src $(LOGS)
	@cp --parents $(RTL_FILES) $(MUTANT_DIR)/$(1)/src/
	@patch --quiet --forward -d $(MUTANT_DIR)/$(1)/src -p1 < $(2) || { echo "mutant $(1): $(2) does not apply"; exit 1; }
	@echo "mutant $(1): $$(head -1 $(2))"
endef

.PHONY: equivalence-mutant28

# Mutant 28 inverts the clock into the gate of C1 queue entry 14. The
# entry then loads at the falling edge, which no zero-delay bench sees, so
# its synthesized netlist must fail the equivalence check against the
# clean RTL, with a difference in that entry or behind it.
MUTANT28_PATCH = tests/mutants/28_queue_entry_clock_inverted.patch

equivalence-mutant28: $(MUTANT28_PATCH) $(FLOW)/synth/$(DESIGN).v
	$(call mutant_rtl,28,$(MUTANT28_PATCH))
	$(call mutant_synthesis,28)
	$(call run_equivalence,$(MUTANT_DIR)/28/synth/$(DESIGN).v,$(MUTANT_DIR)/28/synth/stages,$(MUTANT_DIR)/28/equivalence,9_mutant28)
	@echo "mutant 28: the clean synthesized netlist under the same job"
	$(call run_equivalence,$(FLOW)/synth/$(DESIGN).v,$(FLOW)/synth/stages,$(MUTANT_DIR)/28/clean,9_mutant28_clean)
	$(call equivalence_passed,$(MUTANT_DIR)/28/clean,equivalence-mutant28 clean netlist)
	@python3 -c 'import json, sys; r = json.load(open("$(MUTANT_DIR)/28/equivalence/report.json")); \
	  codes = [reason["code"] for reason in r["reasons"]]; \
	  print("equivalence-mutant28: mutant netlist %s (exit %s), %s" % (r["verdict"], r["exit_code"], ", ".join(codes) or "no reason given")); \
	  sys.exit(0 if r["exit_code"] == 1 or (r["exit_code"] == 2 and "no-proof" in codes) else 1)' \
	  || { echo "equivalence-mutant28: FAIL, the mutant netlist was not rejected for want of a relation or for a difference"; exit 1; }
	@echo "equivalence-mutant28: PASS, the flow's check rejects the mutant netlist and passes the clean one"

# Module of the planted RTL against the same module of the clean RTL:
# $(call run_module_equivalence,NUMBER,MODULE,FOLDER,CLOCKS,RESETS). The
# checker reads no word-level candidate, so the planted module is
# synthesized alone by flags.
define run_module_equivalence
	@rm -rf $(3) && mkdir -p $(3)/in

	@echo "mutant $(1): reference of $(2) from the clean RTL"
	@$(SYNTHESIS_TOOL) ref --top $(2) --lib $(SLOW_LIB) --lib $(MACRO_SLOW_LIB) --findings $(3)/in/findings.txt \
	  -o $(3)/in/ref.v $(RTL_FILES) > $(LOGS)/9_mutant$(1)_$(2)_ref.log 2>&1 || { tail -20 $(LOGS)/9_mutant$(1)_$(2)_ref.log; exit 1; }

	@echo "mutant $(1): synthesis of $(2) from the planted RTL"
	@cd $(MUTANT_DIR)/$(1)/src && $(SYNTHESIS_TOOL) --top $(2) --lib $(SLOW_LIB) --lib $(MACRO_SLOW_LIB) \
	  --lef $(VIEWS)/lef/sg13g2_tech.lef --threads $(THREADS) --same-polarity --stages $(CURDIR)/$(3)/in/stages \
	  -o $(CURDIR)/$(3)/in/net.v $(RTL_FILES) > $(CURDIR)/$(LOGS)/9_mutant$(1)_$(2)_synth.log 2>&1 \
	  || { tail -20 $(CURDIR)/$(LOGS)/9_mutant$(1)_$(2)_synth.log; exit 1; }

	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(3)/in/findings.txt; then echo dont_care; else echo free; fi > $(3)/golden_x
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: ['$(SLOW_LIB)', '$(MACRO_SLOW_LIB)']"; \
	  echo "mode: replace"; \
	  echo "reset: $(5)"; \
	  echo "reset_cycles: 2"; \
	  echo "golden_x: $$(cat $(3)/golden_x)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: $(4)"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(3)/job.yaml

	@echo "equivalence: $(EQUIVALENCE_TOOL) in $(3), $(THREADS) threads, at most $(EQUIVALENCE_BUDGET) s"
	@cd $$(realpath $(3)) && start=$$(date +%s); \
	  $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; \
	  echo $$? > status; \
	  grep -h 'Verdict' run.log | cut -c1-240 || tail -5 run.log; \
	  echo "equivalence: exit $$(cat status) after $$(( $$(date +%s) - start )) s"
endef

# Synthesis of the whole planted RTL with synth.tcl: $(call mutant_synthesis,NUMBER)
define mutant_synthesis
	@mkdir -p $(MUTANT_DIR)/$(1)/synth $(MUTANT_DIR)/$(1)/reports
	@echo "mutant $(1): synthesis of the planted RTL"
	@SYNTH_OUT=$(MUTANT_DIR)/$(1)/synth SYNTH_REPORTS=$(MUTANT_DIR)/$(1)/reports THREADS=$(THREADS) C2_LANES=$(C2_LANES) \
	SYNTH_SDC=$(FUNC_SDC) SYNTH_FILES="$(addprefix $(MUTANT_DIR)/$(1)/src/,$(RTL_FILES))" \
	$(SYNTHESIS_TOOL) tools/synth.tcl > $(LOGS)/9_mutant$(1)_synth.log 2>&1 || { tail -30 $(LOGS)/9_mutant$(1)_synth.log; exit 1; }
	@grep -E '^(synthesis:|cells|registers)' $(LOGS)/9_mutant$(1)_synth.log
endef

.PHONY: equivalence-mutant3

# Mutant 3 holds bit 1 of the half 0 write row at 1 in the streamer's read
# conflict. With its inputs free, dsb_buffer differs, so the whole design
# is compared as well, from the project's resets. Only a proof of the
# whole design passes.
MUTANT3_PATCH = tests/mutants/3_st_read_conflict_row_bit.patch

equivalence-mutant3: $(MUTANT3_PATCH)
	$(call mutant_rtl,3,$(MUTANT3_PATCH))
	$(call run_module_equivalence,3,dsb_buffer,$(MUTANT_DIR)/3/buffer,[clk],{rst_n: 0})
	$(call mutant_synthesis,3)
	$(call run_equivalence,$(MUTANT_DIR)/3/synth/$(DESIGN).v,$(MUTANT_DIR)/3/synth/stages,$(MUTANT_DIR)/3/design,9_mutant3)
	@echo "equivalence-mutant3: dsb_buffer exit $$(cat $(MUTANT_DIR)/3/buffer/status), whole design exit $$(cat $(MUTANT_DIR)/3/design/status)"
	$(call equivalence_passed,$(MUTANT_DIR)/3/design,equivalence-mutant3)

# Fail at once when a tool of the flow is missing
.PHONY: tools-check
tools-check:
	@for tool in $(firstword $(SYNTHESIS_TOOL)) $(firstword $(LAYOUT_TOOL)) $(SIMULATOR_TOOL) $(EQUIVALENCE_TOOL); do \
	  command -v $$tool >/dev/null || { echo "tools: $$tool is not installed"; exit 1; }; \
	done
	@echo "tools: synthesis, layout, simulation and equivalence tools found"
