# L2 outputs left without an output delay
/^set_output_delay .*l2_\*/d
