source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(CASE_DEF_IN)

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]

# THREE BUFFERS BEFORE ONE LEAF
# The first clock buffer that drives register clock pins alone gets a chain of three clkbuf_4
# between it and its registers. The routed wire of its output is removed, since the new cells'
# pins lie on it.
foreach inst [$block getInsts] {
    if {![string match *__clkbuf_* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
        if {$iterm ne [$inst findITerm X] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            incr registers
        }
    }
    if {$registers > 0} {
        set leaf $inst
        break
    }
}

set loads_net [[$leaf findITerm X] getNet]
if {[$loads_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$loads_net getWire]
}
[$leaf findITerm X] disconnect
set driver [$leaf findITerm X]
lassign [$leaf getLocation] x y
for {set index 0} {$index < 3} {incr index} {
    set chain_net [odb::dbNet_create $block case_chain_net_$index]
    $driver connect $chain_net
    set buffer [odb::dbInst_create $block $buffer_master case_chain_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $chain_net
    set driver [$buffer findITerm X]
}
$driver connect $loads_net
puts "[$leaf getName]: three clkbuf_4 before $registers register clock pins"
write_def $::env(CASE_DEF_OUT)
