source $::env(HXE_TOP_FLOW)/libraries.tcl
read_db $::env(TOP_RESULTS)/3_2_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# EDGE ROWS
# The outermost row of each link strip has a rail 0.27 um from the die edge, where pdngen fits a stacked via
# up to M9 under only 9 of the 45 straps that cross it, so a cell there could sit 25 um along a 0.018 um
# rail from its feed. Those two rows are removed and their cells legalized into the rows next to them.
set edge [expr {round(0.4 * [$block getDbUnitsPerMicron])}]
set height [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
set removed {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] - [$die yMin] < $edge || [$die yMax] - [$box yMax] < $edge} {
    lappend removed [list [$box yMin] [$box yMax]]
    odb::dbRow_destroy $row
  }
}
if {[llength $removed] != 2} { error "expected two edge rows, removed [llength $removed]" }

# The legalizer leaves a cell alone once its row is gone, so each is first put on the next row inward.
# Its taps go, since the row is gone.
set moved 0
set taps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [$inst getLocation] x y
  foreach span $removed {
    lassign $span low high
    if {$y < $low || $y >= $high} continue
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr taps
      break
    }
    set inward [expr {$low - [$die yMin] < $edge ? $high : $low - $height}]
    foreach row [$block getRows] {
      if {[[$row getBBox] yMin] == $inward} {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $inward
        incr moved
        break
      }
    }
  }
}
puts "EDGE ROWS removed with $taps taps, $moved cells moved inward"
detailed_placement
check_placement
global_connect

write_db $::env(TOP_RESULTS)/3_3_strips.odb
