# ----------------------------------------------------------------------------
# targets.mk : own checks of the layout targets, RC fit and correlation
# ----------------------------------------------------------------------------

RC_DIR   := $(BUILD)/rc
OPENROAD ?= openroad -no_init -exit -threads $(THREADS)

# Databases of the stages, and the extraction of the routed ones
STAGE_DB_place   := $(PLACED_DB)
STAGE_DB_cts     := $(CTS_DB)
STAGE_DB_route   := $(ROUTED_DB)
STAGE_DB_final   := $(FINAL_DB)
STAGE_SPEF_route := $(RC_DIR)/5_2_route.spef
STAGE_SPEF_final := $(RC_DIR)/6_final.spef

# Targets of the block; each stage's setup reserve goes with its check
CHECK_ENV = DESIGN_SDC=$(FLOW_SDC) SHIFT_SDC=$(SDC_SHIFT) PLANNED_INSTANCES=$(PLANNED_INSTANCES) \
  PLANNED_INSTANCE_TOLERANCE=$(PLANNED_INSTANCE_TOLERANCE) PORT_CLOCK_SHARE=$(PORT_CLOCK_SHARE) \
  PORT_CLOCK_LIMIT_PS=$(PORT_CLOCK_LIMIT_PS) RC_MIN_LENGTH_UM=$(RC_MIN_LENGTH_UM) \
  RC_DELAY_ERROR=$(RC_DELAY_ERROR) RC_NETS_WITHIN=$(RC_NETS_WITHIN) RC_WNS_DIFFERENCE_PS=$(RC_WNS_DIFFERENCE_PS)

.PHONY: check-targets check-reserve-place check-reserve-cts check-reserve-route check-reserve-final \
  check-slvt-final check-cells check-m7 check-size check-port-clocks rc-fit check-rc test-target-cases

check-targets: check-reserve-place check-reserve-cts check-reserve-route check-reserve-final \
  check-slvt-final check-cells check-m7 check-size check-port-clocks check-rc

# Run one check script. Its PASS, FAIL and INFO lines are shown, and it
# fails on a failed item, a crash or a log without a verdict.
# $(1) log name, $(2) command with its environment
define run_check
	@mkdir -p $(LOG_DIR)
	@echo "check: $(1)"
	@$(2) > $(LOG_DIR)/$(1).log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|INFO)  ' $(LOG_DIR)/$(1).log; \
	  if [ $$status -ne 0 ] || ! grep -qE '^[a-z0-9_]+: all items passed' $(LOG_DIR)/$(1).log; then \
	    grep -E '^Error|error:|items failed' $(LOG_DIR)/$(1).log | tail -n 5; \
	    echo "check: $(1) failed, see $(LOG_DIR)/$(1).log"; exit 1; \
	  fi
endef

# ============================================================================
# Extraction
# ============================================================================
# OpenRCX with the platform's rules on the DEF of a routed stage
$(BUILD)/5_2_route.def: $(ROUTED_DB)

$(RC_DIR)/%.spef: $(BUILD)/%.def $(TECH)/cells.tcl scripts/extract_rc.tcl
	@mkdir -p $(RC_DIR) $(LOG_DIR)
	@echo "extraction: $*"
	@EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(OPENROAD) scripts/extract_rc.tcl > $(LOG_DIR)/extract_$*.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/extract_$*.log; echo "extraction: $* failed, see $(LOG_DIR)/extract_$*.log"; exit 1; }

# ============================================================================
# Setup reserve and hold
# ============================================================================
reserve_check = $(call run_check,check_reserve_$(1),env $(CHECK_ENV) CHECK_STAGE=$(1) SETUP_RESERVE=$(SETUP_RESERVE_$(1)) \
  CHECK_DB=$(STAGE_DB_$(1)) CHECK_SPEF=$(STAGE_SPEF_$(1)) $(PNR) scripts/check_reserve.tcl)

check-reserve-place: $(PLACED_DB) scripts/check_reserve.tcl scripts/check_common.tcl
	$(call reserve_check,place)

check-reserve-cts: $(CTS_DB) scripts/check_reserve.tcl scripts/check_common.tcl
	$(call reserve_check,cts)

check-reserve-route: $(ROUTED_DB) $(STAGE_SPEF_route) scripts/check_reserve.tcl scripts/check_common.tcl
	$(call reserve_check,route)

check-reserve-final: $(FINAL_DB) $(STAGE_SPEF_final) scripts/check_reserve.tcl scripts/check_common.tcl
	$(call reserve_check,final)

# ============================================================================
# SLVT share, cell lists, M7 and size of the final database
# ============================================================================
check-slvt-final: $(BUILD)/6_final.def
	$(PYTHON) scripts/slvt_share.py --cap $(SLVT_CAP) $(BUILD)/6_final.def

check-cells: $(FINAL_DB) $(TECH)/cells.tcl scripts/check_cells.tcl
	$(call run_check,check_cells,env CHECK_DB=$(FINAL_DB) $(PNR) scripts/check_cells.tcl)

# The floorplan check holds the bands empty. Only its layer items count here.
check-m7: $(FINAL_DB) $(TECH)/cells.tcl scripts/check_m7.tcl $(FLOORPLAN_CHECK_INPUTS)
	$(call run_check,check_m7,env CHECK_DB=$(FINAL_DB) $(PNR) scripts/check_m7.tcl)
	@CHECK_DB=$(FINAL_DB) SCAN_CHAIN_FILE=$(SCAN_CHAINS) $(PNR) scripts/check_floorplan.tcl \
	  > $(LOG_DIR)/check_m7_floorplan.log 2>&1; \
	  grep -E '^(PASS|FAIL)  (routing_layers|m7_)' $(LOG_DIR)/check_m7_floorplan.log; \
	  for name in routing_layers m7_blockages m7_bands_empty; do \
	    grep -qE "^PASS  $$name " $(LOG_DIR)/check_m7_floorplan.log \
	      || { echo "check: $$name did not pass, see $(LOG_DIR)/check_m7_floorplan.log"; exit 1; }; \
	  done

check-size: $(PLACED_DB) $(FINAL_DB) $(TECH)/cells.tcl scripts/check_size.tcl
	$(call run_check,check_size_place,env $(CHECK_ENV) CHECK_STAGE=place CHECK_DB=$(PLACED_DB) $(PNR) scripts/check_size.tcl)
	$(call run_check,check_size_final,env $(CHECK_ENV) CHECK_STAGE=final CHECK_DB=$(FINAL_DB) $(PNR) scripts/check_size.tcl)

# ============================================================================
# Clock arrival at the port registers
# ============================================================================
# An early warning from the clock tree on. PORT_CLOCK_STAGE=route or final
# checks the routed block.
PORT_CLOCK_STAGE ?= cts

check-port-clocks: $(STAGE_DB_$(PORT_CLOCK_STAGE)) $(STAGE_SPEF_$(PORT_CLOCK_STAGE)) scripts/check_port_clocks.tcl
	$(call run_check,check_port_clocks_$(PORT_CLOCK_STAGE),env $(CHECK_ENV) CHECK_STAGE=$(PORT_CLOCK_STAGE) \
	  CHECK_DB=$(STAGE_DB_$(PORT_CLOCK_STAGE)) CHECK_SPEF=$(STAGE_SPEF_$(PORT_CLOCK_STAGE)) \
	  $(PNR) scripts/check_port_clocks.tcl)

# ============================================================================
# Layer RC for estimates
# ============================================================================
# The fit writes $(RC_FIT_DIR)/layer_rc.tcl, of which the block's
# layer_rc.tcl is the kept copy. It takes the nets of the block's
# RC_MIN_LENGTH_UM or more and reports its errors against RC_DELAY_ERROR.
# The correlation uses the layer values that the layout set-up gives, or
# those of a file named in RC_VALUES.
RC_FIT_DIR := $(BUILD)/rc_fit
RC_VALUES  ?=

rc-fit: $(ROUTED_DB) $(STAGE_SPEF_route) scripts/fit_layer_rc.tcl scripts/fit_layer_rc.py
	@[ -n "$(RC_MIN_LENGTH_UM)" ] && [ -n "$(RC_DELAY_ERROR)" ] \
	  || { echo "rc fit: the block sets no RC_MIN_LENGTH_UM or RC_DELAY_ERROR"; exit 1; }
	@mkdir -p $(RC_FIT_DIR) $(LOG_DIR)
	@echo "rc fit: unit estimates"
	@env $(CHECK_ENV) CHECK_DB=$(ROUTED_DB) FIT_DIR=$(RC_FIT_DIR) $(PNR) scripts/fit_layer_rc.tcl \
	  > $(LOG_DIR)/rc_fit.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/rc_fit.log; echo "rc fit: failed, see $(LOG_DIR)/rc_fit.log"; exit 1; }
	$(PYTHON) scripts/fit_layer_rc.py --dir $(RC_FIT_DIR) --extracted $(STAGE_SPEF_route) \
	  --platform-rc $(PLATFORM_DIR)/setRC.tcl --min-length $(RC_MIN_LENGTH_UM) --delay-error $(RC_DELAY_ERROR) \
	  --out $(RC_FIT_DIR)/layer_rc.tcl --report $(RC_FIT_DIR)/fit.rpt
	@rm -f $(RC_FIT_DIR)/unit_*.spef

check-rc: $(ROUTED_DB) $(STAGE_SPEF_route) $(RC_VALUES) scripts/correlate_rc.tcl
	$(call run_check,correlate_rc,env $(CHECK_ENV) CHECK_DB=$(ROUTED_DB) CHECK_SPEF=$(STAGE_SPEF_route) \
	  RC_VALUES=$(RC_VALUES) $(PNR) scripts/correlate_rc.tcl)

# ============================================================================
# Bad inputs
# ============================================================================
# Each case of the block's TARGET_CASES is file:script:stage:patterns. The
# script must fail on the stage's database disturbed by the file (or, for
# the correlation, with the file as layer values), printing every pattern,
# comma-separated.
test-target-cases: $(PLACED_DB) $(CTS_DB) $(ROUTED_DB) $(STAGE_SPEF_route) $(TECH)/cells.tcl
	@mkdir -p $(CASE_DIR); passed=0; failed=0; \
	for entry in $(TARGET_CASES); do \
	  file=$${entry%%:*}; rest=$${entry#*:}; script=$${rest%%:*}; rest=$${rest#*:}; \
	  stage=$${rest%%:*}; patterns=$$(echo $${rest#*:} | tr ',' ' '); \
	  name=$${file%.*}; log=$(CASE_DIR)/$$name.log; \
	  case $$stage in \
	    place) db=$(PLACED_DB); reserve=$(SETUP_RESERVE_place) ;; \
	    cts) db=$(CTS_DB); reserve=$(SETUP_RESERVE_cts) ;; \
	    route) db=$(ROUTED_DB); reserve=$(SETUP_RESERVE_route) ;; \
	  esac; \
	  case $$script in \
	    correlate_rc) input="RC_VALUES=tests/cases/$$file" ;; \
	    *) input="CASE_SCRIPT=tests/cases/$$file" ;; \
	  esac; \
	  env $(CHECK_ENV) $$input CHECK_STAGE=$$stage SETUP_RESERVE=$$reserve CHECK_DB=$$db CHECK_SPEF=$(STAGE_SPEF_route) \
	    FIT_DIR=$(CASE_DIR)/$$name REPORT_DIR=$(CASE_DIR)/$$name $(PNR) scripts/$$script.tcl > $$log 2>&1; \
	  status=$$?; missing=""; \
	  for pattern in $$patterns; do \
	    grep -qE "$$pattern" $$log || missing="$$missing $$pattern"; \
	  done; \
	  if [ $$status -ne 0 ] && [ -z "$$missing" ]; then \
	    passed=$$((passed + 1)); echo "target case $$name: failed as expected ($$patterns)"; \
	  else \
	    failed=$$((failed + 1)); echo "target case $$name: exit $$status, missing:$$missing, see $$log"; \
	  fi; \
	done; \
	echo "target cases: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ============================================================================
# Files that follow the core_clk period
# ============================================================================
# design.json's core clock and the power window of the sign-off
# configuration are written from the clock file by period-files and
# power-window, and checked against it here.
PERIOD_ARGS = --clocks $(CLOCK_FILE) --design $(DESIGN_JSON) --config $(SIGNOFF_CONFIG)

.PHONY: check-period period-files power-window check-power-window

check-period:
	$(PYTHON) scripts/period_files.py design $(PERIOD_ARGS)
	$(PYTHON) scripts/period_files.py stamp $(PERIOD_ARGS)

period-files:
	$(PYTHON) scripts/period_files.py design $(PERIOD_ARGS) --write

# The power window is read from the workload run in Verilator, which the
# sign-off command's power check runs. Other simulators draw other random
# traffic and end the table load at another time.
WINDOW_DIR      := $(BUILD)/power_window
WINDOW_PLUSARGS  = $(shell $(PYTHON) -c 'import json; print([p for p in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"] if "workload" in p][0])')
WINDOW_FILES     = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(d["files"] + d["bench"]["files"]))') \
  $(wildcard models/*.sv) tb/kit_cells.sv

$(WINDOW_DIR)/workload.log: $(DESIGN_JSON) $(CLOCK_FILE) $(RTL_FILES) tb/flow_stage_tb.sv
	@rm -rf $(WINDOW_DIR); mkdir -p $(WINDOW_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY --x-initial unique --x-assign unique --Mdir $(WINDOW_DIR)/obj --top-module $(BENCH_TOP) -o bench \
	  -Itb -Irtl -j $(THREADS) $(WINDOW_FILES) > $(WINDOW_DIR)/build.log 2>&1 || { tail -20 $(WINDOW_DIR)/build.log; exit 1; }
	$(WINDOW_DIR)/obj/bench +verilator+seed+1 $(WINDOW_PLUSARGS) +period_ns=$(BENCH_PERIOD_NS) +verbose > $@.new 2>&1 \
	  || { tail -20 $@.new; exit 1; }
	@mv $@.new $@

power-window: $(WINDOW_DIR)/workload.log
	$(PYTHON) scripts/period_files.py window $(PERIOD_ARGS) --log $< --write

check-power-window: $(WINDOW_DIR)/workload.log
	$(PYTHON) scripts/period_files.py window $(PERIOD_ARGS) --log $<
