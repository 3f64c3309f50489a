# func constraints as the layout flow reads them

source $::env(TILE_FUNC_SDC)

# scan_en is left free here, so that repair after the clock tree also fixes hold on the shift paths.
unset_case_analysis [get_ports scan_en]
