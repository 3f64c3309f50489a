# last violations on the routed wires: slews at every corner, hold at FF
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REPORTS_DIR)/5_route_eco.spef
read_spef $::env(REPORTS_DIR)/5_route_eco.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators -digits 1

# cells change under incremental global route, then the changed nets are routed again
global_route -start_incremental

# A design repair here buffered 281 routed nets for length and cost 330 ps of
# setup, so only the nets near their slew limit are mended: a repeater halfway
# on a long wire, else a stronger driver. The limit is taken at 85% of its 320
# ps, since the flow's estimates had read under it where sign-off read 343 ps.
set_max_transition 272 [current_design]
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
with_output_to_variable text {report_check_types -max_slew -violators}
set mended {}
foreach line [split $text \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} continue
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver eq ""} continue
  set inst [get_cells -of_objects $driver]
  set cell [get_property $inst ref_name]
  lassign [[sta::sta_to_db_inst $inst] getLocation] x0 y0
  set load_box [[sta::sta_to_db_pin $pin] getBBox]
  set x1 [expr {([$load_box xMin] + [$load_box xMax]) / 2}]
  set y1 [expr {([$load_box yMin] + [$load_box yMax]) / 2}]

  # a long wire gets a repeater halfway to the load, which no driver size mends
  if {abs($x1 - $x0) + abs($y1 - $y0) > 100000} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
      -location [list [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]] -buffer_name slew_repeater
    lappend mended $pin_name
    puts "eco: repeater halfway from [get_full_name $inst] to $pin_name"
    continue
  }
  if {[get_full_name $inst] in $mended} continue
  lappend mended [get_full_name $inst]
  set step [lsearch $buffer_sizes [regsub {_ASAP7_75t_\w+$} $cell {}]]
  if {$step >= 0 && $step + 2 < [llength $buffer_sizes]} {
    set next [lindex $buffer_sizes [expr {$step + 2}]]_[regsub {^.*_(ASAP7_75t_\w+)$} $cell {\1}]
    replace_cell $inst [get_lib_cells */$next]
    puts "eco: [get_full_name $inst] from $cell to $next for $pin_name"
  } else {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -location [list [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}]] \
      -buffer_name slew_buffer
    puts "eco: buffer after $cell [get_full_name $inst] for $pin_name"
  }
}
set_max_transition 320 [current_design]
puts "eco: [llength $mended] slews mended"

# hold at FF on the routed wires
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]
repair_timing -hold -hold_margin 5 -verbose
set_dont_use [get_lib_cells */HB*]
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(REPORTS_DIR)/5_route_eco.spef
read_spef $::env(REPORTS_DIR)/5_route_eco.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators -digits 1
