# FUNCTIONAL MODE, 78 MHz PRODUCT
# The product's clock period and channel budgets (interface specification, Timing budgets). The
# mode's constraints are in barbtail_dir.func_mode.sdc, shared with the 85 MHz grade.
set func_clock_period 12.82
set core_channel_budget 5.8
set l2_channel_budget 5.1
source [file join [file dirname [info script]] barbtail_dir.func_mode.sdc]
