# stage I beside the quad pins, the arbiter, G, O and the event counters beside
# the pm pins, the apb_pclk side of the APB block in the south-west
source [file join [file dirname [info script]] geometry.tcl]

set plan [top_plan]
set block [ord::get_db_block]
lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $plan array] array_x0 - array_x1 -
lassign [dict get $plan strip] - strip_y - sram_y
lassign [dict get $plan sram_row] - - row_x1 sram_top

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

top_region $block stage_i {u_quad_input.*} [list $core_x0 $strip_y $array_x0 $sram_top]
# the arbiter between the west pins it drives and pm_ready, which comes from the east edge
set arbiter_x0 [expr {$array_x0 + 0.25 * ($array_x1 - $array_x0)}]
set arbiter_x1 [expr {$array_x0 + 0.45 * ($array_x1 - $array_x0)}]
top_region $block arbiter {u_arbiter.*} [list $arbiter_x0 $strip_y $arbiter_x1 $sram_y]

# the event counters and their request synchronizer sit with G and O, whose events they count
top_region $block gather {u_gather.* u_output_queue.* u_apb_regs.u_reg_file.* u_apb_regs.u_req_sync.*} [list $row_x1 $strip_y $core_x1 $sram_top]
top_region $block apb {u_apb_regs.u_port.* u_apb_regs.u_apb_reset_sync.* u_apb_regs.u_ack_sync.* u_apb_regs.u_core_reset_sync.*} [list $core_x0 $core_y0 $array_x0 $strip_y]

# the row-1 tile pins take their wires from M7 through the channel between the
# tile rows, so the placer keeps logic out of it and leaves it to repair buffers
set tiles [dict get $plan tiles]
lassign [dict get $tiles 4] - row1_y -
lassign [dict get $tiles 0] - row0_y -
lassign [dict get $plan tile] - tile_height
set channel [odb::dbBlockage_create $block [ord::microns_to_dbu $array_x0] \
  [ord::microns_to_dbu [expr {$row1_y + $tile_height}]] [ord::microns_to_dbu $array_x1] [ord::microns_to_dbu $row0_y]]
$channel setSoft

# The row-1 tile pins are driven from the strip straight down over row 0 on M7.
# Repeaters in the columns between the tiles, under row 1 or east of the array pull
# those wires round through the row channel, which then overflows. The rows
# there are cut, so that those areas take no cells, taps included.
lassign [dict get $plan tile] tile_width -
lassign [dict get $plan channel] column_gap -
set keep_out {}
foreach column {0 1 2} {
  lassign [dict get $tiles $column] tile_x - -
  set gap_x0 [expr {$tile_x + $tile_width}]
  lappend keep_out [list $gap_x0 $row1_y [expr {$gap_x0 + $column_gap}] [expr {$row0_y + $tile_height}]]
}
lappend keep_out [list $array_x0 $core_y0 $array_x1 $row1_y]
lappend keep_out [list $array_x1 $core_y0 $core_x1 $strip_y]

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
puts "regions: $cut rows cut under and between the tiles"
