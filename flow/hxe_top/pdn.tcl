read_db $::env(TOP_RESULTS)/2_1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# pdngen lays a standard cell grid over the whole core, so the core is
# narrowed to the spine's rows while the grid is built and set back to the
# die at the end.
set bottom {}
set top {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {$bottom eq "" || [$box yMin] < $bottom} { set bottom [$box yMin] }
  if {$top eq "" || [$box yMax] > $top} { set top [$box yMax] }
}
set core [odb::new_Rect [$die xMin] $bottom [$die xMax] $top]
$block setCoreArea $core

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP PATTERN
# M8 and M9 straps are 1.6 um wide, one VDD and one VSS in every 10 um, VDD
# centred at 2.5 um past each multiple of 10 um of the die. Bump columns
# stand at 25 um past each multiple of 50 um, so every 16 um landing covers
# two straps of each net.
set strap_width 1.6
set strap_pitch 10.0
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set vdd_centre 2.5
proc strap_start {origin} {
  global strap_pitch strap_width vdd_centre dbu
  set offset [expr {$vdd_centre - $origin / double($dbu)}]
  set offset [expr {$offset - floor($offset / $strap_pitch) * $strap_pitch}]
  if {$offset - $strap_pitch / 2 >= $strap_width / 2} {
    return [list -offset [expr {$offset - $strap_pitch / 2}] -starts_with GROUND]
  }
  return [list -offset $offset -starts_with POWER]
}

# SPINE GRID
# The partition's own stack over the spine rows, but with M7 pairs twice as
# dense: the spine's signals hardly use M7, and the extra straps took 0.2
# points off the spine's estimated drop (run top-4).
define_pdn_grid -name spine -voltage_domains CORE
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pairs start 0.300 um past each 5.4 um from the partitions' west
# edges, which keep their spine pins clear of them.
set face_x [lindex [[$block findInst u_face_xp] getLocation] 0]
set m5_offset [expr {fmod($face_x / double($dbu) + 0.300, 5.4)}]
add_pdn_stripe -grid spine -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid spine -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid spine -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0

# GLOBAL STRAPS
# M8 and M9 carry supply only. M9 runs over the whole die; M8 over the spine
# here and over each partition in the grid below.
add_pdn_stripe -grid spine -layer M8 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch {*}[strap_start [$core yMin]] -extend_to_boundary
add_pdn_stripe -grid spine -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch {*}[strap_start [$core xMin]] -extend_to_boundary

add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
# The stock V6 array puts cuts 34 nm apart, and the deck wants 45.
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid spine -layers {M7 M8}
# The stock V8 array fails the wire check in the GDS.
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Each row gets its own grid so that its M8 straps keep the die's pattern.
foreach {row orient} {north R0 south MX} {
  set instances {}
  set origin {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hxe_face" || [$inst getOrient] ne $orient} continue
    lappend instances [$inst getName]
    set origin [[$inst getBBox] yMin]
  }
  define_pdn_grid -name $row -macro -instances $instances -voltage_domains CORE \
    -grid_over_boundary
  add_pdn_stripe -grid $row -layer M8 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch {*}[strap_start $origin]
  add_pdn_connect -grid $row -layers {M7 M8}
  add_pdn_connect -grid $row -layers {M8 M9} -cut_pitch {0.114 0.114}
}

pdngen

$block setCoreArea $die

# BUMP LANDINGS
# Bumps stand on a 50 um checkerboard from (25, 25) um, VDD where the column
# and row indices add up to an even number. Each net's pins are the parts of
# its M9 straps under its own 16 um landings, which are the grid's only feed
# points.
set bump_pitch 50.0
set bump_first 25.0
set landing 16.0
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set port [$block findBTerm $net]
  if {$port eq "NULL"} { set port [odb::dbBTerm_create $supply $net] }
  foreach pin [$port getBPins] { odb::dbBPin_destroy $pin }
  $port setIoType INOUT
  $port setSigType [$supply getSigType]
  $supply setSpecial
  set straps($net) {}
  foreach wire [$supply getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set m9 [[$block getTech] findLayer M9]
set half [expr {round($landing / 2 * $dbu)}]
set bumps 0
for {set column 0} {($bump_first + $column * $bump_pitch + $landing / 2) * $dbu <= [$die xMax]} {incr column} {
  for {set row 0} {($bump_first + $row * $bump_pitch + $landing / 2) * $dbu <= [$die yMax]} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {round(($bump_first + $column * $bump_pitch) * $dbu)}]
    set y [expr {round(($bump_first + $row * $bump_pitch) * $dbu)}]
    set pin [odb::dbBPin_create [$block findBTerm $net]]
    set covered 0
    foreach strap $straps($net) {
      lassign $strap x_low y_low x_high y_high
      set x_low [expr {max($x_low, $x - $half)}]
      set x_high [expr {min($x_high, $x + $half)}]
      set y_low [expr {max($y_low, $y - $half)}]
      set y_high [expr {min($y_high, $y + $half)}]
      if {$x_low >= $x_high || $y_low >= $y_high} continue
      odb::dbBox_create $pin $m9 $x_low $y_low $x_high $y_high
      incr covered
    }
    if {$covered < 2} { error "$net bump at ($x, $y) lands on $covered straps" }
    $pin setPlacementStatus FIRM
    incr bumps
  }
}
puts "$bumps bumps placed"

write_db $::env(TOP_RESULTS)/2_2_pdn.odb
