source flow/settings.tcl

read_db $::env(CASE_IN)

# One macro moved by one database unit, off the 5 nm manufacturing grid.
set block [ord::get_db_block]
set macros [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set moved [$block findInst [lindex $macros 0]]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 1}] $y
$moved setPlacementStatus FIRM

write_db $::env(CASE_OUT)
