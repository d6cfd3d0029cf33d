# FUNCTIONAL MODE, 85 MHz GRADE
# The grade's clock period (85.03 MHz) and channel budgets, which keep the product's share of the
# period: 45.2% for the core channels (5.8 of 12.82 ns) and 39.8% for the L2 channel (5.1 of
# 12.82 ns). The mode's constraints are in barbtail_dir.func_mode.sdc, shared with the product.
set func_clock_period 11.76
set core_channel_budget 5.32
set l2_channel_budget 4.68
source [file join [file dirname [info script]] barbtail_dir.func_mode.sdc]
