source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CASE_DEF_IN)

set block [ord::get_db_block]

# CORE CUT BY 40 PERCENT
# The core is the extent of the rows, so removing the upper rows shrinks it while every cell
# stays in the layout.
set core [$block getCoreArea]
set cut [expr {[$core yMax] - 0.4 * [$core dy]}]
set removed 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMax] > $cut} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "removed $removed rows above y [expr {$cut / [$block getDbUnitsPerMicron]}] um"

write_def $::env(CASE_DEF_OUT)
