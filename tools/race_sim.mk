# Race checks in the simulator

RACE_SIM_DIR = build/race_sim
RACE_LANES = 4 8
RACE_PARTS = service_h6 service_h7 service_waiting service_h6_half1 bist_ready_late bist_ready_late_end bist_ready_before_clear bist_ready_in_c2
RACE_PERIOD_NS ?= 7.142
RACE_TIMEOUT ?= 300

RACE_BENCH_HELPERS = dsb_tb_pkg.sv dsb_lane_driver.sv dsb_ring_master.sv dsb_tap_master.sv dsb_sram_model.sv
RACE_BENCH = tests/race/dsb_race_checks_tb.sv

.PHONY: race-checks $(addprefix race-checks-lanes,$(RACE_LANES))

# Both C2 lane counts, one build at a time
race-checks:
	@rm -f $(RACE_SIM_DIR)/summary.txt
	@status=0; for lanes in $(RACE_LANES); do \
	  $(MAKE) --no-print-directory race-checks-lanes$$lanes || status=1; \
	done; \
	echo "race-checks: summary"; cat $(RACE_SIM_DIR)/summary.txt 2>/dev/null; \
	if [ $$status = 0 ]; then echo "race-checks: PASS"; else echo "race-checks: FAIL"; fi; \
	exit $$status

# File list: the RTL in its design.json order, the kit's cell models, the
# top-level bench's helpers and the race bench
$(RACE_SIM_DIR)/bench.f: design.json tools/race_sim.mk
	@mkdir -p $(RACE_SIM_DIR)
	@{ echo -DFUNCTIONAL; \
	  echo $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
	  echo -v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json; \
	  for file in $(RACE_BENCH_HELPERS); do echo tb/$$file; done; \
	  echo $(RACE_BENCH); } > $@

# One build for each C2 lane count
$(RACE_SIM_DIR)/lanes%/dsb_race_checks_tb: $(RACE_SIM_DIR)/bench.f $(wildcard rtl/*.sv) $(addprefix tb/,$(RACE_BENCH_HELPERS)) $(RACE_BENCH)
	@mkdir -p $(RACE_SIM_DIR)/lanes$*
	@echo "race: building the race bench, C2_LANES=$*"
	@start=$$(date +%s); \
	$(SIMULATOR_TOOL) verilate --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --top-module dsb_race_checks_tb -GC2_LANES=$* -f $< \
	  --Mdir $(RACE_SIM_DIR)/lanes$*/obj -o dsb_race_checks_tb -j 4 > $(RACE_SIM_DIR)/lanes$*/build.log 2>&1 \
	  || { tail -30 $(RACE_SIM_DIR)/lanes$*/build.log; echo "race: the bench does not build with C2_LANES=$*"; exit 1; }; \
	echo "race: built in $$(( $$(date +%s) - start )) s"
	@cp $(RACE_SIM_DIR)/lanes$*/obj/dsb_race_checks_tb $@.new && mv -f $@.new $@

# Every part from its own reset. A part fails when it times out, crashes,
# reports a failed RTL assertion or ends without its pass line.
$(addprefix race-checks-lanes,$(RACE_LANES)): race-checks-lanes%: $(RACE_SIM_DIR)/lanes%/dsb_race_checks_tb
	@mkdir -p $(RACE_SIM_DIR)/lanes$*
	@status=0; for part in $(RACE_PARTS); do \
	  log=$(RACE_SIM_DIR)/lanes$*/$$part.log; \
	  echo "race: C2_LANES=$*, part $$part"; \
	  start=$$(date +%s); \
	  { timeout $(RACE_TIMEOUT) stdbuf -oL $< +part=$$part +period_ns=$(RACE_PERIOD_NS) \
	      +verilator+seed+1 +verilator+rand+reset+2 +verilator+error+limit+1000000; \
	    echo $$? > $$log.status; } 2>&1 | tee $$log; \
	  seconds=$$(( $$(date +%s) - start )); \
	  code=$$(cat $$log.status); \
	  failed=$$(grep -c 'Assertion failed' $$log); errors=$$(grep -c '%Error' $$log); \
	  figures=$$(sed -n 's/^race figures: //p' $$log | paste -sd '|' | sed 's/|/ | /g'); \
	  verdict=PASS; \
	  if [ "$$code" != 0 ] || [ $$failed != 0 ] || [ $$errors != 0 ] || ! grep -q "^$$part: bench checks passed" $$log; then verdict=FAIL; fi; \
	  if [ "$$code" = 124 ]; then note="timed out after $(RACE_TIMEOUT) s"; else note="exit $$code, $$seconds s"; fi; \
	  line="race-checks: C2_LANES=$* $$part $$verdict: $${figures:-no figures}; $$failed failed RTL assertions, $$errors errors, $$note"; \
	  echo "$$line"; echo "$$line" >> $(RACE_SIM_DIR)/summary.txt; \
	  if [ $$verdict != PASS ]; then status=1; fi; \
	done; \
	exit $$status
