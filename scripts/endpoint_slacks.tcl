# a level's own loading and report, then every endpoint under the slack limit
source $::env(ENDPOINT_LOAD)

set side $::env(ENDPOINT_SIDE)
set limit $::env(ENDPOINT_SLACK_MAX)

proc pin_instance {name} {
  set cut [string last / $name]
  if {$cut < 0} { return "" }
  return [string range $name 0 [expr {$cut - 1}]]
}

# the data path's make-up: cells, SLVT cells, time in cells and in wires
proc path_digest {path} {
  set points [get_property $path points]
  set launch [get_property [lindex $points 0] arrival]
  set cells 0
  set slvt 0
  set cell_ps 0.0
  set wire_ps 0.0
  set previous ""
  set previous_at $launch
  foreach point $points {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set at [get_property $point arrival]
    if {$previous ne ""} {
      set step [expr {$at - $previous_at}]
      set instance [pin_instance $name]
      if {$instance ne "" && $instance eq [pin_instance $previous]} {
        set cell_ps [expr {$cell_ps + $step}]
        incr cells
        if {[string match *_SL [get_property [get_cells -of_objects $pin] ref_name]]} { incr slvt }
      } else {
        set wire_ps [expr {$wire_ps + $step}]
      }
    }
    set previous $name
    set previous_at $at
  }
  set arrival [get_property $path arrival]
  return [format "%.1f %.1f %.1f %d %d %.1f %.1f" $launch [expr {$arrival - $launch}] \
    [get_property $path required] $cells $slvt $cell_ps $wire_ps]
}

set dump [open $::env(ENDPOINT_DUMP) w]
puts $dump "level $::env(ENDPOINT_LEVEL) side $side limit $limit sdc $::env(ENDPOINT_SDC)"
puts $dump "# slack endpoint startpoint launch data required cells slvt cell_ps wire_ps"
set paths [find_timing_paths -path_delay $side -sort_by_slack -endpoint_path_count 1 \
  -group_path_count 1000000 -slack_max $limit]
foreach path $paths {
  puts $dump [format "endpoint %.3f %s %s %s" [get_property $path slack] \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
    [path_digest $path]]
}
puts $dump "endpoints [llength $paths]"
close $dump
puts "trial: [llength $paths] $side endpoints under $limit ps in $::env(ENDPOINT_DUMP)"

# paths through named pins, whatever their slack
if {[info exists ::env(ENDPOINT_THROUGH)] && $::env(ENDPOINT_THROUGH) ne ""} {
  set through [get_pins $::env(ENDPOINT_THROUGH)]
  set paths [find_timing_paths -path_delay $side -sort_by_slack -endpoint_path_count 1 \
    -group_path_count 100 -through $through]
  puts "trial: through $::env(ENDPOINT_THROUGH), [llength $through] pins, [llength $paths] endpoints"
  foreach path $paths {
    puts [format "trial: through %.1f %s %s %s" [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]] \
      [path_digest $path]]
  }
  report_checks -path_delay $side -through $through -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1
}

# a block's timing model carries its inner paths as a minimum period on its clock pin
if {$side eq "max"} {
  puts "trial: minimum period violators"
  report_check_types -min_period -violators -digits 1
}
