# ----------------------------------------------------------------------------
# cts_branch_unset.tcl : the macro clock branch without its advance
# ----------------------------------------------------------------------------

puts "case: macro_clock_advance unset, macro_branch_clock $macro_branch_clock"
unset macro_clock_advance
