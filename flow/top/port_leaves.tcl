# Port budgets count from the mean clock arrival, and the estimates that the
# tree was balanced on miss the routed arrivals by up to 20 ps a branch (run
# top-19). On the extracted wires, a port register outside the window around
# the mean moves to the leaf of its own gate whose registers lie nearest the
# mean, within reach of it.
source [file join [file dirname [info script]] port_registers.tcl]

proc port_leaf_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return [$net getName] }
    set net [[$driver findITerm A] getNet]
  }
  return [$net getName]
}

set block [ord::get_db_block]
set window $::env(TOP_PORT_WINDOW)
set reach [expr {$::env(TOP_PORT_REACH) * 1000}]

# routed arrivals of every register of clk, and of each leaf's registers
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [top_mid_arrival $pin -scene slow]
  if {[lindex $arrival 0] eq "clk"} { dict set arrivals [get_full_name $pin] [lindex $arrival 1] }
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set values {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $arrivals $name]} {
      lappend values [dict get $arrivals $name]
    } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set arrival [top_mid_arrival [get_pins $name] -scene slow]
      if {[lindex $arrival 0] eq "clk"} { lappend values [lindex $arrival 1] }
    }
  }
  if {$driver eq "" || ![llength $values] || ![string match BUF* [[$driver getMaster] getName]]} continue
  dict set leaves [$net getName] [list [port_leaf_root $net] [$driver getLocation] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength [$net getITerms]]]
}

# port registers by their routed offset from the mean. A register behind a
# small clock gate moves with the gate, whose clock pin changes leaf. The moves
# are made once the incremental global route has started, which drops the
# extracted wires.
set ::port_moves {}
set done {}
set moved_entries {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk apb_pclk scan_en} || [$bterm getSigType] ne "SIGNAL"} continue
  foreach name [top_port_registers $bterm] {
    if {[dict exists $done $name] || ![dict exists $arrivals $name]} continue
    dict set done $name 1
    set offset [expr {[dict get $arrivals $name] - $mean}]
    if {abs($offset) <= $window} continue
    lassign [split $name /] inst_name -
    set entry [[$block findInst $inst_name] findITerm CLK]
    set driver ""
    foreach iterm [[$entry getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]] \
          && [llength [[$entry getNet] getITerms]] <= 17} {
      set entry [$driver findITerm CLK]
    }
    set entry_name [[$entry getInst] getName]
    if {[dict exists $moved_entries $entry_name]} continue
    set current [[$entry getNet] getName]
    if {![dict exists $leaves $current]} {
      puts [format "port_leaves: %s at %+.1f ps stays, its clock net %s is no leaf" $name $offset $current]
      continue
    }
    lassign [dict get $leaves $current] root - current_mean -
    lassign [[$entry getInst] getLocation] x y
    set best ""
    dict for {leaf info} $leaves {
      lassign $info leaf_root location leaf_mean pins
      if {$leaf eq $current || $leaf_root ne $root || $pins >= 48} continue
      lassign $location leaf_x leaf_y
      if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} continue
      set predicted [expr {$offset + $leaf_mean - $current_mean}]
      if {$best eq "" || abs($predicted) < abs($best_offset)} { set best $leaf; set best_offset $predicted }
    }
    if {$best eq "" || abs($best_offset) > abs($offset) - 5.0} {
      puts [format "port_leaves: %s at %+.1f ps stays on %s, no leaf within reach is nearer the mean" $name $offset $current]
      continue
    }
    dict set moved_entries $entry_name 1
    lappend ::port_moves [list $entry_name [[$entry getMTerm] getName] $best]
    dict set leaves $best [lreplace [dict get $leaves $best] 3 3 [expr {[lindex [dict get $leaves $best] 3] + 1}]]
    puts [format "port_leaves: %s at %+.1f ps, %s from %s to %s, foretold %+.1f ps" $name $offset $entry_name \
      $current $best $best_offset]
  }
}
puts [format "port_leaves: %d port registers to move, mean arrival %.1f ps, window %.1f ps" \
  [llength $::port_moves] $mean $window]

proc port_leaves_apply {} {
  set block [ord::get_db_block]
  foreach move $::port_moves {
    lassign $move inst_name pin_name net_name
    set clock [[$block findInst $inst_name] findITerm $pin_name]
    $clock disconnect
    $clock connect [$block findNet $net_name]
  }
}
