# revision 0x02 on the routed top: the patch's nets and the spare cells in use
# highlighted over the layout, in one picture of the die and one of each area
foreach lef $::env(TOP_LEFS) { read_lef $lef }
read_def $::env(TOP_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
# other wires are left out; highlighted nets are drawn whatever is shown
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Shape Types/Special Routing/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Detailed view" visible true

# the patch's new nets in one colour, the nets it joins in another, its cells in a third
set used {}
foreach line [split [string trim [read [open $::env(ECO_USED)]]] \n] { lappend used $line }
foreach name [split [string trim [read [open $::env(ECO_TOUCHED)]]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  gui::highlight_net $name [expr {[string match eco_* $name] ? 1 : 2}]
}
foreach name $used { gui::highlight_inst $name 0 }

set die [$block getDieArea]
save_image -area [list 0 0 [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]] \
  -resolution $::env(ECO_DIE_UM) $::env(ECO_IMAGE)

# each area of the change, framed on the cells in use there
foreach {area prefix} {apb spare_apb_ gather spare_gather_ strip spare_strip_} {
  set xs {}
  set ys {}
  foreach name $used {
    if {![string match $prefix* $name]} continue
    set box [[$block findInst $name] getBBox]
    lappend xs [expr {[$box xMin] / double($micron)}]
    lappend ys [expr {[$box yMin] / double($micron)}]
  }
  if {$xs eq ""} continue
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - 30}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] - 30}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + 30}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] + 30}]
  save_image -area [list $x0 $y0 $x1 $y1] -resolution $::env(ECO_AREA_UM) [file rootname $::env(ECO_IMAGE)]_$area.png
}
