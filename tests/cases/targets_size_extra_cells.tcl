# ----------------------------------------------------------------------------
# targets_size_extra_cells.tcl : 2,000 buffers more than synthesis gave
# ----------------------------------------------------------------------------

set case_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set index 0} {$index < 2000} {incr index} {
  odb::dbInst_create $block $case_master case_extra_$index
}
