# Test program in STIL and its replay in the simulator

PROGRAM_DIR = build/handoff/program
PROGRAM_RUN_DIR = build/program
PROGRAM_NAMES = scan mbist ring
PROGRAM_FILES = $(patsubst %,$(PROGRAM_DIR)/$(DESIGN)_%.stil,$(PROGRAM_NAMES))
PROGRAM_SOURCES = tests/program/stil.py tests/program/make_program.py tests/program/stil_vectors.py
PROGRAM_FAULT_CHAIN ?= 3
PROGRAM_FAULT_STAGE ?= 600
PROGRAM_ARGS ?=

# One replay: $(call program_replay,NAME,STIL,NETLIST). The run's status
# and log are kept; the caller decides what result it wants.
define program_replay
	@mkdir -p $(PROGRAM_RUN_DIR)/$(1) && rm -f $(PROGRAM_RUN_DIR)/$(1).status $(PROGRAM_RUN_DIR)/$(1).log
	@python3 tests/program/stil_vectors.py $(2) $(3) $(PROGRAM_RUN_DIR)/$(1)
	@echo "$(1): replay of $(2) on $(3), seed $(NETLIST_SIM_SEED)"
	@start=$$(date +%s); \
	{ $(NETLIST_SIM_TOOL) sim $(NETLIST_SIM_MODELS) $(3) -I$(PROGRAM_RUN_DIR)/$(1) tests/program/stil_replay_tb.sv \
	    +events=$(PROGRAM_RUN_DIR)/$(1)/events.hex --top stil_replay_tb --seed $(NETLIST_SIM_SEED) \
	    --threads $(NETLIST_SIM_THREADS) --build-threads $(NETLIST_SIM_THREADS); \
	  echo $$? > $(PROGRAM_RUN_DIR)/$(1).status; } 2>&1 \
	  | grep -v 'has no time unit' | tee $(PROGRAM_RUN_DIR)/$(1).log; \
	echo "$(1): $$(( $$(date +%s) - start )) s"
endef

# A replay passes on exit 0 with the bench's PASS line, and a planted fault
# is caught only when the bench ran to its end and reported misses
program_passed = test "$$(cat $(PROGRAM_RUN_DIR)/$(1).status)" = 0 && grep -q '^stil-replay: PASS$$' $(PROGRAM_RUN_DIR)/$(1).log
program_caught = test "$$(cat $(PROGRAM_RUN_DIR)/$(1).status)" != 0 && grep -q '^stil-replay: FAIL with' $(PROGRAM_RUN_DIR)/$(1).log

.PHONY: test-program program-replay program-faults $(addprefix program-replay-,$(PROGRAM_NAMES)) \
  $(addprefix program-fault-,chain macro strobe)

# Write the files from the netlist's ports and the chain definition
# They are written again on every call, because NETLIST and SCAN_CHAINS
# can name other files from one call to the next.
test-program: $(PROGRAM_FILES)

$(PROGRAM_DIR)/$(DESIGN)_%.stil: $(NETLIST) $(SCAN_CHAINS) $(PROGRAM_SOURCES) FORCE
	@mkdir -p $(PROGRAM_DIR)
	@python3 tests/program/make_program.py $* --netlist $(NETLIST) --chains $(SCAN_CHAINS) $(PROGRAM_ARGS) -o $@

# Replay every file, and fail at the end if any replay failed
program-replay: test-program
	@status=0; for name in $(PROGRAM_NAMES); do \
	  $(MAKE) $(MAKE_HOLD) --no-print-directory program-replay-$$name || status=1; \
	done; \
	for name in $(PROGRAM_NAMES); do \
	  if $(call program_passed,$$name); then echo "program-replay: $$name PASS"; else echo "program-replay: $$name FAIL"; fi; \
	done; \
	exit $$status

$(addprefix program-replay-,$(PROGRAM_NAMES)): program-replay-%: $(PROGRAM_DIR)/$(DESIGN)_%.stil
	$(call program_replay,$*,$<,$(NETLIST))
	@$(call program_passed,$*)

# Planted faults, each of which must fail its replay
program-faults: test-program
	@status=0; for fault in chain macro strobe; do \
	  $(MAKE) $(MAKE_HOLD) --no-print-directory program-fault-$$fault || status=1; \
	done; \
	for fault in chain macro strobe; do \
	  if $(call program_caught,fault-$$fault); then echo "program-faults: $$fault caught"; else echo "program-faults: $$fault MISSED"; fi; \
	done; \
	exit $$status

program-fault-chain: $(PROGRAM_DIR)/$(DESIGN)_scan.stil
	@mkdir -p $(PROGRAM_RUN_DIR)
	@python3 tests/program/plant_fault.py chain $(NETLIST) $(SCAN_CHAINS) $(PROGRAM_RUN_DIR)/fault_chain.v \
	  --chain $(PROGRAM_FAULT_CHAIN) --stage $(PROGRAM_FAULT_STAGE)
	$(call program_replay,fault-chain,$<,$(PROGRAM_RUN_DIR)/fault_chain.v)
	@$(call program_caught,fault-chain)

program-fault-macro: $(PROGRAM_DIR)/$(DESIGN)_mbist.stil
	@mkdir -p $(PROGRAM_RUN_DIR)
	@python3 tests/program/plant_fault.py macro $(NETLIST) $(PROGRAM_RUN_DIR)/fault_macro.v --macro $(MBIST_FAULT_MACRO)
	$(call program_replay,fault-macro,$<,$(PROGRAM_RUN_DIR)/fault_macro.v)
	@$(call program_caught,fault-macro)

program-fault-strobe: $(PROGRAM_DIR)/$(DESIGN)_ring.stil
	@mkdir -p $(PROGRAM_RUN_DIR)
	@python3 tests/program/plant_fault.py strobe $< $(PROGRAM_RUN_DIR)/fault_ring.stil
	$(call program_replay,fault-strobe,$(PROGRAM_RUN_DIR)/fault_ring.stil,$(NETLIST))
	@$(call program_caught,fault-strobe)
