# Spare groups in every area that holds the top's own logic: the regions, both
# strips outside them and the SRAMs' pin channels, each on a lattice that
# leaves none of its points farther than SPARE_DISTANCE from a group
source $::env(FLOW_COMMON)/spares.tcl
spares::index_rows

set block [ord::get_db_block]
set ::micron [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::micron)} }

proc region_box {block name} {
  foreach region [$block getRegions] {
    if {[$region getName] ne $name} continue
    set box [lindex [$region getBoundaries] 0]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  error "spares: no region $name"
}

# SRAMs and the tile rows that face the band
set srams {}
set lower_top 0
set upper_bottom Inf
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[string match fakeram* $master] && [regexp {^u_(raw|plane)_store\.g_macro\\?\[(\d)\\?\]} [$inst getName] -> kind index]} {
    lappend srams [list $kind$index [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if {[llength $srams] != 7} { error "spares: found [llength $srams] SRAMs, expected 7" }
set srams [lsort -real -index 1 $srams]
set sram_bottom [tcl::mathfunc::min {*}[lmap sram $srams { lindex $sram 2 }]]
set sram_top [tcl::mathfunc::max {*}[lmap sram $srams { lindex $sram 4 }]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nzt_tile"} continue
  set box [$inst getBBox]
  if {[um [$box yMax]] <= $sram_bottom} { set lower_top [expr {max($lower_top, [um [$box yMax]])}] }
  if {[um [$box yMin]] >= $sram_top} { set upper_bottom [expr {min($upper_bottom, [um [$box yMin]])}] }
}

set core [$block getCoreArea]
set areas {}
foreach name {stage_i arbiter gather apb fill} {
  dict set areas $name [region_box $block $name]
}
lassign [dict get $areas stage_i] - - west_edge -
lassign [dict get $areas arbiter] arbiter_west - - -
lassign [dict get $areas gather] east_edge - - -
dict set areas lower_strip [list $west_edge $lower_top $arbiter_west $sram_bottom]
dict set areas upper_strip [list $west_edge $sram_top $east_edge $upper_bottom]

# the upper side region over the fill region keeps its rows, so that every
# height has one, and registers may stand there
lassign [dict get $areas fill] - - - fill_top
dict set areas upper_side [list $east_edge $fill_top [um [$core xMax]] [um [$core yMax]]]

# pin channels between SRAMs that leave rows between them
foreach left [lrange $srams 0 end-1] right [lrange $srams 1 end] {
  set gap_west [lindex $left 3]
  set gap_east [lindex $right 1]
  if {$gap_east - $gap_west < 6.0} continue
  dict set areas [lindex $left 0]_[lindex $right 0] [list $gap_west $sram_bottom $gap_east $sram_top]
}

set groups 0
dict for {name box} $areas {
  set boxes [spares::area $name $box {*}[spares::lattice $box $::env(SPARE_DISTANCE)]]
  incr groups [llength $boxes]
  if {$name eq "apb"} { set apb_first [lindex $boxes 0] }
}
puts "spares: $groups groups in [dict size $areas] areas"

# revision ties beside the APB region's southmost group, nearest the APB pins
set revision [lsort [lmap cell [get_cells $::env(REVISION_CELLS)] { get_full_name $cell }]]
spares::beside $revision $apb_first
spares::write_report $::env(SPARE_REPORT)

