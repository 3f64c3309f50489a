# scan twins before placement, so that the placer sees their size
source $::env(FLOW_COMMON)/scan_swap.tcl

# every signal pin on the north edge
source $::env(PIN_CONSTRAINTS)
place_pins -hor_layers $::env(PIN_H_LAYERS) -ver_layers $::env(PIN_V_LAYERS) {*}$::env(PIN_ARGS)
