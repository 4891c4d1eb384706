# Half close checks in the simulator

CLOSE_SIM_DIR = build/close_sim
CLOSE_LANES = 4 8
CLOSE_PARTS = idle_close full_close full_close_twelve timer_close
CLOSE_PERIOD_NS ?= 7.142
CLOSE_TIMEOUT ?= 300

CLOSE_BENCH_HELPERS = dsb_tb_pkg.sv dsb_lane_driver.sv dsb_ring_master.sv dsb_sram_model.sv
CLOSE_BENCH = tests/close/dsb_close_checks_tb.sv

.PHONY: close-checks $(addprefix close-checks-lanes,$(CLOSE_LANES))

# Both C2 lane counts, one build at a time
close-checks:
	@rm -f $(CLOSE_SIM_DIR)/summary.txt
	@status=0; for lanes in $(CLOSE_LANES); do \
	  $(MAKE) --no-print-directory close-checks-lanes$$lanes || status=1; \
	done; \
	echo "close-checks: summary"; cat $(CLOSE_SIM_DIR)/summary.txt 2>/dev/null; \
	if [ $$status = 0 ]; then echo "close-checks: PASS"; else echo "close-checks: FAIL"; fi; \
	exit $$status

# File list: the RTL in its design.json order, the kit's cell models, the
# top-level bench's helpers and the close bench
$(CLOSE_SIM_DIR)/bench.f: design.json tools/close_sim.mk
	@mkdir -p $(CLOSE_SIM_DIR)
	@{ echo -DFUNCTIONAL; \
	  echo $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
	  echo -v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
	  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json; \
	  for file in $(CLOSE_BENCH_HELPERS); do echo tb/$$file; done; \
	  echo $(CLOSE_BENCH); } > $@

# One build for each C2 lane count, with the count as the bench's parameter
$(CLOSE_SIM_DIR)/lanes%/dsb_close_checks_tb: $(CLOSE_SIM_DIR)/bench.f $(wildcard rtl/*.sv) $(addprefix tb/,$(CLOSE_BENCH_HELPERS)) $(CLOSE_BENCH)
	@mkdir -p $(CLOSE_SIM_DIR)/lanes$*
	@echo "close: building the half close bench, C2_LANES=$*"
	@start=$$(date +%s); \
	$(SIMULATOR_TOOL) verilate --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
	  --x-assign unique --x-initial unique --top-module dsb_close_checks_tb -GC2_LANES=$* -f $< \
	  --Mdir $(CLOSE_SIM_DIR)/lanes$*/obj -o dsb_close_checks_tb -j 4 > $(CLOSE_SIM_DIR)/lanes$*/build.log 2>&1 \
	  || { tail -30 $(CLOSE_SIM_DIR)/lanes$*/build.log; echo "close: the bench does not build with C2_LANES=$*"; exit 1; }; \
	echo "close: built in $$(( $$(date +%s) - start )) s"
	@cp $(CLOSE_SIM_DIR)/lanes$*/obj/dsb_close_checks_tb $@.new && mv -f $@.new $@

# Every part from its own reset. Failed RTL assertions are reported and
# counted rather than ending the run, so that each part prints its figures.
# A part that times out, crashes or ends without its pass line fails.
$(addprefix close-checks-lanes,$(CLOSE_LANES)): close-checks-lanes%: $(CLOSE_SIM_DIR)/lanes%/dsb_close_checks_tb
	@mkdir -p $(CLOSE_SIM_DIR)/lanes$*
	@status=0; for part in $(CLOSE_PARTS); do \
	  log=$(CLOSE_SIM_DIR)/lanes$*/$$part.log; \
	  echo "close: C2_LANES=$*, part $$part"; \
	  start=$$(date +%s); \
	  { timeout $(CLOSE_TIMEOUT) stdbuf -oL $< +part=$$part +period_ns=$(CLOSE_PERIOD_NS) \
	      +verilator+seed+1 +verilator+rand+reset+2 +verilator+error+limit+1000000; \
	    echo $$? > $$log.status; } 2>&1 | tee $$log; \
	  seconds=$$(( $$(date +%s) - start )); \
	  code=$$(cat $$log.status); \
	  failed=$$(grep -c 'Assertion failed' $$log); errors=$$(grep -c '%Error' $$log); \
	  figures=$$(sed -n 's/^close figures: //p' $$log | head -1); \
	  verdict=PASS; \
	  if [ "$$code" != 0 ] || [ $$failed != 0 ] || [ $$errors != 0 ] || ! grep -q "^$$part: bench checks passed" $$log; then verdict=FAIL; fi; \
	  if [ "$$code" = 124 ]; then note="timed out after $(CLOSE_TIMEOUT) s"; else note="exit $$code, $$seconds s"; fi; \
	  line="close-checks: C2_LANES=$* $$part $$verdict: $${figures:-no figures}; $$failed failed RTL assertions, $$errors errors, $$note"; \
	  echo "$$line"; echo "$$line" >> $(CLOSE_SIM_DIR)/summary.txt; \
	  if [ $$verdict != PASS ]; then status=1; fi; \
	done; \
	exit $$status
