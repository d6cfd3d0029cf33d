source constraints/barbtail_dir.func.sdc

set_false_path -to [get_pins u_pipe.no_such_register/D]
