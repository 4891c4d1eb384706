# Timed replays of the test program on the routed netlist

TIMED_NAMES = scan mbist ring sram
TIMED_CORNERS = slow fast
TIMED_RUN_DIR = build/program/timed
TIMED_REPLAYS = $(foreach corner,$(TIMED_CORNERS),$(addsuffix -$(corner),$(TIMED_NAMES)))
TIMED_FAULT_DELAY ?= 45
TIMED_STIL_scan = $(PROGRAM_DIR)/$(DESIGN)_scan.stil
TIMED_STIL_mbist = $(PROGRAM_DIR)/$(DESIGN)_mbist.stil
TIMED_STIL_ring = $(PROGRAM_DIR)/$(DESIGN)_ring.stil
TIMED_STIL_sram = $(SRAM_STIL)

# Each corner's SDF has one set of values, written to both of its fields
TIMED_MTM_slow = max
TIMED_MTM_fast = min

# Cell and SRAM models with their specify blocks. FUNCTIONAL stays
# undefined, because it removes the SRAM model's paths and checks.
# Negative hold limits act through the models' delayed inputs, and a
# violation drives the register's output to X, as the notifiers ask.
TIMED_MODELS = +neg_tchk -tchk_xgen \
  $(NETLIST_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(NETLIST_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  -v $(NETLIST_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(NETLIST_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# One timed replay: $(call timed_replay,RUN,STIL,NETLIST,SDF,CORNER). The
# simulator writes every timing-check violation to RUN.checks.
define timed_replay
	@mkdir -p $(TIMED_RUN_DIR)/$(1) && rm -f $(TIMED_RUN_DIR)/$(1).status $(TIMED_RUN_DIR)/$(1).log $(TIMED_RUN_DIR)/$(1).checks
	@python3 tests/program/stil_vectors.py $(2) $(3) $(TIMED_RUN_DIR)/$(1)
	@echo "$(1): timed replay of $(2) on $(3) with $(4), seed $(NETLIST_SIM_SEED)"
	@start=$$(date +%s); \
	{ $(NETLIST_SIM_TOOL) sim $(TIMED_MODELS) $(3) -I$(TIMED_RUN_DIR)/$(1) tests/program/stil_replay_tb.sv \
	    +events=$(TIMED_RUN_DIR)/$(1)/events.hex --top stil_replay_tb --seed $(NETLIST_SIM_SEED) \
	    -sdf $(TIMED_MTM_$(5)):stil_replay_tb.dut=$(4) -tchk_report $(TIMED_RUN_DIR)/$(1).checks \
	    --threads $(NETLIST_SIM_THREADS) --build-threads $(NETLIST_SIM_THREADS); \
	  echo $$? > $(TIMED_RUN_DIR)/$(1).status; } 2>&1 \
	  | grep -v 'has no time unit' | tee $(TIMED_RUN_DIR)/$(1).log; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee -a $(TIMED_RUN_DIR)/$(1).log
	@$(call timed_verdict,$(1))
endef

# Judge one run and write its summary line to RUN.result. The SDF must
# have matched every cell with no parse error, and every timing-check
# violation fails the run, except those in the first TIMED_SETTLE_PS of
# the run. Every program opens with a 50 ns vector that drives all inputs
# at 0 ns and holds every clock low, so no tester edge falls in that
# window. Its violations are the netlist settling from the unknown state,
# such as a tie-high reset pin rising from X a few tens of picoseconds
# before the inverted tck at the clock pin of the same register, and are
# listed apart.
TIMED_SETTLE_PS ?= 20000

define timed_verdict
	run=$(TIMED_RUN_DIR)/$(1); \
	annotation=$$(grep -m1 '^\[sdf\]' $$run.log); \
	strobes=$$(sed -n 's/.*stil-replay: [0-9]* drives, \([0-9]*\) strobes, \([0-9]*\) misses$$/\1 \2/p' $$run.log); \
	checks=$$(echo "$$annotation" | sed -n 's/.*TIMINGCHECK [0-9]* (\([0-9]*\) applied).*/\1/p'); \
	verdict=PASS; \
	if [ "$$(cat $$run.status)" != 0 ] || ! grep -q '^stil-replay: PASS$$' $$run.log; then verdict=FAIL; fi; \
	if [ -z "$$annotation" ] || [ -z "$$checks" ] || [ -z "$$strobes" ] \
	    || ! head -1 $$run.checks 2>/dev/null | grep -q '^t.instance.cell.check.'; then \
	  echo "$(1): the annotation, the replay's count or the check report is missing"; verdict=FAIL; fi; \
	if ! echo "$$annotation" | grep -q '(0 not found, 0 CELLTYPE mismatch).*0 unresolved.*parse errors 0'; then \
	  echo "$(1): the SDF did not annotate every cell"; verdict=FAIL; fi; \
	counts=$$(awk -F '\t' -v settle=$(TIMED_SETTLE_PS) 'NR > 1 && $$1 !~ /^[0-9]+$$/ { bad++ } \
	  NR > 1 && $$1 ~ /^[0-9]+$$/ && $$1 < settle { early++; next } NR > 1 { all++; kind[$$4]++ } \
	  END { list = ""; for (name in kind) list = list (list == "" ? "" : ",") substr(name, 2) "=" kind[name]; \
	  printf "%d %s %d %d", all, list == "" ? "none" : list, early, bad }' $$run.checks 2>/dev/null); \
	set -- $$counts; \
	if [ "$${1:-1}" != 0 ] || [ "$${4:-1}" != 0 ]; then verdict=FAIL; fi; \
	echo "$(1): $$verdict, $${strobes%% *} strobes, $${strobes##* } misses, $$checks timing checks," \
	  "$${1:-?} violations ($${2:-?}), $${3:-?} while settling in the first $(TIMED_SETTLE_PS) ps" | tee $$run.result
endef

timed_passed = grep -q ': PASS,' $(TIMED_RUN_DIR)/$(1).result
timed_caught = grep -q ': FAIL,' $(TIMED_RUN_DIR)/$(1).result && grep -q '^stil-replay: FAIL with' $(TIMED_RUN_DIR)/$(1).log

.PHONY: timed-replays timed-replay-fault $(addprefix timed-replay-,$(TIMED_REPLAYS))

# The SDF belongs to the routed netlist, whatever NETLIST says elsewhere
timed-replays timed-replay-fault $(addprefix timed-replay-,$(TIMED_REPLAYS)): NETLIST = $(FLOW)/7_final.v

# Every file at both corners, and fail at the end if any run failed
timed-replays: $(TIMED_STIL_scan) $(TIMED_STIL_mbist) $(TIMED_STIL_ring) $(TIMED_STIL_sram)
	@status=0; for run in $(TIMED_REPLAYS); do \
	  $(MAKE) $(MAKE_HOLD) --no-print-directory timed-replay-$$run TIMED_WRITTEN=1 || status=1; \
	done; \
	for run in $(TIMED_REPLAYS); do cat $(TIMED_RUN_DIR)/$$run.result 2>/dev/null || echo "$$run: FAIL, no result"; done; \
	exit $$status

# The STIL files are written once for all runs when called from above
$(addprefix timed-replay-,$(TIMED_REPLAYS)): timed-replay-%: $(if $(TIMED_WRITTEN),,$(TIMED_STIL_scan) $(TIMED_STIL_mbist) \
    $(TIMED_STIL_ring) $(TIMED_STIL_sram)) $(FLOW)/7_final_slow.sdf $(FLOW)/7_final_fast.sdf
	$(call timed_replay,$*,$(TIMED_STIL_$(firstword $(subst -, ,$*))),$(NETLIST),$(FLOW)/7_final_$(lastword $(subst -, ,$*)).sdf,$(lastword $(subst -, ,$*)))
	@$(call timed_passed,$*)

# A chain element whose clock to output is longer than the shift period
# must fail the scan file's replay
timed-replay-fault: $(TIMED_STIL_scan) $(FLOW)/7_final_slow.sdf
	@mkdir -p $(TIMED_RUN_DIR)
	@python3 tests/program/plant_fault.py link $(FLOW)/7_final_slow.sdf $(SCAN_CHAINS) $(TIMED_RUN_DIR)/fault_link.sdf \
	  --chain $(PROGRAM_FAULT_CHAIN) --stage $(PROGRAM_FAULT_STAGE) --delay $(TIMED_FAULT_DELAY)
	$(call timed_replay,fault-link,$<,$(NETLIST),$(TIMED_RUN_DIR)/fault_link.sdf,slow)
	@$(call timed_caught,fault-link) || { echo "timed-replay-fault: the replay did not fail"; exit 1; }
	@echo "timed-replay-fault: caught"
