# The sign-off's placement check stops where a height of the core has no row
# at all, as where the tile rows meet the cut side regions. Each such height
# gets a row of one site under a tile or in its halo, which no cell can take. It is made
# after the grid, which would remove a row that no strap reaches.
set block [ord::get_db_block]
set core [$block getCoreArea]
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set height [$site getHeight]
set first [lindex $rows 0]
set first_x [[$first getBBox] xMin]
set first_y [[$first getBBox] yMin]
set first_orient [$first getOrient]
set heights {}
foreach row $rows { dict set heights [[$row getBBox] yMin] 1 }

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "nzt_tile"} { lappend tiles [$inst getBBox] }
}

set added 0
for {set y [$core yMin]} {$y + $height <= [$core yMax]} {incr y $height} {
  if {[dict exists $heights $y]} continue
  # under a tile, or in the halo at its edge where the rows were cut
  set under ""
  foreach box $tiles {
    if {[$box yMin] - 2000 <= $y && $y + $height <= [$box yMax] + 2000} { set under $box; break }
  }
  if {$under eq ""} { error "rows: height [expr {$y / 1000.0}] um has no row and no tile" }
  set orient [expr {(($y - $first_y) / $height) % 2 == 0 ? $first_orient : ($first_orient eq "R0" ? "MX" : "R0")}]
  set width [$site getWidth]
  set x [expr {$first_x + (([$under xMin] + 1000 - $first_x + $width - 1) / $width) * $width}]
  odb::dbRow_create $block ROW_AT_TILE_$y $site $x $y $orient HORIZONTAL 1 $width
  # in a halo no macro covers the site, and a filler there would have no rails
  if {$y < [$under yMin] || $y + $height > [$under yMax]} {
    odb::dbBlockage_create $block $x $y [expr {$x + $width}] [expr {$y + $height}]
  }
  incr added
}
puts "rows: $added rows of one site under the tiles and their halos"
