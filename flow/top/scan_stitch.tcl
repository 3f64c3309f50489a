# chains by location: three on clk through the shared script, one on apb_pclk here
set block [ord::get_db_block]
set db [ord::get_db]
set scan_masters {SDFHx1_ASAP7_75t_L SDFHx2_ASAP7_75t_L SDFHx3_ASAP7_75t_L}
set stand_in SDFHx4_ASAP7_75t_L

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

# flops by clock
set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters && [[$inst getMaster] getName] ne $stand_in} continue
  dict lappend domains [top_clock_root [[$inst findITerm CLK] getNet]] $inst
}
if {[lsort [dict keys $domains]] ne {apb_pclk clk}} {
  error "scan flops on clocks {[dict keys $domains]}, expected clk and apb_pclk"
}
foreach inst [dict get $domains clk] {
  if {[[$inst getMaster] getName] eq $stand_in} { error "[$inst getName] already uses $stand_in" }
}

# the shared script stitches every flop of its masters and takes one clock, so
# the apb_pclk flops wear a larger twin with the same pins while it runs
set apb_flops [dict get $domains apb_pclk]
set apb_masters [lmap inst $apb_flops { [$inst getMaster] getName }]
foreach inst $apb_flops { $inst swapMaster [$db findMaster $stand_in] }

set ::env(SCAN_CLOCK) clk
set ::env(SCAN_CHAINS) 3
set ::env(SCAN_CELLS) $scan_masters
source $::env(FLOW_COMMON)/scan_stitch.tcl

foreach inst $apb_flops master $apb_masters { $inst swapMaster [$db findMaster $master] }

# apb_pclk chain on scan_in[3], walked in bands from the north edge down
proc top_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set band [expr {round($::env(SCAN_BAND_UM) * [$block getDbUnitsPerMicron])}]
set north [tcl::mathfunc::max {*}[lmap inst $apb_flops { lindex [top_center $inst] 1 }]]
set bands {}
foreach inst $apb_flops {
  lassign [top_center $inst] x y
  dict lappend bands [expr {($north - $y) / $band}] [list $inst $x]
}
set order {}
foreach row [lsort -integer [dict keys $bands]] {
  set walk [lsort -integer -index 1 [dict get $bands $row]]
  if {$row % 2} { set walk [lreverse $walk] }
  lappend order {*}[lmap entry $walk { lindex $entry 0 }]
}
if {[llength $order] > $::env(SCAN_MAX_LENGTH)} { error "apb_pclk chain holds [llength $order] flops" }

# the flop nearest scan_out[3] closes the chain
set box [[$block findBTerm "scan_out\[3\]"] getBBox]
set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
set distances [lmap inst $order {
  lassign [top_center $inst] x y
  expr {abs($x - $pin_x) + abs($y - $pin_y)}
}]
set last [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

set previous [[$block findBTerm "scan_in\[3\]"] getNet]
if {$previous eq "NULL"} {
  set previous [odb::dbNet_create $block "scan_in\[3\]"]
  [$block findBTerm "scan_in\[3\]"] connect $previous
}
set report [open $::env(SCAN_REPORT) a]
foreach inst $order {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
  puts $report "3 [$inst getName]"
}
close $report

set port [$block findBTerm "scan_out\[3\]"]
set tie [$port getNet]
$port disconnect
$port connect $previous
if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0} {
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { odb::dbInst_destroy [$iterm getInst] }
  }
  odb::dbNet_destroy $tie
}
puts "scan_stitch: chain 3 holds [llength $order] flops"

# no chain may end on a synchronizer's first stage: swap it with the flop before it
for {set chain 0} {$chain < 4} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set last_net [$port getNet]
  set last ""
  foreach iterm [$last_net getITerms] {
    if {[$iterm isOutputSignal]} { set last [$iterm getInst] }
  }
  if {$last eq "" || ![string match *_sync.meta_q* [$last getName]]} continue
  set before_net [[$last findITerm SI] getNet]
  set before ""
  foreach iterm [$before_net getITerms] {
    if {[$iterm isOutputSignal]} { set before [$iterm getInst] }
  }
  if {$before eq "" || [[$before getMaster] getName] ni $scan_masters} {
    error "chain $chain ends on [$last getName] with no flop before it"
  }
  set into_before [[$before findITerm SI] getNet]
  [$last findITerm SI] disconnect
  [$before findITerm SI] disconnect
  [$last findITerm SI] connect $into_before
  [$before findITerm SI] connect $last_net
  $port disconnect
  $port connect [[$before findITerm QN] getNet]
  puts "scan_stitch: chain $chain ended on [$last getName], now on [$before getName]"
}
