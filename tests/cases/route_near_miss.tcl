# ----------------------------------------------------------------------------
# route_near_miss.tcl : one register input allowed 1 ps of path delay
# ----------------------------------------------------------------------------

# An exception outlasts the stage's later reads of the constraints, which
# would reset a changed uncertainty or derate
set case_pin [lindex [lsort [lmap pin [all_registers -clock core_clk -data_pins] {get_full_name $pin}]] 0]
puts "case: at most 1 ps to $case_pin"
set_max_delay 0.001 -to [get_pins $case_pin]
