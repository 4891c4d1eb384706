# Yardarm-DSB build

DESIGN = yardarm_dsb
FLOW = build/flow
REPORTS = $(FLOW)/reports
LOGS = $(FLOW)/logs
THREADS = 8
C2_LANES ?= 4
PLACE_DENSITY ?= 0.60

# Sources come from design.json once it exists, packages first otherwise
RTL_FILES ?= $(shell if [ -f design.json ]; then \
  python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; \
  else ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v '_pkg\.sv$$'; fi)

# The kit's views as the open flow's platform holds them
VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2
SLOW_LIB = $(VIEWS)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACRO_SLOW_LIB = $(VIEWS)/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

MODES = func shift bist
FUNC_SDC = constraints/$(DESIGN)_func.sdc
CONSTRAINTS = $(wildcard constraints/*.sdc)

LAYOUT_ENV = FLOW_BUILD=$(FLOW) THREADS=$(THREADS) FLOW_SDC=$(FUNC_SDC) PLACE_DENSITY=$(PLACE_DENSITY)

include tools/tools.mk
include tools/sim.mk
include tools/unit.mk
include tools/netlist_sim.mk
include tools/program.mk
include tools/sram_patterns.mk

.PHONY: final-netlist-checks all synth floorplan pdn place cts route eco finish gds views handoff signoff signoff-run check-skew check-hold-buffers checks check-floorplan early picture flow-ci clean-flow model-check program-self-test bench-signoff ci FORCE
all: place

# A stage reruns when the content of its inputs changes, not their dates.
# Each stage has a stamp of its inputs' checksums and settings, which is
# rewritten only when it differs.
define stamp
	@mkdir -p $(dir $@) $(REPORTS) $(LOGS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(FLOW)/stamps/synth: FORCE
	$(call stamp,$(wildcard design.json) $(RTL_FILES) $(CONSTRAINTS) tools/synth.tcl,C2_LANES=$(C2_LANES))

$(FLOW)/synth/$(DESIGN).v: $(FLOW)/stamps/synth
	@echo "stage: synthesis of $(words $(RTL_FILES)) files, C2_LANES=$(C2_LANES)"
	@rm -rf $(FLOW)/synth && mkdir -p $(FLOW)/synth
	$(run_synthesis)

synth: $(FLOW)/synth/$(DESIGN).v

# Floorplan, macros, pins and scan flops
$(FLOW)/stamps/floorplan: $(FLOW)/synth/$(DESIGN).v FORCE
	$(call stamp,$< $(FLOW)/synth/sync_instances.txt $(CONSTRAINTS) flow/setup.tcl flow/scan.tcl flow/floorplan.tcl,)

$(FLOW)/2_floorplan.odb: $(FLOW)/stamps/floorplan
	@echo "stage: floorplan"
	$(call run_layout,flow/floorplan.tcl,2_floorplan)

floorplan: $(FLOW)/2_floorplan.odb

# Power grid
$(FLOW)/stamps/pdn: $(FLOW)/2_floorplan.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/pdn.tcl,)

$(FLOW)/3_pdn.odb: $(FLOW)/stamps/pdn
	@echo "stage: power grid"
	$(call run_layout,flow/pdn.tcl,3_pdn)

pdn: $(FLOW)/3_pdn.odb

# First global placement
$(FLOW)/stamps/place: $(FLOW)/3_pdn.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) flow/setup.tcl flow/place.tcl,PLACE_DENSITY=$(PLACE_DENSITY))

$(FLOW)/4_1_place.odb: $(FLOW)/stamps/place
	@echo "stage: global placement"
	$(call run_layout,flow/place.tcl,4_1_place)

# Scan chains in placement order; the chain definition is built here
$(FLOW)/stamps/scan: $(FLOW)/4_1_place.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/scan_chains.tcl,)

$(FLOW)/4_2_scan.odb: $(FLOW)/stamps/scan
	@echo "stage: scan chains"
	$(call run_layout,flow/scan_chains.tcl,4_2_scan)

# Placement with the chains, legalized, with timing reports
$(FLOW)/stamps/place_scan: $(FLOW)/4_2_scan.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) flow/setup.tcl flow/place_scan.tcl,PLACE_DENSITY=$(PLACE_DENSITY))

$(FLOW)/4_3_place.odb $(FLOW)/4_3_place.def $(FLOW)/4_3_place.v &: $(FLOW)/stamps/place_scan
	@echo "stage: placement with scan chains"
	$(call run_layout,flow/place_scan.tcl,4_3_place)

place: $(FLOW)/4_3_place.odb

# Clock trees, with scan_en and the long nets buffered first
$(FLOW)/stamps/cts: $(FLOW)/4_3_place.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) flow/setup.tcl flow/cts.tcl $(LAYOUT_HOOKS)/clock_tree.tcl,)

$(FLOW)/5_1_cts.odb: $(FLOW)/stamps/cts
	@echo "stage: clock trees"
	$(call run_layout,flow/cts.tcl,5_1_cts)

# Setup and hold repair behind the trees, in every mode at both corners
$(FLOW)/stamps/cts_repair: $(FLOW)/5_1_cts.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) flow/setup.tcl flow/cts_repair.tcl,)

$(FLOW)/5_2_cts.odb: $(FLOW)/stamps/cts_repair
	@echo "stage: repair behind the clock trees"
	$(call run_layout,flow/cts_repair.tcl,5_2_cts)

cts: $(FLOW)/5_2_cts.odb

# Global route, repair on its wires and antenna diodes
$(FLOW)/stamps/global_route: $(FLOW)/5_2_cts.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) flow/setup.tcl flow/global_route.tcl,)

$(FLOW)/6_1_grt.odb: $(FLOW)/stamps/global_route
	@echo "stage: global route"
	$(call run_layout,flow/global_route.tcl,6_1_grt)

# Detailed route
$(FLOW)/stamps/route: $(FLOW)/6_1_grt.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) flow/setup.tcl flow/route.tcl $(LAYOUT_HOOKS)/routed_checks.tcl,)

$(FLOW)/6_2_route.odb: $(FLOW)/stamps/route
	@echo "stage: detailed route"
	$(call run_layout,flow/route.tcl,6_2_route)

route: $(FLOW)/6_2_route.odb

# Last repairs on the routed database
$(FLOW)/stamps/eco: $(FLOW)/6_2_route.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) flow/setup.tcl flow/eco.tcl $(LAYOUT_HOOKS)/eco_repair.tcl $(LAYOUT_HOOKS)/routed_checks.tcl,)

$(FLOW)/6_3_eco.odb: $(FLOW)/stamps/eco
	@echo "stage: routed ECO"
	$(call run_layout,flow/eco.tcl,6_3_eco)

eco: $(FLOW)/6_3_eco.odb

# Fill, final checks, DEF, netlist and parasitics
$(FLOW)/stamps/finish: $(FLOW)/6_3_eco.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) flow/setup.tcl flow/finish.tcl $(LAYOUT_HOOKS)/routed_checks.tcl,)

$(FLOW)/7_final.odb $(FLOW)/7_final.def $(FLOW)/7_final.v $(FLOW)/7_final.spef &: $(FLOW)/stamps/finish
	@echo "stage: finish"
	$(call run_layout,flow/finish.tcl,7_final)

finish: $(FLOW)/7_final.def

# GDS of the design merged with the cells' and the SRAM's layouts
$(FLOW)/7_final.gds: $(FLOW)/7_final.def flow/merge_gds.py
	@echo "stage: GDS merge"
	@MERGE_DEF=$< MERGE_GDS=$@ klayout -zz -r flow/merge_gds.py > $(LOGS)/7_gds.log 2>&1 || { tail -10 $(LOGS)/7_gds.log; exit 1; }
	@grep '^merge:' $(LOGS)/7_gds.log

gds: $(FLOW)/7_final.gds

# Timing view of each mode at each corner, each in a run of its own, and
# the LEF abstract
VIEW_CORNERS = slow typ fast
VIEW_NAMES = $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_FILES = $(patsubst %,$(FLOW)/views/$(DESIGN)_%.lib,$(VIEW_NAMES))

$(FLOW)/stamps/views: $(FLOW)/7_final.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) flow/views.tcl,)

$(FLOW)/views/$(DESIGN)_%.lib: export VIEW = $*
$(FLOW)/views/$(DESIGN)_%.lib: $(FLOW)/stamps/views
	@echo "stage: timing view $*"
	$(call run_layout,flow/views.tcl,8_view_$*)

$(FLOW)/views/$(DESIGN).lef: $(FLOW)/views/$(DESIGN)_func_slow.lib

views: $(VIEW_FILES) $(FLOW)/views/$(DESIGN).lef

# Hand-off to chip integration
HANDOFF = build/handoff

handoff: gds views
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@cp $(FLOW)/7_final.gds $(HANDOFF)/$(DESIGN).gds
	@cp $(FLOW)/7_final.def $(HANDOFF)/$(DESIGN).def
	@cp $(FLOW)/7_final.v $(HANDOFF)/$(DESIGN).v
	@cp $(FLOW)/7_final.spef $(HANDOFF)/$(DESIGN).spef
	@cp $(FLOW)/views/$(DESIGN).lef $(VIEW_FILES) $(HANDOFF)/
	@for mode in $(MODES); do cp $(FLOW)/7_final_$$mode.sdc $(HANDOFF)/$(DESIGN)_$$mode.sdc; done
	@cp $(FLOW)/scan/$(DESIGN).chains $(HANDOFF)/$(DESIGN)_chains.txt
	@$(MAKE) --no-print-directory test-program sram-patterns NETLIST=$(FLOW)/7_final.v
	@echo "handoff: $$(ls $(HANDOFF) | wc -l) files in $(HANDOFF)"

# Clock skew and hold buffer targets of the final layout
check-skew: $(FLOW)/7_final.odb
	@echo "check: clock skew of the final layout"
	$(call run_layout,scripts/check_skew.tcl,9_check_skew)

check-hold-buffers: $(FLOW)/7_final.odb
	@echo "check: hold buffer area of the final layout"
	$(call run_layout,scripts/check_hold_buffers.tcl,9_check_hold_buffers)

# Whole sign-off of the final layout, then the project's own checks. The
# sign-off verdict is kept, so that the checks run after a failed sign-off
# too, and the target fails at the end if any of them failed.
SIGNOFF_RUN ?= full
SIGNOFF_FLAGS ?=
SIGNOFF_STATUS = build/signoff/$(SIGNOFF_RUN).status

signoff-run: gds views
	@echo "signoff: build/signoff/$(SIGNOFF_RUN)"
	@mkdir -p build/signoff
	@signoff run signoff/$(DESIGN).toml --out build/signoff/$(SIGNOFF_RUN) $(SIGNOFF_FLAGS); echo $$? > $(SIGNOFF_STATUS)

# The own checks on the final netlist: scan shift, reset from unknown, BIST,
# the replay of the test program and the SRAM functional-pin patterns, each
# with its planted faults
final-netlist-checks: gds
	@$(MAKE) --no-print-directory netlist-checks NETLIST=$(FLOW)/7_final.v
	@$(MAKE) --no-print-directory program-replay program-faults NETLIST=$(FLOW)/7_final.v
	@$(MAKE) --no-print-directory sram-replay sram-faults NETLIST=$(FLOW)/7_final.v

signoff: signoff-run check-skew check-hold-buffers final-netlist-checks
	@if [ "$$(cat $(SIGNOFF_STATUS))" != 0 ]; then echo "signoff: FAIL, see build/signoff/$(SIGNOFF_RUN)/report.json"; exit 1; fi
	@echo "signoff: PASS"

# Constraints, macros and supplies of the placed design, in every mode
checks: $(FLOW)/4_3_place.odb
	@for mode in $(MODES); do \
	  echo "checks: $$mode mode"; \
	  $(LAYOUT_ENV) FLOW_SDC=constraints/$(DESIGN)_$$mode.sdc $(LAYOUT_TOOL) flow/check_place.tcl \
	    > $(LOGS)/5_check_$$mode.log 2>&1 || { grep -E '^check:' $(LOGS)/5_check_$$mode.log; tail -5 $(LOGS)/5_check_$$mode.log; exit 1; }; \
	  grep -E '^check:' $(LOGS)/5_check_$$mode.log; \
	done

# Floorplan and scan targets of the placed design
check-floorplan: $(FLOW)/4_3_place.def
	@echo "check-floorplan: $(FLOW)/4_3_place.def"
	@FLOORPLAN_DEF=$(FLOW)/4_3_place.def FLOORPLAN_START_DEF=$(FLOW)/2_floorplan.def \
	  FLOORPLAN_CHAINS=$(FLOW)/scan/$(DESIGN).chains FLOORPLAN_SYNCHRONIZERS=$(FLOW)/synth/sync_instances.txt \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(LOGS)/5_check_floorplan.log 2>&1; \
	  status=$$?; grep '^check-floorplan' $(LOGS)/5_check_floorplan.log; \
	  if [ $$status -ne 0 ]; then tail -3 $(LOGS)/5_check_floorplan.log; exit 1; fi

# Sign-off of constraints and taps before routing
early: $(FLOW)/4_3_place.def
	@echo "early: sign-off of constraints on $(FLOW)/4_3_place.def"
	signoff run signoff/$(DESIGN).toml --early $(FLOW)/4_3_place.def

# Picture of the placed design
picture: $(REPORTS)/$(DESIGN)_placed.png

$(REPORTS)/$(DESIGN)_placed.png: $(FLOW)/4_3_place.def flow/picture.tcl
	@PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	  > $(LOGS)/picture.log 2>&1 || { tail -10 $(LOGS)/picture.log; exit 1; }
	@echo "picture: $@"

# The flow as CI runs it
flow-ci: place checks check-floorplan equivalence early picture

clean-flow:
	rm -rf $(FLOW)

FORCE:

# Reference model self-tests and the test cases it writes
model-check:
	python3 -m unittest model.test_model
	python3 model/make_cases.py --check

# STIL library self-test, ahead of every test program
program-self-test:
	python3 -m unittest discover -s tests/program -p 'test_*.py'

$(PROGRAM_FILES): program-self-test

# Sign-off of the sources, the testbench, its coverage and mutants
bench-signoff: $(FLOW)/3_pdn.odb
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-bench

# Everything CI runs on a landing
ci: tools-check model-check program-self-test bench-signoff flow-ci
