# Top-level testbench in the simulator

SIM_TOOL = poppy
SIM_DIR = build/sim
SIM_SEED ?= 1
SIM_PERIOD_NS ?= 7.142
SIM_THREADS ?= 2
SIM_RUNS = workload decode backpressure headers ring tap mbist_midstream resets scan cutoffs reset_sweep mbist_faults

SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_RTL = $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_BENCH = tb/dsb_tb_pkg.sv $(filter-out tb/dsb_tb_pkg.sv,$(sort $(wildcard tb/*.sv)))

.PHONY: sim $(addprefix sim-,$(SIM_RUNS))

# Every run, one after the other
sim: $(addprefix sim-,$(SIM_RUNS))

# The file list, with the kit's cell models. The SRAM model is the
# testbench's own, which sign-off also takes and which can plant faults.
$(SIM_DIR)/bench.f: $(SIM_RTL) $(SIM_BENCH) tools/sim.mk
	@mkdir -p $(SIM_DIR)
	@{ echo -DFUNCTIONAL; \
	  echo -v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
	  echo -v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
	  for file in $(SIM_RTL) $(SIM_BENCH); do echo $$file; done; } > $@

# A run's plusargs as the sign-off bench gives them in design.json
sim_plusargs = $(shell python3 -c 'import json, sys; print(next(entry for entry in json.load(open("design.json"))["bench"]["plusargs"] if entry.split()[0] == "+test=" + sys.argv[1]))' $(1))

# One run from a random start state of the design: make sim-NAME
$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_DIR)/bench.f
	@echo "simulation: run $*, seed $(SIM_SEED)"
	@{ $(SIM_TOOL) sim -f $< --top yardarm_dsb_tb --seed $(SIM_SEED) \
	    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
	    --two-state=random:$(SIM_SEED) --two-state-module yardarm_dsb \
	    $(call sim_plusargs,$*) +period_ns=$(SIM_PERIOD_NS); echo $$? > $(SIM_DIR)/$*.status; } 2>&1 \
	  | grep -v 'has no time unit' | tee $(SIM_DIR)/$*.log
	@test "$$(cat $(SIM_DIR)/$*.status)" = 0 && test "$$(tail -n 1 $(SIM_DIR)/$*.log)" = "BENCH PASS"
