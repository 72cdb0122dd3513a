# ----------------------------------------------------------------------------
# block.mk : flow_stage names, constraints, macros and bad inputs
# ----------------------------------------------------------------------------

# ============================================================================
# Design and modes
# ============================================================================
TOP       := flow_stage
CLOCKS    := core_clk cfg_clk
SDC_FUNC  := constraints/flow_stage_func.sdc
SDC_SHIFT := constraints/flow_stage_shift.sdc

# The core_clk period of the functional mode (ps), which both modes'
# constraints, synthesis, the benches and design.json follow
CLOCK_FILE     := constraints/flow_stage_clocks.tcl
CORE_PERIOD_PS := $(shell sed -n 's/^set core_period  *\([0-9][0-9]*\)$$/\1/p' $(CLOCK_FILE))
ifeq ($(CORE_PERIOD_PS),)
$(error $(CLOCK_FILE) sets no core_period)
endif

# ============================================================================
# Targets
# ============================================================================
# Setup reserve of each stage at the slow corner (ps)
SETUP_RESERVE_place := 118
SETUP_RESERVE_cts   := 70
SETUP_RESERVE_route := 0
SETUP_RESERVE_final := 0

# Detailed routing starts from global routes that miss by at most 1% of the
# core_clk period (ps)
ROUTE_NEAR_MISS_PS := $(shell echo $$(( ($(CORE_PERIOD_PS) + 50) / 100 )))

# Planned placed instances, taps left out, within one update ALU (plan,
# section 8.1)
PLANNED_INSTANCES          := 50700
PLANNED_INSTANCE_TOLERANCE := 1500

# Share of SLVT among the standard cells
SLVT_CAP := 0.32

# The chip's buses take M7 bands of 32 tracks, one in every 96, so the
# block may use the other two thirds of the M7 tracks
M7_BAND_TRACKS := 32
M7_BAND_PERIOD := 96

# Port registers sit within this share of the period, or this many ps if
# fewer, of the mean clock arrival at every corner
PORT_CLOCK_SHARE    := 0.05
PORT_CLOCK_LIMIT_PS := 30

# Layer RC correlation of the specification. Of the nets of
# RC_MIN_LENGTH_UM or more, RC_NETS_WITHIN must have a global-route stage
# delay within RC_DELAY_ERROR of the extracted one, and the global-route
# setup WNS must lie within RC_WNS_DIFFERENCE_PS of the extracted WNS. The
# RC fit takes the same nets.
RC_MIN_LENGTH_UM     := 20
RC_DELAY_ERROR       := 0.10
RC_NETS_WITHIN       := 0.90
RC_WNS_DIFFERENCE_PS := 30

# ============================================================================
# Hand-off
# ============================================================================
# Origin-to-origin step of neighbouring copies at the top (um), a multiple
# of the 0.192 um track step and of the 10.8 um M9 pin pitch
COPY_STEP_UM := 216.0

# Repeaters of the top on seam wires longer than the spacing (um), as the
# seam check builds them.
# RVT BUFx4f: its last segment gives scan_in[1] about half its 256.7 ps slew limit at SS.
SEAM_REPEATER_SPACING_UM := 100
SEAM_REPEATER_CELL       := BUFx4f_ASAP7_75t_R

# Skew that the top may leave between neighbouring copies' clock ports,
# either way, in each mode (ps).
# Least bound of the seam check, rounded down, less 5 ps for seam wires estimated from the pins, not extracted.
SEAM_SKEW_func_core_clk  := 82
SEAM_SKEW_func_cfg_clk   := 154
SEAM_SKEW_shift_core_clk := 82
SEAM_SKEW_shift_cfg_clk  := 154

# ============================================================================
# Macros
# ============================================================================
# The kit's fakeregfile_128x64 LEF starts its VDD and VSS stripes on M4
# 0.048 um from the pin edge, where the router can't keep the spacing to
# the signal pins' wires (about 1,450 violations). The layout reads a copy
# whose stripes span the same x as those of fakeregfile_64x64 instead.
TECH_MACROS     := fakeregfile_128x64 fakeregfile_64x64 fakeram7_64x256
TECH_SETUP_ARGS := --macros "$(TECH_MACROS)" --trim fakeregfile_128x64=fakeregfile_64x64 \
  --slvt-cap $(SLVT_CAP) --m7-band-tracks $(M7_BAND_TRACKS) --m7-band-period $(M7_BAND_PERIOD)

# The kit has no drawn view of the macros, so their GDS cells stay empty
GDS_EMPTY_MACROS := fake(regfile|ram).*

# ============================================================================
# Synthesis and netlist checks
# ============================================================================
# Synthesis keeps the placement's setup reserve free on this clock
SYNTH_RESERVE_CLOCK := core_clk
SYNTH_RESERVE_PS    := $(SETUP_RESERVE_place)

# The synchronizers keep their borders for the reset bypass. The key
# extractors keep theirs, so that the front and the back extractor each
# decode the key selections beside their own byte crossbar instead of
# sharing one decoder across the band below the north macro row.
SYNTH_KEEP_MODULES  := fs_reset_sync fs_sync fs_key_extract
EQ_CLOCKS           := $(CLOCKS)

# Ports held during the scan shift, beside scan_en at 1
SCAN_SHIFT_TIES := core_rst_n=1 cfg_rst_n=1 test_mode=1

# Result lines that the reset bench prints for one netlist
RESET_ITEMS := 7

# ============================================================================
# Bad inputs
# ============================================================================
# Floorplan stage and floorplan check, as file:pattern
FLOORPLAN_CASES := \
  layout_sdc_missing_port.sdc:were.not.found \
  layout_sdc_unconstrained.sdc:unconstrained.endpoints \
  layout_macro_off_grid.tcl:off.the.placement.grid \
  layout_macro_overlap.tcl:overlaps \
  layout_supply_open.tcl:without.a.global.connection

CHECK_CASES := \
  floorplan_under_sized.tcl:FAIL..utilization \
  floorplan_banks_swapped.tcl:FAIL..macro_rows \
  floorplan_pin_moved.tcl:FAIL..pin_sides \
  floorplan_pins_crossed.tcl:FAIL..header_pin_pairs \
  floorplan_south_pin_moved.tcl:FAIL..south_pin_places \
  floorplan_chain_cut.tcl:FAIL..scan_chain_count \
  floorplan_m7_strap.tcl:FAIL..m7_bands_empty \
  floorplan_signal_wires.tcl:FAIL..routing_layers

# Scan shift, reset and reset path checks, as file:pattern
NETLIST_CASES := \
  scan_flop_dropped.case:FAIL.chain.4: \
  scan_flops_swapped.case:FAIL.chain.6: \
  scan_link_cut.case:FAIL.chain.2: \
  reset_held_hdr_out_tvalid.case:FAIL.[^.]*:.hdr_out_tvalid.is.X \
  reset_held_ring_out_valid.case:FAIL.[^.]*:.ring_out_valid.is.X \
  reset_paths_no_retime.v:FAIL..reset_endpoints.+.1.of.4.endpoints

# Target checks, as file:script:stage:patterns
TARGET_CASES := \
  targets_reserve_uncertainty.tcl:check_reserve:cts:FAIL..setup_reserve_cts_func,FAIL..hold_cts_func_fast \
  targets_hold_shift_only.tcl:check_reserve:cts:FAIL..hold_cts_shift_slow,FAIL..hold_cts_shift_fast \
  targets_cells_swapped.tcl:check_cells:cts:FAIL..approved_cells,FAIL..clock_tree_cells,FAIL..hold_cells \
  targets_m7_crowded.tcl:check_m7:cts:FAIL..m7_usage \
  targets_size_extra_cells.tcl:check_size:place:FAIL..placed_instances \
  targets_port_clock_late.tcl:check_port_clocks:cts:FAIL..port_clock_cfg_clk_slow \
  targets_rc_doubled.tcl:correlate_rc:route:FAIL..rc_stage_delay,FAIL..rc_wns \
  targets_rc_unrouted.tcl:fit_layer_rc:route:holds.no.routed.net

# Hand-off views, one fault for each item of their check
HANDOFF_CASE := tests/cases/handoff_views_broken.tcl
HANDOFF_SDC_CASE := tests/cases/handoff_sdc_sources.tcl

# Seam check of two joined copies, as file:corner:pattern
SEAM_CASES := \
  seam_skew_over.tcl:fast:FAIL..skew_func_core_clk_later.+hold.-[0-9.]+.ps,.header.forward \
  seam_wire_long.tcl:slow:FAIL..setup_func.+header.forward.at.u_second/hdr_in_tdata.17. \
  seam_net_open.tcl:fast:FAIL..seam_endpoints.+552.of.554 \
  seam_unrepeated.tcl:slow:FAIL..slew_load_func.+[1-9][0-9]*.slew,

# Gates of the clock tree, routing, ECO and final stages, as file:step:pattern
ROUTE_CASES := \
  cts_branch_unset.tcl:cts:clock:.the.block.plans.a.macro.clock.branch.but.sets.no.macro_clock_advance \
  route_m7_unblocked.tcl:global:route:.only.33.of.34.M7.bands \
  route_overflow.tcl:global:route:.the.global.route.overflows.by \
  route_near_miss.tcl:global:route:.timing.misses.by.more.than.$(ROUTE_NEAR_MISS_PS).ps \
  route_signal_wires.tcl:detailed:route:.[0-9]+.signal.wires.on.reserved.M7.tracks \
  route_blocked_pins.tcl:detailed:route:.[0-9]+.routing.violations.left \
  eco_overflow.tcl:eco:eco:.the.incremental.global.route.overflows.by \
  eco_blocked_pins.tcl:eco:eco:.[0-9]+.routing.violations.left \
  eco_margin_unset.tcl:eco:eco:.the.block.repairs.the.routed.block.but.sets.no.slew_margin \
  final_row_gap.tcl:final:fill:.1.gaps.left.in.the.rows \
  final_short.tcl:final:route:.[0-9]+.violations.after.fill \
  cts_branch_outside.tcl:cts:clock:.[0-9]+.macro.branches.end.outside.their.tolerance \
  cts_tolerance_over_band.tcl:cts:clock:.the.tolerance.of.20.ps.is.wider.than.the.half.band.of.advance
