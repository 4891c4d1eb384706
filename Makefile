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
include tools/sram_lockstep.mk
include tools/timed_replay.mk
include tools/tap_sim.mk
include tools/close_sim.mk
include tools/race_sim.mk

.PHONY: tap-fault-seeds compare-release sdf final-netlist-checks all synth floorplan pdn place cts route routed-eco finish gds views handoff check-views check-views-faults check-abstract check-abstract-faults signoff own-checks check-skew check-hold-buffers check-shift-capture checks check-floorplan early picture flow-ci clean-flow model-check program-self-test bench-signoff ci FORCE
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
	$(call stamp,$< $(FLOW)/synth/sync_instances.txt $(CONSTRAINTS) flow/setup.tcl flow/scan.tcl flow/floorplan.tcl flow/pins.tcl,)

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
	$(call stamp,$< $(CONSTRAINTS) flow/setup.tcl flow/cts.tcl flow/capture_offsets.tcl flow/capture_clock.tcl $(LAYOUT_HOOKS)/clock_tree.tcl,)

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
	$(call stamp,$< $(CONSTRAINTS) flow/setup.tcl flow/eco.tcl flow/capture_retune.tcl flow/capture_clock.tcl $(LAYOUT_HOOKS)/eco_repair.tcl $(LAYOUT_HOOKS)/routed_checks.tcl,)

$(FLOW)/6_3_eco.odb: $(FLOW)/stamps/eco
	@echo "stage: routed ECO"
	$(call run_layout,flow/eco.tcl,6_3_eco)

routed-eco: $(FLOW)/6_3_eco.odb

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
	$(call stamp,$< $(FLOW)/7_final.spef $(CONSTRAINTS) flow/views.tcl flow/abstract.tcl,)

$(FLOW)/views/$(DESIGN)_%.lib: export VIEW = $*
$(FLOW)/views/$(DESIGN)_%.lib: $(FLOW)/stamps/views
	@echo "stage: timing view $*"
	$(call run_layout,flow/views.tcl,8_view_$*)

$(FLOW)/views/$(DESIGN).lef: $(FLOW)/stamps/views
	@echo "stage: abstract"
	$(call run_layout,flow/abstract.tcl,8_abstract)

views: $(VIEW_FILES) $(FLOW)/views/$(DESIGN).lef

# Each view against the flat routed block in its mode and corner. Both
# sides are measured in runs of their own, with one corner loaded.
VIEW_CHECK = $(FLOW)/view_check

$(VIEW_CHECK)/%.flat: export VIEW = $*
$(VIEW_CHECK)/%.flat: export VIEW_CHECK_SIDE = flat
$(VIEW_CHECK)/%.flat: export VIEW_CHECK_TABLE = $@
$(VIEW_CHECK)/%.flat: $(FLOW)/7_final.v $(FLOW)/7_final.spef $(CONSTRAINTS) scripts/check_views.tcl
	@mkdir -p $(VIEW_CHECK)
	$(call run_layout,scripts/check_views.tcl,9_view_check_$*_flat)

$(VIEW_CHECK)/%.model: export VIEW = $*
$(VIEW_CHECK)/%.model: export VIEW_CHECK_SIDE = model
$(VIEW_CHECK)/%.model: export VIEW_CHECK_TABLE = $@
$(VIEW_CHECK)/%.model: export VIEW_CHECK_FLAT = $(VIEW_CHECK)/$*.flat
$(VIEW_CHECK)/%.model: export VIEW_LIB = $(FLOW)/views/$(DESIGN)_$*.lib
$(VIEW_CHECK)/%.model: $(FLOW)/views/$(DESIGN)_%.lib $(VIEW_CHECK)/%.flat constraints/electrical.sdc scripts/check_views.tcl
	$(call run_layout,scripts/check_views.tcl,9_view_check_$*_model)

VIEW_CHECK_TABLES = $(foreach view,$(VIEW_NAMES),$(VIEW_CHECK)/$(view).flat $(VIEW_CHECK)/$(view).model)

check-views: $(VIEW_CHECK_TABLES) scripts/compare_views.py
	@status=0; for view in $(VIEW_NAMES); do \
	  python3 scripts/compare_views.py --view $$view --flat $(VIEW_CHECK)/$$view.flat \
	    --model $(VIEW_CHECK)/$$view.model --report $(REPORTS)/view_check_$$view.txt || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "check-views: FAIL"; exit 1; fi; \
	echo "check-views: PASS, $(words $(VIEW_NAMES)) views"

# The view check must fail on a view whose arcs are 3% long, on the
# shift mode's view and on the fast corner's view, each set against the
# flat block in the functional mode at the slow corner
VIEW_FAULTS = $(FLOW)/view_faults

$(VIEW_FAULTS)/$(DESIGN)_scaled.lib: $(FLOW)/views/$(DESIGN)_func_slow.lib
	@mkdir -p $(VIEW_FAULTS)
	@perl -pe 's/(-?\d+\.\d+(?:e-?\d+)?)/sprintf("%.5f", $$1 * 1.03)/ge if /^\s*(values\(|")/' $< > $@

$(VIEW_FAULTS)/scaled.model: export VIEW = func_slow
$(VIEW_FAULTS)/scaled.model: export VIEW_CHECK_SIDE = model
$(VIEW_FAULTS)/scaled.model: export VIEW_CHECK_TABLE = $@
$(VIEW_FAULTS)/scaled.model: export VIEW_CHECK_FLAT = $(VIEW_CHECK)/func_slow.flat
$(VIEW_FAULTS)/scaled.model: export VIEW_LIB = $(VIEW_FAULTS)/$(DESIGN)_scaled.lib
$(VIEW_FAULTS)/scaled.model: $(VIEW_FAULTS)/$(DESIGN)_scaled.lib $(VIEW_CHECK)/func_slow.flat scripts/check_views.tcl
	$(call run_layout,scripts/check_views.tcl,9_view_fault_scaled)

VIEW_FAULT_MODELS = scaled:$(VIEW_FAULTS)/scaled.model mode:$(VIEW_CHECK)/shift_slow.model corner:$(VIEW_CHECK)/func_fast.model

check-views-faults: $(foreach fault,$(VIEW_FAULT_MODELS),$(lastword $(subst :, ,$(fault)))) $(VIEW_CHECK)/func_slow.flat scripts/compare_views.py
	@for fault in $(VIEW_FAULT_MODELS); do \
	  name=$${fault%%:*}; model=$${fault#*:}; \
	  echo "check-views-faults: $$name, $$model against the flat func_slow block"; \
	  if python3 scripts/compare_views.py --view func_slow --flat $(VIEW_CHECK)/func_slow.flat \
	      --model $$model --report $(VIEW_FAULTS)/$$name.txt > $(VIEW_FAULTS)/$$name.log; then \
	    echo "check-views-faults: FAIL, the $$name fault passed"; exit 1; fi; \
	  tail -1 $(VIEW_FAULTS)/$$name.log; \
	done
	@echo "check-views-faults: PASS, $(words $(VIEW_FAULT_MODELS)) faults found"

# Abstract against the routed DEF and the chip's tap points
check-abstract: $(FLOW)/views/$(DESIGN).lef $(FLOW)/7_final.def scripts/check_abstract.py
	@python3 scripts/check_abstract.py --lef $(FLOW)/views/$(DESIGN).lef --def $(FLOW)/7_final.def \
	  --taps $(FLOW)/power_sources.toml

# The abstract check must fail on each of these faults
ABSTRACT_FAULTS = pin_moved pin_layer pin_missing rail_signal tap_uncovered metal3_open topmetal2_closed

check-abstract-faults: $(FLOW)/views/$(DESIGN).lef $(FLOW)/7_final.def scripts/check_abstract.py scripts/abstract_faults.py
	@mkdir -p $(FLOW)/abstract_faults
	@for fault in $(ABSTRACT_FAULTS); do \
	  echo "check-abstract-faults: $$fault"; \
	  python3 scripts/abstract_faults.py $$fault $(FLOW)/views/$(DESIGN).lef $(FLOW)/abstract_faults/$$fault.lef || exit 1; \
	  if python3 scripts/check_abstract.py --lef $(FLOW)/abstract_faults/$$fault.lef --def $(FLOW)/7_final.def \
	      --taps $(FLOW)/power_sources.toml > $(FLOW)/abstract_faults/$$fault.log 2>&1; then \
	    echo "check-abstract-faults: FAIL, $$fault passed"; exit 1; fi; \
	  grep -m 1 -vE '^check-abstract: (outline|[0-9]+ |VDD|VSS|obstructions)' $(FLOW)/abstract_faults/$$fault.log; \
	done
	@echo "check-abstract-faults: PASS, $(words $(ABSTRACT_FAULTS)) faults found"

# Hand-off to chip integration, once the views have passed their checks.
# The targets in HANDOFF_PROGRAM write the test program's STIL files into
# $(HANDOFF)/program, which the copy below leaves alone. Without them, any
# program folder left from an earlier run is removed.
HANDOFF = build/handoff
HANDOFF_PROGRAM = test-program sram-patterns

# The test program is written from the final netlist
handoff: NETLIST = $(FLOW)/7_final.v

handoff: gds views check-views check-abstract $(HANDOFF_PROGRAM)
	@mkdir -p $(HANDOFF)
	@find $(HANDOFF) -maxdepth 1 -type f -delete
	@$(if $(strip $(HANDOFF_PROGRAM)),true,rm -rf $(HANDOFF)/program)
	@cp $(FLOW)/7_final.gds $(HANDOFF)/$(DESIGN).gds
	@cp $(FLOW)/7_final.def $(HANDOFF)/$(DESIGN).def
	@cp $(FLOW)/7_final.v $(HANDOFF)/$(DESIGN).v
	@cp $(FLOW)/7_final.spef $(HANDOFF)/$(DESIGN).spef
	@cp $(FLOW)/views/$(DESIGN).lef $(VIEW_FILES) $(HANDOFF)/
	@for mode in $(MODES); do cp $(FLOW)/7_final_$$mode.sdc $(HANDOFF)/$(DESIGN)_$$mode.sdc; done
	@cp $(FLOW)/scan/$(DESIGN).chains $(HANDOFF)/$(DESIGN)_chains.txt
	@python3 scripts/write_manifest.py --handoff $(HANDOFF) --flow $(FLOW) --design $(DESIGN) \
	  --program-targets "$(HANDOFF_PROGRAM)"
	@echo "handoff: $$(find $(HANDOFF) -type f | wc -l) files in $(HANDOFF), listed in $(HANDOFF)/MANIFEST"

# Hand-off against an earlier release's hand-off, built from that
# release's own checkout
RELEASE_BASE ?=

compare-release:
	@test -n "$(RELEASE_BASE)" || { echo "compare-release: set RELEASE_BASE to the earlier hand-off folder"; exit 1; }
	@mkdir -p $(REPORTS)
	@python3 scripts/compare_release.py $(RELEASE_BASE) $(HANDOFF) --report $(REPORTS)/compare_release.txt > /dev/null
	@python3 scripts/compare_release.py $(RELEASE_BASE) $(HANDOFF) --summary

# Routed delays for the timed replays, one corner a run. Sign-off extracts
# the slow corner at 1.12 times the nominal capacitance and the fast
# corner at 0.88 times, so the final parasitics are scaled the same way.
# The SRAM's Liberty has no read arc from A_BIST_CLK, whose model path
# would otherwise keep its 1 ns default and win over the A_CLK arc.
SDF_SCALE_slow = 1.12
SDF_SCALE_fast = 0.88

$(FLOW)/7_final_%.sdf: export SDF_CORNER = $*
$(FLOW)/7_final_%.sdf: export SDF_SPEF = $(FLOW)/sdf/7_final_$*.spef
$(FLOW)/7_final_%.sdf: export SDF_FILE = $@
$(FLOW)/7_final_%.sdf: $(FLOW)/7_final.odb $(FLOW)/7_final.v $(FLOW)/7_final.spef $(CONSTRAINTS) scripts/write_sdf.tcl \
    scripts/sdf_bist_clock.py
	@echo "stage: SDF at the $* corner"
	@test -n "$(SDF_SCALE_$*)" || { echo "sdf: no corner $*"; exit 1; }
	@mkdir -p $(FLOW)/sdf
	@sed '/^\*C_UNIT /s/.*/*C_UNIT $(SDF_SCALE_$*) PF/' $(FLOW)/7_final.spef > $(SDF_SPEF)
	$(call run_layout,scripts/write_sdf.tcl,8_sdf_$*)
	@grep '^sdf:' $(LOGS)/8_sdf_$*.log
	@rm -f $(SDF_SPEF)
	@python3 scripts/sdf_bist_clock.py $@ $(FLOW)/7_final.v || { rm -f $@; exit 1; }

sdf: $(FLOW)/7_final_slow.sdf $(FLOW)/7_final_fast.sdf

# Clock skew and hold buffer targets of the final layout
check-skew: $(FLOW)/7_final.odb
	@echo "check: clock skew of the final layout"
	$(call run_layout,scripts/check_skew.tcl,9_check_skew)

check-hold-buffers: $(FLOW)/7_final.odb
	@echo "check: hold buffer area of the final layout"
	$(call run_layout,scripts/check_hold_buffers.tcl,9_check_hold_buffers)

# Sign-off of the final layout at each speed grade: 140 MHz and the
# block's 115 MHz configuration, both on the same layout. The verdicts are
# kept, so that the own checks run after a failed sign-off too.
SIGNOFF_CONFIGS = $(DESIGN)_140 $(DESIGN)
SIGNOFF_RUN ?= full
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 2

signoff-run-%: gds views
	@echo "signoff: signoff/$*.toml in build/signoff/$(SIGNOFF_RUN)-$*"
	@mkdir -p build/signoff
	@signoff run signoff/$*.toml --out build/signoff/$(SIGNOFF_RUN)-$* $(SIGNOFF_FLAGS); \
	  echo $$? > build/signoff/$(SIGNOFF_RUN)-$*.status

# Capture paths between clk and ring_clk in the shift constraints, on the
# final netlist as it stands. The netlist is no prerequisite, so that a
# change of the constraints is checked without a new layout.
check-shift-capture:
	@test -f $(FLOW)/7_final.v || { echo "check: shift capture cannot run, $(FLOW)/7_final.v is missing"; exit 1; }
	@mkdir -p $(LOGS)
	$(call run_layout,scripts/check_shift_capture.tcl,9_check_shift_capture)

# The own checks on the final netlist: scan shift, reset from unknown, BIST,
# the replay of the test program and the SRAM functional-pin patterns, each
# with its planted faults, the same files replayed with the routed delays
# at both corners, the shift capture paths, and equivalence with the RTL,
# also on a netlist with one gate changed
final-netlist-checks: gds
	@$(MAKE) --no-print-directory netlist-checks NETLIST=$(FLOW)/7_final.v
	@$(MAKE) --no-print-directory program-replay program-faults NETLIST=$(FLOW)/7_final.v
	@$(MAKE) --no-print-directory sram-replay sram-faults NETLIST=$(FLOW)/7_final.v
	@$(MAKE) --no-print-directory timed-replays timed-replay-fault NETLIST=$(FLOW)/7_final.v
	@$(MAKE) --no-print-directory check-shift-capture
	@$(MAKE) --no-print-directory equivalence-final equivalence-final-fault

# The own checks of the final layout and netlist, and the TAP checks with
# three seeds
own-checks: check-skew check-hold-buffers final-netlist-checks sram-lockstep sram-lockstep-fault tap-checks-seeds close-checks race-checks

# The planted TAP faults of the sign-off fault list, each in a scratch copy,
# with TAP check seeds 1 to 3 (about 10 minutes with three at a time)
tap-fault-seeds:
	python3 scripts/tap_fault_seeds.py --seeds 1 2 3 --jobs 3

# Both sign-offs side by side, then the own checks; every part runs to its
# end and the target fails at the end if any of them failed
signoff: gds views
	@rm -f $(addprefix build/signoff/$(SIGNOFF_RUN)-,$(addsuffix .status,$(SIGNOFF_CONFIGS)))
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(addprefix signoff-run-,$(SIGNOFF_CONFIGS)) own-checks; \
	status=$$?; \
	for config in $(SIGNOFF_CONFIGS); do \
	  verdict=$$(cat build/signoff/$(SIGNOFF_RUN)-$$config.status 2>/dev/null || echo missing); \
	  if [ "$$verdict" != 0 ]; then echo "signoff: FAIL, $$config (exit $$verdict), see build/signoff/$(SIGNOFF_RUN)-$$config/report.json"; status=1; \
	  else echo "signoff: $$config SIGNOFF PASS"; fi; \
	done; \
	echo "signoff: $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL"; exit 1; fi; \
	echo "signoff: PASS"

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
	signoff run signoff/$(DESIGN)_140.toml --early $(FLOW)/4_3_place.def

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

# The sign-off's design file of the 140 MHz grade: design.json with clk at
# 7.142 ns, which the sign-off's testbench runs take as their period
design_140.json: design.json scripts/write_grade_design.py
	python3 scripts/write_grade_design.py --period 7.142 design.json $@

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
	signoff run signoff/$(DESIGN)_140.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci-bench

# Everything CI runs on a landing. The SRAM lockstep checks that the
# testbench's model of the macro, which sign-off takes in place of the
# kit's, behaves as the kit's, and that the comparison finds a planted
# difference.
ci: tools-check model-check program-self-test sram-lockstep sram-lockstep-fault close-checks race-checks bench-signoff flow-ci
