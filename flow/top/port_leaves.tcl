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
# An SRAM's own clock buffer is no leaf: registers moved onto it shared its
# heavy clock pin, with 67 ps of clock slew at TT against 60 (run tall-07).
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set values {}
  set sram 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    if {[string match fakeram* [[[$iterm getInst] getMaster] getName]]} { set sram 1 }
    # the database escapes the brackets of bus bits, the timer's names do not
    set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[dict exists $arrivals $name]} {
      lappend values [dict get $arrivals $name]
    } elseif {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set arrival [top_mid_arrival [get_pins $name] -scene slow]
      if {[lindex $arrival 0] eq "clk"} { lappend values [lindex $arrival 1] }
    }
  }
  if {$sram || $driver eq "" || ![llength $values] || ![string match BUF* [[$driver getMaster] getName]]} continue
  dict set leaves [$net getName] [list [port_leaf_root $net] [$driver getLocation] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength [$net getITerms]]]
}

# port registers by their routed offset from the mean
set offsets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk apb_pclk scan_en} || [$bterm getSigType] ne "SIGNAL"} continue
  foreach pin_name [top_port_registers $bterm] {
    set name [string map {\\ ""} $pin_name]
    if {[dict exists $offsets $pin_name] || ![dict exists $arrivals $name]} continue
    dict set offsets $pin_name [expr {[dict get $arrivals $name] - $mean}]
  }
}

proc port_leaf_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return ""
}

# the leaf of the same root, within reach of an instance, that takes a clock pin
# nearest a wanted shift of its arrival
proc port_leaf_choice {iterm current shift} {
  upvar leaves leaves reach reach
  lassign [dict get $leaves $current] root - current_mean -
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  dict for {leaf info} $leaves {
    lassign $info leaf_root location leaf_mean pins
    if {$leaf eq $current || $leaf_root ne $root || $pins >= 48} continue
    lassign $location leaf_x leaf_y
    if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} continue
    set change [expr {$leaf_mean - $current_mean}]
    if {$best eq "" || abs($change - $shift) < abs($best_change - $shift)} { set best $leaf; set best_change $change }
  }
  if {$best eq ""} { return "" }
  return [list $best $best_change]
}

set ::port_moves {}

# Named clock entries, such as the buffers that delay the gather's data gate
# on purpose, take the leaf that brings the registers behind them nearest a
# target offset from the mean.
foreach {pattern target} $::env(TOP_CLOCK_TARGETS) {
  set entry_inst ""
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend entry_inst $inst }
  }
  if {[llength $entry_inst] != 1} { error "port_leaves: [llength $entry_inst] cells match $pattern, expected 1" }
  set values {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} continue
    set name [string map {\\ ""} "[$inst getName]/CLK"]
    if {![dict exists $arrivals $name]} continue
    set driver [port_leaf_driver $clock]
    for {set depth 0} {$depth < 64 && $driver ne "" && $driver ne $entry_inst} {incr depth} {
      set input [$driver findITerm A]
      if {$input eq "NULL"} { set input [$driver findITerm CLK] }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} { set driver ""; break }
      set driver [port_leaf_driver $input]
    }
    if {$driver eq $entry_inst} { lappend values [expr {[dict get $arrivals $name] - $mean}] }
  }
  if {![llength $values]} { error "port_leaves: no register behind [$entry_inst getName]" }
  set group_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set current [[[$entry_inst findITerm A] getNet] getName]
  set reach [expr {2 * $::env(TOP_PORT_REACH) * 1000}]
  set choice [expr {[dict exists $leaves $current] ? [port_leaf_choice [$entry_inst findITerm A] $current [expr {$target - $group_mean}]] : ""}]
  set reach [expr {$::env(TOP_PORT_REACH) * 1000}]

  # The entry's own buffers may be passed by instead: the cell behind each one
  # takes its clock from the entry's leaf, which saves the time between the two.
  set start [top_mid_arrival [get_pins [$entry_inst getName]/A] -scene slow]
  set cell $entry_inst
  set passed {}
  set bypass ""
  while {[string match BUF* [[$cell getMaster] getName]]} {
    set loads [lmap iterm [[[$cell findITerm Y] getNet] getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    if {[llength $loads] != 1} break
    lappend passed [$cell getName]
    set next [lindex $loads 0]
    set arrival [top_mid_arrival [get_pins [[$next getInst] getName]/[[$next getMTerm] getName]] -scene slow]
    set change [expr {[lindex $start 1] - [lindex $arrival 1]}]
    set best_so_far [expr {$choice eq "" ? abs($group_mean - $target) : abs($group_mean + [lindex $choice 1] - $target)}]
    if {abs($group_mean + $change - $target) < $best_so_far} {
      set bypass [list [[$next getInst] getName] [[$next getMTerm] getName] $passed $change]
      set choice [list bypass $change]
    }
    set cell [$next getInst]
  }
  if {$choice eq "" || abs($group_mean + [lindex $choice 1] - $target) > abs($group_mean - $target) - 3.0} {
    puts [format "port_leaves: %s, %d registers at %+.1f ps on average, stays (target %+.1f ps)" \
      [$entry_inst getName] [llength $values] $group_mean $target]
    continue
  }
  if {[lindex $choice 0] eq "bypass"} {
    lassign $bypass next_inst next_pin passed change
    lappend ::port_moves [list $next_inst $next_pin $current $passed]
    puts [format "port_leaves: %s, %d registers at %+.1f ps on average, %s passed by, foretold %+.1f ps (target %+.1f ps)" \
      [$entry_inst getName] [llength $values] $group_mean [join $passed ", "] [expr {$group_mean + $change}] $target]
    continue
  }
  lassign $choice best change
  lappend ::port_moves [list [$entry_inst getName] A $best]
  puts [format "port_leaves: %s, %d registers at %+.1f ps on average, from %s to %s, foretold %+.1f ps (target %+.1f ps)" \
    [$entry_inst getName] [llength $values] $group_mean $current $best [expr {$group_mean + $change}] $target]
}

# Each tile's flops are clocked at its clock pin plus the tile's own mean
# insertion, so the pin takes the leaf that brings that sum nearest the mean of
# the top's registers. The tree balances the pin with the tile model's latest
# insertion instead, which left the flops of every tile early (run top-19).
foreach inst [$block getInsts] {
  if {$::env(TOP_TILE_INSERTION) <= 0} break
  if {![[$inst getMaster] isBlock] || ![string match nzt_tile* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  set arrival [top_mid_arrival [get_pins [$inst getName]/clk] -scene slow]
  if {[lindex $arrival 0] ne "clk"} { error "port_leaves: no clk arrival at [$inst getName]/clk" }
  set offset [expr {[lindex $arrival 1] + $::env(TOP_TILE_INSERTION) - $mean}]
  if {abs($offset) <= 4.0} continue
  set current [[$pin getNet] getName]
  set reach [expr {2 * $::env(TOP_PORT_REACH) * 1000}]
  set choice [expr {[dict exists $leaves $current] ? [port_leaf_choice $pin $current [expr {-$offset}]] : ""}]
  set reach [expr {$::env(TOP_PORT_REACH) * 1000}]
  if {$choice eq "" || abs($offset + [lindex $choice 1]) > abs($offset) - 3.0} {
    # no leaf nearby is later: a tile well before the mean gets a buffer ahead of its pin
    if {$offset < -$::env(TOP_TILE_BUFFER_BELOW)} {
      lappend ::port_moves [list [$inst getName] clk buffer]
      puts [format "port_leaves: %s flops at %+.1f ps on average, a buffer ahead of its clock pin" [$inst getName] $offset]
    } else {
      puts [format "port_leaves: %s flops at %+.1f ps on average, stays on %s" [$inst getName] $offset $current]
    }
    continue
  }
  lassign $choice best change
  lappend ::port_moves [list [$inst getName] clk $best]
  puts [format "port_leaves: %s flops at %+.1f ps on average, clock pin from %s to %s, foretold %+.1f ps" \
    [$inst getName] $offset $current $best [expr {$offset + $change}]]
}

# A clock gate whose port registers lie off the mean together takes its clock
# from another leaf, which moves them all. The moves are made once the
# incremental global route has started.
set gates {}
dict for {pin_name offset} $offsets {
  lassign [split $pin_name /] inst_name -
  set driver [port_leaf_driver [[$block findInst $inst_name] findITerm CLK]]
  while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set driver [port_leaf_driver [$driver findITerm A]]
  }
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]]} {
    dict lappend gates [$driver getName] $pin_name
  }
}
dict for {gate_name members} $gates {
  set values [lmap member $members { dict get $offsets $member }]
  set gate_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set worst [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value)} }]]
  if {$worst <= $window || abs($gate_mean) < 5.0} continue
  set gate [$block findInst $gate_name]
  set current [[[$gate findITerm CLK] getNet] getName]
  if {![dict exists $leaves $current]} {
    puts [format "port_leaves: gate %s stays, its clock net %s is no leaf" $gate_name $current]
    continue
  }
  set reach [expr {2 * $::env(TOP_PORT_REACH) * 1000}]
  set choice [port_leaf_choice [$gate findITerm CLK] $current [expr {-$gate_mean}]]
  set reach [expr {$::env(TOP_PORT_REACH) * 1000}]

  # A late gate may instead take its clock from a net one or two buffers
  # nearer the root, ahead of its own leaf.
  if {$::env(TOP_GATES_UP) && $gate_mean > 0} {
    set from [lindex [top_mid_arrival [get_pins $gate_name/CLK] -scene slow] 1]
    set cell [port_leaf_driver [$gate findITerm CLK]]
    for {set level 0} {$level < 2 && $cell ne "" && [string match BUF* [[$cell getMaster] getName]]} {incr level} {
      set input [$cell findITerm A]
      set change [expr {[lindex [top_mid_arrival [get_pins [$cell getName]/A] -scene slow] 1] - $from}]
      set now [expr {$choice eq "" ? abs($gate_mean) : abs($gate_mean + [lindex $choice 1])}]
      if {abs($gate_mean + $change) < $now} { set choice [list [[$input getNet] getName] $change] }
      set cell [port_leaf_driver $input]
    }
  }
  if {$choice eq ""} {
    puts [format "port_leaves: gate %s stays, no leaf of its root within reach" $gate_name]
    continue
  }
  lassign $choice best change
  set after [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value + $change)} }]]
  if {$after > $worst - 5.0} {
    puts [format "port_leaves: gate %s, %d port registers at %+.1f ps on average, stays" $gate_name [llength $values] $gate_mean]
    continue
  }
  lappend ::port_moves [list $gate_name CLK $best]
  foreach member $members { dict set offsets $member [expr {[dict get $offsets $member] + $change}] }
  puts [format "port_leaves: gate %s, %d port registers at %+.1f ps on average (worst %.1f), from %s to %s, foretold %+.1f ps" \
    $gate_name [llength $values] $gate_mean $worst $current $best [expr {$gate_mean + $change}]]
}

# Then each port register still outside the window moves alone, or with its
# clock gate where that clocks a few registers only.
set moved_entries {}
set early {}
dict for {pin_name offset} $offsets {
  if {abs($offset) <= $window} continue
  lassign [split $pin_name /] inst_name -
  set entry [[$block findInst $inst_name] findITerm CLK]
  set driver [port_leaf_driver $entry]
  if {$driver ne "" && [string match ICG* [[$driver getMaster] getName]] \
        && [llength [[$entry getNet] getITerms]] <= 17} {
    set entry [$driver findITerm CLK]
  }
  set entry_name [[$entry getInst] getName]
  if {[dict exists $moved_entries $entry_name]} continue
  set current [[$entry getNet] getName]
  if {![dict exists $leaves $current]} {
    puts [format "port_leaves: %s at %+.1f ps stays, its clock net %s is no leaf" $pin_name $offset $current]
    continue
  }
  set choice [port_leaf_choice $entry $current [expr {-$offset}]]
  if {$choice eq "" || abs($offset + [lindex $choice 1]) > abs($offset) - 5.0} {
    if {$offset < 0 && [$entry getMTerm] ne "NULL" && [[$entry getMTerm] getName] eq "CLK" \
          && ![string match ICG* [[[$entry getInst] getMaster] getName]]} {
      dict lappend early $current [list $pin_name $offset]
    } else {
      puts [format "port_leaves: %s at %+.1f ps stays on %s, no leaf within reach is nearer the mean" $pin_name $offset $current]
    }
    continue
  }
  lassign $choice best change
  dict set moved_entries $entry_name 1
  lappend ::port_moves [list $entry_name [[$entry getMTerm] getName] $best]
  dict set leaves $best [lreplace [dict get $leaves $best] 3 3 [expr {[lindex [dict get $leaves $best] 3] + 1}]]
  puts [format "port_leaves: %s at %+.1f ps, %s from %s to %s, foretold %+.1f ps" $pin_name $offset $entry_name \
    $current $best [expr {$offset + $change}]]
}
# Early port registers with no later leaf in reach share a buffer ahead of
# their clock pins, a leaf of their own under the one that clocked them.
dict for {leaf members} $early {
  set pins [lmap member $members { lindex $member 0 }]
  set worst [tcl::mathfunc::min {*}[lmap member $members { lindex $member 1 }]]
  lappend ::port_moves [list $pins - buffer]
  puts [format "port_leaves: %d port registers of %s at %+.1f ps at worst, a buffer ahead of their clock pins" \
    [llength $pins] $leaf $worst]
}

# The tiles' flops set the mean arrival of both levels, which flat timing
# counts the input budgets from; hold is repaired on that reference.
set tile_sum 0.0
set tile_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match nzt_tile* [[$inst getMaster] getName]]} continue
  set arrival [top_mid_arrival [get_pins [$inst getName]/clk] -scene slow]
  set tile_sum [expr {$tile_sum + [lindex $arrival 1] + $::env(TOP_TILE_INSERTION) - $mean}]
  incr tile_count
}
set tile_flops [expr {$tile_count * $::env(TOP_TILE_FLOPS)}]
set ::port_flat_shift [expr {$tile_count ? $tile_sum / $tile_count * $tile_flops / ($tile_flops + [dict size $arrivals]) : 0.0}]
puts [format "port_leaves: %d port registers to move, mean arrival %.1f ps, window %.1f ps, both levels' mean %+.1f ps off" \
  [llength $::port_moves] $mean $window $::port_flat_shift]

proc port_leaves_apply {} {
  set block [ord::get_db_block]
  foreach move $::port_moves {
    lassign $move inst_name pin_name net_name passed
    if {$net_name eq "buffer" && $pin_name eq "-"} {
      set loads [lmap name $inst_name { get_pins [string map {\\ ""} $name] }]
      set first [[$block findInst [lindex [split [lindex $inst_name 0] /] 0]] getLocation]
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
        -location [list [expr {[lindex $first 0] / 1000.0}] [expr {[lindex $first 1] / 1000.0}]] \
        -buffer_name port_clock_delay -net_name port_clock_delay_net]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      continue
    }
    set clock [[$block findInst $inst_name] findITerm $pin_name]
    if {[llength $passed]} {
      $clock disconnect
      $clock connect [$block findNet $net_name]
      foreach name $passed {
        set cell [$block findInst $name]
        set output [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
      }
      continue
    }
    if {$net_name eq "buffer"} {
      set box [$clock getBBox]
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $inst_name/$pin_name] \
        -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
        -buffer_name tile_clock_delay -net_name tile_clock_delay_net]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      continue
    }
    $clock disconnect
    $clock connect [$block findNet $net_name]
  }
}
