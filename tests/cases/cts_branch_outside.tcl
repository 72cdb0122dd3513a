# ----------------------------------------------------------------------------
# cts_branch_outside.tcl : macro branch tolerance below the pins' spread
# ----------------------------------------------------------------------------

# The pins of a four-macro group spread by about 1 ps, so no tap size or
# trim count brings all of them within 0.1 ps of their target
puts "case: macro branch tolerance 0.1 ps"
set macro_clock_tolerance 0.1
set macro_clock_exceptions [concat {*}[lmap {pattern advance tolerance} $macro_clock_exceptions {list $pattern $advance 0.1}]]
