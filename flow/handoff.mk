# ----------------------------------------------------------------------------
# handoff.mk : views of the final block for the top
# ----------------------------------------------------------------------------

ifndef STAGE_SPEF_final
$(error flow/handoff.mk needs the extraction rules of flow/targets.mk, included before it)
endif

HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_SPEF    := $(STAGE_SPEF_final)
HANDOFF_SDC     := $(BUILD)/handoff_model.sdc
HANDOFF_CHECK   := $(REPORT_DIR)/check_handoff.rpt
SEAM_REPORT     := $(REPORT_DIR)/seam.rpt

HANDOFF_LIBS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP).$(corner).lib)
HANDOFF_SDCS  := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP).$(mode).sdc)
HANDOFF_PHYS  := $(addprefix $(HANDOFF_DIR)/$(TOP).,lef v m7_bands.txt)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(TOP).,gds spef) $(HANDOFF_SDCS) $(HANDOFF_PHYS) $(HANDOFF_LIBS)
HANDOFF_SDC_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(REPORT_DIR)/check_handoff_sdc_$(mode).rpt)

.PHONY: handoff check-handoff test-handoff-cases check-seam test-seam-cases

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECK) $(HANDOFF_SDC_CHECKS) $(SEAM_REPORT)

check-handoff: $(HANDOFF_CHECK) $(HANDOFF_SDC_CHECKS)

# One session of flow/handoff.tcl. The log is kept, and its end is shown
# on failure. $(1) log name, $(2) environment
define handoff_session
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR) $(REPORT_DIR)
	@echo "handoff: $(1)"
	@$(2) HANDOFF_DIR=$(HANDOFF_DIR) STAGE_INPUT=$(FINAL_DB) $(PNR) flow/handoff.tcl > $(LOG_DIR)/handoff_$(1).log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/handoff_$(1).log; echo "handoff: $(1) failed, see $(LOG_DIR)/handoff_$(1).log"; exit 1; }
	@grep -E '^handoff: ' $(LOG_DIR)/handoff_$(1).log
endef

# ============================================================================
# Copies of the final outputs
# ============================================================================
$(BUILD)/6_final.sdc: $(FINAL_DB)

$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# OpenRCX with the kit's rules on the final DEF. The final stage's own
# SPEF prices resistance by the layer values of its session instead.
$(HANDOFF_DIR)/$(TOP).spef: $(HANDOFF_SPEF)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# ============================================================================
# Abstract, netlist and M7 bands
# ============================================================================
$(HANDOFF_PHYS) &: $(FINAL_DB) $(TECH)/cells.tcl $(BLOCK_DIR)/setup.tcl flow/handoff.tcl
	$(call handoff_session,abstract,HANDOFF_STEP=abstract)

# ============================================================================
# Timing models
# ============================================================================
# The models are written from the functional constraints without
# set_driving_cell, whose cell would be counted into every arc.
$(HANDOFF_SDC): $(BUILD)/6_final.sdc
	@mkdir -p $(dir $@)
	@sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $< > $@.new
	@if grep -n 'set_driving_cell' $@.new; then \
	  rm $@.new; echo "handoff: set_driving_cell is left in the model constraints"; exit 1; fi
	@mv $@.new $@

# One session a corner, with only that corner loaded
$(HANDOFF_DIR)/$(TOP).%.lib: $(FINAL_DB) $(HANDOFF_SPEF) $(HANDOFF_SDC) flow/handoff.tcl \
    $(SETUP_SCRIPTS) $(TECH)/cells.tcl scripts/check_common.tcl
	$(call handoff_session,model_$*,HANDOFF_STEP=model HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF_SPEF) DESIGN_SDC=$(HANDOFF_SDC))

# ============================================================================
# Constraints by mode
# ============================================================================
# One session a mode on the final database, which writes the mode's
# constraints back as plain commands with their values, and keeps the
# worst slack that they give for the check
HANDOFF_MODE_SDC_func  := $(FLOW_SDC)
HANDOFF_MODE_SDC_shift := $(SDC_SHIFT)
HANDOFF_SLACKS = $(BUILD)/handoff_sdc_$(1).slack

$(HANDOFF_DIR)/$(TOP).%.sdc: $(FINAL_DB) $(HANDOFF_SPEF) $(SDC_FUNC) $(SDC_SHIFT) $(CLOCK_FILE) flow/handoff.tcl \
    $(SETUP_SCRIPTS) $(TECH)/cells.tcl scripts/check_common.tcl
	$(call handoff_session,sdc_$*,HANDOFF_STEP=sdc HANDOFF_MODE=$* HANDOFF_SPEF=$(HANDOFF_SPEF) \
	  DESIGN_SDC=$(HANDOFF_MODE_SDC_$*) HANDOFF_SLACKS=$(call HANDOFF_SLACKS,$*))

# ============================================================================
# Check of the views
# ============================================================================
HANDOFF_CHECK_ENV = env HANDOFF_DIR=$(HANDOFF_DIR) CHECK_DB=$(FINAL_DB) SPECIFICATION=doc/interface.rst \
  HANDOFF_CORNERS="$(HANDOFF_CORNERS)"

$(HANDOFF_CHECK): $(HANDOFF_VIEWS) flow/check_handoff.tcl $(BLOCK_DIR)/setup.tcl scripts/check_common.tcl doc/interface.rst
	$(call run_check,check_handoff,$(HANDOFF_CHECK_ENV) CHECK_WORK=$(BUILD)/handoff_check $(PNR) flow/check_handoff.tcl)
	@cp $(LOG_DIR)/check_handoff.log $@

# Each mode's constraints, read alone with the hand-off netlist and SPEF
HANDOFF_SDC_ENV = env HANDOFF_DIR=$(HANDOFF_DIR) CHECK_WORK=$(BUILD)/handoff_check

$(REPORT_DIR)/check_handoff_sdc_%.rpt: $(HANDOFF_VIEWS) flow/check_handoff_sdc.tcl $(BLOCK_DIR)/setup.tcl scripts/check_common.tcl
	$(call run_check,check_handoff_sdc_$*,$(HANDOFF_SDC_ENV) HANDOFF_MODE=$* HANDOFF_SLACKS=$(call HANDOFF_SLACKS,$*) \
	  $(PNR) flow/check_handoff_sdc.tcl)
	@cp $(LOG_DIR)/check_handoff_sdc_$*.log $@

# The block's HANDOFF_CASE plants one fault for each item of the check in
# copies of the views, and every item must fail. HANDOFF_SDC_CASE plants a
# source of a file outside the hand-off in the functional constraints.
HANDOFF_ITEMS := pins pin_sides supply_pins lower_layers m7_bands_free upper_layers block_covered \
  liberty_corners liberty_pins

test-handoff-cases: $(HANDOFF_VIEWS) flow/check_handoff.tcl flow/check_handoff_sdc.tcl scripts/check_common.tcl \
    $(HANDOFF_CASE) $(HANDOFF_SDC_CASE)
	@mkdir -p $(CASE_DIR); log=$(CASE_DIR)/handoff_views_broken.log; \
	$(HANDOFF_CHECK_ENV) CHECK_WORK=$(CASE_DIR)/handoff CASE_SCRIPT=$(HANDOFF_CASE) \
	  $(PNR) flow/check_handoff.tcl > $$log 2>&1; status=$$?; \
	passed=0; failed=0; \
	for item in $(HANDOFF_ITEMS); do \
	  if [ $$status -ne 0 ] && grep -qE "^FAIL  $$item " $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "handoff case: $$item did not fail (exit $$status), see $$log"; \
	  fi; \
	done; \
	log=$(CASE_DIR)/handoff_sdc_sources.log; \
	$(HANDOFF_SDC_ENV) CHECK_WORK=$(CASE_DIR)/handoff_sdc HANDOFF_MODE=func HANDOFF_SLACKS=$(call HANDOFF_SLACKS,func) \
	  CASE_SCRIPT=$(HANDOFF_SDC_CASE) $(PNR) flow/check_handoff_sdc.tcl > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -qE "^FAIL  sdc_func_alone .*outside the hand-off" $$log; then \
	  passed=$$((passed + 1)); \
	else \
	  failed=$$((failed + 1)); echo "handoff case: sdc_func_alone did not fail (exit $$status), see $$log"; \
	fi; \
	echo "handoff cases: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ============================================================================
# Two copies joined
# ============================================================================
# Layer values that price the seam wires, as the layout's set-up reads them
LAYER_RC_FILE := $(BLOCK_DIR)/layer_rc.tcl

SEAM_DIR     := $(BUILD)/seam
SEAM_CORNERS := slow fast
SEAM_RESULTS := $(foreach corner,$(SEAM_CORNERS),$(SEAM_DIR)/seam_$(corner).tsv)
SEAM_LIMITS  := $(foreach mode,func shift,$(foreach clock,$(CLOCKS),$(mode) $(clock) $(SEAM_SKEW_$(mode)_$(clock))))
SEAM_INPUTS  := flow/seam.tcl scripts/check_common.tcl $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/block.mk \
  $(SDC_FUNC) $(SDC_SHIFT) $(CLOCK_FILE) $(LAYER_RC_FILE) $(TECH)/cells.tcl $(HANDOFF_DIR)/$(TOP).lef

SEAM_ENV = env HANDOFF_DIR=$(HANDOFF_DIR) SEAM_DIR=$(SEAM_DIR) SEAM_CORNERS="$(SEAM_CORNERS)" \
  SEAM_STEP_UM=$(COPY_STEP_UM) SEAM_SKEW_LIMITS="$(SEAM_LIMITS)" SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
  SEAM_REPEATER_SPACING_UM=$(SEAM_REPEATER_SPACING_UM) SEAM_REPEATER_CELL=$(SEAM_REPEATER_CELL) \
  LAYER_RC_FILE=$(LAYER_RC_FILE) SEAM_REPORT=$(SEAM_REPORT)

# One session of flow/seam.tcl. The log is kept, its end is shown on
# failure, and the target is removed unless the session passed.
# $(1) log name, $(2) environment
define seam_session
	@mkdir -p $(SEAM_DIR) $(LOG_DIR) $(REPORT_DIR)
	@echo "seam: $(1)"
	@$(SEAM_ENV) $(2) $(PNR) flow/seam.tcl > $(LOG_DIR)/seam_$(1).log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -qE '^seam: all items passed' $(LOG_DIR)/seam_$(1).log; then \
	    rm -f $@; tail -n 30 $(LOG_DIR)/seam_$(1).log; echo "seam: $(1) failed, see $(LOG_DIR)/seam_$(1).log"; exit 1; \
	  fi
	@grep -E '^(PASS|FAIL)  ' $(LOG_DIR)/seam_$(1).log
endef

check-seam: $(SEAM_REPORT)

# One session a corner, with only that corner's model loaded
$(SEAM_DIR)/seam_%.tsv: $(HANDOFF_DIR)/$(TOP).%.lib $(SEAM_INPUTS)
	$(call seam_session,$*,SEAM_STEP=time SEAM_CORNER=$* SEAM_RESULT=$@)

$(SEAM_REPORT): $(SEAM_RESULTS) flow/seam.tcl
	$(call seam_session,report,SEAM_STEP=report)

# Each of the block's SEAM_CASES is file:corner:pattern. The corner's
# session must fail on the case and print the pattern.
test-seam-cases: $(HANDOFF_LIBS) $(SEAM_INPUTS) $(addprefix tests/cases/,$(foreach entry,$(SEAM_CASES),$(firstword $(subst :, ,$(entry)))))
	@mkdir -p $(CASE_DIR); passed=0; failed=0; \
	for entry in $(SEAM_CASES); do \
	  file=$${entry%%:*}; rest=$${entry#*:}; corner=$${rest%%:*}; pattern=$${rest#*:}; \
	  name=$${file%.*}; log=$(CASE_DIR)/$$name.log; \
	  $(SEAM_ENV) SEAM_DIR=$(CASE_DIR)/$$name SEAM_STEP=time SEAM_CORNER=$$corner \
	    SEAM_RESULT=$(CASE_DIR)/$$name/seam_$$corner.tsv CASE_SCRIPT=tests/cases/$$file \
	    $(PNR) flow/seam.tcl > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -qE "$$pattern" $$log; then \
	    passed=$$((passed + 1)); echo "seam case $$name: failed as expected ($$pattern)"; \
	  else \
	    failed=$$((failed + 1)); echo "seam case $$name: exit $$status, no line matching $$pattern, see $$log"; \
	  fi; \
	done; \
	echo "seam cases: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
