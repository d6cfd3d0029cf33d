s/^\(  localparam logic \[7:0\] RING_BASE = \)8'h30;/\18'h20;/
