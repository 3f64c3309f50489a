# the change's own paths: setup at SS and hold at FF through every net of the
# patch, one corner a session, on extracted wires
foreach lib $::env(TOP_LIBS) { read_liberty $lib }
read_db $::env(TOP_DB)
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set side $::env(PATH_SIDE)
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {![string match eco_* $name]} continue
  set paths [find_timing_paths -through [get_nets $name] -path_delay $side -group_path_count 1 -sort_by_slack]
  set path [lindex $paths 0]
  if {$path eq ""} {
    puts "path: $name none"
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "path: %s %.1f %s %s" $name [expr {[get_property $path slack] * 1.0}] $start $end]
}
puts "paths: done"
