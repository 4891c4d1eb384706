# Netlist checks in the simulator

NETLIST ?= $(FLOW)/4_3_place.v
SCAN_CHAINS ?= $(FLOW)/scan/$(DESIGN).chains
NETLIST_SIM_DIR = build/netlist
NETLIST_SIM_SEED ?= 1
NETLIST_SIM_THREADS ?= 4
NETLIST_SIM_TOOL = poppy
RESET_X_ARGS ?=
MBIST_ARGS ?=
MBIST_FAULT_MACRO ?= 5

# Cell and SRAM models, timing off, so that a netlist runs from an unknown state
NETLIST_SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETLIST_SIM_MODELS = -DFUNCTIONAL -nospecify \
  $(NETLIST_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(NETLIST_SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  -v $(NETLIST_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  -v $(NETLIST_SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# One run: $(call netlist_sim,NAME,TOP,SOURCES)
define netlist_sim
	@mkdir -p $(NETLIST_SIM_DIR) && rm -f $(NETLIST_SIM_DIR)/$(1).status $(NETLIST_SIM_DIR)/$(1).log
	@echo "$(1): $(2), seed $(NETLIST_SIM_SEED)"
	@start=$$(date +%s); \
	{ $(NETLIST_SIM_TOOL) sim $(NETLIST_SIM_MODELS) $(3) --top $(2) --seed $(NETLIST_SIM_SEED) \
	    --threads $(NETLIST_SIM_THREADS) --build-threads $(NETLIST_SIM_THREADS); \
	  echo $$? > $(NETLIST_SIM_DIR)/$(1).status; } 2>&1 \
	  | grep -v 'has no time unit' | tee $(NETLIST_SIM_DIR)/$(1).log; \
	echo "$(1): $$(( $$(date +%s) - start )) s"
	@test "$$(cat $(NETLIST_SIM_DIR)/$(1).status)" = 0 && grep -qE '^[a-z ]+: PASS$$' $(NETLIST_SIM_DIR)/$(1).log
endef

.PHONY: netlist-checks netlist-scan reset-x reset-x-rtl reset-x-netlist netlist-mbist netlist-mbist-fault rtl-mbist-fault

netlist-checks: netlist-scan reset-x netlist-mbist netlist-mbist-fault

# Shift through every chain of the chain definition
netlist-scan: $(NETLIST)
	@mkdir -p $(NETLIST_SIM_DIR)/scan
	@echo "netlist-scan: $(NETLIST) with $(SCAN_CHAINS)"
	@tclsh tests/netlist/scan_probes.tcl $(SCAN_CHAINS) $(NETLIST_SIM_DIR)/scan/scan_probes.svh
	$(call netlist_sim,netlist-scan,scan_shift_tb,$(NETLIST) -I$(NETLIST_SIM_DIR)/scan \
	  tests/netlist/netlist_tap_driver.sv tests/netlist/scan_shift_tb.sv)

# Resets from an unknown state, on the RTL and on the netlist
reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	$(call netlist_sim,reset-x-rtl,reset_x_tb,$(RTL_FILES) \
	  tests/netlist/netlist_tap_driver.sv tests/netlist/reset_x_tb.sv $(RESET_X_ARGS))

reset-x-netlist: $(NETLIST)
	@echo "reset-x-netlist: $(NETLIST)"
	$(call netlist_sim,reset-x-netlist,reset_x_tb,$(NETLIST) \
	  tests/netlist/netlist_tap_driver.sv tests/netlist/reset_x_tb.sv $(RESET_X_ARGS))

# Memory BIST through the TAP, clean and with one macro held faulty
netlist-mbist: $(NETLIST)
	@echo "netlist-mbist: $(NETLIST)"
	$(call netlist_sim,netlist-mbist,mbist_tb,$(NETLIST) \
	  tests/netlist/netlist_tap_driver.sv tests/netlist/mbist_tb.sv $(MBIST_ARGS))

# The same fault on the RTL, where a mutant of a collar can be tried
rtl-mbist-fault:
	@echo "rtl-mbist-fault: RTL, macro $(MBIST_FAULT_MACRO) faulty"
	$(call netlist_sim,rtl-mbist-fault,mbist_tb,-DMBIST_TB_RTL $(RTL_FILES) \
	  tests/netlist/netlist_tap_driver.sv tests/netlist/mbist_tb.sv \
	  +stuck_macro=$(MBIST_FAULT_MACRO) +expect_stuck)

netlist-mbist-fault: $(NETLIST)
	@echo "netlist-mbist-fault: $(NETLIST), macro $(MBIST_FAULT_MACRO) faulty"
	$(call netlist_sim,netlist-mbist-fault,mbist_tb,$(NETLIST) \
	  tests/netlist/netlist_tap_driver.sv tests/netlist/mbist_tb.sv \
	  +stuck_macro=$(MBIST_FAULT_MACRO) +expect_stuck)
