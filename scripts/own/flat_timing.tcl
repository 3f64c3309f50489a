source [file join [file dirname [info script]] flat_load.tcl]

proc own_slack {label side args} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $paths]} {
    puts "own: $label none"
    return
  }
  set path [lindex $paths 0]
  puts [format "own: %s %.1f %s %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# overall
own_slack setup max
own_slack hold min
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

proc own_registers {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} { lappend found $cell }
  }
  return $found
}

# broadcast from stage R to the tiles' T0 registers
set broadcast [own_registers u_broadcast.*]
set stage_t0 [own_registers u_tile*/t0_*]
puts "own: broadcast registers [llength $broadcast] to [llength $stage_t0]"
own_slack broadcast_setup max -from $broadcast -to $stage_t0
own_slack broadcast_hold min -from $broadcast -to $stage_t0
report_checks -path_delay max -from $broadcast -to $stage_t0 -fields {slew cap fanout} -digits 1

# inside the tiles, for comparison with the tile timed alone
set tile_registers [own_registers u_tile*/*]
own_slack tile_setup max -from $tile_registers -to $tile_registers
own_slack tile_hold min -from $tile_registers -to $tile_registers

# stall copies to every clock-gate enable, and the readies
set stall [own_registers u_arbiter.stall_*]
set enables [get_pins -filter "lib_pin_name == ENA" {*/ENA */*/ENA}]
set readies [get_pins {u_arbiter.quad_ready*/D u_arbiter.fill_ready*/D}]
puts "own: stall registers [llength $stall] to [llength $enables] enables and [llength $readies] readies"
own_slack stall_setup max -from $stall -to $enables
own_slack stall_hold min -from $stall -to $enables
own_slack stall_any_setup max -from $stall
own_slack stall_any_hold min -from $stall
own_slack ready_setup max -to $readies
own_slack ready_hold min -to $readies
report_checks -path_delay max -from $stall -to $enables -fields {slew cap fanout} -digits 1
report_checks -path_delay max -to $readies -digits 1
