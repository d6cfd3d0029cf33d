s/| (|snoop_active\[NORTH-1:0\])/| 1'b1/
