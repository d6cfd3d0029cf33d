# A chip that derates check arcs too, which would count the block's own derate twice
set_timing_derate -early 0.95 -cell_check
set_timing_derate -late 1.05 -cell_check
