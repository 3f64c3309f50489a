# stage I in the west column beside the quad pins, the arbiter in the lower
# strip, G, O and the counters by the pm pins, APB by its pins in the
# south-east, the fill parser under the fill pins in the north-east
source [file join [file dirname [info script]] geometry.tcl]

set plan [top_plan]
set block [ord::get_db_block]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $plan lower_array] array_x0 lower_y array_x1 lower_top
lassign [dict get $plan upper_array] - upper_y - upper_top
lassign [dict get $plan sram_row] row_x0 sram_y row_x1 sram_top
set side_x [dict get $plan side_x]

proc top_region {block name patterns box} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { ord::microns_to_dbu $value }]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} { $group addInst $inst; incr count; break }
    }
  }
  if {$count == 0} { error "region $name holds no instance" }
  puts "region $name: $count instances in $box"
}

top_region $block stage_i {u_quad_input.*} [list $core_x0 $lower_top $row_x0 $upper_y]

# the arbiter in the lower strip between the tiles' stall pins and pm_ready
lassign [dict get $plan tile] tile_width tile_height
set arbiter_x0 [expr {$array_x1 - 0.5 * $tile_width}]
set arbiter_x1 $side_x
top_region $block arbiter {u_arbiter.*} [list $arbiter_x0 $lower_top $arbiter_x1 $sram_y]

# level with the strip, so that the lower far row's outputs rise over the near
# row on M7 instead of running east along the row channel
top_region $block gather {u_gather.* u_output_queue.* u_apb_regs.u_reg_file.* u_apb_regs.u_req_sync.*} \
  [list $side_x $lower_top $core_x1 $sram_y]
set apb_top [expr {$core_y0 + 55.0}]
top_region $block apb {u_apb_regs.u_port.* u_apb_regs.u_apb_reset_sync.* u_apb_regs.u_ack_sync.* u_apb_regs.u_core_reset_sync.*} \
  [list $side_x $core_y0 $core_x1 $apb_top]
top_region $block fill {u_fill_parser.*} [list $side_x $sram_top $core_x1 [expr {$upper_y + 40.0}]]

# the far rows' pins take their wires from M7 through the channel between the
# tile rows, so the placer keeps logic out of it and leaves it to repair buffers
set tiles [dict get $plan tiles]
foreach {near far} {0 2 4 6} {
  lassign [dict get $tiles $near] - near_y -
  lassign [dict get $tiles $far] - far_y -
  set low [expr {min($near_y, $far_y) + $tile_height}]
  set high [expr {max($near_y, $far_y)}]
  set channel [odb::dbBlockage_create $block [ord::microns_to_dbu $array_x0] \
    [ord::microns_to_dbu $low] [ord::microns_to_dbu $array_x1] [ord::microns_to_dbu $high]]
  $channel setSoft
}

# No cells between the tile columns, west of the array or in the gap between
# the array and the side regions: repeaters there pull the far rows' wires
# round through the row channels.
lassign [dict get $tiles 0] tile_x - -
lassign [dict get $plan channel] column_gap -
set keep_out {}
foreach {bottom top} [list $lower_y $lower_top $upper_y $upper_top] {
  lappend keep_out [list [expr {$tile_x + $tile_width}] $bottom [expr {$tile_x + $tile_width + $column_gap}] $top]
  lappend keep_out [list $core_x0 $bottom $array_x0 $top]
  lappend keep_out [list $array_x1 $bottom $side_x $top]
}

# The top's logic keeps to the strips, the west column, the SRAM channels and
# the regions: registers spread under and over the tile rows and into the side
# regions, farther than the spare groups reach (run tall-04).
lappend keep_out [list $core_x0 $core_y0 $side_x $lower_y]
lappend keep_out [list $side_x $apb_top $core_x1 $lower_top]
lappend keep_out [list $core_x0 $upper_top $side_x $core_y1]

# The sliver between the west edge and the tiles took the scan wires of stage
# I's chains from their south-edge ports and overflowed, so below M7 it is shut
# and they cross the tiles on M7.
foreach {bottom top} [list $lower_y $lower_top $upper_y $upper_top] {
  foreach name {M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] 0 [ord::microns_to_dbu $bottom] \
      [ord::microns_to_dbu $array_x0] [ord::microns_to_dbu $top]
  }
}

set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach area $keep_out {
    lassign [lmap value $area { ord::microns_to_dbu $value }] x0 y0 x1 y1
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece low high
      if {$x1 <= $low || $x0 >= $high} { lappend kept $piece; continue }
      if {$x0 > $low} { lappend kept [list $low [expr {$low + (($x0 - $low) / $site_width) * $site_width}]] }
      if {$x1 < $high} { lappend kept [list [expr {$low + (($x1 - $low + $site_width - 1) / $site_width) * $site_width}] $high] }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1 && $pieces eq [list [list [$box xMin] [$box xMax]]]} continue
  set site [$row getSite]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece low high
    set sites [expr {($high - $low) / $site_width}]
    if {$sites < 1} continue
    odb::dbRow_create $block ${name}_[incr index] $site $low $y $orient HORIZONTAL $sites $site_width
  }
  incr cut
}
puts "regions: $cut rows cut between and beside the tiles"
