source [file join [file dirname [info script]] geometry.tcl]

set plan [top_plan]
lassign [dict get $plan die] - - die_width die_height
lassign [dict get $plan lower_array] - - - lower_top
lassign [dict get $plan upper_array] - upper_y - -
lassign [dict get $plan sram_row] - sram_y - sram_top
set side_x [dict get $plan side_x]

# quad port on the west, level with the band
set_io_pin_constraint -pin_names [get_ports {quad_*}] -region left:${lower_top}-${upper_y}

# fill port on the north, over the side region, whose data runs down beside the tiles
set_io_pin_constraint -pin_names [get_ports {fill_*}] -region top:${side_x}-${die_width}

# pass-mask port on the east, level with the gather region
set_io_pin_constraint -pin_names [get_ports {pm_*}] -region right:${lower_top}-${sram_y}

# Clock and reset under the gap between the tile columns, midway between the
# quad registers in the west column and the fill registers in the north-east,
# with the trunk rising through the gap. Scan on either side of them under the
# tile rows, and APB under the side region.
lassign [top_scan_span $plan] scan_west scan_east
lassign [dict get $plan tile] tile_width -
lassign [dict get $plan channel] column_gap -
set clock_west [expr {[lindex [dict get $plan array] 0] + $tile_width}]
set clock_east [expr {$clock_west + $column_gap}]
set apb_east [expr {$side_x + 40.0}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region bottom:${clock_west}-${clock_east}
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region bottom:${scan_west}-${scan_east}
set_io_pin_constraint -pin_names [get_ports {apb_*}] -region bottom:${side_x}-${apb_east}
