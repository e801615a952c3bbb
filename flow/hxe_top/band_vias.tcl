# For each link strip, the VSS stacks on its middle rail and those with no M1-M2 via within 0.5 um of
# them on that rail. The middle rail lies between the strip's two buffer rows, and pdngen joins its M1
# to the M2 that the stacks land on only where neither row has a cell pin near the rail: on top-17 the
# north strip of u_face_yp had no such via from x = 233.1 to 257.3 um, its densest stretch of link
# buffers, and the drop there at 1.25 times P_peak was 28.7 mV (make check-ir). Only stacks between a
# strip's first and last link buffer count: beyond them the rail feeds no cell, and pdngen left the two
# stacks at each end of every strip without a via even with the rows free there. Returns a list of
# {strip stacks missing}, the strips found from their rows (LINK_<partition>_<row>).
proc band_stacks_without_v1 {} {
  set block [ord::get_db_block]
  set strips [dict create]
  foreach row [$block getRows] {
    if {![regexp {^LINK_(.+)_\d+$} [$row getName] -> face]} continue
    lassign [$row getOrigin] x y
    set site [$row getSite]
    dict lappend strips $face [list $x $y [expr {$x + [$row getSiteCount] * [$site getWidth]}] [$site getHeight]]
  }
  set stacks {}
  set joins {}
  foreach wire [[$block findNet VSS] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      set name [expr {$via ne "NULL" ? [$via getName] : [[$box getTechVia] getName]}]
      lassign [$box getViaXY] x y
      if {[string match VIA23* $name]} {
        lappend stacks [list $x $y]
      } elseif {[string match via1_2* $name]} {
        dict lappend joins $y $x
      }
    }
  }
  set buffers [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^link_\w+_port_buffer$} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend buffers $y $x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  set result {}
  dict for {face rows} $strips {
    if {[llength $rows] != 2} { error "strip $face has [llength $rows] rows, not two" }
    set low [tcl::mathfunc::min [lindex $rows 0 1] [lindex $rows 1 1]]
    set middle [expr {$low + [lindex $rows 0 3]}]
    set ends {}
    foreach row $rows {
      lassign $row row_low y row_high
      if {![dict exists $buffers $y]} continue
      foreach x [dict get $buffers $y] {
        if {$x >= $row_low && $x <= $row_high} { lappend ends $x }
      }
    }
    if {![llength $ends]} { error "strip $face has no link buffer" }
    set x_low [tcl::mathfunc::min {*}$ends]
    set x_high [tcl::mathfunc::max {*}$ends]
    set on_rail [expr {[dict exists $joins $middle] ? [dict get $joins $middle] : {}}]
    set count 0
    set missing 0
    foreach stack $stacks {
      lassign $stack x y
      if {$y != $middle || $x < $x_low || $x > $x_high} continue
      incr count
      set near 0
      foreach j $on_rail {
        if {abs($j - $x) <= 500} { set near 1; break }
      }
      if {!$near} { incr missing }
    }
    lappend result [list $face $count $missing]
  }
  return $result
}
