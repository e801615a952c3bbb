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
# M8 and M9 carry supply only, so their straps are as wide as the deck allows
# (2 um) and as close as wide metal may stand (1 um): a VDD and a VSS strap in
# every 6.25 um, eight pairs to a bump pitch so that every bump column sees
# the same straps.
set bump_pitch 50.0
set bump_first 25.0
set strap_width 2.0
set strap_pitch 6.25
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
proc strap_start {origin vdd_centre} {
  global strap_pitch strap_width dbu
  set offset [expr {$vdd_centre - $origin / double($dbu)}]
  set offset [expr {$offset - floor($offset / $strap_pitch) * $strap_pitch}]
  set offset [expr {round($offset * $dbu) / double($dbu)}]
  if {$offset - $strap_pitch / 2 >= $strap_width / 2} {
    return [list -offset [expr {$offset - $strap_pitch / 2}] -starts_with GROUND]
  }
  return [list -offset $offset -starts_with POWER]
}

# A VDD strap is centred a quarter pitch past each bump column and a VSS strap
# a quarter pitch before it. Every 16 um landing then meets two whole straps
# of its net and 1.2 um of a third.
set bump_centre [expr {$bump_first + $strap_pitch / 4}]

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
  -pitch $strap_pitch {*}[strap_start [$core yMin] $bump_centre] -extend_to_boundary
add_pdn_stripe -grid spine -layer M9 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch {*}[strap_start [$core xMin] $bump_centre] -extend_to_boundary

add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
# The stock V6 array puts cuts 34 nm apart, and the deck wants 45.
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid spine -layers {M7 M8}
# The stock V8 array fails the wire check in the GDS.
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# The top's drop analysis draws a partition's current at the middle of each of
# its M7 pins, so each row's M8 pattern puts a VDD and a VSS strap either side
# of that line, 1.125 um apart. Against the spine's phase this took 0.9 mV
# off the worst partition pin at peak power in a trial solve.
foreach {row orient} {north R0 south MX} {
  set instances {}
  set origin {}
  set middle {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "hxe_face" || [$inst getOrient] ne $orient} continue
    lappend instances [$inst getName]
    set origin [[$inst getBBox] yMin]
    set pins [[$inst findITerm VDD] getBBox]
    set middle [expr {([$pins yMin] + [$pins yMax]) / 2.0 / $dbu}]
  }
  if {![llength $instances]} { error "no $orient partitions for the $row row" }
  define_pdn_grid -name $row -macro -instances $instances -voltage_domains CORE \
    -grid_over_boundary
  add_pdn_stripe -grid $row -layer M8 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch {*}[strap_start $origin [expr {$middle - $strap_pitch / 4}]]
  add_pdn_connect -grid $row -layers {M7 M8}
  add_pdn_connect -grid $row -layers {M8 M9} -cut_pitch {0.114 0.114}
}

pdngen

# M8 SPACING
# Straps of different nets must keep the wide-metal spacing, also where the
# spine's pattern meets a row's, which is set apart from it.
set m8 {}
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        lappend m8 [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set wide_space [expr {round(1.0 * $dbu)}]
foreach first $m8 {
  lassign $first net x_low y_low x_high y_high
  foreach second $m8 {
    lassign $second other x_min y_min x_max y_max
    if {$other eq $net || $x_min >= $x_high || $x_max <= $x_low} continue
    set gap [expr {max($y_min - $y_high, $y_low - $y_max)}]
    if {$gap < $wide_space} {
      error "M8 $net and $other straps [expr {$gap / double($dbu)}] um apart at y [expr {$y_low / double($dbu)}] um"
    }
  }
}

$block setCoreArea $die

# BUMP LANDINGS
# Bumps stand on a 50 um checkerboard from (25, 25) um, VDD where the column
# and row indices add up to an even number. Each net's pins are the parts of
# its M9 straps under its own 16 um landings, which are the grid's only feed
# points.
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
    set whole 0
    foreach strap $straps($net) {
      lassign $strap x_low y_low x_high y_high
      if {$x_low >= $x - $half && $x_high <= $x + $half && $y_low <= $y - $half && $y_high >= $y + $half} {
        incr whole
      }
      set x_low [expr {max($x_low, $x - $half)}]
      set x_high [expr {min($x_high, $x + $half)}]
      set y_low [expr {max($y_low, $y - $half)}]
      set y_high [expr {min($y_high, $y + $half)}]
      if {$x_low >= $x_high || $y_low >= $y_high} continue
      odb::dbBox_create $pin $m9 $x_low $y_low $x_high $y_high
    }
    if {$whole < 2} { error "$net bump at ($x, $y) meets $whole whole straps of its net" }
    $pin setPlacementStatus FIRM
    incr bumps
  }
}
puts "$bumps bumps placed"

write_db $::env(TOP_RESULTS)/2_2_pdn.odb
