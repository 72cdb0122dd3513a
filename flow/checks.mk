# ----------------------------------------------------------------------------
# checks.mk : scan shift, reset and reset path checks of netlists
# ----------------------------------------------------------------------------

CHECK_DIR := $(BUILD)/checks

NETLIST_SIM_ARGS = --simulator "$(NETLIST_SIM_CMD)" --platform $(PLATFORM_DIR) --models models
SCAN_SHIFT_ARGS  = --top $(TOP) --clocks "$(CLOCKS)" --ties "$(SCAN_SHIFT_TIES)"

.PHONY: check-scan-shift check-reset-known check-reset-paths test-netlist-cases

# The chain list is written by the stitching stage, or is the base's in a
# functional ECO
ifeq ($(ECO_BASE),)
$(SCAN_CHAINS): $(BUILD)/3_2_scan.odb
endif

# ============================================================================
# Scan shift through every chain
# ============================================================================
# Later stages point SCAN_NETLIST at their own netlist
SCAN_NETLIST  ?= $(PLACE_NETLIST)
SHIFT_TIMEOUT ?= 1800

check-scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS) scripts/scan_shift_bench.py scripts/netlist_sim.py
	$(PYTHON) scripts/scan_shift_bench.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --work $(CHECK_DIR)/scan_shift $(SCAN_SHIFT_ARGS) $(NETLIST_SIM_ARGS) --timeout $(SHIFT_TIMEOUT)

# ============================================================================
# Control outputs known after reset
# ============================================================================
RESET_NETLISTS ?= $(SYNTH_NETLIST) $(PLACE_NETLIST)
RESET_BENCH    := tests/reset_known_tb.sv
RESET_TIMEOUT  ?= 600

# The block gives RESET_ITEMS, the result lines that the bench prints for
# one netlist.
# $(1) netlist, $(2) work folder, $(3) further options
define reset_known_run
$(if $(RESET_ITEMS),,$(error reset check: the block sets no RESET_ITEMS, the result lines of the reset bench))\
$(PYTHON) scripts/netlist_sim.py --netlist $(1) --label $$(basename $(1) .v) --bench $(RESET_BENCH) \
  --top reset_known_tb --items $(RESET_ITEMS) --work $(2) --simulator "$(NETLIST_SIM_CMD) +period_ns=$(BENCH_PERIOD_NS)" \
  --platform $(PLATFORM_DIR) --models models --timeout $(RESET_TIMEOUT) $(3)
endef

check-reset-known: $(RESET_NETLISTS) $(RESET_BENCH) scripts/netlist_sim.py
	@status=0; for netlist in $(RESET_NETLISTS); do \
	  $(call reset_known_run,$$netlist,$(CHECK_DIR)/reset_known/$$(basename $$netlist .v)) || status=1; \
	done; exit $$status

# ============================================================================
# Reset paths into the logic
# ============================================================================
# The final netlist is checked with RESET_PATHS_NETLIST=$(BUILD)/6_final.v
RESET_PATHS_NETLIST ?= $(SYNTH_NETLIST)
RESET_PATHS_INPUTS  := $(TECH)/cells.tcl flow/setup.tcl $(BLOCK_DIR)/setup.tcl scripts/check_reset_paths.tcl \
  scripts/check_common.tcl

# $(1) netlist, $(2) constraints
reset_paths_run = env DESIGN_NETLIST=$(1) DESIGN_SDC=$(2) $(PNR) scripts/check_reset_paths.tcl

check-reset-paths: $(RESET_PATHS_NETLIST) $(SDC_FUNC) $(CLOCK_FILE) $(RESET_PATHS_INPUTS)
	$(call run_check,check_reset_paths_$(basename $(notdir $(RESET_PATHS_NETLIST))),$(call reset_paths_run,$(RESET_PATHS_NETLIST),$(SDC_FUNC)))

# ============================================================================
# Bad inputs
# ============================================================================
# Each case of the block's NETLIST_CASES must fail its check with the
# message given. Scan cases edit the chain list or the netlist of the shift
# check, and reset cases the netlists of the reset check, each in turn. A
# reset path case is a netlist of its own, timed with the constraints file
# of the same name.
test-netlist-cases: $(SCAN_NETLIST) $(SCAN_CHAINS) $(RESET_NETLISTS) $(RESET_BENCH) $(RESET_PATHS_INPUTS)
	@mkdir -p $(CHECK_DIR)/cases; passed=0; failed=0; \
	for case in $(NETLIST_CASES); do \
	  file=$${case%%:*}; pattern=$${case#*:}; name=$${file%.*}; \
	  case $$file in \
	    scan_*) runs=$(SCAN_NETLIST) ;; \
	    reset_paths_*) runs=tests/cases/$$file ;; \
	    *) runs="$(RESET_NETLISTS)" ;; \
	  esac; \
	  for netlist in $$runs; do \
	    stage=$$(basename $$netlist .v); log=$(CHECK_DIR)/cases/$$name.$$stage.log; work=$(CHECK_DIR)/cases/$$name.$$stage; \
	    case $$file in \
	      scan_*) $(PYTHON) scripts/scan_shift_bench.py --netlist $$netlist --chains $(SCAN_CHAINS) --work $$work \
	                $(SCAN_SHIFT_ARGS) $(NETLIST_SIM_ARGS) --timeout $(SHIFT_TIMEOUT) --case tests/cases/$$file > $$log 2>&1 ;; \
	      reset_paths_*) $(call reset_paths_run,$$netlist,tests/cases/$$name.sdc) > $$log 2>&1 ;; \
	      *) $(call reset_known_run,$$netlist,$$work,--case tests/cases/$$file) > $$log 2>&1 ;; \
	    esac; \
	    status=$$?; \
	    if [ $$status -ne 0 ] && grep -qE "$$pattern" $$log; then \
	      passed=$$((passed + 1)); echo "netlist case $$name on $$stage: failed as expected ($$(grep -m1 -oE "$$pattern.*" $$log | cut -c1-90))"; \
	    else \
	      failed=$$((failed + 1)); echo "netlist case $$name on $$stage: exit $$status without '$$pattern', see $$log"; \
	    fi; \
	  done; \
	done; \
	echo "netlist cases: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
