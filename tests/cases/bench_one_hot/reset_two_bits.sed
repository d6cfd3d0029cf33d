s/read_slot <= DEPTH'(1);/read_slot <= DEPTH'(3);/
