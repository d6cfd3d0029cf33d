/\\u_pipe_gate\.u_cell /s/\.GATE([^)]*)/.GATE(1'b1)/
