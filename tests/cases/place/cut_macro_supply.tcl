source flow/settings.tcl

read_db $::env(CASE_IN)

# The vias between the met5 straps and the vccd1 band of one macro are removed, which leaves
# the macro's power pin off the grid while the placement stays legal.
set block [ord::get_db_block]
set macros [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set keep [[$block findInst [lindex $macros 0]] getBBox]
set removed 0
foreach swire [[$block findNet $power_net] getSWires] {
    foreach shape [$swire getWires] {
        if {[$shape isVia] && [$shape xMin] >= [$keep xMin] && [$shape xMax] <= [$keep xMax]
            && [$shape yMin] >= [$keep yMin] && [$shape yMax] <= [$keep yMax]} {
            odb::dbSBox_destroy $shape
            incr removed
        }
    }
}
puts "removed $removed vias"

write_db $::env(CASE_OUT)
