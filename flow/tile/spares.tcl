# spare groups on a lattice over the core, sized by their share of the cell area
source $::env(FLOW_COMMON)/spares.tcl
spares::index_rows

set core [[ord::get_db_block] getCoreArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($micron)} }]
spares::area tile $box {*}$::env(SPARE_GRID)
spares::write_report $::env(SPARE_REPORT)
