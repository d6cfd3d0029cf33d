source flow/settings.tcl

read_db $::env(CASE_IN)

# One ingress flip-flop takes its clock from its own data net instead of the clock tree. Its
# clock pin then has no clock and holds no constant, unlike a tied spare flip-flop.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match "g_core*u_ingress*" [$inst getName]] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} {
        set clock_pin [$inst findITerm CLK]
        set data_net [[$inst findITerm D] getNet]
        $clock_pin disconnect
        $clock_pin connect $data_net
        puts "clock of [$inst getName] moved to [$data_net getName]"
        break
    }
}

write_db $::env(CASE_OUT)
