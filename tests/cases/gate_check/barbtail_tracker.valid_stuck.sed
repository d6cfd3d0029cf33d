s/assign active = |valid;/assign active = 1'b1;/
