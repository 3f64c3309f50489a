# routed timing at one corner and in one mode, on extracted wires
foreach lib $::env(TOP_LIBS) { read_liberty $lib }
read_db $::env(TOP_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_SPEF)
read_spef $::env(TOP_SPEF)

# budgets from the mean arrival of the tree, as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

# insertion from the clk port: top flops and SRAM clock pins as they stand,
# tiles' flops at their clock pin plus the tile's own tree at this corner
proc top_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return $late }
  return ""
}
set groups {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set at [top_arrival $pin]
  if {$at eq ""} continue
  if {$cell eq "nzt_tile"} {
    dict lappend groups tile_flops [expr {$at + $::env(TILE_INSERTION)}]
  } elseif {[string match fakeram* $cell]} {
    dict lappend groups srams $at
  } else {
    dict lappend groups flops $at
  }
}
set all {}
dict for {kind values} $groups {
  set values [lsort -real $values]
  lappend all {*}$values
  puts [format "insertion %-10s %5d  min %6.1f  max %6.1f" $kind [llength $values] [lindex $values 0] [lindex $values end]]
}
set all [lsort -real $all]
puts [format "insertion all        %5d  min %6.1f  max %6.1f  spread %6.1f" [llength $all] \
  [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
puts [format "mean clock arrival %.1f" [mean_clock_arrival clk]]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# port registers by interface, against the clock's mean arrival midway between early and late
source [file join [file dirname [info script]] port_registers.tcl]
set means [dict create clk [mean_clock_arrival clk] apb_pclk [mean_clock_arrival apb_pclk]]
set interfaces {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {$name in {clk apb_pclk scan_en}} continue
  switch -glob $name {
    quad_* { set interface quad }
    fill_* { set interface fill }
    pm_*   { set interface pm }
    apb_*  { set interface apb }
    scan_* { set interface scan }
    default { set interface reset }
  }
  foreach pin [top_port_registers $bterm] {
    set arrival [top_mid_arrival [get_pins $pin]]
    if {$arrival eq ""} continue
    lassign $arrival clock at
    dict set interfaces "$interface $clock" $pin [expr {$at - [dict get $means $clock]}]
  }
}
set worst 0
dict for {key pins} $interfaces {
  set values [lsort -real [dict values $pins]]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  puts [format "port registers %-5s %-8s %5d  min %+6.1f  mean %+6.1f  max %+6.1f" {*}$key [llength $values] \
    [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
  foreach value $values { if {abs($value) > abs($worst)} { set worst $value } }
}
puts [format "port registers worst offset %+.1f" $worst]
set ranked {}
dict for {key pins} $interfaces { dict for {pin value} $pins { lappend ranked [list $value $pin {*}$key] } }
foreach item [lrange [lsort -real -decreasing -index 0 $ranked] 0 9] {
  puts [format "port register late %+6.1f  %s (%s)" {*}[lrange $item 0 2]]
}
