# the place-and-route tool's own option of the hold repair, as a proc of a neutral name

# Hold repair to a margin that pads only the ends under it. Without the option
# the repair also pads and slows ends that already meet the margin, to keep
# slack in hand.
proc repair_hold_missed_ends {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only -verbose
}
