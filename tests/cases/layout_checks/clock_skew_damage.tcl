source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CASE_DEF_IN)

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]

# DELAY CELL IN ONE LEAF
# The first clock buffer whose output drives flip-flop clock pins alone becomes a delay gate
# with the same pins, so that its registers arrive late. The wires of its input and output nets
# are removed too, since the delay gate's pins lie elsewhere and the routed wires would short to
# them in extraction.
foreach inst [$block getInsts] {
    if {![string match *__clkbuf_* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set registers {}
    foreach iterm [$net getITerms] {
        if {$iterm eq [$inst findITerm X]} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$master findMTerm GCLK] ne "NULL" || [$master isBlock]} {
            set registers {}
            break
        }
        lappend registers "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
    if {[llength $registers] > 0} {
        set leaf $inst
        break
    }
}

puts "[$leaf getName] ([[$leaf getMaster] getName]) becomes [$delay_master getName] before [llength $registers] registers"
$leaf swapMaster $delay_master
foreach pin {A X} {
    set net [[$leaf findITerm $pin] getNet]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set expect [open $::env(CASE_EXPECT) w]
puts $expect [join $registers "\n"]
close $expect

# UNROUTED CLOCK NET
# The wire of another routed clock buffer output is removed, so that its driver has no
# parasitics.
foreach inst [$block getInsts] {
    if {$inst eq $leaf || ![string match *__clkbuf_* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 2} {
        odb::dbWire_destroy [$net getWire]
        break
    }
}
puts "removed the wire of [$net getName], driven by [$inst getName]"
set expect [open $::env(CASE_EXPECT_BARE) w]
puts $expect "[$inst getName]/X"
close $expect

write_def $::env(CASE_DEF_OUT)
