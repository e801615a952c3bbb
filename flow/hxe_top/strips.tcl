source $::env(HXE_TOP_FLOW)/libraries.tcl
read_db $::env(TOP_RESULTS)/3_2_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# EDGE ROWS
# The outermost row of each link strip has a rail 0.27 um from the die edge, where pdngen fits a stacked via
# up to M9 under only 9 of the 45 straps that cross it, so a cell there could sit 25 um along a 0.018 um
# rail from its feed. Those two rows are removed and their cells legalized into the rows next to them.
set edge [expr {round(0.4 * [$block getDbUnitsPerMicron])}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] - [$die yMin] < $edge || [$die yMax] - [$box yMax] < $edge} {
    odb::dbRow_destroy $row
    incr removed
  }
}
if {$removed != 2} { error "expected two edge rows, removed $removed" }
detailed_placement
check_placement
global_connect

write_db $::env(TOP_RESULTS)/3_3_strips.odb
