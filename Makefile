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

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)
