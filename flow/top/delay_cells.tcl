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
      if {[string match _* $module] || [string match rebuffer* $module]} { set module "glue" }
      if {$pin eq "D"} { return "$module registers" }
      return "$module logic"
    }
    if {$next eq ""} break
    set net [$next getNet]
  }
  return "output ports"
}

# the first driver ahead of the cell that is no buffer: a port, a memory, a
# register of some module, or logic
proc delay_cell_source {inst} {
  set net [[$inst findITerm A] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return "ports" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "undriven" }
    set master [[$driver getInst] getMaster]
    if {[string match HB* [$master getName]] || [string match BUF* [$master getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      continue
    }
    if {[$master isBlock]} { return [expr {[string match nzt_tile* [$master getName]] ? "tile outputs" : "SRAM outputs"}] }
    set name [string map {\\ ""} [[$driver getInst] getName]]
    regsub {[.\[].*} $name {} module
      if {[string match _* $module] || [string match rebuffer* $module]} { set module "glue" }
    if {[[$driver getMTerm] getName] in {Q QN}} { return "$module registers" }
    return "$module logic"
  }
  return "ports"
}

# the hold requirement that a cell serves, from where its path starts and ends
proc delay_cell_cause {source target} {
  switch -glob -- $target {
    "scan hops" { return "scan shift" }
    "SRAM inputs" { return "SRAM input hold" }
    "tile inputs" { return "tile input minimum" }
    "output ports" { return "output port" }
  }
  switch -glob -- $source {
    ports { return "input port, minimum delay 0" }
    "* registers" - "* logic" - "tile outputs" - "SRAM outputs" { return "clock skew between registers" }
  }
  return "other"
}

set kinds {}
set pairs {}
set causes {}
set groups {}
set total 0
foreach inst [$block getInsts] {
  if {![string match HB* [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]} continue
  set target [delay_cell_target $inst]
  set source [delay_cell_source $inst]
  dict incr kinds $target
  dict incr pairs "$source -> $target"
  dict incr causes [delay_cell_cause $source $target]
  dict incr groups "$target|[delay_cell_cause $source $target]"
  incr total
}
puts "delay cells $total"
foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
  puts [format "delay cells %-28s %5d" $kind $count]
}
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
  if {$count < 10} break
  puts [format "delay path %-56s %5d" $pair $count]
}
foreach {cause count} [lsort -stride 2 -index 1 -integer -decreasing $causes] {
  puts [format "delay cause %-36s %5d" $cause $count]
}
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
  lassign [split $group |] target cause
  puts [format "delay group %-28s %-32s %5d" $target $cause $count]
}
