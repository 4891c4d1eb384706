# SRAM functional-pin patterns and their replay in the simulator

SRAM_DIR = build/sram
SRAM_STIL = $(PROGRAM_DIR)/$(DESIGN)_sram.stil
SRAM_SOURCES = tests/sram/sram_netlist.py tests/sram/sram_patterns.py tests/sram/sram_stil.py \
  tests/program/stil.py tests/program/make_program.py
SRAM_LIBERTY ?= $(SLOW_LIB)

# Levels in capture: both resets off, the TAP holding SCAN
SRAM_CAPTURE = --hold 'u_tap.test_mode_q*=1' --input rst_n=1 --input ring_rst_n=1 --input trst_n=1 \
  --input axis_tready=1

# Planted faults: pin=level, all on one macro
SRAM_FAULT_MACRO ?= u_buffer.g_macro[11].u_sram.u_macro
SRAM_FAULTS ?= A_DIN[37]=1 A_BM[20]=0 A_ADDR[6]=1 A_MEN=0
SRAM_FAULT_COUNT = $(words $(SRAM_FAULTS))

.PHONY: sram-patterns sram-replay sram-faults

# Patterns from the netlist and chain definition, written again on every
# call because NETLIST and SCAN_CHAINS can change between calls
sram-patterns: $(SRAM_STIL)

$(SRAM_STIL): $(NETLIST) $(SCAN_CHAINS) $(SRAM_SOURCES) FORCE
	@mkdir -p $(SRAM_DIR) $(PROGRAM_DIR)
	@echo "sram-patterns: $(NETLIST) with $(SCAN_CHAINS)"
	@python3 tests/sram/sram_patterns.py --netlist $(NETLIST) --chains $(SCAN_CHAINS) --liberty $(SRAM_LIBERTY) \
	  $(SRAM_CAPTURE) --patterns $(SRAM_DIR)/patterns.json --coverage $(SRAM_DIR)/pin_faults.txt \
	  --cones $(SRAM_DIR)/cones.txt
	@python3 tests/sram/sram_stil.py --patterns $(SRAM_DIR)/patterns.json --netlist $(NETLIST) \
	  --output $@ --strobes $(SRAM_DIR)/strobes.json

# Replay of the STIL file, which must pass with no miss
sram-replay: $(SRAM_STIL)
	$(call program_replay,sram,$(SRAM_STIL),$(NETLIST))
	@$(call program_passed,sram)
	@python3 tests/sram/sram_misses.py $(PROGRAM_RUN_DIR)/sram.log $(SRAM_DIR)/strobes.json

# Each planted fault must fail the replay, with every miss in its macro.
# The patterns are written once for all of them.
sram-faults: $(SRAM_STIL)
	@status=0; for index in $$(seq $(SRAM_FAULT_COUNT)); do \
	  $(MAKE) $(MAKE_HOLD) --no-print-directory sram-fault-$$index SRAM_WRITTEN=1 || status=1; \
	done; \
	for index in $$(seq $(SRAM_FAULT_COUNT)); do \
	  if grep -q 'caught and named' $(SRAM_DIR)/fault_$$index.result 2>/dev/null; then result=caught; else result=MISSED; fi; \
	  echo "sram-faults: $$(head -1 $(SRAM_DIR)/fault_$$index.result 2>/dev/null) $$result"; \
	done; \
	exit $$status

sram-fault-%: $(if $(SRAM_WRITTEN),,$(SRAM_STIL))
	@rm -f $(SRAM_DIR)/fault_$*.result
	@fault='$(word $*,$(SRAM_FAULTS))'; \
	  echo "$(SRAM_FAULT_MACRO) $${fault%=*} stuck at $${fault#*=}" > $(SRAM_DIR)/fault_$*.name; \
	  python3 tests/sram/plant_sram_fault.py $(NETLIST) $(SRAM_DIR)/fault_$*.v --macro '$(SRAM_FAULT_MACRO)' \
	    --pin "$${fault%=*}" --stuck "$${fault#*=}"
	$(call program_replay,sram-fault-$*,$(SRAM_STIL),$(SRAM_DIR)/fault_$*.v)
	@cp $(SRAM_DIR)/fault_$*.name $(SRAM_DIR)/fault_$*.result
	@$(call program_caught,sram-fault-$*) || { echo "sram-fault-$*: the replay did not fail"; exit 1; }
	@python3 tests/sram/sram_misses.py $(PROGRAM_RUN_DIR)/sram-fault-$*.log $(SRAM_DIR)/strobes.json \
	  --expect-macro '$(SRAM_FAULT_MACRO)' > $(SRAM_DIR)/fault_$*.check; \
	  status=$$?; cat $(SRAM_DIR)/fault_$*.check | tee -a $(SRAM_DIR)/fault_$*.result; exit $$status
