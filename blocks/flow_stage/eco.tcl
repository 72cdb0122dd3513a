# ----------------------------------------------------------------------------
# eco.tcl : flow_stage repair margins of the routed block
# ----------------------------------------------------------------------------

# The routed block is repaired where it keeps less than these in hand
set setup_margin 0
set hold_margin  5
