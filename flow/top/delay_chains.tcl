# delay cells by chain at FF: the hold that each chain's endpoints need against
# the delay that its cells give, grouped as in the delay cell report
source [file join [file dirname [info script]] delay_cells.tcl]
foreach lib $::env(TOP_LIBS) { read_liberty $lib }
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 1

proc chain_member {inst} {
  expr {[string match HB* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]}
}

# the delay cell that a cell's output drives alone, if any
proc chain_next {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} { return "" }
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads [$iterm getInst] }
  }
  if {[llength $loads] == 1 && [chain_member [lindex $loads 0]]} { return [lindex $loads 0] }
  return ""
}

proc chain_median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} { return 0.0 }
  expr {($count % 2) ? [lindex $values [expr {$count / 2}]] \
          : ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}
}

# A chain starts at a delay cell whose driver is no delay cell, or one that
# drives other loads too; it runs on while each cell drives the next alone.
set chains {}
foreach inst [$block getInsts] {
  if {![chain_member $inst]} continue
  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver ne "" && [chain_member $driver] && [chain_next $driver] eq $inst} continue
  set chain [list $inst]
  while {[set next [chain_next [lindex $chain end]]] ne ""} { lappend chain $next }
  lappend chains $chain
}

# Each cell is timed on the edge of the worse hold slack through its output.
# The chain's slack is that through its last cell, and its need is the delay
# that its endpoints want at the margin once its own cells are taken out.
set margin $::env(CHAIN_MARGIN)
set rows {}
set cell_delays {}
set unconstrained 0
foreach chain $chains {
  set slack ""
  set delay 0.0
  set masters {}
  foreach inst $chain {
    set name [string map {\\ ""} [$inst getName]]
    set output [get_pins $name/Y]
    set rise [get_property $output slack_min_rise]
    set fall [get_property $output slack_min_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} { set slack ""; break }
    set edge [expr {$rise < $fall ? "rise" : "fall"}]
    set cell_delay [expr {[get_property $output arrival_min_$edge] - [get_property [get_pins $name/A] arrival_min_$edge]}]
    set slack [expr {min($rise, $fall)}]
    set delay [expr {$delay + $cell_delay}]
    set master [[$inst getMaster] getName]
    lappend masters $master
    dict lappend cell_delays $master $cell_delay
  }
  if {$slack eq ""} { incr unconstrained; continue }
  set target [delay_cell_target [lindex $chain end]]
  set cause [delay_cell_cause [delay_cell_source [lindex $chain 0]] $target]
  lappend rows [list $target $cause [string map {\\ ""} [[lindex $chain 0] getName]] $masters $slack $delay \
    [expr {$margin - $slack + $delay}]]
}

# the kit's cells as they stand in the layout
set longest 0.0
set area 0.0
set microns [$block getDbUnitsPerMicron]
puts [format "chain cell %-22s %6s %9s %9s" master cells "delay ps" "area um2"]
foreach master [lsort [dict keys $cell_delays]] {
  set values [dict get $cell_delays $master]
  set db_master [[ord::get_db] findMaster $master]
  set cell_area [expr {double([$db_master getWidth]) * [$db_master getHeight] / $microns / $microns}]
  set area [expr {$area + $cell_area * [llength $values]}]
  set median [chain_median $values]
  if {[string match HB* $master] && $median > $longest} { set longest $median; set longest_master $master }
  puts [format "chain cell %-22s %6d %9.1f %9.4f" $master [llength $values] $median $cell_area]
}
puts [format "chain cells %d in %d chains, %.1f um2, %d chains unconstrained" \
  [tcl::mathop::+ {*}[lmap {master values} $cell_delays { llength $values }]] [llength $rows] $area $unconstrained]
puts [format "chain longest cell %s, %.1f ps in place" $longest_master $longest]

# Fewest is the count of the longest cell that covers each chain's need.
# A chain of two or more cells whose need that one cell covers counts as one
# that one longer cell would serve.
set groups {}
foreach row $rows {
  lassign $row target cause - masters slack delay need
  set fewest [expr {$need <= 0 ? 0 : int(ceil($need / $longest))}]
  set key "$target|$cause"
  dict lappend groups $key [list [llength $masters] $slack $delay $need $fewest \
    [expr {[llength $masters] > 1 && $fewest == 1}]]
}
puts [format "chain group %-28s %-32s %6s %6s %6s %6s %6s %6s %6s %6s" \
  "" "" chains cells slack delay need fewest over one]
set order {}
dict for {key items} $groups {
  lappend order [list $key [tcl::mathop::+ {*}[lmap item $items { lindex $item 0 }]]]
}
foreach entry [lsort -integer -decreasing -index 1 $order] {
  lassign $entry key cells
  lassign [split $key |] target cause
  set items [dict get $groups $key]
  set fewest [tcl::mathop::+ {*}[lmap item $items { lindex $item 4 }]]
  set one [tcl::mathop::+ {*}[lmap item $items { lindex $item 5 }]]
  puts [format "chain group %-28s %-32s %6d %6d %6.1f %6.1f %6.1f %6d %6d %6d" $target $cause [llength $items] $cells \
    [chain_median [lmap item $items { lindex $item 1 }]] [chain_median [lmap item $items { lindex $item 2 }]] \
    [chain_median [lmap item $items { lindex $item 3 }]] $fewest [expr {$cells - $fewest}] $one]
}

# every chain, for tables
if {[info exists ::env(CHAIN_OUT)] && $::env(CHAIN_OUT) ne ""} {
  set out [open $::env(CHAIN_OUT) w]
  puts $out "group\tcause\tfirst\tcells\tmasters\tslack\tdelay\tneed"
  foreach row $rows {
    lassign $row target cause first masters slack delay need
    puts $out [join [list $target $cause $first [llength $masters] [join $masters ,] \
      [format %.2f $slack] [format %.2f $delay] [format %.2f $need]] "\t"]
  }
  close $out
}

# The delay cells' power at TT comes from sign-off's power run, which lists
# every instance, when one is given.
if {[info exists ::env(CHAIN_POWER)] && $::env(CHAIN_POWER) ne ""} {
  set power [dict create internal 0.0 switching 0.0 leakage 0.0 total 0.0]
  set count 0
  set in [open $::env(CHAIN_POWER)]
  gets $in
  while {[gets $in line] >= 0} {
    lassign [split $line "\t"] name master internal switching leakage total
    if {![string match HB* $master] && ![string match hold* $name]} continue
    foreach kind {internal switching leakage total} { dict set power $kind [expr {[dict get $power $kind] + [set $kind]}] }
    incr count
  }
  close $in
  puts [format "chain power %d cells, internal %.4f switching %.4f leakage %.5f total %.4f mW" $count \
    {*}[lmap kind {internal switching leakage total} { expr {[dict get $power $kind] * 1e3} }]]
}
