# Unit testbenches in the simulator

UNIT_DIR = build/unit/$(UNIT_PERIOD_NS)
# clk period of the benches that run clk (MBIST, ring node, TAP): 7.142 ns,
# the 140 MHz grade; UNIT_PERIOD_NS=8.695 runs the 115 MHz grade
UNIT_PERIOD_NS ?= 7.142
UNIT_BENCHES = $(patsubst tests/unit/%_tb.sv,%,$(sort $(wildcard tests/unit/*_tb.sv)))

.PHONY: unit $(addprefix unit-,$(UNIT_BENCHES))

# Every unit bench, one after the other
unit: $(addprefix unit-,$(UNIT_BENCHES))

# One unit bench with the kit's models and every RTL file: make unit-NAME
$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	@mkdir -p $(UNIT_DIR)
	@{ echo -DFUNCTIONAL; \
	  echo $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v; \
	  echo $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v; \
	  echo -v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
	  echo -v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
	  for file in $(SIM_RTL) tests/unit/$*_tb.sv; do echo $$file; done; } > $(UNIT_DIR)/$*.f
	@echo "unit: $*"
	@$(SIM_TOOL) sim -f $(UNIT_DIR)/$*.f --top $*_tb --seed $(SIM_SEED) --threads 2 --build-threads 2 \
	  +period_ns=$(UNIT_PERIOD_NS) \
	  > $(UNIT_DIR)/$*.log 2>&1; status=$$?; \
	  grep -E '(passed|failed)' $(UNIT_DIR)/$*.log | grep -v 'has no time unit' | tail -1; \
	  if [ $$status -ne 0 ]; then grep -m5 -E 'FAIL|MISS|ERROR' $(UNIT_DIR)/$*.log; echo "unit: $* FAIL"; exit 1; fi
