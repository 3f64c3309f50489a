# clock wires estimated on M5, where the router puts the trunks
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# apart from the registers that launch their inputs. Their clock pins leave
# the clock net while the tree is built and join the register tree after it.
set srams {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] eq "NULL"} { error "[$inst getName] has no clock net" }
  $pin disconnect
  lappend srams $inst
}

# tree of LVT buffers, balanced to the tiles' flops through their insertion delay
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) {*}$::env(TOP_CTS_LIMITS)

# leaves of the ungated register tree: buffers back to the clk port that drive flops
proc top_tree_root {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set inst [$iterm getInst] }
    }
    if {$inst eq "" || ![string match BUF* [[$inst getMaster] getName]]} { return "" }
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  set driver ""
  set flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" \
          && [string match SDF* [[[$iterm getInst] getMaster] getName]]} { incr flops }
  }
  if {$driver eq "" || !$flops || ![string match BUF* [[$driver getMaster] getName]]} continue
  if {[top_tree_root $driver] ne "clk"} continue
  lappend leaves [list $net {*}[$driver getLocation]]
}
if {![llength $leaves]} { error "no register leaf found on the clk tree" }

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# two levels ahead of the nearest register leaf, so that the pin is clocked
# with the registers of that leaf. The pin stands at the far end of the SRAM's pin edge,
# some 60 um from any leaf.
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
foreach inst $srams {
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance }
  }
  set leaf_driver ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
  }
  set feed [[$leaf_driver findITerm A] getNet]
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }

  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "clknet_sram_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set inst_box [$inst getBBox]
  set side [expr {$x > ([$inst_box xMin] + [$inst_box xMax]) / 2 ? 1 : -1}]
  $buffer setLocation [expr {$x + $side * 1500}] [expr {$y - 2000}]
  $buffer setPlacementStatus PLACED
  puts "cts: [$inst getName] clock from [$feed getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its nearest leaf"
  incr index
}

estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
