source [file join [file dirname [info script]] geometry.tcl]

foreach lef $::env(TOP_LEFS) { read_lef $lef }
read_def $::env(TOP_DEF)
set block [ord::get_db_block]
set plan [top_plan]
lassign [dict get $plan die] - - die_width die_height
lassign [dict get $plan strip] - strip_y - sram_y

# cells, macros, regions and pins, without wires, fill, taps or supply
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
# pins are drawn only with their nets shown, and the shape types below keep the wires off
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Rulers" visible true
# cells smaller than a pixel are skipped unless highlighted, and the detailed view draws them
gui::set_display_controls "Misc/Detailed view" visible true

# labels keep their size in pixels, so every offset is given in pixels
set pixel $::env(TOP_IMAGE_RESOLUTION)
set gap [expr {18 * $pixel}]
set label_size 11

proc top_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc top_microns {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

proc top_centre {box} {
  list [top_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [top_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The viewer's highlight groups have fixed colours, so the key repeats them.
# The first matching entry wins, so the counters come before the APB block.
set groups {
  0 #00ff00 "stage I (u_quad_input)" {u_quad_input.*}
  3 #ff00ff "stages S, R (u_quad_hold, stores)" {u_quad_hold.* u_plane_store.* u_raw_store.*}
  1 #ffff00 "broadcast (u_broadcast)" {u_broadcast.*}
  2 #00ffff "gather, queue, counters" {u_gather.* u_output_queue.* u_apb_regs.u_reg_file.* u_apb_regs.u_req_sync.*}
  6 #800080 "fill parser (u_fill_parser)" {u_fill_parser.*}
  4 #ff0000 "APB port, resets, arbiter" {u_apb_regs.* u_reset_sync.* u_arbiter.*}
}
set macro_groups {nzt_tile 7 fakeram_256x128 5 fakeram7_256x256 5}

# cells by module, macros filled and named
set coloured 0
set tiles 0
set srams 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_groups $master]} {
    gui::highlight_inst $name [dict get $macro_groups $master]
    lassign [top_centre [$inst getBBox]] x y
    if {$master eq "nzt_tile"} {
      add_label -position [list $x $y] -anchor center -size 13 -color white $name
      incr tiles
    } else {
      if {![regexp {u_(plane|raw)_store\.g_macro\\?\[(\d+)} $name -> kind index]} { error "no store index in $name" }
      add_label -position [list $x $y] -anchor "bottom center" -size 9 -color white $kind
      add_label -position [list $x $y] -anchor "top center" -size 9 -color white $index
      incr srams
    }
    continue
  }
  foreach {group - - patterns} $groups {
    if {[top_matches $name $patterns]} {
      gui::highlight_inst $name $group
      incr coloured
      break
    }
  }
}
if {$tiles != 8 || $srams != 7} { error "found $tiles tiles and $srams SRAMs, expected 8 and 7" }
puts "floorplan picture: $coloured cells coloured by module"

# regions named where their cells leave room
foreach {name title} {stage_i "stage I" gather gather arbiter arbiter apb APB} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} { error "region $name is missing" }
  set box [lindex [$region getBoundaries] 0]
  lassign [top_centre $box] x y
  if {$name in {stage_i gather}} {
    add_label -position [list $x [expr {[top_microns [$box yMax]] - $gap / 2}]] -anchor "top center" -size 10 -color white $title
  } else {
    add_label -position [list $x $y] -anchor center -size 10 -color white $title
  }
}
set ruler_x [expr {$die_width + 118 * $pixel}]
gui::add_ruler $ruler_x $strip_y $ruler_x $sram_y strip

# pin groups, named outside their edge, from the first pin along the north and south edges
set pin_groups {quad_* "quad_*" fill_* "fill_*" pm_* "pm_*" apb_* "apb_*" {clk rst_n} "clk, rst_n" scan_* "scan_*"}
foreach {patterns title} $pin_groups {
  set x0 $die_width
  set y0 $die_height
  set x1 0.0
  set y1 0.0
  set count 0
  foreach bterm [$block getBTerms] {
    if {![top_matches [$bterm getName] $patterns]} continue
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set x0 [expr {min($x0, [top_microns [$box xMin]])}]
      set y0 [expr {min($y0, [top_microns [$box yMin]])}]
      set x1 [expr {max($x1, [top_microns [$box xMax]])}]
      set y1 [expr {max($y1, [top_microns [$box yMax]])}]
    }
    incr count
  }
  if {$count == 0} { error "no pins match $patterns" }

  set y [expr {($y0 + $y1) / 2}]
  set text "$title ($count)"
  if {$x1 < 2.0} {
    add_label -position [list [expr {-$gap}] $y] -anchor "right center" -size $label_size -color white $text
  } elseif {$x0 > $die_width - 2.0} {
    add_label -position [list [expr {$die_width + $gap}] $y] -anchor "left center" -size $label_size -color white $text
  } elseif {$y1 < 2.0} {
    add_label -position [list $x0 [expr {-$gap}]] -anchor "top left" -size $label_size -color white $text
  } elseif {$y0 > $die_height - 2.0} {
    add_label -position [list $x0 [expr {$die_height + $gap}]] -anchor "bottom left" -size $label_size -color white $text
  } else {
    error "pins $patterns are on more than one edge"
  }
}

# key under the die
set west [expr {-140 * $pixel}]
set key_x [expr {$west + 16 * $pixel}]
set key_y [expr {-58 * $pixel}]
add_label -position [list $key_x $key_y] -anchor "left center" -size 13 -color white \
  [format "nzt_top, die %g x %g um" $die_width $die_height]
set entries [list #000064 "tiles (nzt_tile)" #003200 "SRAMs (fakeram)" #a0a0a4 "buffers, clock tree"]
foreach {- colour text -} $groups { lappend entries $colour $text }
set index 0
foreach {colour text} $entries {
  set x [expr {$key_x + ($index / 3) * 270 * $pixel}]
  set y [expr {$key_y - (1 + $index % 3) * $gap}]
  add_label -position [list $x $y] -anchor "left center" -size $label_size -color $colour "\u25a0"
  add_label -position [list [expr {$x + 16 * $pixel}] $y] -anchor "left center" -size $label_size -color white $text
  incr index
}

set area [list $west [expr {$key_y - 4 * $gap}] [expr {$die_width + 144 * $pixel}] [expr {$die_height + 36 * $pixel}]]
save_image -area $area -resolution $pixel $::env(TOP_IMAGE)
