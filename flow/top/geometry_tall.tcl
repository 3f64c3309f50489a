# the tall outline: SRAM row in a band across the middle, a strip on each side
# of it, two tile rows below as placed and two above mirrored about the x axis

set ::tall_west_column 12.0
set ::tall_array_west 2.16
set ::tall_side_gap 10.0
set ::tall_east_margin 2.0
set ::tall_south_margin 8.64
set ::tall_north_margin 8.64
set ::tall_tile_channel 12.0
set ::tall_lower_strip 25.0
set ::tall_upper_strip 25.0
set ::tall_pin_channel 12.0
set ::tall_back_gap 2.0
set ::tall_core_inset 1.08

# the longest tile pitch on a grid whose channel stays within the limit; the
# tiles' pins are all on their M3 and M5 pin edge, so rows alone set the y grid
proc tall_pitch {size step} {
  expr {floor(($size + $::tall_tile_channel) / $step + 1e-6) * $step}
}

proc top_plan {} {
  lassign [top_master_size nzt_tile] tile_width tile_height
  lassign [top_master_size fakeram_256x128] plane_width sram_height
  lassign [top_master_size fakeram7_256x256] raw_width -

  set pitch_x [tall_pitch $tile_width 0.432]
  set pitch_y [tall_pitch $tile_height 0.27]
  set array_x [top_snap_x $::tall_array_west]
  set array_x1 [expr {$array_x + $pitch_x + $tile_width}]

  set lower_y [top_snap_y $::tall_south_margin]
  set lower_top [expr {$lower_y + $pitch_y + $tile_height}]
  set sram_y [top_snap_y [expr {$lower_top + $::tall_lower_strip}]]
  set sram_top [expr {$sram_y + $sram_height}]
  set upper_y [top_snap_y [expr {$sram_top + $::tall_upper_strip}]]
  set upper_top [expr {$upper_y + $pitch_y + $tile_height}]
  set die_height [top_snap_y [expr {$upper_top + $::tall_north_margin}]]

  # tiles 0 to 3 below the band, 4 to 7 above it, the lower index of each pair
  # on the west and the nearer row first; the upper rows are mirrored so that
  # every tile's pin edge faces its strip
  set tiles {}
  for {set t 0} {$t < 8} {incr t} {
    set x [expr {$array_x + ($t % 2) * $pitch_x}]
    set pair [expr {($t / 2) % 2}]
    if {$t < 4} {
      set y [expr {$lower_y + (1 - $pair) * $pitch_y}]
      lappend tiles $t [list $x $y R0]
    } else {
      set y [expr {$upper_y + $pair * $pitch_y}]
      lappend tiles $t [list $x $y MX]
    }
  }

  # SRAM row, west to east, as in nzt_top: raw 0 and 1 facing, the plane pairs
  # facing, raw 2 facing the last plane pair's back across a channel
  set gap $::tall_pin_channel
  set srams {}
  set row_x [top_snap_x $::tall_west_column]
  set x $row_x
  lappend srams raw0 [list $x $sram_y MY]
  set x [top_snap_x [expr {$x + $raw_width + $gap}]]
  lappend srams raw1 [list $x $sram_y R0]
  set x [top_snap_x [expr {$x + $raw_width + $::tall_back_gap}]]
  foreach {name orient} {plane0 MY plane1 R0 plane2 MY plane3 R0} {
    lappend srams $name [list $x $sram_y $orient]
    set x [expr {$orient eq "MY" ? $x + $plane_width + $gap : $x + $plane_width}]
    set x [top_snap_x $x]
  }
  set x [top_snap_x [expr {$x + $gap}]]
  lappend srams raw2 [list $x $sram_y R0]
  set row_x1 [expr {$x + $raw_width}]
  set die_width [top_snap_x [expr {$row_x1 + $::tall_east_margin}]]
  set side_x [top_snap_x [expr {$array_x1 + $::tall_side_gap}]]

  dict create die [list 0 0 $die_width $die_height] \
    core [list $::tall_core_inset $::tall_core_inset \
            [expr {$die_width - $::tall_core_inset}] [expr {$die_height - $::tall_core_inset}]] \
    tile [list $tile_width $tile_height] channel [list [expr {$pitch_x - $tile_width}] [expr {$pitch_y - $tile_height}]] \
    array [list $array_x $lower_y $array_x1 $upper_top] \
    lower_array [list $array_x $lower_y $array_x1 $lower_top] \
    upper_array [list $array_x $upper_y $array_x1 $upper_top] \
    lower_strip [list 0 $lower_top $die_width $sram_y] \
    upper_strip [list 0 $sram_top $die_width $upper_y] \
    strip [list 0 $lower_top $die_width $upper_y] \
    sram_row [list $row_x $sram_y $row_x1 $sram_top] \
    side_x $side_x \
    tiles $tiles srams $srams
}

# the scan ports' stretch of the south edge, under the tile array
proc top_scan_span {plan} {
  lassign [dict get $plan array] array_x - - -
  list [expr {$array_x + 2.0}] [expr {[dict get $plan side_x] - 2.0}]
}
