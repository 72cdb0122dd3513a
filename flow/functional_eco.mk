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
