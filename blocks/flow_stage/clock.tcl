# ----------------------------------------------------------------------------
# clock.tcl : flow_stage clock tree plan and macro clock branch
# ----------------------------------------------------------------------------

# ============================================================================
# Tree and repair
# ============================================================================
# The global routes' estimates took 5 to 16 ps of hold from the
# placement's in trials on this block, so hold is repaired here with 10 ps
# in hand, and again after global routing.
set setup_reserve 70
set hold_margin   10
set max_skew      40

# ============================================================================
# Macro clock branch
# ============================================================================
# The tree builder would balance the macros' clock pins with the registers.
# They are taken off core_clk and hang on an early branch after the tree,
# so that hold into their 50 ps windows costs few delay cells.
set macro_branch_clock core_clk

# Advance on the registers' mean arrival (ps), cells, and the first guess
# of a branch's delay from its tree net to the pins (ps)
set macro_clock_advance     50
set macro_clock_tolerance   12
set macro_clock_cell        BUFx24_ASAP7_75t_L
set macro_tap_cell          BUFx6f_ASAP7_75t_L
set macro_branch_delay      100
set macro_branch_wire_delay 0.2
set macro_branch_passes     5
set macro_branch_reach      [ord::microns_to_dbu 150.0]
set macro_group_reach       [ord::microns_to_dbu 12.0]
