source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CASE_DEF_IN)

set block [ord::get_db_block]

# MACRO IN R0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
    }
}

# CORE 0 PIN ON THE EAST EDGE
set bterm [$block findBTerm core0_req_valid]
set old [lindex [$bterm getBPins] 0]
set box [lindex [$old getBoxes] 0]
set layer [[ord::get_db_tech] findLayer $pin_layer_we]
set die [$block getDieArea]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBPin_destroy $old
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [expr {[$die xMax] - 600}] $y [$die xMax] [expr {$y + 300}]
$pin setPlacementStatus PLACED

# CHAIN 3 CUT AT ITS INPUT
[$block findBTerm [format $scan_in_pattern 3]] disconnect

write_def $::env(CASE_DEF_OUT)
