source flow/settings.tcl

read_db $::env(CASE_IN)

# Lower macro of the west inner column moved onto the outer column.
set block [ord::get_db_block]
set macros [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set moved [$block findInst [lindex $macros 2]]
set still [$block findInst [lindex $macros 0]]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[[$still getBBox] xMax] - 20 * [$block getDbUnitsPerMicron]}] [[$moved getBBox] yMin]
$moved setPlacementStatus FIRM

write_db $::env(CASE_OUT)
