# The testbench's SRAM model in lockstep with the kit's, in the simulator

SRAM_LOCKSTEP_DIR = build/sram_lockstep
SRAM_LOCKSTEP_SEED ?= 1
SRAM_LOCKSTEP_CYCLES ?= 4000
SRAM_LOCKSTEP_BENCH = tests/sram/dsb_sram_lockstep_tb.sv
SRAM_LOCKSTEP_COPY = tests/sram/lockstep_model.py
SRAM_LOCKSTEP_OWN = tb/dsb_sram_model.sv

# The kit's functional model, read where the kit keeps it
SRAM_LOCKSTEP_KIT = $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v

# Differences planted in copies of the own model, each of which the
# comparison must find
SRAM_LOCKSTEP_FAULTS = write_through_old bist_mask read_disabled bist_clock

.PHONY: sram-lockstep sram-lockstep-fault $(addprefix sram-lockstep-fault-,$(SRAM_LOCKSTEP_FAULTS))

# One run: $(call sram_lockstep,RUN,FAULT,SHOW). The model's copy is
# renamed, since both models are named RM_IHPSG13_1P_512x64_c2_bm_bist.
# The run's exit status is left in RUN.status and its output in RUN.log,
# which is also shown as the run goes when SHOW is set.
define sram_lockstep
	@mkdir -p $(SRAM_LOCKSTEP_DIR) && rm -f $(SRAM_LOCKSTEP_DIR)/$(1).status $(SRAM_LOCKSTEP_DIR)/$(1).log
	@python3 $(SRAM_LOCKSTEP_COPY) $(SRAM_LOCKSTEP_OWN) $(SRAM_LOCKSTEP_DIR)/$(1)_model.sv --fault $(2)
	@{ echo -DFUNCTIONAL; \
	  for file in $(SRAM_LOCKSTEP_KIT) $(SRAM_LOCKSTEP_DIR)/$(1)_model.sv $(SRAM_LOCKSTEP_BENCH); do echo $$file; done; } \
	  > $(SRAM_LOCKSTEP_DIR)/$(1).f
	@echo "$(1): seed $(SRAM_LOCKSTEP_SEED), $(SRAM_LOCKSTEP_CYCLES) random cycles"
	@{ $(SIM_TOOL) sim -f $(SRAM_LOCKSTEP_DIR)/$(1).f --top dsb_sram_lockstep_tb --seed $(SRAM_LOCKSTEP_SEED) \
	    --threads 1 --build-threads 2 +seed=$(SRAM_LOCKSTEP_SEED) +cycles=$(SRAM_LOCKSTEP_CYCLES); \
	  echo $$? > $(SRAM_LOCKSTEP_DIR)/$(1).status; } 2>&1 | grep -v 'has no time unit' $(if $(3),| tee,>) $(SRAM_LOCKSTEP_DIR)/$(1).log
endef

# The own model as sign-off takes it, which must match the kit's in every
# comparison
sram-lockstep: $(SRAM_LOCKSTEP_BENCH) $(SRAM_LOCKSTEP_COPY) $(SRAM_LOCKSTEP_OWN)
	$(call sram_lockstep,sram-lockstep,none,show)
	@test "$$(cat $(SRAM_LOCKSTEP_DIR)/sram-lockstep.status)" = 0 \
	  && grep -q '^sram-lockstep: PASS, ' $(SRAM_LOCKSTEP_DIR)/sram-lockstep.log \
	  && ! grep -q 'declared twice' $(SRAM_LOCKSTEP_DIR)/sram-lockstep.log \
	  || { grep -m5 -iE 'error|fatal' $(SRAM_LOCKSTEP_DIR)/sram-lockstep.log; echo "sram-lockstep: FAIL, see $(SRAM_LOCKSTEP_DIR)/sram-lockstep.log"; exit 1; }

# Each planted difference must fail the comparison, with the run at its
# end and mismatches counted, not for any other reason
sram-lockstep-fault: $(addprefix sram-lockstep-fault-,$(SRAM_LOCKSTEP_FAULTS))
	@echo "sram-lockstep-fault: PASS, $(words $(SRAM_LOCKSTEP_FAULTS)) planted differences found"

$(addprefix sram-lockstep-fault-,$(SRAM_LOCKSTEP_FAULTS)): sram-lockstep-fault-%: $(SRAM_LOCKSTEP_BENCH) $(SRAM_LOCKSTEP_COPY) $(SRAM_LOCKSTEP_OWN)
	$(call sram_lockstep,fault-$*,$*)
	@log=$(SRAM_LOCKSTEP_DIR)/fault-$*.log; \
	  grep -m1 '^sram-lockstep: MISMATCH' $$log; \
	  result=$$(grep '^sram-lockstep: \(PASS\|FAIL\), [0-9]* cycles compared' $$log); \
	  echo "$$result"; \
	  if [ "$$(cat $(SRAM_LOCKSTEP_DIR)/fault-$*.status)" = 0 ]; then echo "sram-lockstep-fault-$*: FAIL, the comparison passed"; exit 1; fi; \
	  if ! echo "$$result" | grep -qE '^sram-lockstep: FAIL, [0-9]+ cycles compared, [0-9]+ comparisons, [1-9][0-9]* mismatches'; then \
	    grep -m5 -iE 'error|fatal' $$log; echo "sram-lockstep-fault-$*: FAIL, the run did not end on mismatches"; exit 1; fi; \
	  echo "sram-lockstep-fault-$*: caught, the comparison failed as expected"
