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

# every tile input at FF, and the early clock at the tile's reference pin. At a pin between
# the levels the flat timer gives the arrival at the top's driver, which is early by the top's
# wire, and the first cells inside the tile are late by the tile's; both are listed.
proc arrival_text {value} {
  if {$value eq "" || [string match -nocase *inf* $value]} { return none }
  return [format %.3f $value]
}
proc pin_pattern {name} { string map {[ \\[ ] \\]} $name }
if {$flat && $side eq "min"} {
  if {![info exists ::env(TILE_REFERENCE)] || $::env(TILE_REFERENCE) eq ""} { error "boundary: no tile reference pin" }
  foreach tile [get_cells -filter "ref_name == nzt_tile" *] {
    set name [get_full_name $tile]
    set reference [get_pins -quiet [pin_pattern $name/$::env(TILE_REFERENCE)]]
    if {[llength $reference] != 1} { error "boundary: no pin $::env(TILE_REFERENCE) in $name" }
    puts "REFERENCE $name [arrival_text [get_property $reference arrival_min_rise]] $::env(TILE_REFERENCE)"
    foreach pin [get_pins $name/in_*] {
      set cell_rise ""
      set cell_fall ""
      set loads [get_pins -quiet -of_objects [get_nets [pin_pattern [get_full_name $pin]]] -filter "direction == input"]
      foreach load $loads {
        foreach edge {rise fall} {
          set at [get_property $load arrival_min_$edge]
          if {[arrival_text $at] eq "none"} continue
          set earliest [set cell_$edge]
          if {$earliest eq "" || $at < $earliest} { set cell_$edge $at }
        }
      }
      set port [string range [get_full_name $pin] [string length $name/] end]
      puts [format "INPUT %s %s %s %s %s %s" $name $port \
        [arrival_text [get_property $pin arrival_min_rise]] [arrival_text [get_property $pin arrival_min_fall]] \
        [arrival_text $cell_rise] [arrival_text $cell_fall]]
    }
  }
}

# Seen from the top with the tiles as models, a tile input is a load pin of the top's routed
# net, so its arrival includes the top's wire up to the pin. The tile's input delays apply there.
if {!$flat && $side eq "min"} {
  foreach pin [get_pins u_tile*/in_*] {
    if {![regexp {^(u_tile[0-7])/(in_.+)$} [get_full_name $pin] -> tile port]} {
      error "boundary: unparsed tile pin [get_full_name $pin]"
    }
    puts [format "PIN %s %s %s %s" $tile $port \
      [arrival_text [get_property $pin arrival_min_rise]] [arrival_text [get_property $pin arrival_min_fall]]]
  }
}

# the gather's enable in full, for the records
report_checks -path_delay $side -to [get_pins u_gather.u_gate_data.u_icg/ENA] -format full_clock_expanded \
  -fields {slew cap input_pin fanout} -digits 1
puts "boundary: done"
