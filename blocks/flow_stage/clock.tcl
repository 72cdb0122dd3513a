# ----------------------------------------------------------------------------
# clock.tcl : flow_stage clock tree plan and macro clock branch
# ----------------------------------------------------------------------------

# ============================================================================
# Tree and repair
# ============================================================================
# The global routes' estimates took 5 to 16 ps of hold from the
# placement's in trials on this block, so hold is repaired here with 10 ps
# in hand, and again after global routing.
set setup_reserve [block_setting SETUP_RESERVE_cts]
set hold_margin   10
set max_skew      40

# A port on which the tree builder hangs several buffers gets this root
# buffer beside it
set root_buffer_cell BUFx12f_ASAP7_75t_L

# ============================================================================
# Macro clock branch
# ============================================================================
# The tree builder would balance the macros' clock pins with the registers.
# They are taken off core_clk and hang on an early branch after the tree,
# so that hold into their 50 ps windows costs few delay cells. Each pin has
# its own clock gate beside it, and the branch clocks the gates. The kit's
# ICGx1 would give a 25 fF macro pin over 320 ps of slew at SS, so the
# gates are sized up to ICGx5, which gives about 90 ps and takes 70 ps.
# That delay puts the far channels out of reach of the tree's lower nets,
# so a tap may sit anywhere on the block and its wire gets a repeater every
# 80 um. The tap is small to keep the load off the tree's root, and no
# buffer is needed at the gates, which load 2 fF each.
set macro_branch_clock core_clk

# Advance on the registers' mean arrival and its tolerance at every pin
# (ps). The tolerance is the narrowest half band of the advance that the
# macros' setup at the reserve and hold at the hold margin leave at
# 1111 ps, which the action memory's hold sets at 15 ps. No group has an
# advance of its own.
set macro_clock_advance    50
set macro_clock_tolerance  15
set macro_clock_exceptions {}

# Cells, and the first guess of a branch's delay from its tree net to the
# pins (ps)
set macro_clock_cell        {}
set macro_gate_cell         ICGx5_ASAP7_75t_R
set macro_tap_cell          BUFx4f_ASAP7_75t_L
set macro_repeater_cell     BUFx12f_ASAP7_75t_L
set macro_branch_delay      130
set macro_branch_wire_delay 0.2
set macro_branch_passes     8
set macro_branch_reach      [ord::microns_to_dbu 300.0]
set macro_feed_span         [ord::microns_to_dbu 80.0]
set macro_group_reach       [ord::microns_to_dbu 12.0]

# A lone macro's branch ends this far off its pin edge, and each gate
# this far off its macro's pin edge, outside the 1.08 um halo
set macro_lone_offset [ord::microns_to_dbu 3.0]
set macro_gate_offset [ord::microns_to_dbu 1.5]

# Trim of each branch after the tree net is chosen: the tap's size and a
# chain of delay buffers at the branch end. The tree net leaves a branch
# early by up to macro_trim_range (ps), which five trim cells of about
# 15 ps at SS cover.
set macro_trim_taps {
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L
}
set macro_trim_cell   BUFx2_ASAP7_75t_L
set macro_trim_limit  5
set macro_trim_range  50
set macro_trim_passes 4
