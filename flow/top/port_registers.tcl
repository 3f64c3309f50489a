# registers on port paths, found by walking from each port through logic, and
# their clock arrival midway between early and late
proc top_port_registers {bterm} {
  set found {}
  set seen {}
  set nets [list [$bterm getNet]]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {$input == [$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL" && ![string match ICG* [$master getName]]} {
          lappend found "[$inst getName]/CLK"
          continue
        }
        foreach other [$inst getITerms] {
          if {$input != [$other isOutputSignal] || [$other getNet] eq "NULL"} continue
          if {[[$other getNet] getSigType] ni {SIGNAL}} continue
          lappend next [$other getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}
proc top_mid_arrival {pin args} {
  with_output_to_variable text {report_arrival {*}$args -digits 3 $pin}
  if {[regexp {\((clk|apb_pclk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2}]]
  }
  return ""
}
