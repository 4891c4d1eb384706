# TAP ECO layout

ECO_FLOW = $(ECO)/flow
ECO_REPORTS = $(ECO_FLOW)/reports
ECO_LOGS = $(ECO_FLOW)/logs
ECO_NETLIST = $(ECO_FLOW)/synth/$(DESIGN).v
ECO_FILES = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

ECO_LAYOUT_ENV = FLOW_BUILD=$(ECO_FLOW) ECO_BASE=$(FLOW) THREADS=$(THREADS) FLOW_SDC=$(FUNC_SDC)

.PHONY: eco eco-tap eco-synth eco-patch eco-place eco-cts eco-route eco-repair eco-finish eco-gds eco-views eco-timing

# Synthesis of the patched copy, with the base's script, lanes and
# constraints
$(ECO_FLOW)/stamps/synth: $(ECO_SRC)/design.json FORCE
	$(call stamp,$(ECO_SRC)/design.json $(sort $(wildcard $(ECO_SRC)/rtl/*.sv)) $(CONSTRAINTS) tools/synth.tcl,C2_LANES=$(C2_LANES))

$(ECO_NETLIST): $(ECO_FLOW)/stamps/synth
	@echo "eco: synthesis of the patched copy, C2_LANES=$(C2_LANES)"
	@rm -rf $(ECO_FLOW)/synth && mkdir -p $(ECO_FLOW)/synth $(ECO_REPORTS) $(ECO_LOGS)
	$(call run_eco_synthesis,$(ECO_FILES))

eco-synth: $(ECO_NETLIST)

# Patch of release 1.1's routed database. The base is built only where it
# is missing, because its own stages are frozen.
ECO_BASE_DB = $(FLOW)/7_final.odb
ECO_LEF = $(VIEWS)/lef/sg13g2_stdcell.lef $(VIEWS)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

$(ECO_FLOW)/stamps/patch: $(ECO_NETLIST) $(if $(wildcard $(ECO_BASE_DB)),,$(FLOW)/7_final.def) FORCE
	$(call stamp,$(ECO_NETLIST) $(FLOW)/synth/$(DESIGN).v $(ECO_BASE_DB) $(FLOW)/7_final.v eco/find_patch.py eco/patch.tcl eco/common.tcl eco/settings.tcl flow/setup.tcl,)

$(ECO_FLOW)/2_patch.odb: $(ECO_FLOW)/stamps/patch
	@echo "eco: patch of $(ECO_BASE_DB)"
	@mkdir -p $(ECO_FLOW)/patch $(ECO_REPORTS) $(ECO_LOGS)
	@python3 eco/find_patch.py --old $(FLOW)/synth/$(DESIGN).v --new $(ECO_NETLIST) --layout $(FLOW)/7_final.v \
	  --liberty $(SLOW_LIB) $(addprefix --lef ,$(ECO_LEF)) --scope u_tap. --outputs tdo tdo_en \
	  --patch $(ECO_FLOW)/patch/patch.tcl --report $(ECO_REPORTS)/eco_compare.txt
	$(call run_eco_layout,eco/patch.tcl,2_patch)

eco-patch: $(ECO_FLOW)/2_patch.odb

# New cells placed in the TAP's region, with the release's cells locked
$(ECO_FLOW)/stamps/place: $(ECO_FLOW)/2_patch.odb FORCE
	$(call stamp,$< eco/place.tcl eco/common.tcl eco/settings.tcl flow/setup.tcl,)

$(ECO_FLOW)/3_place.odb: $(ECO_FLOW)/stamps/place
	@echo "eco: placement of the new cells"
	$(call run_eco_layout,eco/place.tcl,3_place)

eco-place: $(ECO_FLOW)/3_place.odb

# Clock tree of the new falling-edge tck net
$(ECO_FLOW)/stamps/cts: $(ECO_FLOW)/3_place.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) eco/cts.tcl eco/common.tcl eco/settings.tcl flow/setup.tcl $(LAYOUT_HOOKS)/eco_clock_tree.tcl,)

$(ECO_FLOW)/4_cts.odb: $(ECO_FLOW)/stamps/cts
	@echo "eco: clock tree"
	$(call run_eco_layout,eco/cts.tcl,4_cts)

eco-cts: $(ECO_FLOW)/4_cts.odb

# Route of the nets that the patch and the tree changed
$(ECO_FLOW)/stamps/route: $(ECO_FLOW)/4_cts.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) eco/route.tcl eco/common.tcl eco/settings.tcl flow/setup.tcl $(LAYOUT_HOOKS)/routed_checks.tcl,)

$(ECO_FLOW)/5_route.odb: $(ECO_FLOW)/stamps/route
	@echo "eco: route"
	$(call run_eco_layout,eco/route.tcl,5_route)

eco-route: $(ECO_FLOW)/5_route.odb

# Repair of limits and hold, and the route of what it changed. The finish
# step of the base flow reads the result under the base's name.
$(ECO_FLOW)/stamps/repair: $(ECO_FLOW)/5_route.odb FORCE
	$(call stamp,$< $(ECO_FLOW)/5_route.spef $(CONSTRAINTS) eco/repair.tcl eco/common.tcl eco/settings.tcl flow/setup.tcl $(LAYOUT_HOOKS)/routed_checks.tcl,)

$(ECO_FLOW)/6_3_eco.odb: $(ECO_FLOW)/stamps/repair
	@echo "eco: repair"
	$(call run_eco_layout,eco/repair.tcl,6_repair)

eco-repair: $(ECO_FLOW)/6_3_eco.odb

# Fill, final checks, DEF, netlist, parasitics and constraints, by the
# base flow's finish step
$(ECO_FLOW)/stamps/finish: $(ECO_FLOW)/6_3_eco.odb FORCE
	$(call stamp,$< $(CONSTRAINTS) flow/setup.tcl flow/finish.tcl $(LAYOUT_HOOKS)/routed_checks.tcl,)

$(ECO_FLOW)/7_final.odb $(ECO_FLOW)/7_final.def $(ECO_FLOW)/7_final.v $(ECO_FLOW)/7_final.spef &: $(ECO_FLOW)/stamps/finish
	@echo "eco: finish"
	$(call run_eco_layout,flow/finish.tcl,7_final)

eco-finish: $(ECO_FLOW)/7_final.def

# GDS, timing views and abstract, by the base flow's scripts
$(ECO_FLOW)/7_final.gds: $(ECO_FLOW)/7_final.def flow/merge_gds.py
	@echo "eco: GDS merge"
	@MERGE_DEF=$< MERGE_GDS=$@ klayout -zz -r flow/merge_gds.py > $(ECO_LOGS)/7_gds.log 2>&1 || { tail -10 $(ECO_LOGS)/7_gds.log; exit 1; }
	@grep '^merge:' $(ECO_LOGS)/7_gds.log

eco-gds: $(ECO_FLOW)/7_final.gds

ECO_VIEW_FILES = $(patsubst %,$(ECO_FLOW)/views/$(DESIGN)_%.lib,$(VIEW_NAMES))

$(ECO_FLOW)/stamps/views: $(ECO_FLOW)/7_final.odb FORCE
	$(call stamp,$< $(ECO_FLOW)/7_final.spef $(CONSTRAINTS) flow/views.tcl flow/abstract.tcl,)

$(ECO_FLOW)/views/$(DESIGN)_%.lib: export VIEW = $*
$(ECO_FLOW)/views/$(DESIGN)_%.lib: $(ECO_FLOW)/stamps/views
	@echo "eco: timing view $*"
	$(call run_eco_layout,flow/views.tcl,8_view_$*)

$(ECO_FLOW)/views/$(DESIGN).lef: $(ECO_FLOW)/stamps/views
	@echo "eco: abstract"
	$(call run_eco_layout,flow/abstract.tcl,8_abstract)

# The TAP is on no chain, so the chains are release 1.1's
$(ECO_FLOW)/scan/$(DESIGN).chains: $(FLOW)/scan/$(DESIGN).chains
	@mkdir -p $(dir $@)
	@cp $< $@

# The power grid is release 1.1's, and so are the chip's tap points
$(ECO_FLOW)/power_sources.toml: $(FLOW)/power_sources.toml
	@cp $< $@

eco-views: $(ECO_VIEW_FILES) $(ECO_FLOW)/views/$(DESIGN).lef $(ECO_FLOW)/power_sources.toml

eco-tap: eco-gds eco-views $(ECO_FLOW)/scan/$(DESIGN).chains eco-timing
	@echo "eco: $(ECO_FLOW) holds the final database, GDS, $(words $(ECO_VIEW_FILES)) timing views, abstract and chains"

# The TAP ECO of release 1.2 on release 1.1's routed database
eco: eco-tap

# Worst paths of tck by edge, in every mode at both corners
eco-timing: $(ECO_FLOW)/7_final.odb
	@echo "eco: timing of tck"
	$(call run_eco_layout,eco/timing.tcl,9_timing)
