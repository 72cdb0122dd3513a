# ----------------------------------------------------------------------------
# functional_eco.mk : patched copy, its synthesis and the ECO layout
# ----------------------------------------------------------------------------

ECO_NAME    := $(TOP)_eco
ECO_BUILD   := build/$(ECO_NAME)
ECO_COPY    := $(ECO_BUILD)/copy
ECO_DESIGN  := $(ECO_COPY)/design.json
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-copy

# The copy is made on every call, and only files whose content changed are
# written again. A fault of the sign-off configuration names one more patch
# in ECO_FAULT, applied last.
ECO_FAULT ?=

eco-copy:
	@$(PYTHON) scripts/eco_copy.py --design design.json --out $(ECO_COPY) --folders rtl tb \
	  --patches $(ECO_PATCHES) $(ECO_FAULT)

# ============================================================================
# ECO build
# ============================================================================
# The same rules run in the ECO's build, from the copy's design file, with
# the base's stages and chain list as they stand
ECO_ROUTED := $(ECO_BUILD)/5_4_functional_eco.odb
ECO_MAKE    = $(MAKE) --no-print-directory ECO_BASE=$(BUILD) BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_DESIGN) \
  SIGNOFF_CONFIG=signoff/$(ECO_NAME).toml PLACED_DB=$(BUILD)/3_5_place_dp.odb CTS_DB=$(BUILD)/4_cts.odb \
  GRT_DB=$(BUILD)/5_1_grt.odb SCAN_CHAINS=$(BUILD)/scan_chains.txt ROUTED_DB=$(ECO_ROUTED) \
  FINAL_INPUT=$(ECO_ROUTED) STAGE_SPEF_route=$(ECO_BUILD)/rc/5_4_functional_eco.spef THREADS=$(THREADS)

.PHONY: eco-synth eco-final signoff-eco

eco-synth: eco-copy
	$(ECO_MAKE) synth

eco-final: eco-copy $(FINAL_DB)
	$(ECO_MAKE) synth final

signoff-eco: eco-copy $(FINAL_DB) $(FINAL_GDS)
	$(ECO_MAKE) synth signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

# The sign-off command's front checks on the copy, as for the base
.PHONY: eco-front
eco-front: eco-copy
	signoff run signoff/$(ECO_NAME).toml --only $(FRONT_CHECKS) --out $(ECO_BUILD)/signoff/front -j $(THREADS)

# Hand-off views and seam check of the ECO's final layout
.PHONY: eco-handoff
eco-handoff: eco-copy $(FINAL_DB) $(FINAL_GDS)
	$(ECO_MAKE) handoff

# The project's own checks on the ECO's final layout
.PHONY: eco-own-checks
eco-own-checks: eco-copy $(FINAL_DB) $(FINAL_GDS)
	$(ECO_MAKE) synth own-checks-final

# Picture of the new cells (red) and refill (orange) over the final layout
.PHONY: eco-image
eco-image: doc/layout_eco.png

doc/layout_eco.png: $(BUILD)/6_final.def $(ECO_BUILD)/6_final.def scripts/eco_image.py
	@lefs=$$(echo 'source $(TECH)/cells.tcl; puts [join [concat [list $$tech_lef] $$tech_cell_lefs $$tech_macro_lefs]]' | tclsh) \
	  && QT_QPA_PLATFORM=offscreen klayout -zz -r scripts/eco_image.py -rd base_def=$(BUILD)/6_final.def \
	  -rd eco_def=$(ECO_BUILD)/6_final.def -rd lefs="$$lefs" -rd image=$@
