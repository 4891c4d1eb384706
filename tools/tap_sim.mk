# TAP checks in the simulator

TAP_SEED ?= 1
TAP_SEEDS = 1 2 3
TAP_SIM_DIR = build/tap_sim
TAP_RUN_DIR = $(TAP_SIM_DIR)/seed$(TAP_SEED)
TAP_CHECKS = update-edge reset-sweeps ratios resets bist-reset
TAP_TIMEOUT ?= 300

TAP_BENCH_HELPERS = dsb_tb_pkg.sv dsb_lane_driver.sv dsb_ring_master.sv dsb_tap_master.sv dsb_sram_model.sv
TAP_BENCH = $(wildcard tests/tap/*.sv tests/tap/*.svh)

.PHONY: tap-checks tap-checks-seeds $(addprefix tap-,$(TAP_CHECKS))

# Every check with one seed
tap-checks:
	@status=0; for check in $(TAP_CHECKS); do \
	  $(MAKE) --no-print-directory tap-$$check TAP_SEED=$(TAP_SEED) || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "tap-checks: PASS (seed $(TAP_SEED))"; else echo "tap-checks: FAIL (seed $(TAP_SEED))"; fi; \
	exit $$status

# Every check with each sign-off seed
tap-checks-seeds:
	@status=0; for seed in $(TAP_SEEDS); do \
	  $(MAKE) --no-print-directory tap-checks TAP_SEED=$$seed || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "tap-checks-seeds: PASS (seeds $(TAP_SEEDS))"; else echo "tap-checks-seeds: FAIL (seeds $(TAP_SEEDS))"; fi; \
	exit $$status

# File list: the RTL in its design.json order, the kit's cell models, the
# sign-off bench's helpers and the TAP bench
$(TAP_SIM_DIR)/bench.f: design.json $(TAP_BENCH) tools/tap_sim.mk
	@mkdir -p $(TAP_SIM_DIR)
	@{ echo -DFUNCTIONAL; \
	  echo -Itests/tap; \
	  echo $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
	  echo -v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json; \
	  for file in $(TAP_BENCH_HELPERS); do echo tb/$$file; done; \
	  echo tests/tap/dsb_tap_checks_tb.sv; } > $@

$(TAP_SIM_DIR)/dsb_tap_checks_tb: $(TAP_SIM_DIR)/bench.f $(wildcard rtl/*.sv) $(addprefix tb/,$(TAP_BENCH_HELPERS))
	@echo "tap: building the TAP checks bench"
	@$(SIMULATOR_TOOL) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --top-module dsb_tap_checks_tb -f $< \
	  --Mdir $(TAP_SIM_DIR)/obj -o dsb_tap_checks_tb -j 4 > $(TAP_SIM_DIR)/build.log 2>&1 \
	  || { tail -30 $(TAP_SIM_DIR)/build.log; echo "tap: the TAP checks bench does not build"; exit 1; }
	@cp $(TAP_SIM_DIR)/obj/dsb_tap_checks_tb $@.new && mv -f $@.new $@

# Parts of a check that run side by side, at most three: the reset sweeps
# of the TAP access (1), the core exchange (2) and the node exchange (4);
# trst_n (1), Test-Logic-Reset (2) and the access after ring_rst_n (4);
# the BIST result with tck running (1) and stopped (2)
tap_parts = $(if $(filter reset-sweeps resets,$(1)),1 2 4,$(if $(filter bist-reset,$(1)),1 2,7))
tap_bench_check = $(subst -,_,$(if $(filter ratios resets,$(1)),tap-$(1),$(1)))

# One check. Verilator would stop at the first failed assertion of the RTL,
# so the run goes on past them and the recipe counts them in the log. A part
# that times out, crashes or ends without its pass line fails the check.
$(addprefix tap-,$(TAP_CHECKS)): tap-%: $(TAP_SIM_DIR)/dsb_tap_checks_tb
	@mkdir -p $(TAP_RUN_DIR)
	@check=$(call tap_bench_check,$*); \
	echo "tap-$*: seed $(TAP_SEED), parts $(call tap_parts,$*) side by side"; \
	for part in $(call tap_parts,$*); do \
	  { timeout $(TAP_TIMEOUT) stdbuf -oL $(TAP_SIM_DIR)/dsb_tap_checks_tb +check=$$check +seed=$(TAP_SEED) +parts=$$part \
	      +verilator+seed+$(TAP_SEED) +verilator+rand+reset+2 +verilator+error+limit+1000000; \
	    echo $$? > $(TAP_RUN_DIR)/$*.$$part.status; } 2>&1 | tee $(TAP_RUN_DIR)/$*.$$part.log & \
	done; wait; \
	verdict=PASS; failed=0; errors=0; \
	for part in $(call tap_parts,$*); do \
	  log=$(TAP_RUN_DIR)/$*.$$part.log; \
	  failed=$$((failed + $$(grep -c 'Assertion failed' $$log))); errors=$$((errors + $$(grep -c '%Error' $$log))); \
	  if [ "$$(cat $(TAP_RUN_DIR)/$*.$$part.status)" != 0 ] || ! grep -q "^$$check: bench checks passed" $$log; then verdict=FAIL; fi; \
	done; \
	if [ $$errors != 0 ]; then verdict=FAIL; fi; \
	echo "tap-$*: $$verdict (seed $(TAP_SEED), $$failed failed RTL assertions, $$errors errors)"; \
	test $$verdict = PASS
