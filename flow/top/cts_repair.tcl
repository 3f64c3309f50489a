# port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# setup at SS
repair_timing_helper -setup
estimate_parasitics -placement

# Each scan hop and each SRAM data pin (50 ps of hold) needs a hold buffer,
# thousands in all. The kit's LVT delay cells (HB1 to HB4), which the platform
# bars with its other weak cells, give the most delay for the area; they are
# freed for the hold repair alone.
unset_dont_use [get_lib_cells */HB*_ASAP7_75t_L]

# The 256 fill data bits each reach four or five SRAMs: one delay cell ahead of
# that fan-out serves them all, where the repair would give each pin its own.
set block [ord::get_db_block]
set fill_buffers 0
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[string match fakeram* [[[$iterm getInst] getMaster] getName]] \
          && [string match wd_in* [[$iterm getMTerm] getName]]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $pins] < 2} continue
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $pins -buffer_name sram_hold
  incr fill_buffers
}
puts "cts_repair: $fill_buffers delay cells ahead of the SRAM data fan-out"
estimate_parasitics -placement

# hold at FF
repair_timing_helper -hold -max_buffer_percent 40
set_dont_use [get_lib_cells */HB*]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1
