source constraints/barbtail_dir.func.sdc

unset_output_delay -clock clk [get_ports l2_req_valid]
