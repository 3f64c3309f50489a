# worst slack at each tile boundary pin, with the tiles flat or as their timing model
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
if {$::env(BOUNDARY_VIEW) eq "flat"} {
  source [file join [file dirname [info script]] flat_load.tcl]
} else {
  read_liberty $::env(TILE_LIB)
  read_verilog $::env(TOP_NETLIST)
  link_design nzt_top
  read_spef $::env(TOP_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(TIMER_HOOK)] && $::env(TIMER_HOOK) ne ""} { source $::env(TIMER_HOOK) }
set flat [expr {$::env(BOUNDARY_VIEW) eq "flat"}]
set side $::env(BOUNDARY_SIDE)

proc boundary_rows {class paths key_of} {
  set rows 0
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set key [{*}$key_of $end]
    if {$key eq ""} { error "boundary: no key for $end" }
    puts [format "ROW %s %s %.2f %s %s" $class $key [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] $end]
    incr rows
  }
  if {!$rows} { error "boundary: no path in class $class" }
}
proc boundary_find {side args} {
  find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack {*}$args
}
proc boundary_registers {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} { lappend found $cell }
  }
  return $found
}

# broadcast into T0: each T0 register takes the tile input of its own name
proc broadcast_key {end} {
  if {[regexp {^(u_tile[0-7])/t0_([a-z_]+)(\[[0-9]+\])?\$[^/]*/D$} $end -> tile name bit]} {
    return "$tile/in_$name$bit"
  }
  if {[regexp {^(u_tile[0-7])/in_[a-z_]+(\[[0-9]+\])?$} $end]} { return $end }
  return ""
}
set broadcast [boundary_registers u_broadcast.*]
if {$flat} {
  set ends [get_pins -of_objects [boundary_registers u_tile*/t0_*] -filter "lib_pin_name == D"]
} else {
  set ends [get_pins u_tile*/in_*]
}
boundary_rows broadcast [boundary_find $side -from $broadcast -to $ends] broadcast_key

# stall into the clock-gate enables: a tile's gates all hang on its stall pin
proc stall_key {end} {
  if {[regexp {^(u_tile[0-7])/} $end -> tile]} { return "$tile/stall" }
  return $end
}
set stall [boundary_registers u_arbiter.stall_*]
set enables [get_pins -quiet -filter "lib_pin_name == ENA" {*/ENA */*/ENA}]
if {!$flat} { lappend enables {*}[get_pins u_tile*/stall] }
boundary_rows stall [boundary_find $side -from $stall -to $enables] stall_key

# tile outputs into the gather: the same top endpoints in both views
proc gather_key {end} { return $end }
set gather_ends [get_pins -filter "lib_pin_name == ENA" u_gather.u_gate_data.u_icg/ENA]
foreach pattern {u_gather.pass_q* u_gather.identity_q* u_gather.gather_valid* u_gather.gathered_q*} {
  lappend gather_ends {*}[get_pins -of_objects [boundary_registers $pattern] -filter "lib_pin_name == D"]
}
if {$flat} {
  set sources [boundary_registers u_tile*/out_*]
} else {
  set sources [get_pins u_tile*/clk]
}
boundary_rows gather [boundary_find $side -from $sources -to $gather_ends] gather_key

# Earliest broadcast data at each tile's input pins, against the early clock
# of the register that the tile's own constraints count input delays from.
# This bounds the tile's minimum input delay.
if {$flat && $side eq "min" && [info exists ::env(TILE_REFERENCE)]} {
  set earliest ""
  set reference_pin [string map {[ \\[ ] \\]} $::env(TILE_REFERENCE)]
  foreach tile [get_cells -filter "ref_name == nzt_tile" *] {
    set name [get_full_name $tile]
    set reference [get_property [get_pins "$name/$reference_pin"] arrival_min_rise]
    foreach net [get_nets "$name/in_*"] {
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        foreach edge {arrival_min_rise arrival_min_fall} {
          set at [get_property $pin $edge]
          if {$at eq "" || $at eq "INF"} continue
          set offset [expr {$at - $reference}]
          if {$earliest eq "" || $offset < $earliest} { set earliest $offset; set where [get_full_name $pin] }
        }
      }
    }
  }
  if {$earliest eq ""} { error "boundary: no broadcast arrival found" }
  puts [format "boundary: earliest broadcast %.1f ps after the tile's reference clock, at %s" $earliest $where]
}

# the gather's enable in full, for the records
report_checks -path_delay $side -to [get_pins u_gather.u_gate_data.u_icg/ENA] -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1
puts "boundary: done"
