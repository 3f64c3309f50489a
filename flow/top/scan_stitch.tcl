# chains by location: four on clk in columns west to east, one on apb_pclk
set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters {SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set clock_ports {0 1 2 20}
set apb_port 3
set band [expr {round($::env(SCAN_BAND_UM) * [$block getDbUnitsPerMicron])}]

# the scan ports' stretch of the south edge, as the pin constraints give it
source [file join [file dirname [info script]] geometry.tcl]
lassign [top_scan_span [top_plan]] ::top_scan_west ::top_scan_east

proc top_clock_root {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach pin {CLK A} {
        set input [[$iterm getInst] findITerm $pin]
        if {$input ne "NULL"} { set next [$input getNet]; break }
      }
    }
    set net $next
  }
  return ""
}

proc top_center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc top_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# a scan port on the south edge, under the flop that it joins and within the
# scan ports' stretch of that edge, unless the pin table of release 1.2 fixes it
proc top_pin_under {block bterm inst} {
  if {![info exists ::top_pin_places]} {
    set ::top_pin_places {}
    if {$::env(TOP_PIN_TABLE) ne ""} {
      set places [open $::env(TOP_PIN_TABLE)]
      foreach line [split [read $places] \n] {
        if {$line ne "" && [string index $line 0] ne "#"} { dict set ::top_pin_places [lindex $line 0] 1 }
      }
      close $places
    }
  }
  if {[dict exists $::top_pin_places [$bterm getName]]} return
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {[lindex [top_center $inst] 0] / double($dbu)}]
  set x [expr {min(max($x, $::top_scan_west), $::top_scan_east)}]

  # the nearest place clear of every other pin on the edge, in whole steps either way
  set step 0.384
  set taken {}
  foreach other [$block getBTerms] {
    if {$other eq $bterm} continue
    foreach pin [$other getBPins] {
      set box [$pin getBBox]
      if {[$box yMin] == 0} { lappend taken [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] }
    }
  }
  set wanted $x
  set found 0
  for {set tries 0} {$tries <= 4000} {incr tries} {
    set x [expr {$wanted + ($tries % 2 ? 1 : -1) * (($tries + 1) / 2) * $step}]
    if {$x < $::top_scan_west || $x > $::top_scan_east} continue
    set clear 1
    foreach other $taken {
      if {abs($other - $x) < $step} { set clear 0; break }
    }
    if {$clear} { set found 1; break }
  }
  if {!$found} { error "no free place for [$bterm getName] on the south edge" }
  place_pin -pin_name [$bterm getName] -layer $::env(IO_PLACER_V) -location [list $x 0] -force_to_die_boundary -placed_status
}

# one chain: bands walked from the north edge down, so that it ends on the
# south edge with its ports
proc top_stitch {block flops port band report} {
  if {[llength $flops] > $::env(SCAN_MAX_LENGTH)} {
    error "chain $port holds [llength $flops] flops, over $::env(SCAN_MAX_LENGTH)"
  }
  set north [tcl::mathfunc::max {*}[lmap inst $flops { lindex [top_center $inst] 1 }]]
  set bands {}
  foreach inst $flops {
    lassign [top_center $inst] x y
    dict lappend bands [expr {($north - $y) / $band}] [list $inst $x]
  }
  set order {}
  foreach row [lsort -integer [dict keys $bands]] {
    set walk [lsort -integer -index 1 [dict get $bands $row]]
    if {$row % 2} { set walk [lreverse $walk] }
    lappend order {*}[lmap entry $walk { lindex $entry 0 }]
  }

  # The southernmost flop opens the chain, and both ports stand on the south
  # edge under the chain's ends: moved there, or, where the pin table fixes them,
  # where release 1.2 moved them. The scan_in path has an input's budget, not a
  # period, and with the ports where pin placement left them, one ran 360 um to
  # its first flop and missed by 200 ps after placement.
  set souths [lmap inst [lrange $order 0 end-1] { lindex [top_center $inst] 1 }]
  set first [lsearch -exact $souths [tcl::mathfunc::min {*}$souths]]
  set order [concat [list [lindex $order $first]] [lreplace $order $first $first]]
  set out_port [$block findBTerm "scan_out\[$port\]"]
  set in_port [$block findBTerm "scan_in\[$port\]"]
  top_pin_under $block $in_port [lindex $order 0]
  top_pin_under $block $out_port [lindex $order end]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$port\]"]
    $in_port connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    puts $report "$port [$inst getName]"
  }

  # the tie on the port goes, and the port reads the last flop
  set tie [$out_port getNet]
  $out_port disconnect
  $out_port connect $previous
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
    }
    odb::dbNet_destroy $tie
  }
  puts "scan_stitch: chain $port holds [llength $order] flops"
}

# flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} continue
  # spare flops stay outside the chains
  if {[string match $::env(SPARE_PATTERN) [$inst getName]]} continue
  dict lappend domains [top_clock_root [[$inst findITerm CLK] getNet]] $inst
}
if {[lsort [dict keys $domains]] ne {apb_pclk clk}} {
  error "scan flops on clocks {[dict keys $domains]}, expected clk and apb_pclk"
}

# clk flops in equal columns, each to the ports nearest it along the south edge
set clock_flops [lmap entry [lsort -integer -index 1 [lmap inst [dict get $domains clk] {
  list $inst [lindex [top_center $inst] 0]
}]] { lindex $entry 0 }]
set length [expr {([llength $clock_flops] + [llength $clock_ports] - 1) / [llength $clock_ports]}]
set ports_west_to_east [lmap entry [lsort -integer -index 1 [lmap port $clock_ports {
  list $port [lindex [top_center [$block findBTerm "scan_out\[$port\]"]] 0]
}]] { lindex $entry 0 }]

set report [open $::env(SCAN_REPORT) w]
foreach port $ports_west_to_east column {0 1 2 3} {
  set flops [lrange $clock_flops [expr {$column * $length}] [expr {($column + 1) * $length - 1}]]
  top_stitch $block $flops $port $band $report
}
top_stitch $block [dict get $domains apb_pclk] $apb_port $band $report
close $report

# no chain may end on a synchronizer's first stage: swap it with the flop before it
foreach port [concat $clock_ports $apb_port] {
  set out_port [$block findBTerm "scan_out\[$port\]"]
  set last_net [$out_port getNet]
  set last [top_driver $last_net]
  if {$last eq "" || ![string match *_sync.meta_q* [$last getName]]} continue
  set before [top_driver [[$last findITerm SI] getNet]]
  if {$before eq "" || [[$before getMaster] getName] ni $scan_masters} {
    error "chain $port ends on [$last getName] with no flop before it"
  }
  set into_before [[$before findITerm SI] getNet]
  [$last findITerm SI] disconnect
  [$before findITerm SI] disconnect
  [$last findITerm SI] connect $into_before
  [$before findITerm SI] connect $last_net
  $out_port disconnect
  $out_port connect [[$before findITerm QN] getNet]
  puts "scan_stitch: chain $port ended on [$last getName], now on [$before getName]"
}
