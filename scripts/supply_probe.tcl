# Lists the supply shapes and vias of VDD and VSS in a window of a database, by layer or via, with the x of
# each (its left edge for a wire, its centre for a via). A probe for reading the supply of a small region,
# outside the flow and sign-off. openroad -no_init -exit scripts/supply_probe.tcl with PROBE_ODB and
# PROBE_WINDOW ("x0 y0 x1 y1" in um).
read_db $::env(PROBE_ODB)
lassign $::env(PROBE_WINDOW) wx0 wy0 wx1 wy1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach net_name {VSS VDD} {
  set net [$block findNet $net_name]
  set shapes [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set x0 [expr {[$box xMin] / double($dbu)}]
      set x1 [expr {[$box xMax] / double($dbu)}]
      set y0 [expr {[$box yMin] / double($dbu)}]
      set y1 [expr {[$box yMax] / double($dbu)}]
      if {$x1 < $wx0 || $x0 > $wx1 || $y1 < $wy0 || $y0 > $wy1} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        set name [expr {$via ne "NULL" ? [$via getName] : [[$box getBlockVia] getName]}]
        dict lappend shapes "via $name" [format %.2f [expr {($x0 + $x1) / 2}]]
      } else {
        dict lappend shapes [[$box getTechLayer] getName] [format %.2f $x0]
      }
    }
  }
  dict for {kind places} $shapes {
    puts "SUPPLY $net_name $kind [llength $places]: [lsort -real $places]"
  }
}
