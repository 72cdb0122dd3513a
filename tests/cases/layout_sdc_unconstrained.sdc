# ----------------------------------------------------------------------------
# layout_sdc_unconstrained.sdc : an output left without its budget
# ----------------------------------------------------------------------------

source constraints/flow_stage_func.sdc

unset_output_delay -clock core_clk [get_ports hdr_out_tvalid]
