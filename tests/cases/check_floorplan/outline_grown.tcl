source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CASE_DEF_IN)

set block [ord::get_db_block]

# GROWN OUTLINE
# The outline that the floorplan used to compute from the cell area, for a netlist with about
# 1,000 more cells: 12 sites wider and 2 rows taller.
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 12 * 460}] [expr {[$die yMax] + 2 * 2720}]]

set top_row {}
foreach row [$block getRows] {
    if {$top_row eq {} || [[$row getBBox] yMin] > [[$top_row getBBox] yMin]} {
        set top_row $row
    }
}
lassign [$top_row getOrigin] x y
foreach step {1 2} orient {MX R0} {
    odb::dbRow_create $block "grown_row_$step" [$top_row getSite] $x [expr {$y + $step * 2720}] $orient \
        HORIZONTAL [$top_row getSiteCount] [$top_row getSpacing]
}

write_def $::env(CASE_DEF_OUT)
