# port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]

# A leaf of the tree that stands far from its registers, where the legalizer
# found no row nearer, moves to their centre; its wire to them otherwise
# carried up to 87 ps of clock slew at TT against sign-off's 60 (run tall-07).
if {$::env(TOP_LEAVES_AT_SINKS) > 0} {
  set moved 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![string match *DFF* [$master getName]] && ![string match SDF* [$master getName]]} {
        set count -1
        break
      }
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$driver eq "" || $count <= 0 || ![string match BUF* [[$driver getMaster] getName]]} continue
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    lassign [$driver getLocation] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= $::env(TOP_LEAVES_AT_SINKS) * 1000} continue
    # inside a placement region only its members may stand, so the leaf joins it
    foreach region [[ord::get_db_block] getRegions] {
      set box [lindex [$region getBoundaries] 0]
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
      set group [[ord::get_db_block] findGroup [$region getName]]
      if {$group ne "NULL" && [$driver getGroup] eq "NULL"} { $group addInst $driver }
    }
    $driver setLocation $x $y
    incr moved
  }
  detailed_placement
  puts "cts_repair: $moved leaves moved to the centre of their registers"
}
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

source $::env(FLOW_COMMON)/scan_reorder.tcl

# A port that meets logic gets a buffer, put in beside that logic; a port on
# a register needs none. Put in before global placement, the quad port's
# buffers settled east of stage I's region, and at the pins, some stood over
# the cut rows under the tiles.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk apb_pclk}} continue
  # a register's data, scan and output pins need no buffer; its set and reset pins do
  set logic 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set register [expr {([string match *DFF* [$master getName]] || [string match SDF* [$master getName]]) \
                          && [[$iterm getMTerm] getName] in {D SI Q QN}}]
    if {![$master isBlock] && !$register && ![string match BUF* [$master getName]]} { set logic 1 }
  }
  if {!$logic} continue
  lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [lmap iterm [$net getITerms] { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -location $location -buffer_name port_buffer
  } else {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] -location $location -buffer_name port_buffer
  }
  incr port_buffers
}
puts "cts_repair: $port_buffers ports meet logic and get a buffer"
estimate_parasitics -placement

# Setup at SS, keeping the repeaters that placement put in. Where sizing left
# one endpoint short, the repair's buffering step took out some 2,000 of them
# and put in as many of its own, across the broadcast, and global routing
# then overflowed by 5,000 tracks.
repair_timing_helper -setup -skip_buffer_removal
estimate_parasitics -placement

# Each scan hop and each SRAM data pin (50 ps of hold) needs a hold buffer,
# thousands in all. The kit's LVT delay cells (HB1 to HB4), which the platform
# bars with its other weak cells, give the most delay for the area; they are
# freed for the hold repair alone.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]

# The 256 fill data bits each reach four or five SRAMs: one delay cell ahead of
# that fan-out serves them all, where the repair would give each pin its own.
set fill_buffers 0
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[string match fakeram* [[[$iterm getInst] getMaster] getName]] \
          && [string match wd_in* [[$iterm getMTerm] getName]]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $pins] < 2} continue
  set location {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    }
  }
  # the delay cell is weak, so a buffer drives the SRAM pins behind it; both
  # stand at the driver
  set driver [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location $location -buffer_name sram_fanout]
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins [get_pins [$driver getName]/A] -location $location -buffer_name sram_hold
  incr fill_buffers
}
puts "cts_repair: $fill_buffers delay cells ahead of the SRAM data fan-out"
estimate_parasitics -placement

# hold at FF
if {$::env(TOP_TREE_HOLD)} {
  repair_timing_helper -hold -max_buffer_percent 40
}
set_dont_use [get_lib_cells */HB*]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
