# the place-and-route tool's own command for estimates, as a proc of a neutral name

# estimates that foretell the extraction of the given rules
proc estimate_with_extraction_rules {rules} {
  set_extraction_rules_file $rules
}
