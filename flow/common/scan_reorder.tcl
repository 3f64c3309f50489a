# The stitch ran before the tree, so a hop can join leaves clocked apart and
# take hold padding. Each chain keeps its flops and ports and is walked again
# leaf by leaf, from leaves clocked later to leaves clocked no later.
namespace eval scan_reorder {

  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set corners $::env(SCAN_HOLD_CORNERS)
  set margin $::env(HOLD_SLACK_MARGIN)
  set end_exclude [expr {[info exists ::env(SCAN_END_EXCLUDE)] ? $::env(SCAN_END_EXCLUDE) : ""}]
  # ps of padding that weigh as much as one um of shift wire between leaves
  set wire_weight 0.1
  # and of the wire between a port and the chain's end
  set port_weight 1.0

  proc reorder_fail {message} {
    error "scan_reorder: $message"
  }

  proc reorder_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  proc reorder_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
  }

  proc reorder_excluded {inst patterns} {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
  }

  proc reorder_is_flop {inst} {
    expr {[$inst findITerm $::env(SCAN_IN_PIN)] ne "NULL" && [$inst findITerm $::env(SCAN_OUT_PIN)] ne "NULL"}
  }

  # the single input of a buffer; an inverter on a chain is an error
  proc reorder_buffer_input {inst} {
    if {[string match INV* [[$inst getMaster] getName]]} {
      reorder_fail "inverter [$inst getName] on a chain"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} {
      reorder_fail "[$inst getName] on a chain is neither a scan flop nor a buffer"
    }
    return [lindex $inputs 0]
  }

  # early and late arrival of the rising clock at a pin, a pair for each corner
  proc reorder_arrival {pin_name} {
    variable corners
    set arrival {}
    foreach corner $corners {
      lappend arrival {*}[reorder_corner_arrival $pin_name $corner]
    }
    return $arrival
  }

  proc reorder_corner_arrival {pin_name corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin_name] }
    foreach line [split $text \n] {
      if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $line -> early late]} { return [list $early $late] }
      if {[regexp {\^\) r ---:--- f ([-0-9.]+):([-0-9.]+)} $line -> early late]} { return [list $early $late] }
    }
    reorder_fail "no clock arrival at $pin_name"
  }

  proc reorder_center {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }

  proc reorder_hold_summary {label flops} {
    variable corners
    variable margin
    set pins [get_pins [lmap inst $flops { string cat [$inst getName] / $::env(SCAN_IN_PIN) }]]
    foreach corner $corners {
      with_output_to_variable text {
        report_checks -path_delay min -scene $corner -to $pins -group_path_count 100000 -endpoint_path_count 1 -format end
      }
      set checked 0
      set worst ""
      set below_zero 0
      set below_margin 0
      foreach line [split $text \n] {
        if {![regexp {([-0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} continue
        incr checked
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        if {$slack < 0} { incr below_zero }
        if {$slack < $margin} { incr below_margin }
      }
      puts [format "scan_reorder: %s: hold at %s on %d of %d scan inputs, worst %.1f ps, %d below 0, %d below the %s ps margin" \
        $label $corner $checked [llength $flops] $worst $below_zero $below_margin $margin]
    }
  }

  # A chain is traced back from its scan_out port through buffers. The head is
  # the net that feeds the first flop, the tail the pin or port that reads the
  # last flop, so port buffers stay where they are. A buffer whose output also
  # feeds logic belongs to the flop's function, and the tail stops short of it:
  # moving its input would hand that logic another flop's value.
  proc reorder_trace {block out_port} {
    set bterm [$block findBTerm $out_port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { reorder_fail "no net on $out_port" }
    set tail $bterm
    set tail_fixed 0
    set net [$bterm getNet]
    set flops {}
    set in_port ""
    for {set steps 0} {$steps < 100000} {incr steps} {
      set driver [reorder_driver $net]
      if {$driver eq ""} {
        foreach port [$net getBTerms] {
          if {[$port getIoType] eq "INPUT"} { set in_port [$port getName] }
        }
        if {$in_port eq ""} { reorder_fail "chain of $out_port breaks at net [$net getName]" }
        break
      }
      set inst [$driver getInst]
      if {[reorder_is_flop $inst] && [[$driver getMTerm] getName] eq $::env(SCAN_OUT_PIN)} {
        if {![llength $flops]} { set last_tail $tail }
        lappend flops $inst
        set head_iterm [$inst findITerm $::env(SCAN_IN_PIN)]
        set net [$head_iterm getNet]
        if {$net eq "NULL"} { reorder_fail "[$inst getName] has an open scan input" }
        set tail $head_iterm
      } else {
        set input [reorder_buffer_input $inst]
        set sinks [expr {[llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]] \
                         + [llength [$net getBTerms]]}]
        if {$sinks > 1} { set tail_fixed 1 }
        if {![llength $flops] && !$tail_fixed} { set tail $input }
        set net [$input getNet]
      }
    }
    if {![llength $flops]} { reorder_fail "no flop on the chain of $out_port" }
    set head [[[lindex $flops end] findITerm $::env(SCAN_IN_PIN)] getNet]
    list [lreverse $flops] $in_port $head $last_tail
  }

  # chains in the order of the listing that the stitch wrote
  set listing {}
  set handle [open $::env(SCAN_REPORT)]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq ""} continue
    dict incr listing [lindex [split $line] 0]
  }
  close $handle

  set chains {}
  dict for {chain count} $listing {
    set out_port "$::env(SCAN_OUT_PORT)\[$chain\]"
    lassign [reorder_trace $block $out_port] flops in_port head tail
    if {$in_port ne "$::env(SCAN_IN_PORT)\[$chain\]"} {
      reorder_fail "$out_port is fed from $in_port, not $::env(SCAN_IN_PORT)\[$chain\]"
    }
    if {[llength $flops] != $count} {
      reorder_fail "chain $chain holds [llength $flops] flops, the listing $count"
    }
    dict set chains $chain [list $flops $head $tail]
  }
  set all_flops [concat {*}[lmap {chain entry} $chains { lindex $entry 0 }]]

  # clock tree: each net from a leaf up to the port, with the arrival at the pin that drives it
  set tree {}
  proc reorder_tree_path {net} {
    variable tree
    variable block
    variable corners
    set path {}
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
      if {![dict exists $tree [$net getName]]} {
        set driver [reorder_driver $net]
        if {$driver eq ""} {
          set root [lindex [lmap bterm [$net getBTerms] { $bterm getName }] 0]
          dict set tree [$net getName] [list "" [lrepeat [expr {2 * [llength $corners]}] 0.0] $root]
        } else {
          set inst [$driver getInst]
          set next "NULL"
          foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} { set next [[$input getNet] getName]; break }
          }
          dict set tree [$net getName] [list $next [reorder_arrival [reorder_pin_name $driver]] ""]
        }
      }
      lappend path [$net getName]
      set parent [lindex [dict get $tree [$net getName]] 0]
      set net [expr {$parent eq "" ? "NULL" : [$block findNet $parent]}]
    }
    return $path
  }

  # cost of the walk: the port hops, then each hop between leaves
  proc reorder_total {order} {
    variable cost
    variable start_cost
    variable end_cost
    set previous [lindex $order 0]
    set total [dict get $start_cost $previous]
    foreach leaf [lrange $order 1 end] {
      set total [expr {$total + [dict get $cost $previous $leaf]}]
      set previous $leaf
    }
    expr {$total + [dict get $end_cost $previous]}
  }

  # Arrivals are lists of early and late pairs, one pair a corner. The
  # shortfall is the most that the launching clock lags the capturing one at
  # any corner, less the pessimism removed on the common path.
  proc reorder_merge {first second} {
    lmap {early late} $first {other_early other_late} $second { list [expr {min($early, $other_early)}] [expr {max($late, $other_late)}] }
  }
  proc reorder_shortfall {launch capture common} {
    set shortfall 0.0
    foreach {launch_early -} $launch {- capture_late} $capture {common_early common_late} $common {
      set shortfall [expr {max($shortfall, $capture_late - $launch_early - ($common_late - $common_early))}]
    }
    return $shortfall
  }

  reorder_hold_summary before $all_flops

  set report {}
  set arrivals {}
  set moved 0
  dict for {chain entry} $chains {
    lassign $entry flops head tail

    # flops grouped by leaf; a group is clocked as early as its earliest flop and as late as its latest
    set groups {}
    set root ""
    foreach inst $flops {
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL" || [$clock getNet] eq "NULL"} { reorder_fail "[$inst getName] has no clock" }
      set leaf [[$clock getNet] getName]
      set arrival [reorder_arrival "[$inst getName]/CLK"]
      dict set arrivals $inst $arrival
      lassign [reorder_center $inst] x y
      if {![dict exists $groups $leaf]} {
        set path [reorder_tree_path [$clock getNet]]
        set flop_root [lindex [dict get $tree [lindex $path end]] 2]
        if {$root eq ""} { set root $flop_root }
        if {$flop_root ne $root} { reorder_fail "chain $chain mixes clocks $root and $flop_root" }
        dict set groups $leaf [dict create path $path clock $arrival members {}]
      }
      dict set groups $leaf clock [concat {*}[reorder_merge [dict get $groups $leaf clock] $arrival]]
      dict set groups $leaf members [linsert [dict get $groups $leaf members] end [list $inst $x $y]]
    }
    set names [dict keys $groups]
    foreach leaf $names {
      set members [dict get $groups $leaf members]
      dict set groups $leaf x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members]}]
      dict set groups $leaf y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members]}]
    }

    # The hold check of a hop between two leaves compares the launching leaf's
    # early arrival with the capturing leaf's late one, less the pessimism that
    # the timer removes on their common path. A hop whose margin falls short of
    # that of a hop within one leaf costs the shortfall.
    set cost {}
    foreach from $names {
      set from_path [dict get $groups $from path]
      foreach to $names {
        if {$from eq $to} continue
        set to_path [dict get $groups $to path]
        set common [lrepeat [expr {2 * [llength $corners]}] 0.0]
        foreach net $from_path {
          if {$net in $to_path} {
            set common [lindex [dict get $tree $net] 1]
            break
          }
        }
        set shortfall [reorder_shortfall [dict get $groups $from clock] [dict get $groups $to clock] $common]
        set distance [expr {(abs([dict get $groups $from x] - [dict get $groups $to x]) \
                             + abs([dict get $groups $from y] - [dict get $groups $to y])) / double($micron)}]
        dict set cost $from $to [expr {$shortfall + $wire_weight * $distance}]
      }
    }

    # The port hops keep their slack: the first leaf is clocked no later and
    # the last no earlier than the flops that they replace. Both end leaves are
    # also drawn hard towards their ports, whose paths have a port's budget
    # rather than a period: at the top a die-high wire from scan_in missed
    # setup by 200 ps, and one to scan_out by 60 ps.
    set first_clock [dict get $arrivals [lindex $flops 0]]
    set last_clock [dict get $arrivals [lindex $flops end]]
    set no_common [lrepeat [expr {2 * [llength $corners]}] 0.0]
    set start_cost {}
    set end_cost {}
    lassign [reorder_center [$block findBTerm "$::env(SCAN_IN_PORT)\[$chain\]"]] in_x in_y
    lassign [reorder_center [$block findBTerm "$::env(SCAN_OUT_PORT)\[$chain\]"]] out_x out_y
    foreach leaf $names {
      set x [dict get $groups $leaf x]
      set y [dict get $groups $leaf y]
      dict set start_cost $leaf [expr {[reorder_shortfall $first_clock [dict get $groups $leaf clock] $no_common] \
                                       + $port_weight * (abs($x - $in_x) + abs($y - $in_y)) / double($micron)}]
      dict set end_cost $leaf [expr {[reorder_shortfall [dict get $groups $leaf clock] $last_clock $no_common] \
                                     + $port_weight * (abs($x - $out_x) + abs($y - $out_y)) / double($micron)}]
    }

    # leaves from the latest to the earliest, then each moved to the place where the walk costs least
    set order [lmap item [lsort -real -decreasing -index 1 [lmap leaf $names { list $leaf [lindex [dict get $groups $leaf clock] 1] }]] {
      lindex $item 0
    }]
    set total [reorder_total $order]
    set initial $total
    for {set pass 0} {$pass < 50} {incr pass} {
      set improved 0
      foreach leaf $names {
        set index [lsearch -exact $order $leaf]
        set rest [lreplace $order $index $index]
        set best_order $order
        set best $total
        for {set position 0} {$position <= [llength $rest]} {incr position} {
          if {$position == $index} continue
          set trial [linsert $rest $position $leaf]
          set trial_total [reorder_total $trial]
          if {$trial_total < $best - 1e-6} { set best $trial_total; set best_order $trial }
        }
        if {$best < $total - 1e-6} {
          set order $best_order
          set total $best
          set improved 1
        }
      }
      if {!$improved} break
    }

    # Each leaf is walked from the flop nearest the previous one, to the next
    # flop by distance and by clock arrival, weighed as between leaves: a
    # flop clocked a little earlier lends its hop the margin that a weak
    # launching flop lacks. The last leaf is walked back from scan_out.
    set walk {}
    set at_x $in_x
    set at_y $in_y
    set at_clock ""
    foreach leaf $order {
      set members [dict get $groups $leaf members]
      set reverse [expr {$leaf eq [lindex $order end]}]
      if {$reverse} {
        set at_x $out_x
        set at_y $out_y
        set at_clock ""
      }
      set path {}
      while {[llength $members]} {
        set best_index 0
        set best_score ""
        set index 0
        foreach member $members {
          lassign $member inst x y
          set score [expr {$wire_weight * (abs($x - $at_x) + abs($y - $at_y)) / double($micron)}]
          if {$at_clock ne ""} {
            set clock [dict get $arrivals $inst]
            set step [expr {$reverse ? [reorder_shortfall $clock $at_clock $no_common] : [reorder_shortfall $at_clock $clock $no_common]}]
            set score [expr {$score + $step}]
          }
          if {$best_score eq "" || $score < $best_score} { set best_score $score; set best_index $index }
          incr index
        }
        lassign [lindex $members $best_index] inst at_x at_y
        set at_clock [dict get $arrivals $inst]
        set members [lreplace $members $best_index $best_index]
        lappend path $inst
      }
      if {$reverse} { set path [lreverse $path] }
      lappend walk {*}$path
    }

    # Neither end of a chain may be a flop that SCAN_END_EXCLUDE names, such as
    # a synchronizer's first stage, so the nearest flop that it does not name
    # moves to that end.
    if {[reorder_excluded [lindex $walk end] $end_exclude]} {
      for {set last [expr {[llength $walk] - 2}]} {$last >= 0} {incr last -1} {
        if {![reorder_excluded [lindex $walk $last] $end_exclude]} break
      }
      if {$last < 0} { reorder_fail "every flop of a chain is excluded from its ends" }
      set walk [concat [lreplace $walk $last $last] [list [lindex $walk $last]]]
    }
    if {[reorder_excluded [lindex $walk 0] $end_exclude]} {
      for {set first 1} {$first < [llength $walk] - 1} {incr first} {
        if {![reorder_excluded [lindex $walk $first] $end_exclude]} break
      }
      if {$first >= [llength $walk] - 1} { reorder_fail "every flop of a chain is excluded from its ends" }
      set walk [concat [list [lindex $walk $first]] [lreplace $walk $first $first]]
    }

    # wiring: each scan input reads the scan output of the flop before it, the
    # first one the head net, and the tail moves to the new last flop
    set old_nets {}
    foreach inst $walk {
      set input [$inst findITerm $::env(SCAN_IN_PIN)]
      dict set old_nets [[$input getNet] getName] 1
      $input disconnect
    }
    set previous $head
    foreach inst $walk {
      [$inst findITerm $::env(SCAN_IN_PIN)] connect $previous
      set previous [[$inst findITerm $::env(SCAN_OUT_PIN)] getNet]
      if {$previous eq "NULL"} { reorder_fail "[$inst getName] has no net on its scan output" }
    }
    if {[$tail getNet] ne $previous} {
      $tail disconnect
      $tail connect $previous
    }

    # buffers left with no load by the old order go
    set removed 0
    foreach name [dict keys $old_nets] {
      set net [$block findNet $name]
      while {$net ne "NULL"} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] || [llength [$net getBTerms]]} break
        set driver [reorder_driver $net]
        if {$driver eq "" || [reorder_is_flop [$driver getInst]]} break
        set inst [$driver getInst]
        set upstream [[reorder_buffer_input $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $upstream
      }
    }

    # the chain as wired must be the walk, between the same ports
    lassign [reorder_trace $block "$::env(SCAN_OUT_PORT)\[$chain\]"] traced in_port
    if {$in_port ne "$::env(SCAN_IN_PORT)\[$chain\]" || [llength $traced] != [llength $flops] \
          || [lmap inst $traced { $inst getName }] ne [lmap inst $walk { $inst getName }]} {
      reorder_fail "chain $chain as wired ([llength $traced] flops from $in_port) is not the walk of [llength $walk]"
    }
    if {[lsort [lmap inst $walk { $inst getName }]] ne [lsort [lmap inst $flops { $inst getName }]]} {
      reorder_fail "chain $chain changed its flops"
    }

    foreach before $flops after $walk {
      if {$before ne $after} { incr moved }
    }
    foreach inst $walk { lappend report "$chain [$inst getName]" }
    puts [format "scan_reorder: chain %s holds %d flops on %d leaves, cost %.0f before the moves and %.0f after, %d buffers removed" \
      $chain [llength $walk] [llength $order] $initial $total $removed]
  }

  set handle [open $::env(SCAN_REPORT) w]
  puts $handle [join $report \n]
  close $handle
  puts "scan_reorder: $moved of [llength $all_flops] flops changed place in their chains"

  estimate_parasitics -placement
  reorder_hold_summary after $all_flops

}
