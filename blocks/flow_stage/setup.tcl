# ----------------------------------------------------------------------------
# setup.tcl : flow_stage names and stage settings
# ----------------------------------------------------------------------------

# ============================================================================
# Design
# ============================================================================
# The clock with the macros and the most registers comes first. The
# constraints of each mode are named in block.mk.
set design_name   flow_stage
set design_clocks {core_clk cfg_clk}
set main_clock    [lindex $design_clocks 0]

# Reset ports and the synchronizers that they alone may reach
set reset_ports         {core_rst_n cfg_rst_n}
set reset_synchronizers {u_core_reset u_cfg_reset}

# ============================================================================
# Pins
# ============================================================================
# Side and layer of each signal pin, by the first pattern that matches
set pin_sides {
  {^hdr_in_}  west  M4
  {^hdr_out_} east  M4
  {.}         south M5
}

# South pin groups from west to east, each with the x of its first pin
# (um) and its pins in order. A group takes every second M5 track from
# there, the pitch of the header pins. The places follow the logic that
# each group serves, as the design plan derives them.
set south_pin_groups [list \
  clock 113.004 {core_clk} \
  ring  167.004 [concat {scan_in[0]} \
    [lmap bit {0 1 2 3 4 5 6 7} {format "ring_out_data\[%d\]" $bit}] \
    {ring_out_start ring_out_valid ring_out_ready ring_in_ready ring_in_valid ring_in_start} \
    [lmap bit {0 1 2 3 4 5 6 7} {format "ring_in_data\[%d\]" $bit}] \
    {cfg_clk cfg_rst_n scan_out[0]}] \
  test  175.020 [concat {core_rst_n test_mode scan_en} \
    [lmap chain {1 2 3 4 5 6 7} {format "scan_in\[%d\]" $chain}] \
    [lmap chain {1 2 3 4 5 6 7} {format "scan_out\[%d\]" $chain}]]]

# ============================================================================
# Scan
# ============================================================================
# Chain 0 takes cfg_clk, the other seven share core_clk. A synchronizer's
# first stage may not end a chain.
set scan_chain_clocks {cfg_clk 1 core_clk 7}
set scan_tail_pattern {first_stage}

# ============================================================================
# Placement
# ============================================================================
set place_density 0.55

# The byte crossbars of the two key extractors take every bit of the
# vector to 13 selects. Packed at the placement density below the packet
# buffer they asked for 113% of the horizontal tracks there, so their
# cells keep two empty sites on each side (instance pattern, left, right).
set place_padding {
  {^u_ingress\.u_key_extract\.} 2 2
  {^u_back\.u_key\.}           2 2
}

# Routing demand that global placement aims at, against the capacity that
# it finds. At the tool's 1.0 the band below the north macro row still
# asked for up to 107% of the tracks that detailed routing fills.
set place_routability_target 0.9

# Repair aims at the specification's setup reserve after placement (ps),
# which the clock tree, wires and hold cells use up later
if {![info exists ::env(SETUP_RESERVE_place)]} {
  error "setup: make passes no SETUP_RESERVE_place"
}
set place_setup_reserve $::env(SETUP_RESERVE_place)

# A register file's write enable also drives its 64 mask pins, so one
# bank's enable reaches 260 pins along a whole macro row. repair_design
# once left such a net behind one repeater at a slew of 786 ps. A buffer
# at each macro's pins takes that macro's share first (pin, cell, name).
set place_pin_buffers {wen_in BUFx6f_ASAP7_75t_L write_enable}

# ============================================================================
# Routing
# ============================================================================
# Part of each layer's tracks is kept back for detailed routing. With 15%
# kept back, global routing filled the band below the north macro row to
# 107 to 113% of what detailed routing fills with ease. With the
# platform's quarter it spreads those wires instead, and the tightest
# area stays at or under 100% without overflow.
set route_adjustment 0.25

# Margins kept at global route for the change to extracted wires, which
# moved hold by -9 to +1 ps in trials (the ECO stage repairs what falls
# under its own margin), and the near miss that detailed routing may start
# from
set route_setup_margin 30
set route_hold_margin  5
if {![info exists ::env(ROUTE_NEAR_MISS_PS)]} {
  error "setup: make passes no ROUTE_NEAR_MISS_PS"
}
set route_near_miss    [expr {-$::env(ROUTE_NEAR_MISS_PS)}]

# ============================================================================
# Own checks and hand-off
# ============================================================================
# Floorplan check: starting utilization (%), core width over height, pin
# channel width and macro halo (um), and how far a north macro may end
# below the core edge (um)
set utilization_target    52.0
set utilization_tolerance 0.5
set aspect_target         1.5
set aspect_tolerance      0.02
set channel_min           7.0
set channel_max           9.0
set halo_min              1.0
set flush_tolerance       0.05

# Ports whose registers must sit near the mean clock arrival
set port_clock_patterns {hdr_* ring_*}

# Ports without a timing arc in the hand-off models, and the output whose
# clock-to-output delay must grow from the fast to the slow model
set handoff_unclocked_ports [concat $design_clocks $reset_ports {test_mode scan_en}]
set handoff_output_port     hdr_out_tvalid
