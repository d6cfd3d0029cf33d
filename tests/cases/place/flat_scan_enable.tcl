source flow/settings.tcl

read_db $::env(CASE_IN)

# Every load of the scan enable tree is moved back onto the port net, and the net is marked
# do-not-touch, so that repair cannot build the tree again.
set block [ord::get_db_block]
set port_net [[$block findBTerm $scan_enable_port] getNet]
set nets [list $port_net]
set moved 0
while {$nets ne {}} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match *inv* [[$inst getMaster] getName]] || [string match *buf* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
            continue
        }
        if {$net ne $port_net} {
            $iterm disconnect
            $iterm connect $port_net
            incr moved
        }
    }
}
$port_net setDoNotTouch 1
puts "moved $moved loads onto $scan_enable_port"

write_db $::env(CASE_OUT)
