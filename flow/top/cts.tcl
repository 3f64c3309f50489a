# clock wires estimated on M5, where the router puts the trunks
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

# The platform's layer values price the trunks on M6 and M7 slower than their
# extraction, and the long west branch most, so estimates from here on foretell
# the extraction of the routed wires (run top-19).
if {$::env(TOP_FORECAST) eq "cts"} {
  source $::env(ESTIMATE_HOOKS)
  estimate_with_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
}
set block [ord::get_db_block]

# Gates listed here move to the centre of the registers that they clock before
# the tree is built. Placement otherwise draws a gate toward its enable's
# driver, and a gate far from its registers adds a long gated net ahead of
# their subtree.
if {[llength $::env(TOP_GATES_AT_SINKS)]} {
  set gates {}
  foreach pattern $::env(TOP_GATES_AT_SINKS) {
    set found 0
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
        lappend gates $inst
        incr found
      }
    }
    if {!$found} { error "cts: no clock gate matches $pattern" }
  }
  foreach gate [lsort -unique $gates] {
    set name [$gate getName]
    set x 0
    set y 0
    set count 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
      incr count
    }
    if {!$count} { error "cts: clock gate $name clocks nothing" }
    $gate setLocation [expr {$x / $count}] [expr {$y / $count}]
    puts "cts: $name moved to the centre of its $count registers"
  }
  detailed_placement
}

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

# The gather's data gate is enabled by the eight tiles' out_valid, which leave
# registers clocked through the tiles' own trees some 160 ps after this gate's
# clock pin, and cross the die. Its clock is taken two buffers later, which its
# registers' paths (over 250 ps of setup slack) can afford.
set gate_clock [get_pins u_gather.u_gate_data.u_icg/CLK]
set gate_box [[[$block findInst u_gather.u_gate_data.u_icg] findITerm CLK] getBBox]
set gate_location [list [expr {[$gate_box xMin] / 1000.0}] [expr {[$gate_box yMin] / 1000.0}]]
for {set stage 0} {$stage < $::env(TOP_GATHER_SKEW_STAGES)} {incr stage} {
  set skew_buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $gate_clock \
                     -location $gate_location -buffer_name gather_skew_$stage -net_name gather_skew_net_$stage]
  [[$skew_buffer findITerm Y] getNet] setSigType CLOCK
}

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

# Port budgets count from the mean clock arrival, so a port register far from
# it loses budget and, on inputs, needs hold delay. Late ones on the ungated
# tree are clocked earlier.
source [file join [file dirname [info script]] port_registers.tcl]
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [top_mid_arrival $pin -scene slow]
  if {[lindex $arrival 0] eq "clk"} { dict set arrivals [get_full_name $pin] [lindex $arrival 1] }
}
set sum 0.0
foreach value [dict values $arrivals] { set sum [expr {$sum + $value}] }
set mean [expr {$sum / [dict size $arrivals]}]

# late port registers, grouped by the leaf that clocks them
set late {}
set done {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk apb_pclk scan_en} || [$bterm getSigType] ne "SIGNAL"} continue
  foreach pin_name [top_port_registers $bterm] {
    # the database escapes the brackets of bus bits, the timer's names do not
    set name [string map {\\ ""} $pin_name]
    if {[dict exists $done $name] || ![dict exists $arrivals $name]} continue
    dict set done $name 1
    set offset [expr {[dict get $arrivals $name] - $mean}]
    if {$offset < $::env(TOP_PORT_OFFSET)} continue
    lassign [split $pin_name /] inst_name -
    set clock [[$block findInst $inst_name] findITerm CLK]
    set driver ""
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [top_tree_root $driver] ne "clk"} continue
    dict lappend late [$driver getName] [list $clock $offset]
  }
}

# Each group gets a buffer of its own, fed one or two levels ahead of its
# leaf, whichever lands nearer the mean with one lightly loaded stage added.
set moved 0
set index 0
dict for {driver_name members} $late {
  set driver [$block findInst $driver_name]
  set feeds {}
  set input [$driver findITerm A]
  for {set level 0} {$level < 2 && $input ne "NULL"} {incr level} {
    set arrival [top_mid_arrival [get_pins "[[$input getInst] getName]/A"] -scene slow]
    if {$arrival eq ""} break
    lappend feeds [list [$input getNet] [expr {[lindex $arrival 1] + $::env(TOP_PORT_STAGE) - $mean}]]
    set upper ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set upper [$iterm getInst] }
    }
    if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} break
    set input [$upper findITerm A]
  }
  set offsets [lmap member $members { lindex $member 1 }]
  set current [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  set best ""
  foreach feed $feeds {
    lassign $feed net predicted
    if {$best eq "" || abs($predicted) < abs($best_offset)} { set best $net; set best_offset $predicted }
  }
  if {$best eq "" || abs($best_offset) > abs($current) - 5.0} continue
  set x 0
  set y 0
  foreach member $members {
    lassign [[[lindex $member 0] getInst] getLocation] member_x member_y
    incr x $member_x
    incr y $member_y
  }
  set count [llength $members]
  set buffer [odb::dbInst_create $block $sram_buffer "clkbuf_port_$index"]
  set net [odb::dbNet_create $block "clknet_port_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach member $members {
    [lindex $member 0] disconnect
    [lindex $member 0] connect $net
  }
  $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %d port registers of leaf %s at %+.1f ps to %s from %s, foretold %+.1f ps" $count $driver_name \
    $current [$buffer getName] [$best getName] $best_offset]
  incr moved $count
  incr index
}
puts "cts: $moved late port registers clocked earlier, against the mean of [format %.1f $mean] ps"

estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
