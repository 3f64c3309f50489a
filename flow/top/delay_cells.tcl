# delay cells and hold buffers of the repairs, counted by the first pin past them that is no buffer
read_db $::env(TOP_DB)
set block [ord::get_db_block]

proc delay_cell_target {inst} {
  set net [[$inst findITerm Y] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[string match HB* [$master getName]] || [string match BUF* [$master getName]]} {
        set next [[$iterm getInst] findITerm Y]
        continue
      }
      set name [string map {\\ ""} [[$iterm getInst] getName]]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} { return [expr {[string match nzt_tile* [$master getName]] ? "tile inputs" : "SRAM inputs"}] }
      if {$pin eq "SI"} { return "scan hops" }
      regsub {[.\[].*} $name {} module
      if {$pin eq "D"} { return "$module registers" }
      return "$module logic"
    }
    if {$next eq ""} break
    set net [$next getNet]
  }
  return "output ports"
}

set kinds {}
set total 0
foreach inst [$block getInsts] {
  if {![string match HB* [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]} continue
  dict incr kinds [delay_cell_target $inst]
  incr total
}
puts "delay cells $total"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  puts [format "delay cells %-28s %5d" $kind $count]
}
