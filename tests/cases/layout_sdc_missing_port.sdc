# ----------------------------------------------------------------------------
# layout_sdc_missing_port.sdc : constraint on a port the block lacks
# ----------------------------------------------------------------------------

source constraints/flow_stage_func.sdc

# No such port: the reader only warns, the floorplan stage must stop
set_false_path -from [get_ports hdr_in_tlast]
