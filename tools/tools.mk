# ----------------------------------------------------------------------------
# tools.mk : tool commands, synthesis, simulation and equivalence rules
# ----------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TECH         := $(BUILD)/tech
PYTHON       ?= python3

# ============================================================================
# Tool commands
# ============================================================================
PNR       := laypnr -exit -no_init -no_splash -threads $(THREADS)
SYNTH     := gatesyn
EQCHECK   := eqcheck
SIMULATOR := poppy

# ============================================================================
# Design sources
# ============================================================================
DESIGN_JSON := design.json

ifeq ($(origin RTL_FILES),undefined)
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
else
RTL_FILES := rtl/fs_pkg.sv $(filter-out rtl/fs_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
endif

# The top module's default, unless given on the command line
ifeq ($(origin ALU_COUNT),undefined)
ALU_COUNT := $(shell sed -n 's/.*parameter *int *ALU_COUNT *= *\([0-9][0-9]*\).*/\1/p' rtl/$(TOP).sv)
endif

SDC_FUNC  ?= constraints/$(TOP)_func.sdc
SDC_SHIFT ?= constraints/$(TOP)_shift.sdc

# ============================================================================
# Technology set-up
# ============================================================================
.PHONY: tech

# Macros, the trimmed macro copy, the SLVT cap and the M7 band rule, as the
# block gives them
TECH_SETUP_ARGS ?=

tech: $(TECH)/cells.tcl

# The set-up is redone when the script or the block's arguments change
$(TECH)/setup.key: FORCE
	@mkdir -p $(TECH)
	@echo '$(TECH_SETUP_ARGS)' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(TECH)/cells.tcl: scripts/tech_setup.py $(TECH)/setup.key
	$(PYTHON) scripts/tech_setup.py generate --platform $(PLATFORM_DIR) --out $(TECH) $(TECH_SETUP_ARGS)

# ============================================================================
# Synthesis
# ============================================================================
.PHONY: synth synth-clean

SYNTH_NETLIST := $(BUILD)/1_synth.v
SYNTH_SDC     := $(BUILD)/1_synth.sdc
SYNTH_STAGES  := $(BUILD)/1_synth_stages

# The block's settings give the setup time that synthesis keeps free for
# placement (SYNTH_RESERVE_PS, ps), its clock (SYNTH_RESERVE_CLOCK) and the
# modules whose borders synthesis keeps (SYNTH_KEEP_MODULES).
synth: $(SYNTH_NETLIST) $(SYNTH_SDC)

# The netlist is rebuilt when the sources, constraints, cell lists, script or
# parameter change
$(BUILD)/1_synth.key: FORCE
	@[ -n "$(SYNTH_RESERVE_PS)" ] || { echo "synthesis: the block sets no SYNTH_RESERVE_PS"; exit 1; }
	@mkdir -p $(BUILD)
	@echo "$(TOP) ALU_COUNT=$(ALU_COUNT) SYNTH_RESERVE_PS=$(SYNTH_RESERVE_PS) SYNTH_RESERVE_CLOCK=$(SYNTH_RESERVE_CLOCK)" \
	  "SYNTH_KEEP_MODULES=$(SYNTH_KEEP_MODULES) $(RTL_FILES)" > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(SYNTH_NETLIST): $(BUILD)/1_synth.key $(RTL_FILES) $(SDC_FUNC) $(CLOCK_FILE) $(TECH)/cells.tcl tools/synth.tcl
	@mkdir -p $(BUILD)/logs
	rm -rf $(SYNTH_STAGES) $(SYNTH_NETLIST)
	TECH_DIR=$(TECH) SYNTH_OUT=$(BUILD) SYNTH_NETLIST=$(SYNTH_NETLIST) SYNTH_STAGES=$(SYNTH_STAGES) \
	THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	TOP=$(TOP) ALU_COUNT=$(ALU_COUNT) RTL_FILES="$(RTL_FILES)" SYNTH_CONSTRAINTS=$(SDC_FUNC) CLOCK_FILE=$(CLOCK_FILE) \
	SYNTH_RESERVE_PS=$(SYNTH_RESERVE_PS) SYNTH_RESERVE_CLOCK=$(SYNTH_RESERVE_CLOCK) \
	SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES)" \
	  $(SYNTH) --run-record $(BUILD)/logs/1_synth.run.json tools/synth.tcl \
	  > $(BUILD)/logs/1_synth.log 2>&1 || { tail -30 $(BUILD)/logs/1_synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(BUILD)/logs/1_synth.log
	$(PYTHON) scripts/tech_setup.py check --tech $(TECH) --netlist $(SYNTH_NETLIST) \
	  --top $(TOP) --report $(BUILD)/1_synth_cells.rpt

$(SYNTH_SDC): $(SDC_FUNC) $(CLOCK_FILE)
	@mkdir -p $(BUILD)
	$(call standalone_sdc,$<,$@)

# Synthesis from an empty build, for CI: fails on any unmapped cell
synth-clean:
	rm -rf $(TECH) $(BUILD)/1_synth* $(BUILD)/logs/1_synth*
	$(MAKE) synth

# ============================================================================
# Simulation
# ============================================================================
.PHONY: sim

# The simulator's command for one run; the plusargs of each run in
# design.json's bench follow it
SIM_RUN_CMD ?= $(SIMULATOR) sim --threads $(THREADS) --top $(BENCH_TOP)
BENCH_TOP   ?= $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_FILES ?= $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print(" ".join(["-I" + i for i in d["inc"] + d["bench"]["inc"]] + d["files"] + d["bench"]["files"]))') \
  $(wildcard models/*.sv) tb/kit_cells.sv
BENCH_PERIOD_NS ?= $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

# One gate-level run of a netlist from X, with the cells' functions and no
# timing; the netlist checks fill in {top} and {files} (a file list)
NETLIST_SIM_CMD ?= $(SIMULATOR) sim --threads $(THREADS) -nospecify --timescale 1ns/1ps --top {top} -f {files}

sim: $(DESIGN_JSON)
	@mkdir -p $(BUILD)/sim
	@passed=0; failed=0; run=0; \
	$(PYTHON) -c 'import json; [print(p) for p in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' > $(BUILD)/sim/runs.txt || exit 1; \
	while read -r plusargs; do \
	  run=$$((run + 1)); log=$(BUILD)/sim/run$$run.log; \
	  echo "sim: run $$run: $$plusargs"; \
	  if $(SIM_RUN_CMD) $(BENCH_FILES) $$plusargs +period_ns=$(BENCH_PERIOD_NS) < /dev/null > $$log 2>&1 \
	     && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "sim: run $$run failed, see $$log"; tail -5 $$log; \
	  fi; \
	done < $(BUILD)/sim/runs.txt; \
	echo "sim: $$passed passed, $$failed failed"; \
	[ $$run -gt 0 ] && [ $$failed -eq 0 ]

# ============================================================================
# Equivalence
# ============================================================================
.PHONY: eqcheck eqcheck-synth eqcheck-place

PLACE_NETLIST ?= $(BUILD)/3_place.v
EQ_BUDGET_S   ?= 2400

# The last netlist of the flow; eqcheck-synth checks the synthesized one alone
eqcheck: eqcheck-place

# The name that the rest of the project uses
.PHONY: equivalence
equivalence: eqcheck

EQ_CLOCKS     ?= $(CLOCKS)

EQCHECK_ENV = EQCHECK="$(EQCHECK)" SYNTH="$(SYNTH)" PYTHON="$(PYTHON)" TECH_DIR=$(TECH) \
  TOP=$(TOP) ALU_COUNT=$(ALU_COUNT) RTL_FILES="$(RTL_FILES)" THREADS=$(THREADS) \
  CLOCKS="$(EQ_CLOCKS)" BUDGET_S=$(EQ_BUDGET_S) STAGES=$(SYNTH_STAGES)

eqcheck-synth: $(SYNTH_NETLIST)
	$(EQCHECK_ENV) NETLIST=$(SYNTH_NETLIST) WORK=$(BUILD)/eqcheck/synth SCAN=0 tools/eqcheck.sh

eqcheck-place: $(PLACE_NETLIST) $(SYNTH_NETLIST)
	$(EQCHECK_ENV) NETLIST=$(PLACE_NETLIST) WORK=$(BUILD)/eqcheck/place SCAN=1 tools/eqcheck.sh

# ============================================================================
# SLVT share
# ============================================================================
.PHONY: slvt

# The layout of the last stage, made by the layout rules; the check fails
# above the SLVT cap and when the file is missing
SLVT_DESIGN ?= $(BUILD)/3_5_place_dp.def

slvt:
	$(PYTHON) scripts/slvt_share.py --cap $(SLVT_CAP) $(SLVT_DESIGN)

# ============================================================================
# Own checks on bad inputs
# ============================================================================
.PHONY: test-checks

# Each own check must fail on its bad input in tests/cases
test-checks: $(TECH)/cells.tcl
	@mkdir -p $(BUILD); passed=0; failed=0; \
	expect() { \
	  want=$$1; name=$$2; shift 2; status=0; \
	  "$$@" > $(BUILD)/test-checks.log 2>&1 || status=$$?; \
	  if [ $$status -eq $$want ]; then \
	    passed=$$((passed + 1)); echo "test-checks: $$name: exit $$status as expected"; \
	  else \
	    failed=$$((failed + 1)); echo "test-checks: $$name: exit $$status, expected $$want"; \
	    tail -20 $(BUILD)/test-checks.log; \
	  fi; \
	}; \
	expect 1 "unmapped cell" $(PYTHON) scripts/tech_setup.py check --tech $(TECH) \
	  --top cases_top --netlist tests/cases/unmapped_cell.v; \
	expect 1 "unapproved cell" $(PYTHON) scripts/tech_setup.py check --tech $(TECH) \
	  --top cases_top --netlist tests/cases/unapproved_cell.v; \
	expect 1 "SLVT over the cap" $(PYTHON) scripts/slvt_share.py --cap $(SLVT_CAP) tests/cases/slvt_over_cap.def; \
	expect 0 "SLVT under the cap" $(PYTHON) scripts/slvt_share.py --cap $(SLVT_CAP) tests/cases/slvt_under_cap.v; \
	expect 2 "SLVT cap not given" $(PYTHON) scripts/slvt_share.py tests/cases/slvt_under_cap.v; \
	expect 2 "failing bench run" $(MAKE) --no-print-directory sim \
	  DESIGN_JSON=tests/cases/sim_case.json BUILD=$(BUILD)/sim_case; \
	expect 1 "unequal netlist" env $(EQCHECK_ENV) TOP=cases_top ALU_COUNT= STAGES= \
	  RTL_FILES=tests/cases/equivalence_rtl.sv CLOCKS=clk NETLIST=tests/cases/equivalence_unequal.v \
	  WORK=$(BUILD)/eqcheck/case SCAN=0 BUDGET_S=120 tools/eqcheck.sh; \
	expect 1 "design.json off the period" $(PYTHON) scripts/period_files.py design --clocks $(CLOCK_FILE) \
	  --design tests/cases/period_design.json; \
	expect 1 "power window off the period" $(PYTHON) scripts/period_files.py stamp --clocks $(CLOCK_FILE) \
	  --config tests/cases/period_window.toml; \
	echo "test-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: FORCE
FORCE:
