# ----------------------------------------------------------------------------
# extract_rc.tcl : OpenRCX extraction of a routed DEF to SPEF
# ----------------------------------------------------------------------------

# The router's own extraction prices resistance by the session's layer
# values, which would make a fit of those values circular. OpenRCX reads
# the platform's rules alone, so it runs here on the DEF.
source $::env(TECH_DIR)/cells.tcl
foreach lef [concat [list $tech_lef] $tech_cell_lefs $tech_macro_lefs] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "extract_rc: $::env(EXTRACT_DEF) holds no routed net"
}

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extract_rc: $routed routed nets of [file tail $::env(EXTRACT_DEF)] to [file tail $::env(EXTRACT_SPEF)]"
