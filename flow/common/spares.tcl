# Spare groups for a metal-only change. Each group is one row of abutted
# cells, fixed before the design's cells are placed. Every input is tied to
# the group's TIELO and every output is left open. The flop's clock is on the
# level's clock net, so that the tree reaches it.
namespace eval spares {

  variable block [ord::get_db_block]
  variable micron [$block getDbUnitsPerMicron]
  variable cells $::env(SPARE_CELLS)
  variable clock_port $::env(SPARE_CLOCK_PORT)
  variable report {}

  proc fail {message} {
    error "spares: $message"
  }

  proc master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { fail "no master $name" }
    return $master
  }

  proc group_width {} {
    variable cells
    set width 0
    foreach name $cells { incr width [[master $name] getWidth] }
    return $width
  }

  # occupied spans by row, from every placed instance and hard blockage
  variable spans {}

  proc add_span {low_x low_y high_x high_y} {
    variable spans
    variable row_origin
    variable row_height
    set first [expr {$row_origin + (($low_y - $row_origin) / $row_height) * $row_height}]
    for {set y $first} {$y < $high_y} {incr y $row_height} {
      dict lappend spans $y [list $low_x $high_x]
    }
  }

  proc index_rows {} {
    variable block
    variable row_origin
    variable row_height
    set first_row [lindex [$block getRows] 0]
    set row_height [[$first_row getSite] getHeight]
    set row_origin [[$first_row getBBox] yMin]
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
      set box [$inst getBBox]
      add_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} continue
      set box [$blockage getBBox]
      add_span [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }

  proc row_spans {row} {
    variable spans
    set y [[$row getBBox] yMin]
    if {![dict exists $spans $y]} { return {} }
    lsort -integer -index 0 [dict get $spans $y]
  }

  # the free start nearest to x for a span of the given width within low..high, or ""
  proc free_start {row x width low high} {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set low [expr {max($low, [$box xMin])}]
    set high [expr {min($high, [$box xMax])}]
    set best ""
    set gap_low $low
    foreach span [concat [row_spans $row] [list [list $high $high]]] {
      lassign $span span_low span_high
      set gap_high [expr {min($span_low, $high)}]
      set first [expr {$origin + (($gap_low - $origin + $site - 1) / $site) * $site}]
      set last [expr {$origin + (($gap_high - $width - $origin) / $site) * $site}]
      if {$last >= $first} {
        set wanted [expr {$origin + (($x - $width / 2 - $origin) / $site) * $site}]
        set start [expr {min(max($wanted, $first), $last)}]
        if {$best eq "" || abs($start - $wanted) < abs($best - $wanted)} { set best $start }
      }
      set gap_low [expr {max($gap_low, $span_high)}]
      if {$gap_low >= $high} break
    }
    return $best
  }

  # the free place nearest to x, y inside the box, as {row start}
  proc find_place {x y width box} {
    variable block
    lassign $box low_x low_y high_x high_y
    set best ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] < $low_y || [$row_box yMax] > $high_y} continue
      if {[$row_box xMax] <= $low_x || [$row_box xMin] >= $high_x} continue
      set start [free_start $row $x $width $low_x $high_x]
      if {$start eq ""} continue
      set dx [expr {$start + $width / 2 - $x}]
      set dy [expr {([$row_box yMin] + [$row_box yMax]) / 2 - $y}]
      set distance [expr {hypot($dx, $dy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $row $start]
        set best_distance $distance
      }
    }
    if {$best eq ""} { fail "no free row span of [expr {$width / 1000.0}] um in box $box" }
    return $best
  }

  proc base_name {master_name} {
    regexp {^([A-Z0-9]+?)x} $master_name -> base
    return [string tolower $base]
  }

  # one group at the free place nearest to x, y (um) inside the box (um)
  proc group {name x y box} {
    variable block
    variable micron
    variable cells
    variable clock_port
    variable report

    set box [lmap value $box { expr {round($value * $micron)} }]
    lassign [find_place [expr {round($x * $micron)}] [expr {round($y * $micron)}] [group_width] $box] row start
    set row_y [[$row getBBox] yMin]
    set orient [$row getOrient]

    set low [odb::dbNet_create $block ${name}_tie_low]
    set clock [[$block findBTerm $clock_port] getNet]
    if {$clock eq "NULL"} { fail "no net on port $clock_port" }

    set counts {}
    set x_here $start
    foreach master_name $cells {
      set master [master $master_name]
      set base [base_name $master_name]
      dict incr counts $base
      set inst [odb::dbInst_create $block $master ${name}_${base}_[dict get $counts $base]]
      $inst setOrient $orient
      $inst setLocation $x_here $row_y
      $inst setPlacementStatus FIRM
      incr x_here [$master getWidth]
      if {[string match TIELO* $master_name]} {
        [$inst findITerm L] connect $low
        $inst setDoNotTouch 1
        continue
      }
      if {[string match TIEHI* $master_name]} {
        $inst setDoNotTouch 1
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock
        } else {
          $iterm connect $low
        }
      }
      # A flop under dont_touch stops the tree builder, and after the tree it stops
      # the routed repair from buffering its clock net. Its constant data pins and
      # open output give the repairs nothing to change on it.
      if {![$master isSequential]} { $inst setDoNotTouch 1 }
    }
    add_span $start $row_y $x_here [expr {$row_y + 1}]
    $low setDoNotTouch 1
    lappend report [format "%s %.3f %.3f" $name [expr {$start / double($micron)}] [expr {$row_y / double($micron)}]]
    return [list $start $row_y $x_here [expr {$row_y + [[$row getSite] getHeight]}]]
  }

  # groups on a lattice of count_x by count_y cells over the box, one at each cell's centre
  proc area {name box count_x count_y} {
    variable report
    lassign $box low_x low_y high_x high_y
    set step_x [expr {($high_x - $low_x) / $count_x}]
    set step_y [expr {($high_y - $low_y) / $count_y}]
    set index 0
    set boxes {}
    for {set row 0} {$row < $count_y} {incr row} {
      for {set column 0} {$column < $count_x} {incr column} {
        set x [expr {$low_x + ($column + 0.5) * $step_x}]
        set y [expr {$low_y + ($row + 0.5) * $step_y}]
        lappend boxes [group spare_${name}_$index $x $y $box]
        incr index
      }
    }
    lappend report [format "area %s %.3f %.3f %.3f %.3f groups %d half_diagonal %.1f" $name {*}$box $index \
      [expr {hypot($step_x, $step_y) / 2}]]
    return $boxes
  }

  # lattice counts for a box whose every point lies within the distance (um) of a cell centre
  proc lattice {box distance} {
    lassign $box low_x low_y high_x high_y
    set side [expr {$distance * sqrt(2.0)}]
    list [expr {max(1, int(ceil(($high_x - $low_x) / $side)))}] [expr {max(1, int(ceil(($high_y - $low_y) / $side)))}]
  }

  # existing instances placed abutted beside a group's box, in the nearest free span
  proc beside {names group_box} {
    variable block
    variable micron
    set width 0
    set insts {}
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { fail "no instance $name" }
      lappend insts $inst
      incr width [[$inst getMaster] getWidth]
    }
    lassign $group_box low_x low_y high_x high_y
    set reach [expr {20 * $micron}]
    lassign [find_place [expr {$high_x + $width / 2}] [expr {($low_y + $high_y) / 2}] $width \
      [list [expr {$low_x - $reach}] [expr {$low_y - $reach}] [expr {$high_x + $reach}] [expr {$high_y + $reach}]]] row start
    foreach inst $insts {
      $inst setOrient [$row getOrient]
      $inst setLocation $start [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      add_span $start [[$row getBBox] yMin] [expr {$start + [[$inst getMaster] getWidth]}] [expr {[[$row getBBox] yMin] + 1}]
      incr start [[$inst getMaster] getWidth]
    }
  }

  # Spare flops leave the clock net while the tree is built. Put on the root
  # next to the clock gates, the tree clocked them some 25 ps before every
  # register of the tile, which set the skew of both levels.
  proc detach_flops {} {
    variable block
    set detached {}
    foreach inst [$block getInsts] {
      if {![string match $::env(SPARE_PATTERN) [$inst getName]] || ![[$inst getMaster] isSequential]} continue
      [$inst findITerm CLK] disconnect
      lappend detached $inst
    }
    return $detached
  }

  # each detached flop joins the nearest leaf net of the tree that clocks registers
  proc attach_flops {flops} {
    variable block
    set leaves {}
    foreach net [$block getNets] {
      set driver ""
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "CLK" && [$master isSequential] && ![string match ICG* [$master getName]]} {
          incr registers
        }
      }
      if {$driver eq "" || !$registers || ![string match BUF* [[$driver getMaster] getName]]} continue
      lappend leaves [list $net {*}[$driver getLocation]]
    }
    if {![llength $leaves]} { fail "no register leaf on the clock tree" }
    foreach inst $flops {
      lassign [$inst getLocation] x y
      set best ""
      foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance }
      }
      [$inst findITerm CLK] connect $best
    }
    puts "spares: [llength $flops] spare flops on their nearest register leaves"
  }

  proc write_report {path} {
    variable report
    set file [open $path w]
    puts $file [join $report \n]
    close $file
  }
}
