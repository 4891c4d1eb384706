# TAP ECO sign-off, own checks and hand-off

ECO_SIGNOFF_RUN ?= eco
ECO_SIGNOFF_FLAGS ?=
ECO_SIGNOFF_STATUS = build/signoff/$(ECO_SIGNOFF_RUN).status
ECO_HANDOFF = $(ECO)/handoff

# The base targets, run on the ECO's files. The ECO's final files count as
# made, so that no base stage is run in its folder, and the ECO's own rules
# point elsewhere in that make, so that they do not meet the base's.
ECO_FINAL = $(addprefix $(ECO_FLOW)/7_final.,odb def v spef gds) $(ECO_FLOW)/scan/$(DESIGN).chains \
  $(ECO_FLOW)/power_sources.toml
ECO_VARS = FLOW=$(ECO_FLOW) ECO_FLOW=$(ECO)/unused RTL_FILES="$(ECO_FILES)" NETLIST=$(ECO_FLOW)/7_final.v \
  HANDOFF=$(ECO_HANDOFF) PROGRAM_DIR=$(ECO_HANDOFF)/program PROGRAM_RUN_DIR=$(ECO)/program \
  SRAM_DIR=$(ECO)/sram TIMED_RUN_DIR=$(ECO)/program/timed NETLIST_SIM_DIR=$(ECO)/netlist \
  MAKE_HOLD="$(addprefix -o ,$(ECO_FINAL))"
ECO_MAKE = $(MAKE) --no-print-directory $(addprefix -o ,$(ECO_FINAL)) $(ECO_VARS)

.PHONY: signoff-eco eco-signoff-run eco-final-checks eco-handoff

# Whole sign-off of the ECO's layout. The verdict is kept, so that the own
# checks run after a failed sign-off too.
eco-signoff-run: eco-tap
	@echo "signoff: build/signoff/$(ECO_SIGNOFF_RUN)"
	@mkdir -p build/signoff
	@signoff run signoff/$(DESIGN)_eco.toml --out build/signoff/$(ECO_SIGNOFF_RUN) $(ECO_SIGNOFF_FLAGS); echo $$? > $(ECO_SIGNOFF_STATUS)

# The own checks on the ECO's final netlist, as the base has them: skew,
# hold buffers, scan shift, reset from unknown, BIST, the test program and
# SRAM patterns written again from this netlist and replayed with their
# faults, the timed replays at both corners, the shift capture paths and
# equivalence with the patched RTL
eco-final-checks: eco-tap
	@$(ECO_MAKE) check-skew check-hold-buffers
	@$(ECO_MAKE) netlist-checks
	@$(ECO_MAKE) program-replay program-faults
	@$(ECO_MAKE) sram-replay sram-faults
	@$(ECO_MAKE) timed-replays timed-replay-fault
	@$(ECO_MAKE) check-shift-capture
	@$(ECO_MAKE) equivalence-final equivalence-final-fault

signoff-eco: eco-signoff-run eco-final-checks
	@if [ "$$(cat $(ECO_SIGNOFF_STATUS))" != 0 ]; then echo "signoff-eco: FAIL, see build/signoff/$(ECO_SIGNOFF_RUN)/report.json"; exit 1; fi
	@echo "signoff-eco: PASS"

# Hand-off of release 1.2, built as the base's from the ECO's files
eco-handoff: eco-tap
	@$(ECO_MAKE) handoff
