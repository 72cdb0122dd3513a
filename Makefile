# ----------------------------------------------------------------------------
# Makefile : flow_stage build, checks and sign-off
# ----------------------------------------------------------------------------

TOP        := flow_stage
BUILD      := build/$(TOP)
THREADS    ?= 8

.PHONY: all lint sim synth floorplan place model test signoff clean

all: place

# Tool commands and synthesis rules
include tools/tools.mk

# Layout stages
include flow/flow.mk

# Netlist checks: scan shift and reset
include flow/checks.mk

# Targets that the sign-off command does not measure
include flow/targets.mk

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
