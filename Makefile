# ----------------------------------------------------------------------------
# Makefile : flow_stage build, checks and sign-off
# ----------------------------------------------------------------------------

BLOCK      ?= flow_stage
BLOCK_DIR  := blocks/$(BLOCK)
BUILD      := build/$(BLOCK)
THREADS    ?= 8

export BLOCK_DIR

.PHONY: all lint sim synth floorplan place model test signoff clean

all: place

# Names, constraints, macros and bad inputs of the block
include $(BLOCK_DIR)/block.mk

# Tool commands and synthesis rules
include tools/tools.mk

# Layout stages
include flow/flow.mk

# Netlist checks: scan shift and reset
include flow/checks.mk

# Targets that the sign-off command does not measure
include flow/targets.mk

# Hand-off views for the top, after the extraction rules of targets.mk
include flow/handoff.mk

# Functional ECO on the final layout, from the patches in eco/
include flow/functional_eco.mk

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)

# ============================================================================
# Sign-off command and the project's checks
# ============================================================================
SIGNOFF_CONFIG := signoff/$(TOP).toml
FRONT_CHECKS   ?= lock,design,bench,mutants,coverage

.PHONY: signoff-front signoff-early test

signoff-front:
	signoff run $(SIGNOFF_CONFIG) --only $(FRONT_CHECKS) --out $(BUILD)/signoff/front -j $(THREADS)

signoff-early: $(PLACED_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/3_5_place_dp.def --out $(BUILD)/signoff/early -j $(THREADS)

test:
	THREADS=$(THREADS) scripts/run_checks.sh

# ============================================================================
# Whole sign-off: every stage to GDS, the command, and the own checks
# ============================================================================
SIGNOFF_OUT := $(BUILD)/signoff/full

.PHONY: signoff check-floorplan-final own-checks-final

check-floorplan-final: $(FINAL_DB) $(FLOORPLAN_CHECK_INPUTS)
	@mkdir -p $(LOG_DIR)
	@CHECK_DB=$(FINAL_DB) SCAN_CHAIN_FILE=$(SCAN_CHAINS) $(PNR) scripts/check_floorplan.tcl \
	  > $(LOG_DIR)/check_floorplan_final.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|INFO|check_floorplan)' $(LOG_DIR)/check_floorplan_final.log; \
	  [ $$status -eq 0 ]

# The project's own checks on the final layout and netlist. A functional
# ECO runs those that judge its final layout and netlist. The checks of the
# placed and clock tree stages then read the base's databases, and the bad
# inputs of the layout and hand-off checks run with the base only.
OWN_CHECKS_FINAL := check-floorplan-final check-targets \
  "check-scan-shift SCAN_NETLIST=$(BUILD)/6_final.v" \
  "check-reset-known RESET_NETLISTS='$(SYNTH_NETLIST) $(BUILD)/6_final.v'" \
  "check-reset-paths RESET_PATHS_NETLIST=$(BUILD)/6_final.v" \
  "equivalence PLACE_NETLIST=$(BUILD)/6_final.v" \
  handoff check-period check-power-window
ifeq ($(ECO_BASE),)
OWN_CHECKS_FINAL += test-target-cases test-handoff-cases test-seam-cases test-route-cases
endif

own-checks-final: $(FINAL_DB) $(FINAL_GDS)
	@failed=0; \
	for target in $(OWN_CHECKS_FINAL); do \
	  eval $(MAKE) -k --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	echo "own checks on the final layout: $$failed failed"; \
	[ $$failed -eq 0 ]

# Runs the command even when an own check fails, and fails if either does.
# SIGNOFF_FLAGS takes --record or --release.
SIGNOFF_FLAGS ?=

# The base's sign-off is followed by the functional ECO's, in its own build.
signoff: $(FINAL_DB) $(FINAL_GDS)
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks-final || status=1; \
	$(if $(ECO_BASE),,$(MAKE) --no-print-directory signoff-eco || status=1;) \
	exit $$status
