source $::env(PLATFORM_DIR)/setRC.tcl

# the top's nets are long and run over the tiles on M4 to M7, so estimates take
# those layers rather than the platform's average of the lower ones
set_wire_rc -signal -layers {M4 M5 M6 M7}

# estimates of every stage foretell extraction where asked
if {[info exists ::env(TOP_FORECAST)] && $::env(TOP_FORECAST) eq "all"} {
  source $::env(ESTIMATE_HOOKS)
  estimate_with_extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules
}
