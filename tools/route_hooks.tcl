# the router's own commands for a metal-only change, as procs of neutral names

# keep nets to a range of routing layers, as far as the router can
proc route_hold_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# opens, dead ends and loops of the wiring; returns their count
proc route_wiring_faults {} {
  return [check_wiring]
}
