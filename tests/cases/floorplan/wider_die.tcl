# Die 5 um wider than the frozen outline.
set block [ord::get_db_block]
set die [$block getDieArea]
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMax] + 5 * [$block getDefUnits]}] [$die yMax]
$block setDieArea $wider
