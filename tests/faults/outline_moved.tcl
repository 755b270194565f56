# deliberate test bug: widens the die and the core by one site, as a netlist sized outline would
read_db $::env(FAULT_DB)
set block [ord::get_db_block]
set site [expr {round(0.108 * [$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $site}] [$die yMax]]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] + $site}] [$core yMax]]
write_db $::env(FAULT_DB)
