# ----------------------------------------------------------------------------
# targets_cells_swapped.tcl : cells swapped off their approved lists
# ----------------------------------------------------------------------------

# A clock buffer of the tree for a logic buffer, a clock gate for its
# SLVT twin, which no list holds, and a hold buffer for an LVT one
proc swap_first {pattern from to} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $to]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]] && [[$inst getMaster] getName] eq $from} {
      $inst swapMaster $master
      puts "case: [$inst getName] now $to"
      return
    }
  }
  error "case: no $from instance matches $pattern"
}

swap_first {^clkbuf_} BUFx6f_ASAP7_75t_L BUFx6f_ASAP7_75t_R
swap_first {} ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL
swap_first {^hold\d+$} BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L
