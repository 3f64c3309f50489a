# die, tile array and SRAM row of nzt_top, in um, from the masters' sizes

set ::top_west_column 25.0
set ::top_east_column 12.0
set ::top_south_margin 8.64
set ::top_north_margin 8.64
set ::top_tile_channel 10.0
set ::top_strip_height 49.68
set ::top_pin_channel 12.0
set ::top_back_gap 2.0
set ::top_core_inset 1.08

# x on the M3, M5 and site grids together, y on rows and M4 tracks
proc top_snap_x {value} { expr {round($value / 0.432) * 0.432} }
proc top_snap_y {value} { expr {round($value / 2.16) * 2.16} }

proc top_master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "master $name is not loaded" }
  set unit [[ord::get_db] getDbuPerMicron]
  list [expr {double([$master getWidth]) / $unit}] [expr {double([$master getHeight]) / $unit}]
}

proc top_plan {} {
  lassign [top_master_size nzt_tile] tile_width tile_height
  lassign [top_master_size fakeram_256x128] plane_width sram_height
  lassign [top_master_size fakeram7_256x256] raw_width -

  set channel $::top_tile_channel
  set pitch_x [top_snap_x [expr {$tile_width + $channel}]]
  set pitch_y [top_snap_y [expr {$tile_height + $channel}]]
  set array_width [expr {3 * $pitch_x + $tile_width}]
  set array_height [expr {$pitch_y + $tile_height}]

  set array_x [top_snap_x $::top_west_column]
  set array_y [top_snap_y $::top_south_margin]
  set strip_y [expr {$array_y + $array_height}]
  set sram_y [top_snap_y [expr {$strip_y + $::top_strip_height}]]
  set die_width [top_snap_x [expr {$array_x + $array_width + $::top_east_column}]]
  set die_height [top_snap_y [expr {$sram_y + $sram_height + $::top_north_margin}]]

  # tile t sits in column t mod 4 and row t div 4, row 0 on top
  set tiles {}
  for {set t 0} {$t < 8} {incr t} {
    set x [expr {$array_x + ($t % 4) * $pitch_x}]
    set y [expr {$array_y + (1 - $t / 4) * $pitch_y}]
    lappend tiles $t [list $x $y R0]
  }

  # SRAM row, west to east: raw 0 and 1 facing, the plane pairs centred over
  # the tile array, raw 2 facing the last plane pair's back across a channel
  set gap $::top_pin_channel
  set srams {}
  set x $array_x
  lappend srams raw0 [list $x $sram_y MY]
  set x [top_snap_x [expr {$x + $raw_width + $gap}]]
  lappend srams raw1 [list $x $sram_y R0]
  set raw1_end [expr {$x + $raw_width}]

  # raw 1 and plane 0 stand back to back, so only a small gap is needed there
  set planes_width [expr {4 * $plane_width + 2 * $gap}]
  set centred [expr {$array_x + $array_width / 2 - $planes_width / 2}]
  set x [top_snap_x [expr {max($centred, $raw1_end + $::top_back_gap)}]]
  foreach {name orient} {plane0 MY plane1 R0 plane2 MY plane3 R0} {
    lappend srams $name [list $x $sram_y $orient]
    set x [expr {$orient eq "MY" ? $x + $plane_width + $gap : $x + $plane_width}]
    set x [top_snap_x $x]
  }
  set x [top_snap_x [expr {$x + $gap}]]
  lappend srams raw2 [list $x $sram_y R0]
  if {$x + $raw_width > $die_width - $::top_core_inset} { error "raw 2 leaves the die at x $x" }

  dict create die [list 0 0 $die_width $die_height] \
    core [list $::top_core_inset $::top_core_inset \
            [expr {$die_width - $::top_core_inset}] [expr {$die_height - $::top_core_inset}]] \
    tile [list $tile_width $tile_height] channel [list [expr {$pitch_x - $tile_width}] [expr {$pitch_y - $tile_height}]] \
    array [list $array_x $array_y [expr {$array_x + $array_width}] $strip_y] \
    strip [list 0 $strip_y $die_width $sram_y] \
    sram_row [list $array_x $sram_y [expr {$x + $raw_width}] [expr {$sram_y + $sram_height}]] \
    tiles $tiles srams $srams
}

# the scan ports' stretch of the south edge, east of the APB pins
proc top_scan_span {plan} {
  lassign [dict get $plan die] - - die_width -
  lassign [dict get $plan sram_row] row_x - - -
  list [expr {$row_x + 41.0}] [expr {$die_width - 1.0}]
}

# a derivative's outline redefines the plan
if {[info exists ::env(TOP_OUTLINE)] && $::env(TOP_OUTLINE) ne ""} {
  source [file join [file dirname [info script]] geometry_$::env(TOP_OUTLINE).tcl]
}
