# ----------------------------------------------------------------------------
# eco_overflow.tcl : the repair rerouted with every signal track kept back
# ----------------------------------------------------------------------------

# A hold margin 1 ps over the worst hold makes the stage repair
set hold_margin [expr {$hold + 1.0}]
puts [format "case: hold margin %+.1f ps, every track of %s to %s kept back" \
  $hold_margin $tech_min_signal_layer $tech_max_signal_layer]
set_global_routing_layer_adjustment $tech_min_signal_layer-$tech_max_signal_layer 1.0
