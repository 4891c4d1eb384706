# TAP ECO checks in the simulator's Verilator form
#
#   make eco-update-edge ECO_RTL=frozen                 release 1.1 RTL, judged by its own rules
#   make eco-bist-reset ECO_RTL=frozen ECO_RELEASE=1.2  release 1.1 RTL, judged by the 1.2 rules
#   make eco-reset-sweeps ECO_RTL=patched               release 1.2 RTL from build/eco/src
#   make eco-checks                                     all five on the patched RTL

ECO_RTL ?= patched
ECO_SEED ?= 1
ECO_SIM_DIR = build/eco_sim/$(ECO_RTL)
ECO_CHECKS = update-edge reset-sweeps tap-ratios tap-resets bist-reset
ECO_TIMEOUT ?= 300

# Sources and rules of each release
ifeq ($(ECO_RTL),frozen)
ECO_SOURCE = .
ECO_RELEASE = 1.1
ECO_SOURCE_STAMP = design.json
else ifeq ($(ECO_RTL),patched)
ECO_SOURCE = $(ECO_SRC)
ECO_RELEASE = 1.2
ECO_SOURCE_STAMP = $(ECO_SRC)/design.json
else
$(error ECO_RTL must be frozen or patched, not '$(ECO_RTL)')
endif

ECO_BENCH_HELPERS = dsb_tb_pkg.sv dsb_lane_driver.sv dsb_ring_master.sv dsb_tap_master.sv dsb_sram_model.sv
ECO_BENCH = $(wildcard tests/eco/*.sv tests/eco/*.svh)

.PHONY: eco-checks $(addprefix eco-,$(ECO_CHECKS))

eco-checks:
	@status=0; for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory eco-$$check ECO_RTL=patched ECO_SEED=$(ECO_SEED) || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "eco-checks: PASS (patched RTL)"; else echo "eco-checks: FAIL (patched RTL)"; fi; \
	exit $$status

# File list: the release's RTL in its design.json order, the kit's cell
# models, the sign-off bench's helpers of the same release and the ECO bench
$(ECO_SIM_DIR)/bench.f: $(ECO_SOURCE_STAMP) $(ECO_BENCH) tools/eco_sim.mk
	@mkdir -p $(ECO_SIM_DIR)
	@{ echo -DFUNCTIONAL; \
	  echo -Itests/eco; \
	  echo $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
	  echo -v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SOURCE_STAMP); \
	  for file in $(ECO_BENCH_HELPERS); do echo $(ECO_SOURCE)/tb/$$file; done; \
	  echo tests/eco/dsb_eco_tb.sv; } > $@

$(ECO_SIM_DIR)/dsb_eco_tb: $(ECO_SIM_DIR)/bench.f
	@echo "eco: building the ECO bench on the $(ECO_RTL) RTL"
	@$(SIMULATOR_TOOL) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --top-module dsb_eco_tb -f $< \
	  --Mdir $(ECO_SIM_DIR)/obj -o dsb_eco_tb -j 4 > $(ECO_SIM_DIR)/build.log 2>&1 \
	  || { tail -30 $(ECO_SIM_DIR)/build.log; echo "eco: the ECO bench does not build"; exit 1; }
	@cp $(ECO_SIM_DIR)/obj/dsb_eco_tb $@.new && mv -f $@.new $@

# Parts of a check that run side by side, at most three: the reset sweeps
# of the TAP access (1), the core exchange (2) and the node exchange (4);
# trst_n (1), Test-Logic-Reset (2) and the access after ring_rst_n (4);
# the BIST result with tck running (1) and stopped (2)
eco_parts = $(if $(filter reset-sweeps tap-resets,$(1)),1 2 4,$(if $(filter bist-reset,$(1)),1 2,7))

# One check. Verilator would stop at the first failed assertion of the RTL,
# so the run goes on past them and the recipe counts them in the log.
$(addprefix eco-,$(ECO_CHECKS)): eco-%: $(ECO_SIM_DIR)/dsb_eco_tb
	@check=$$(echo $* | tr - _); \
	echo "eco-$*: $(ECO_RTL) RTL, rules of release $(ECO_RELEASE), seed $(ECO_SEED)"; \
	for part in $(call eco_parts,$*); do \
	  { timeout $(ECO_TIMEOUT) stdbuf -oL $(ECO_SIM_DIR)/dsb_eco_tb +check=$$check +release=$(ECO_RELEASE) +seed=$(ECO_SEED) +parts=$$part \
	      +verilator+seed+$(ECO_SEED) +verilator+rand+reset+2 +verilator+error+limit+1000000; \
	    echo $$? > $(ECO_SIM_DIR)/$*.$$part.status; } 2>&1 | tee $(ECO_SIM_DIR)/$*.$$part.log & \
	done; wait; \
	verdict=PASS; failed=0; errors=0; \
	for part in $(call eco_parts,$*); do \
	  log=$(ECO_SIM_DIR)/$*.$$part.log; \
	  failed=$$((failed + $$(grep -c 'Assertion failed' $$log))); errors=$$((errors + $$(grep -c '%Error' $$log))); \
	  if [ "$$(cat $(ECO_SIM_DIR)/$*.$$part.status)" != 0 ] || ! grep -q "^$$check: bench checks passed" $$log; then verdict=FAIL; fi; \
	done; \
	if [ $$errors != 0 ]; then verdict=FAIL; fi; \
	echo "eco-$*: $$verdict ($(ECO_RTL) RTL, $$failed failed RTL assertions, $$errors errors)"; \
	test $$verdict = PASS

# The patched sign-off bench on the patched RTL, every run of its
# design.json in the Verilator form, timed one by one
ECO_BENCH_DIR = build/eco_sim/bench

$(ECO_BENCH_DIR)/bench.f: $(ECO_SRC)/design.json tools/eco_sim.mk
	@mkdir -p $(ECO_BENCH_DIR)
	@{ echo -DFUNCTIONAL; \
	  echo $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
	  echo -v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
	  python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); bench = design["bench"]; \
	    print("\n".join(["-I" + folder for folder in bench["inc"]] + design["files"] + bench["files"]))' $<; \
	  echo $(ECO_SRC)/tb/dsb_sram_model.sv; } | sed 's#^-Itb$$#-I$(ECO_SRC)/tb#' > $@

$(ECO_BENCH_DIR)/yardarm_dsb_tb: $(ECO_BENCH_DIR)/bench.f
	@echo "eco: building the patched sign-off bench"
	@$(SIMULATOR_TOOL) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module yardarm_dsb_tb -f $< \
	  --Mdir $(ECO_BENCH_DIR)/obj -o yardarm_dsb_tb -j 4 > $(ECO_BENCH_DIR)/build.log 2>&1 \
	  || { tail -30 $(ECO_BENCH_DIR)/build.log; echo "eco: the patched bench does not build"; exit 1; }
	@cp $(ECO_BENCH_DIR)/obj/yardarm_dsb_tb $@.new && mv -f $@.new $@

.PHONY: eco-bench
eco-bench: $(ECO_BENCH_DIR)/yardarm_dsb_tb
	@python3 -c 'import json, sys; [print(entry) for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' $(ECO_SRC)/design.json \
	  > $(ECO_BENCH_DIR)/runs.txt
	@failed=0; total=0; index=0; \
	while read -r plusargs; do \
	  index=$$((index + 1)); name=$$(echo $$plusargs | cut -d' ' -f1 | sed 's/+test=//'); \
	  start=$$(date +%s.%N); \
	  timeout 120 $(ECO_BENCH_DIR)/yardarm_dsb_tb $$plusargs +period_ns=8.695 > $(ECO_BENCH_DIR)/$$index.log 2>&1; status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  last=$$(grep -v '^- \|^-Info' $(ECO_BENCH_DIR)/$$index.log | tail -n 1); \
	  if [ $$status = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q '%Error' $(ECO_BENCH_DIR)/$$index.log; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf 'eco-bench: %-16s %s %6.2f s\n' $$name $$verdict $$seconds; \
	done < $(ECO_BENCH_DIR)/runs.txt; \
	printf 'eco-bench: %d runs, %d failed, %.1f s together\n' $$index $$failed $$total; \
	if [ $$failed = 0 ]; then echo "eco-bench: PASS (patched RTL)"; else echo "eco-bench: FAIL (patched RTL)"; exit 1; fi
