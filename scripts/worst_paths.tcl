# Worst setup paths at ss and hold paths at ff in mode func, on the database and parasitics of a
# sign-off run. SIGNOFF_OUT is that run's folder and PATHS_CORNER is ss or ff. PATHS_SDC names the
# functional constraints of a speed grade (the product's when unset), and PATHS_COUNT the number
# of paths in each group.
set signoff_out $::env(SIGNOFF_OUT)
set corner $::env(PATHS_CORNER)
set library [dict get {ss ss_100C_1v60 ff ff_n40C_1v95} $corner]

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$library.lib
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_db $signoff_out/layout/final.odb

set spef $signoff_out/parasitics/$library.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::clock_tree_built 1
set sdc [expr {[info exists ::env(PATHS_SDC)] ? $::env(PATHS_SDC) : "constraints/barbtail_dir.func.sdc"}]
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 10}]
read_sdc $sdc

# PATHS
if {$corner eq "ss"} {
    report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -format end
} else {
    report_checks -path_delay min -group_path_count [expr {min($count, 5)}] -endpoint_path_count 1 -format end
}
