# ----------------------------------------------------------------------------
# flow.mk : layout stages from floorplan to GDS
# ----------------------------------------------------------------------------

FLOW_SDC    ?= $(SDC_FUNC)

# A copy of constraints that stands alone, with the clock file written in
# place of the line that reads it. $(1) constraints, $(2) copy
standalone_sdc = sed -e '\|^source $(CLOCK_FILE)$$|{r $(CLOCK_FILE)' -e 'd;}' $(1) > $(2)
REPORT_DIR  := $(BUILD)/reports
LOG_DIR     := $(BUILD)/logs
CASE_DIR    := $(BUILD)/cases
DIGEST_DIR  := $(BUILD)/digests
SCAN_CHAINS := $(BUILD)/scan_chains.txt
PLACED_DB   := $(BUILD)/3_5_place_dp.odb

export PLATFORM_DIR REPORT_DIR
export TECH_DIR := $(TECH)

SETUP_SCRIPTS := flow/setup.tcl flow/scan.tcl $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/layer_rc.tcl
STAGE_INPUTS  := $(SETUP_SCRIPTS) $(TECH)/cells.tcl $(FLOW_SDC) $(CLOCK_FILE) $(BUILD)/stage_settings.key

# Block settings that the stage scripts take from the environment. Their
# values are kept in a key file that every stage's digest holds.
STAGE_SETTINGS := SETUP_RESERVE_place SETUP_RESERVE_cts ROUTE_NEAR_MISS_PS
export $(STAGE_SETTINGS)

$(BUILD)/stage_settings.key: FORCE
	@mkdir -p $(BUILD)
	@echo '$(foreach name,$(STAGE_SETTINGS),$(name)=$($(name)))' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

FLOORPLAN_INPUTS := flow/frame.tcl $(TECH)/m7_bands.tcl \
  $(addprefix $(BLOCK_DIR)/,floorplan.tcl macros.tcl pdn.tcl)
FLOORPLAN_CHECK_INPUTS := scripts/check_floorplan.tcl $(BLOCK_DIR)/setup.tcl $(BLOCK_DIR)/check_floorplan.tcl

$(TECH)/m7_bands.tcl: $(TECH)/cells.tcl

.PHONY: check-floorplan image congestion test-layout-cases test-route-cases

# Run one stage script; the log is kept and its end shown on failure.
# $(1) stage name, $(2) script, $(3) environment
define run_stage
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	@echo "layout: $(1)"
	@start=$$(date +%s); $(3) DESIGN_SDC=$(FLOW_SDC) SHIFT_SDC=$(SDC_SHIFT) $(PNR) $(2) > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -n 30 $(LOG_DIR)/$(1).log; echo "layout: $(1) failed, see $(LOG_DIR)/$(1).log"; exit 1; }; \
	  echo "layout: $(1) done in $$(($$(date +%s) - start)) s"
	@grep -E '^(floorplan|macro|supply|constraints|scan|worst slack|tns|Design area|timing|clock|route|antenna|fill|final|eco):? ' $(LOG_DIR)/$(1).log || true
endef

# ============================================================================
# Input digests
# ============================================================================
# Each stage depends on a digest of its inputs' content, the previous
# stage's database included. The digest file is rewritten only when the
# digest changes, so a touched but unchanged input redoes nothing.
# $(1) stage name, $(2) input files
define stage_digest
$(DIGEST_DIR)/$(1).sha256: $(2) FORCE
	@mkdir -p $(DIGEST_DIR)
	@sha256sum $(2) > $$@.new || { rm -f $$@.new; exit 1; }
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

digest = $(DIGEST_DIR)/$(1).sha256

# ============================================================================
# Stages
# ============================================================================
# A functional ECO (ECO_BASE set) takes the base's stages as they are, and
# defines none of them again
ifeq ($(ECO_BASE),)
$(eval $(call stage_digest,2_floorplan,$(SYNTH_NETLIST) $(STAGE_INPUTS) $(FLOORPLAN_INPUTS)))
$(eval $(call stage_digest,3_1_place_gp_skip_io,$(BUILD)/2_floorplan.odb $(STAGE_INPUTS) flow/place.tcl))
$(eval $(call stage_digest,3_2_scan,$(BUILD)/3_1_place_gp_skip_io.odb $(STAGE_INPUTS) flow/place.tcl))
$(eval $(call stage_digest,3_3_place_gp,$(BUILD)/3_2_scan.odb $(STAGE_INPUTS) flow/place.tcl))
$(eval $(call stage_digest,3_4_resized,$(BUILD)/3_3_place_gp.odb $(STAGE_INPUTS) flow/place.tcl))
$(eval $(call stage_digest,3_5_place_dp,$(BUILD)/3_4_resized.odb $(STAGE_INPUTS) flow/place.tcl))

$(BUILD)/2_floorplan.odb: $(call digest,2_floorplan)
	$(call run_stage,2_floorplan,flow/frame.tcl,DESIGN_NETLIST=$(SYNTH_NETLIST) STAGE_OUTPUT=$@)

$(BUILD)/3_1_place_gp_skip_io.odb: $(call digest,3_1_place_gp_skip_io)
	$(call run_stage,3_1_place_gp_skip_io,flow/place.tcl,PLACE_STEP=gp_skip_io STAGE_INPUT=$(BUILD)/2_floorplan.odb STAGE_OUTPUT=$@)

$(BUILD)/3_2_scan.odb: $(call digest,3_2_scan)
	$(call run_stage,3_2_scan,flow/place.tcl,PLACE_STEP=scan SCAN_CHAIN_FILE=$(SCAN_CHAINS) STAGE_INPUT=$(BUILD)/3_1_place_gp_skip_io.odb STAGE_OUTPUT=$@)

$(BUILD)/3_3_place_gp.odb: $(call digest,3_3_place_gp)
	$(call run_stage,3_3_place_gp,flow/place.tcl,PLACE_STEP=gp STAGE_INPUT=$(BUILD)/3_2_scan.odb STAGE_OUTPUT=$@)

$(BUILD)/3_4_resized.odb: $(call digest,3_4_resized)
	$(call run_stage,3_4_resized,flow/place.tcl,PLACE_STEP=resize STAGE_INPUT=$(BUILD)/3_3_place_gp.odb STAGE_OUTPUT=$@)

$(PLACED_DB): $(call digest,3_5_place_dp)
	$(call run_stage,3_5_place_dp,flow/place.tcl,PLACE_STEP=dp STAGE_INPUT=$(BUILD)/3_4_resized.odb STAGE_OUTPUT=$@ STAGE_NETLIST=$(BUILD)/3_place.v)

$(BUILD)/3_place.v: $(PLACED_DB)

endif

floorplan: $(BUILD)/2_floorplan.odb
place: $(PLACED_DB)

# ============================================================================
# Clock trees, routing and final outputs
# ============================================================================
# From the clock tree on, the stages time the shift mode too
LATE_INPUTS := $(STAGE_INPUTS) $(SDC_SHIFT)

CTS_DB    := $(BUILD)/4_cts.odb
GRT_DB    := $(BUILD)/5_1_grt.odb
ROUTED_DB := $(BUILD)/5_2_route.odb
ECO_DB    := $(BUILD)/5_3_eco.odb
FINAL_DB  := $(BUILD)/6_final.odb
FINAL_GDS := $(BUILD)/6_final.gds

.PHONY: cts route eco final

# Repairs what routing left, on a copy of the routed block. The final
# stage takes this copy, or with ECO=0 the routed block itself, whose
# name and content its digest then holds.
ECO ?= 1
FINAL_INPUT := $(if $(filter 1,$(ECO)),$(ECO_DB),$(ROUTED_DB))

ifeq ($(ECO_BASE),)
$(eval $(call stage_digest,4_cts,$(PLACED_DB) $(LATE_INPUTS) flow/cts.tcl $(BLOCK_DIR)/clock.tcl))
$(eval $(call stage_digest,5_1_grt,$(CTS_DB) $(LATE_INPUTS) flow/route.tcl))
$(eval $(call stage_digest,5_2_route,$(GRT_DB) $(LATE_INPUTS) flow/route.tcl))
$(eval $(call stage_digest,5_3_eco,$(ROUTED_DB) $(LATE_INPUTS) flow/eco.tcl $(BLOCK_DIR)/eco.tcl))

$(CTS_DB): $(call digest,4_cts)
	$(call run_stage,4_cts,flow/cts.tcl,STAGE_INPUT=$(PLACED_DB) STAGE_OUTPUT=$@)

$(GRT_DB): $(call digest,5_1_grt)
	$(call run_stage,5_1_grt,flow/route.tcl,ROUTE_STEP=global STAGE_INPUT=$(CTS_DB) STAGE_OUTPUT=$@)

$(ROUTED_DB): $(call digest,5_2_route)
	$(call run_stage,5_2_route,flow/route.tcl,ROUTE_STEP=detailed SETUP_RESERVE=$(SETUP_RESERVE_route) STAGE_INPUT=$(GRT_DB) STAGE_OUTPUT=$@)

$(ECO_DB): $(call digest,5_3_eco)
	$(call run_stage,5_3_eco,flow/eco.tcl,STAGE_INPUT=$(ROUTED_DB) STAGE_OUTPUT=$@ STAGE_NETLIST=$(BUILD)/5_3_eco.v)

else
# The functional ECO on the base's final layout, by the block's change
# script. Its output stands for the routed database of the ECO's build.
FUNCTIONAL_ECO_SCRIPT ?= $(BLOCK_DIR)/counters_eco.tcl

$(eval $(call stage_digest,5_4_functional_eco,$(ECO_BASE)/6_final.odb $(LATE_INPUTS) flow/functional_eco.tcl \
  $(BLOCK_DIR)/eco.tcl $(FUNCTIONAL_ECO_SCRIPT)))

$(ROUTED_DB): $(call digest,5_4_functional_eco)
	$(call run_stage,5_4_functional_eco,flow/functional_eco.tcl,STAGE_INPUT=$(ECO_BASE)/6_final.odb STAGE_OUTPUT=$@ \
	  STAGE_NETLIST=$(BUILD)/5_4_functional_eco.v FUNCTIONAL_ECO_SCRIPT=$(FUNCTIONAL_ECO_SCRIPT))

$(BUILD)/5_4_functional_eco.def: $(ROUTED_DB)
endif

$(eval $(call stage_digest,6_final,$(FINAL_INPUT) $(LATE_INPUTS) flow/finish.tcl))

$(FINAL_DB): $(call digest,6_final)
	$(call run_stage,6_final,flow/finish.tcl,SETUP_RESERVE=$(SETUP_RESERVE_final) STAGE_INPUT=$(FINAL_INPUT) STAGE_OUTPUT=$@ \
	  STAGE_NETLIST=$(BUILD)/6_final.v)
	@$(call standalone_sdc,$(FLOW_SDC),$(BUILD)/6_final.sdc)

$(BUILD)/6_final.def $(BUILD)/6_final.v: $(FINAL_DB)

# The cells' GDS, with the macros' LEF outlines left empty, as the kit has
# no drawn view of them
GDS_FILES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FINAL_GDS): $(FINAL_DB) $(TECH)/cells.tcl scripts/gds_merge.py
	@echo "layout: 6_final.gds"
	@lefs=$$(echo 'source $(TECH)/cells.tcl; puts [join [concat [list $$tech_lef] $$tech_cell_lefs $$tech_macro_lefs]]' | tclsh) \
	  && QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/gds_merge.py \
	  -rd design_def=$(BUILD)/6_final.def -rd gds_out=$@ -rd top=$(TOP) \
	  -rd technology=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$$lefs" -rd gds="$(GDS_FILES)" \
	  -rd empty_allowed='$(GDS_EMPTY_MACROS)' > $(LOG_DIR)/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/6_final_gds.log; echo "layout: GDS merge failed, see $(LOG_DIR)/6_final_gds.log"; exit 1; }
	@grep -E '^gds: ' $(LOG_DIR)/6_final_gds.log

cts: $(CTS_DB)
route: $(ROUTED_DB)
eco: $(ECO_DB)
final: $(FINAL_DB) $(FINAL_GDS)

# ============================================================================
# Floorplan check, congestion and picture
# ============================================================================
check-floorplan: $(PLACED_DB) $(FLOORPLAN_CHECK_INPUTS)
	@CHECK_DB=$(PLACED_DB) SCAN_CHAIN_FILE=$(SCAN_CHAINS) $(PNR) scripts/check_floorplan.tcl \
	  > $(LOG_DIR)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|INFO|check_floorplan)' $(LOG_DIR)/check_floorplan.log; \
	  [ $$status -eq 0 ] || { tail -n 5 $(LOG_DIR)/check_floorplan.log; exit 1; }

congestion: $(PLACED_DB)
	$(call run_stage,3_congestion,flow/place.tcl,PLACE_STEP=congestion STAGE_INPUT=$<)
	@grep -A 12 'Final congestion report' $(LOG_DIR)/3_congestion.log
	@grep -E 'Tightest area' $(LOG_DIR)/3_congestion.log || true

image: doc/layout_placed.png

doc/layout_placed.png: $(PLACED_DB) scripts/layout_image.tcl
	@QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/3_5_place_dp.def IMAGE=$@ \
	  CONGESTION_IMAGE=doc/layout_placed_congestion.png \
	  openroad -no_init -exit scripts/layout_image.tcl > $(LOG_DIR)/image.log 2>&1 \
	  || { tail -n 20 $(LOG_DIR)/image.log; exit 1; }

# ============================================================================
# Bad inputs
# ============================================================================
# Each case of the block's FLOORPLAN_CASES and CHECK_CASES must stop the
# floorplan stage or fail the floorplan check, with the message of the
# check that it targets.
test-layout-cases: $(SYNTH_NETLIST) $(STAGE_INPUTS) $(PLACED_DB) $(FLOORPLAN_INPUTS) $(FLOORPLAN_CHECK_INPUTS)
	@mkdir -p $(CASE_DIR); passed=0; failed=0; \
	for case in $(FLOORPLAN_CASES) $(CHECK_CASES); do \
	  file=$${case%%:*}; pattern=$${case#*:}; name=$${file%.*}; log=$(CASE_DIR)/$$name.log; \
	  case $$file in \
	    *.sdc) env DESIGN_NETLIST=$(SYNTH_NETLIST) DESIGN_SDC=tests/cases/$$file \
	             STAGE_OUTPUT=$(CASE_DIR)/$$name.odb REPORT_DIR=$(CASE_DIR)/$$name \
	             $(PNR) flow/frame.tcl > $$log 2>&1 ;; \
	    layout_*) env DESIGN_NETLIST=$(SYNTH_NETLIST) DESIGN_SDC=$(FLOW_SDC) CASE_SCRIPT=tests/cases/$$file \
	             STAGE_OUTPUT=$(CASE_DIR)/$$name.odb REPORT_DIR=$(CASE_DIR)/$$name \
	             $(PNR) flow/frame.tcl > $$log 2>&1 ;; \
	    *) env CHECK_DB=$(PLACED_DB) SCAN_CHAIN_FILE=$(SCAN_CHAINS) CASE_SCRIPT=tests/cases/$$file \
	             $(PNR) scripts/check_floorplan.tcl > $$log 2>&1 ;; \
	  esac; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -qE "$$pattern" $$log; then \
	    passed=$$((passed + 1)); echo "layout case $$name: failed as expected ($$(grep -m1 -oE "$$pattern.*" $$log | cut -c1-70))"; \
	  else \
	    failed=$$((failed + 1)); echo "layout case $$name: exit $$status without '$$pattern', see $$log"; \
	  fi; \
	done; \
	echo "layout cases: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Each case of the block's ROUTE_CASES (file:step:pattern) must stop the
# routing, ECO or final stage at the gate that it targets, with the gate's
# message. The global step starts from the clock tree's database, the
# detailed step from the global route's, the ECO step from the routed
# block and the final step from its usual input, so the cases run with
# the own checks on the final layout. A clock tree case stops that stage
# from the placed database.
test-route-cases: $(CTS_DB) $(GRT_DB) $(ROUTED_DB) $(FINAL_INPUT) $(LATE_INPUTS) flow/route.tcl flow/eco.tcl \
  $(BLOCK_DIR)/eco.tcl flow/finish.tcl flow/cts.tcl $(BLOCK_DIR)/clock.tcl
	@mkdir -p $(CASE_DIR); passed=0; failed=0; \
	for case in $(ROUTE_CASES); do \
	  file=$${case%%:*}; rest=$${case#*:}; step=$${rest%%:*}; pattern=$${rest#*:}; \
	  name=$${file%.*}; log=$(CASE_DIR)/$$name.log; \
	  case $$step in \
	    cts) run="STAGE_INPUT=$(PLACED_DB) $(PNR) flow/cts.tcl" ;; \
	    global) run="ROUTE_STEP=global STAGE_INPUT=$(CTS_DB) $(PNR) flow/route.tcl" ;; \
	    detailed) run="ROUTE_STEP=detailed SETUP_RESERVE=$(SETUP_RESERVE_route) STAGE_INPUT=$(GRT_DB) $(PNR) flow/route.tcl" ;; \
	    eco) run="STAGE_INPUT=$(ROUTED_DB) STAGE_NETLIST=$(CASE_DIR)/$$name.v $(PNR) flow/eco.tcl" ;; \
	    *) run="SETUP_RESERVE=$(SETUP_RESERVE_final) STAGE_INPUT=$(FINAL_INPUT) STAGE_NETLIST=$(CASE_DIR)/$$name.v \
	         $(PNR) flow/finish.tcl" ;; \
	  esac; \
	  env DESIGN_SDC=$(FLOW_SDC) SHIFT_SDC=$(SDC_SHIFT) CASE_SCRIPT=tests/cases/$$file \
	    STAGE_OUTPUT=$(CASE_DIR)/$$name.odb REPORT_DIR=$(CASE_DIR)/$$name $$run > $$log 2>&1; \
	  status=$$?; \
	  rm -f $(CASE_DIR)/$$name.odb $(CASE_DIR)/$$name.def $(CASE_DIR)/$$name.failed.odb $(CASE_DIR)/$$name.v \
	    $(CASE_DIR)/$$name.spef; \
	  if [ $$status -ne 0 ] && grep -qE "$$pattern" $$log; then \
	    passed=$$((passed + 1)); echo "route case $$name: failed as expected ($$(grep -m1 -oE "$$pattern.*" $$log | cut -c1-70))"; \
	  else \
	    failed=$$((failed + 1)); echo "route case $$name: exit $$status without '$$pattern', see $$log"; \
	  fi; \
	done; \
	echo "route cases: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
