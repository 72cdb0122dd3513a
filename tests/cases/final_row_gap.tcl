# ----------------------------------------------------------------------------
# final_row_gap.tcl : one fill cell taken out of its row
# ----------------------------------------------------------------------------

foreach case_inst [$block getInsts] {
  if {[lsearch -exact $tech_fill_cells [[$case_inst getMaster] getName]] >= 0} {
    puts "case: [$case_inst getName] removed"
    odb::dbInst_destroy $case_inst
    break
  }
}
