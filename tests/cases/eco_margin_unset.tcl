# ----------------------------------------------------------------------------
# eco_margin_unset.tcl : the ECO stage without its slew margin
# ----------------------------------------------------------------------------

puts "case: slew_margin unset, slew margin was $slew_margin %"
unset slew_margin
