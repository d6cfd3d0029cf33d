source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CASE_DEF_IN)

set block [ord::get_db_block]

# LARGEST VARIANT OF EACH CELL
# Every cell takes the largest drive strength of its family that has the same pins.
proc pins_of {master} {
    return [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
}

set largest {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![regexp {^(.*)_[0-9]+$} [$master getName] -> family]} {
            continue
        }
        set key [list $family [pins_of $master]]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        if {![dict exists $largest $key] || $area > [lindex [dict get $largest $key] 1]} {
            dict set largest $key [list $master $area]
        }
    }
}

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(.*)_[0-9]+$} [$master getName] -> family]} {
        continue
    }
    set target [lindex [dict get $largest [list $family [pins_of $master]]] 0]
    if {$target ne $master && [string match CORE* [$master getType]] && [$master getType] ne "CORE_WELLTAP"} {
        $inst swapMaster $target
        incr swapped
    }
}
puts "swapped $swapped cells to their largest variant"

write_def $::env(CASE_DEF_OUT)
