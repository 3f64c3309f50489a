# Spare groups in every area that holds the top's own logic: the regions, the
# strip on either side of the arbiter, the north margin under the fill port and
# the SRAMs' pin channels. Each area gets a lattice that leaves none of its
# points farther than SPARE_DISTANCE from a group.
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

# macros by kind
set tiles_top 0
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "nzt_tile"} { set tiles_top [expr {max($tiles_top, [um [$box yMax]])}] }
  if {[string match fakeram* $master] && [regexp {^u_(raw|plane)_store\.g_macro\\?\[(\d)\\?\]} [$inst getName] -> kind index]} {
    lappend srams [list $kind$index [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
if {[llength $srams] != 7} { error "spares: found [llength $srams] SRAMs, expected 7" }
set srams [lsort -real -index 1 $srams]
set sram_bottom [tcl::mathfunc::min {*}[lmap sram $srams { lindex $sram 2 }]]
set sram_top [tcl::mathfunc::max {*}[lmap sram $srams { lindex $sram 4 }]]
set core [$block getCoreArea]

set areas {}
foreach name {stage_i arbiter gather apb} {
  dict set areas $name [region_box $block $name]
}
lassign [dict get $areas stage_i] - - west_edge -
lassign [dict get $areas gather] east_edge - - -
lassign [dict get $areas arbiter] arbiter_west - arbiter_east -
dict set areas strip_west [list $west_edge $tiles_top $arbiter_west $sram_bottom]
dict set areas strip_east [list $arbiter_east $tiles_top $east_edge $sram_bottom]

# the fill port's pins stand on the north edge over the first two raw stores
set fill_east [lindex [lsearch -inline -index 0 $srams raw1] 3]
dict set areas fill [list [um [$core xMin]] $sram_top $fill_east [um [$core yMax]]]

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
