# flat through both levels, or the tile alone while the top has no tree
if {$::env(CLOCK_LEVEL) eq "flat"} {
  source [file join [file dirname [info script]] flat_load.tcl]
} else {
  foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
  read_verilog $::env(TILE_NETLIST)
  link_design nzt_tile
  read_spef $::env(TILE_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
}

# every flop and memory clock pin of clk, leaving out the clock gates, which belong to the tree
set arrivals {}
set skipped 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[string match ICG* [get_property [$pin instance] ref_name]]} continue
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    lappend arrivals [list [expr {($early + $late) / 2.0}] $late [get_full_name $pin]]
  } elseif {![regexp {\(apb_pclk \^\)} $text]} {
    incr skipped
    puts "own: unclocked $text"
  }
}
if {![llength $arrivals]} { error "no clock pin of clk found" }
set arrivals [lsort -real -index 0 $arrivals]
set total 0.0
foreach entry $arrivals { set total [expr {$total + [lindex $entry 0]}] }
set first [lindex $arrivals 0]
set last [lindex $arrivals end]
set latest [lindex [lsort -real -index 1 $arrivals] end]
puts [format "own: sinks %d unclocked %d" [llength $arrivals] $skipped]
puts [format "own: insertion min %.1f mean %.1f max %.1f spread %.1f late_max %.1f" [lindex $first 0] \
  [expr {$total / [llength $arrivals]}] [lindex $last 0] [expr {[lindex $last 0] - [lindex $first 0]}] [lindex $latest 1]]
puts "own: earliest [lindex $first 2]"
puts "own: latest [lindex $last 2]"

# macros and tiles apart, for the record
foreach {label pattern} {memories *u_ram/* tiles u_tile*/*} {
  set group [lsearch -all -inline -glob -index 2 $arrivals $pattern]
  if {[llength $group]} {
    set times [lmap entry $group { lindex $entry 0 }]
    puts [format "own: %s %d min %.1f max %.1f" $label [llength $group] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
report_clock_skew -digits 1
