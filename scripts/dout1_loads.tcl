# Reports how far the loads of every SRAM dout1 pin lie from the pin (Manhattan distance between
# the pin and the load cell centres) in the final DEF. A report, not a check.
source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def [expr {[info exists ::env(FINAL_DEF)] ? $::env(FINAL_DEF) : "$build_dir/$design.final.def"}]
set block [ord::get_db_block]
set worst 0; set n 0; set multi 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach it [$inst getITerms] {
    if {![string match dout1* [[$it getMTerm] getName]]} continue
    set net [$it getNet]; if {$net eq "NULL"} continue
    set pb [$it getBBox]; set px [expr {([$pb xMin]+[$pb xMax])/2.0}]; set py [expr {([$pb yMin]+[$pb yMax])/2.0}]
    set loads 0
    foreach o [$net getITerms] {
      if {$o eq $it || ![$o isInputSignal]} continue
      incr loads
      set b [[$o getInst] getBBox]
      set d [expr {(abs(([$b xMin]+[$b xMax])/2.0-$px)+abs(([$b yMin]+[$b yMax])/2.0-$py))/1000.0}]
      if {$d > $worst} {set worst $d; set wn "[$inst getName]/[[$it getMTerm] getName] -> [[$o getInst] getName] [[[$o getInst] getMaster] getName]"}
    }
    incr n; if {$loads != 1} {incr multi}
  }
}
puts "DOUT1 pins $n, pins with more than one load $multi, farthest load $worst um (Manhattan): $wn"
