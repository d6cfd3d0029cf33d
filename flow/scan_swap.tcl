source flow/settings.tcl

read_liberty $cell_lib
read_liberty $sram_lib
read_db $build_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
    error "no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable_port]
    $enable_port connect $enable_net
}

# SWAP
# Every flop and clock gate that has a scan twin in the library (the same name with an s
# after the library prefix) is rebuilt as that twin under its own name. SCE goes to the scan
# enable at once, and SCD stays open until the chains are stitched.
set prefix sky130_fd_sc_hd__
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match $prefix* $name] || ![$master isSequential]} {
        continue
    }
    set wanted 0
    foreach pattern $scan_swap_cells {
        if {[string match $pattern $name]} {
            set wanted 1
        }
    }
    set twin [$db findMaster ${prefix}s[string range $name [string length $prefix] end]]
    if {!$wanted || $twin eq "NULL"} {
        lappend kept [list [$inst getName] $name $wanted]
        continue
    }
    set inst_name [$inst getName]
    set new [odb::dbInst_create $block $twin ${inst_name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$new findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$new findITerm SCE] connect $enable_net
    odb::dbInst_destroy $inst
    $new rename $inst_name
    incr swapped
}

# REPORT
set report [open $report_dir/scan_swap.rpt w]
puts $report "swapped $swapped"
puts $report "kept [llength $kept]"
set missing 0
foreach cell $kept {
    lassign $cell inst_name master_name wanted
    puts $report "  $inst_name $master_name[expr {$wanted ? " (no scan twin)" : ""}]"
    incr missing $wanted
}
close $report
if {$missing > 0} {
    error "$missing flops or clock gates have no scan twin, see $report_dir/scan_swap.rpt"
}

write_db $build_dir/2_scan.odb
