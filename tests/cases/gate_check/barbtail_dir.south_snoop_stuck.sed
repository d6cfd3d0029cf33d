s/| (|snoop_active\[CORES-1:NORTH\])/| 1'b1/
