# ----------------------------------------------------------------------------
# Makefile : ring and pipeline model checks
# ----------------------------------------------------------------------------

SHELL         := /bin/bash
BUILD         ?= ../build/model
MODEL_THREADS := 4
TIME_LIMIT    := 300
RUMUR         := rumur
CC            := cc
CFLAGS        := -O2 -mcx16

.PHONY: all clean

# One checker at a time, so that no more than MODEL_THREADS threads run
.NOTPARALLEL:

# ============================================================================
# Runs
# ============================================================================
# NAME_MODEL is the source, NAME_SET the constants changed for the run and
# NAME_EXPECT the checker's message that the run must end with. A run without
# NAME_EXPECT must find no error. Runs with a fault use one thread, so that
# the search is breadth first and the counterexample is a shortest one.

LOST         := frame lost other than by a reset of a node holding it
KEPT         := invariant "no write kept for a request answered RESET" failed
FOREIGN_ACK  := acknowledge does not carry the result of this request
RING_LIVE    := liveness property "master can complete a write once resets stop" violated
PIPE_DATA    := vector saw a count other than the number of earlier vectors of its flow
PIPE_LIVE    := liveness property "every accepted vector can leave" violated

ring_MODEL := ring

pipeline_MODEL := pipeline

ring-r3-start_MODEL  := ring
ring-r3-start_SET    := FAULT=1
ring-r3-start_EXPECT := $(LOST)

ring-r3-skid_MODEL  := ring
ring-r3-skid_SET    := FAULT=2
ring-r3-skid_EXPECT := $(LOST)

ring-r3-ready_MODEL  := ring
ring-r3-ready_SET    := FAULT=3
ring-r3-ready_EXPECT := $(LOST)

ring-r4-keep-request_MODEL  := ring
ring-r4-keep-request_SET    := FAULT=4 NODES=1
ring-r4-keep-request_EXPECT := $(RING_LIVE)

ring-r4-live-data_MODEL  := ring
ring-r4-live-data_SET    := FAULT=5
ring-r4-live-data_EXPECT := write made with the data of another frame

ring-r4-seen-zero_MODEL  := ring
ring-r4-seen-zero_SET    := FAULT=6
ring-r4-seen-zero_EXPECT := $(KEPT)

ring-r4-no-ack-wait_MODEL   := ring
ring-r4-no-ack-wait_SET     := FAULT=7
ring-r4-no-ack-wait_THREADS := $(MODEL_THREADS)

ring-sweep-capture_MODEL  := ring
ring-sweep-capture_SET    := FAULT=8
ring-sweep-capture_EXPECT := $(KEPT)

ring-withdrawn-ack_MODEL  := ring
ring-withdrawn-ack_SET    := FAULT=9
ring-withdrawn-ack_EXPECT := $(FOREIGN_ACK)

ring-data-reset_MODEL  := ring
ring-data-reset_SET    := FAULT=10
ring-data-reset_EXPECT := write made with crossing registers that hold no request

ring-result-reset_MODEL  := ring
ring-result-reset_SET    := FAULT=11
ring-result-reset_EXPECT := $(FOREIGN_ACK)

ring-lost-rise_MODEL  := ring
ring-lost-rise_SET    := FAULT=12 NODES=1
ring-lost-rise_EXPECT := $(RING_LIVE)

ring-double-write_MODEL  := ring
ring-double-write_SET    := FAULT=13
ring-double-write_EXPECT := write made twice for one frame

ring-stale-response_MODEL  := ring
ring-stale-response_SET    := FAULT=14
ring-stale-response_EXPECT := response to a frame that is not waiting for one

ring-stray-tail_MODEL  := ring
ring-stray-tail_SET    := FAULT=15
ring-stray-tail_EXPECT := piece without start reached the master

pipeline-r1-ready_MODEL  := pipeline
pipeline-r1-ready_SET    := FAULT=1
pipeline-r1-ready_EXPECT := a ready descriptor has no older one of its index and no recent issue

pipeline-r1-lost-update_MODEL  := pipeline
pipeline-r1-lost-update_SET    := FAULT=1 SCHEDULER_CHECKS=false
pipeline-r1-lost-update_EXPECT := $(PIPE_DATA)

pipeline-r1-waiting_MODEL  := pipeline
pipeline-r1-waiting_SET    := FAULT=2
pipeline-r1-waiting_EXPECT := a waiting descriptor has an older one of its index queued

# Two slots keep the liveness search short, and rumur's own deadlock check
# is off so that the liveness property is the one that fails
pipeline-r1-deadlock_MODEL   := pipeline
pipeline-r1-deadlock_SET     := FAULT=2 SCHEDULER_CHECKS=false SLOTS=2
pipeline-r1-deadlock_OPTIONS := --deadlock-detection off
pipeline-r1-deadlock_EXPECT  := $(PIPE_LIVE)

pipeline-no-shadow_MODEL  := pipeline
pipeline-no-shadow_SET    := FAULT=3
pipeline-no-shadow_EXPECT := R used a context read on the edge that wrote its row

pipeline-no-w-bypass_MODEL  := pipeline
pipeline-no-w-bypass_SET    := FAULT=4
pipeline-no-w-bypass_EXPECT := $(PIPE_DATA)

pipeline-no-key-compare_MODEL  := pipeline
pipeline-no-key-compare_SET    := FAULT=5
pipeline-no-key-compare_EXPECT := $(PIPE_DATA)

pipeline-wake-youngest_MODEL  := pipeline
pipeline-wake-youngest_SET    := FAULT=6 SCHEDULER_CHECKS=false
pipeline-wake-youngest_EXPECT := index issued out of arrival order

pipeline-early-issue_MODEL  := pipeline
pipeline-early-issue_SET    := FAULT=7
pipeline-early-issue_EXPECT := one index at most once in any five stages of R..W

pipeline-long-countdown_MODEL  := pipeline
pipeline-long-countdown_SET    := FAULT=8
pipeline-long-countdown_EXPECT := a countdown ends five advances after its index last issued

pipeline-no-stall_MODEL  := pipeline
pipeline-no-stall_SET    := FAULT=9
pipeline-no-stall_EXPECT := output overflow

pipeline-shared-slot_MODEL  := pipeline
pipeline-shared-slot_SET    := FAULT=10
pipeline-shared-slot_EXPECT := every queued descriptor owns one buffer slot

RUNS := ring pipeline \
        ring-r3-start ring-r3-skid ring-r3-ready \
        ring-r4-keep-request ring-r4-live-data ring-r4-seen-zero \
        ring-r4-no-ack-wait ring-sweep-capture ring-withdrawn-ack \
        ring-data-reset ring-result-reset ring-lost-rise \
        ring-double-write ring-stale-response ring-stray-tail \
        pipeline-r1-ready pipeline-r1-lost-update pipeline-r1-waiting \
        pipeline-r1-deadlock pipeline-no-shadow pipeline-no-w-bypass \
        pipeline-no-key-compare pipeline-wake-youngest pipeline-early-issue \
        pipeline-long-countdown pipeline-no-stall pipeline-shared-slot

# ============================================================================
# Rules
# ============================================================================

all: $(RUNS:%=$(BUILD)/%.ok)
	@echo "model: $(words $(RUNS)) runs as expected"

constant_name  = $(firstword $(subst =, ,$(1)))
constant_value = $(lastword $(subst =, ,$(1)))
run_threads    = $(or $($(1)_THREADS),$(if $($(1)_SET),1,$(MODEL_THREADS)))

.SECONDEXPANSION:
$(BUILD)/%.ok: $$($$*_MODEL).m Makefile
	@mkdir -p $(BUILD)
	@rm -f $@

# Variant source, with every changed constant checked in place
	sed -e '' $(foreach set,$($*_SET),-e 's/^  $(call constant_name,$(set)) *: [^;]*;/  $(call constant_name,$(set)) : $(call constant_value,$(set));/') \
	  $< > $(BUILD)/$*.m
	@for set in $($*_SET); do \
	  grep -q "^  $${set%%=*} : $${set#*=};" $(BUILD)/$*.m \
	    || { echo "$*: constant $${set%%=*} not found in $<"; exit 1; }; \
	done

	$(RUMUR) --threads $(call run_threads,$*) $($*_OPTIONS) --output $(BUILD)/$*.c $(BUILD)/$*.m
	$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread

# Timed run, then the verdict from the exit code and the summary
	@status=0; \
	timeout $(TIME_LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || status=$$?; \
	summary=$$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired in' $(BUILD)/$*.log | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, no result within $(TIME_LIMIT) s"; exit 1; \
	elif [ -z '$($*_EXPECT)' ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log || [ -z "$$summary" ]; then \
	    echo "$*: FAIL, exit $$status, see $(BUILD)/$*.log"; exit 1; \
	  fi; \
	  echo "$*: no error; $$summary"; \
	else \
	  if [ $$status -ne 1 ] || ! grep -qF -e '$($*_EXPECT)' $(BUILD)/$*.log; then \
	    echo '$*: FAIL, expected a counterexample ($($*_EXPECT)),' "exit $$status"; exit 1; \
	  fi; \
	  echo '$*: counterexample as expected ($($*_EXPECT));' "$$summary"; \
	fi
	@touch $@

clean:
	rm -rf $(BUILD)
