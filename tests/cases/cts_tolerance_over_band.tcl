# ----------------------------------------------------------------------------
# cts_tolerance_over_band.tcl : macro branch tolerance wider than a band
# ----------------------------------------------------------------------------

# Hold into the action memory at FF leaves its pin about 15 ps of advance
# below the aim, so a tolerance of 20 ps is wider than that half band
puts "case: macro branch tolerance 20 ps"
set macro_clock_tolerance 20
set macro_clock_exceptions [concat {*}[lmap {pattern advance tolerance} $macro_clock_exceptions {list $pattern $advance 20}]]
