source [file join [file dirname [info script]] geometry.tcl]

set plan [top_plan]
set block [ord::get_db_block]

proc top_index {name pattern} {
  if {![regexp $pattern $name -> index]} { error "no index in instance name $name" }
  return $index
}

# tiles by master, numbered from the instance name
set tiles [dict get $plan tiles]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "nzt_tile"} continue
  set index [top_index [$inst getName] {u_tile(\d+)}]
  lassign [dict get $tiles $index] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
  incr placed
}
if {$placed != 8} { error "placed $placed tiles, expected 8" }

# SRAMs by master, numbered from their generate index
set srams [dict get $plan srams]
foreach {master kind count} {fakeram_256x128 plane 4 fakeram7_256x256 raw 3} {
  set placed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set index [top_index [$inst getName] {g_macro\\?\[(\d+)\\?\]}]
    lassign [dict get $srams $kind$index] x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
    incr placed
  }
  if {$placed != $count} { error "placed $placed $master, expected $count" }
}

source $::env(TOP_REGIONS_TCL)
