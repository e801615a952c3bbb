source $::env(HXE_TOP_FLOW)/libraries.tcl
set build $::env(TOP_RESULTS)
read_db $build/6_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# LINK PORT BUFFERS
# Sign-off's electrical check asks for a buffer or pad at every port that switches, and counts the
# partition as logic: on top-14n 3,096 link ports met the partitions' pins with no buffer between
# (runs/top14_route.rst). Each link port therefore gets a BUFx2 of its own in two rows of the 1.08 um
# strip between the die edge and its partition. The strip's outer row (its rail on the die edge) and
# inner row (beside the partition's pins) stay empty, for the wires between the pins and the buffers.
# The stage works on the routed database: the link nets lose their wires and are routed again in the
# ECO stage with its other changes.

set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
proc row_orient {y} {
  # Rows alternate from R0 at the die's bottom edge, as the floorplan made them.
  return [expr {(($y / $::row_height) % 2) ? "MX" : "R0"}]
}
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {[$row getOrient] ne [row_orient $y]} { error "row [$row getName] at $y is [$row getOrient]" }
}

set tap [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set tap_step [expr {462 * $site_width}]   ;# 24.948 um, the floorplan's tap distance

set strips {}
set row_count 0
set tap_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hxe_face"} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    # South row: the partition stands 4 rows above the die's bottom edge.
    set rows_y [list [expr {[$die yMin] + $row_height}] [expr {[$die yMin] + 2 * $row_height}]]
    if {[$box yMin] - [$die yMin] != 4 * $row_height} { error "[$inst getName] is not 4 rows from the south edge" }
  } else {
    set rows_y [list [expr {[$die yMax] - 2 * $row_height}] [expr {[$die yMax] - 3 * $row_height}]]
    if {[$die yMax] - [$box yMax] != 4 * $row_height} { error "[$inst getName] is not 4 rows from the north edge" }
  }
  set x_low [expr {int(ceil([$box xMin] / double($site_width))) * $site_width}]
  set x_high [expr {([$box xMax] / $site_width) * $site_width}]
  set sites [expr {($x_high - $x_low) / $site_width}]
  set rows {}
  foreach y $rows_y {
    set name LINK_[$inst getName]_[expr {$y / $row_height}]
    set row [odb::dbRow_create $block $name $site $x_low $y [row_orient $y] HORIZONTAL $sites $site_width]
    incr row_count
    # Taps at both ends and every 24.948 um between, as in the spine's rows.
    set used {}
    set taps {}
    for {set x $x_low} {$x + [$tap getWidth] <= $x_high} {incr x $tap_step} { lappend taps $x }
    if {[lindex $taps end] != $x_high - [$tap getWidth]} { lappend taps [expr {$x_high - [$tap getWidth]}] }
    foreach x $taps {
      set cell [odb::dbInst_create $block $tap LINK_TAP_[$inst getName]_[expr {$y / $row_height}]_[incr tap_count]]
      $cell setOrient [row_orient $y]
      $cell setLocation $x $y
      $cell setPlacementStatus FIRM
      lappend used [list $x [expr {$x + [$tap getWidth]}]]
    }
    lappend rows [list $y $used]
  }
  lappend strips [list [$inst getName] $x_low $x_high $rows]
}

proc free_at {used x width} {
  foreach span $used {
    lassign $span low high
    if {$x < $high && $x + $width > $low} { return 0 }
  }
  return 1
}

# A free place in both rows under each VSS M9 strap, so that pdngen can join the middle rail's M1 to the
# M2 that the strap's stack lands on (band_vias.tcl gives the reason). Five sites, the width of a BUFx2,
# centred on the strap, or moved by up to four sites where a tap stands there: a first try with the
# places centred and taps left where they stood still left 4 of each strip's 24 stacks without a via.
set vss_straps {}
foreach wire [[$block findNet VSS] getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      lappend vss_straps [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
set vss_straps [lsort -integer -unique $vss_straps]
if {[llength $vss_straps] < 20} { error "only [llength $vss_straps] VSS M9 straps" }
set reserved 0
set free_width [expr {5 * $site_width}]
for {set index 0} {$index < [llength $strips]} {incr index} {
  lassign [lindex $strips $index] face x_low x_high rows
  foreach x $vss_straps {
    set centred [expr {(($x - $free_width / 2 - $x_low) / $site_width) * $site_width + $x_low}]
    if {$centred < $x_low || $centred + $free_width > $x_high} continue
    set found 0
    foreach shift {0 1 -1 2 -2 3 -3 4 -4} {
      set low [expr {$centred + $shift * $site_width}]
      if {$low < $x_low || $low + $free_width > $x_high} continue
      if {[free_at [lindex $rows 0 1] $low $free_width] && [free_at [lindex $rows 1 1] $low $free_width]} {
        set found 1
        break
      }
    }
    if {!$found} { error "$face: no free place beside the VSS strap at x [expr {$x / double($dbu)}] um" }
    foreach choice {0 1} {
      lassign [lindex $rows $choice] y used
      lset rows $choice [list $y [concat $used [list [list $low [expr {$low + $free_width}]]]]]
    }
    incr reserved
  }
  lset strips $index [list $face $x_low $x_high $rows]
}
puts "LINK $reserved places kept free under VSS straps"

# The buffers go on each partition's link pins in order along the edge, alternately in the two rows,
# each as near the pin as a free place allows. A pin's net reaches one port, whose direction says
# which side of the buffer the partition is on.
set link_cells {}
set link_nets {}
set inputs 0
set outputs 0
set moved_far 0
foreach strip $strips {
  lassign $strip face x_low x_high rows
  set inst [$block findInst $face]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![regexp {^(rx|tx)_} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set ports [$net getBTerms]
    if {[llength $ports] != 1 || [llength [$net getITerms]] != 1} {
      error "$face/[[$iterm getMTerm] getName]: net [$net getName] has [llength $ports] ports and [llength [$net getITerms]] pins"
    }
    set box [$iterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $iterm]
  }
  set pins [lsort -integer -index 0 $pins]
  set index 0
  foreach pin $pins {
    lassign $pin centre iterm
    set net [$iterm getNet]
    set port [lindex [$net getBTerms] 0]
    set name [string map {[ _ ] {}} [$port getName]]_port_buffer
    # Place: the nearest free site to the pin's centre, in the row whose turn it is, else the other.
    set want [expr {(($centre - [$buffer getWidth] / 2 - $x_low) / $site_width) * $site_width + $x_low}]
    set placed 0
    for {set step 0} {$step < 40 && !$placed} {incr step} {
      foreach sign {1 -1} {
        set x [expr {$want + $sign * $step * $site_width}]
        if {$x < $x_low || $x + [$buffer getWidth] > $x_high} continue
        foreach choice [list [expr {$index % 2}] [expr {1 - $index % 2}]] {
          lassign [lindex $rows $choice] y used
          if {[free_at $used $x [$buffer getWidth]]} {
            lset rows $choice [list $y [concat $used [list [list $x [expr {$x + [$buffer getWidth]}]]]]]
            set placed 1
            break
          }
        }
        if {$placed} break
      }
    }
    if {!$placed} { error "no place for the buffer of [$port getName] near x [expr {$centre / double($dbu)}] um" }
    if {$step > 5} { incr moved_far }
    incr index

    # Connect: the port keeps its net, and the partition's pin moves to a new one.
    $net setDoNotTouch 0
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set cell [odb::dbInst_create $block $buffer $name]
    set inner [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $inner
    if {[$port getIoType] eq "INPUT"} {
      [$cell findITerm A] connect $net
      [$cell findITerm Y] connect $inner
      incr inputs
    } elseif {[$port getIoType] eq "OUTPUT"} {
      [$cell findITerm A] connect $inner
      [$cell findITerm Y] connect $net
      incr outputs
    } else {
      error "link port [$port getName] is [$port getIoType]"
    }
    $cell setOrient [row_orient $y]
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    lappend link_cells $cell
    lappend link_nets $net $inner
  }
}
puts "LINK $row_count rows, $tap_count taps, $inputs input and $outputs output port buffers,\
 $moved_far more than 5 sites from their pins"
if {$inputs + $outputs != 3096} { error "expected 3,096 link port buffers, made [expr {$inputs + $outputs}]" }


# SUPPLY
# Each strip's three rails are tied to the M9 straps that pass over them. pdngen stacks the middle rail
# (VSS) up to every VSS strap, two cuts wide at the M8-M9 cut pitch (at full width such stacks closed a
# third of a strip's M3 tracks on top-9). It places almost none on the two VDD rails: the outer one
# runs under the link pins (M5, 0.3 um from the die edge) and the inner one 0.27 um from the partition,
# and a first run of this stage left 27 of 288 VDD stacks. The VDD rails are therefore joined by an M3
# strap under each VDD M9 strap, with an M2-M3 via on each rail, and that strap is stacked up to M9
# in the strip's middle, with the same vias as pdngen's VSS stacks there.
# pdngen lays followpins along every row, so the spine's rows are set aside while it runs and made
# again afterwards, as they were; new shapes outside the strips are removed.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
proc supply_boxes {} {
  set boxes {}
  foreach net {VDD VSS} {
    foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$wire getWires] { lappend boxes $box }
    }
  }
  return $boxes
}
set spine_rows {}
foreach row [$block getRows] {
  if {[string match LINK_* [$row getName]]} continue
  lappend spine_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
    [$row getDirection] [$row getSiteCount] [$row getSpacing]]
  odb::dbRow_destroy $row
}
set before [dict create]
foreach box [supply_boxes] { dict set before $box 1 }
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name drawn -existing
define_pdn_grid -name links -voltage_domains CORE
add_pdn_stripe -grid links -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid links -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid links -layers {M1 M2}
add_pdn_connect -grid links -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}
pdngen
foreach spec $spine_rows {
  odb::dbRow_create $block {*}$spec
}
proc in_strip {x y} {
  foreach strip $::strips {
    lassign $strip face x_low x_high rows
    set ys [lsort -integer [list [lindex $rows 0 0] [lindex $rows 1 0]]]
    if {$x >= $x_low && $x <= $x_high && $y >= [lindex $ys 0] && $y <= [lindex $ys 0] + 2 * $::row_height} {
      return 1
    }
  }
  return 0
}
set kept 0
set removed 0
foreach box [supply_boxes] {
  if {[dict exists $before $box]} continue
  if {[in_strip [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]} {
    incr kept
  } else {
    odb::dbSBox_destroy $box
    incr removed
  }
}
puts "LINK supply: pdngen's shapes in the strips $kept, outside them removed $removed"

# VDD straps: one per VDD M9 strap over a strip.
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set stack {}
foreach name {VIA34_1_2_114_114 VIA45_1_2_114_114 via5_6_24_32_1_1_114_114 via6_7_2000_54_1_2_114_114
              via7_8_2000_54_1_2_114_114 via8_9_2000_80_1_2_114_114} {
  set via [$block findVia $name]
  if {$via eq "NULL"} { error "pdngen made no $name for the VSS stacks" }
  lappend stack $via
}
set via23 [$block findVia VIA23_1_2_114_114]
if {$via23 eq "NULL"} { error "pdngen made no VIA23_1_2_114_114" }
proc via_box {via layer} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "[$via getName] has no $layer box"
}
# The M3 strap is as wide as the M3 landing of the vias on it.
lassign [via_box $via23 M3] a_x0 a_y0 a_x1 a_y1
lassign [via_box [lindex $stack 0] M3] b_x0 b_y0 b_x1 b_y1
set half_width [expr {max(-$a_x0, $a_x1, -$b_x0, $b_x1)}]
set half_end [expr {max(-$a_y0, $a_y1)}]
# pdngen's fill patches beside the VSS stacks, as offsets from the stack's centre.
set patches {{M5 -69 -27 69 27} {M6 -84 -27 84 27} {M8 -94 -20 94 20}}
set tech [ord::get_db_tech]
set m3 [$tech findLayer M3]
set wire [odb::dbSWire_create $vdd ROUTED]
set straps 0
foreach box [supply_boxes] {
  if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [[[$box getSWire] getNet] getName] ne "VDD"} continue
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach strip $strips {
    lassign $strip face x_low x_high rows
    if {$x - $half_width < $x_low + 2 * [$tap getWidth] || $x + $half_width > $x_high - 2 * [$tap getWidth]} continue
    set ys [lsort -integer [list [lindex $rows 0 0] [lindex $rows 1 0]]]
    set low [lindex $ys 0]
    set middle [expr {$low + $row_height}]
    set high [expr {$low + 2 * $row_height}]
    odb::dbSBox_create $wire $m3 [expr {$x - $half_width}] [expr {$low - $half_end}] \
      [expr {$x + $half_width}] [expr {$high + $half_end}] STRIPE
    odb::dbSBox_create $wire $via23 $x $low STRIPE
    odb::dbSBox_create $wire $via23 $x $high STRIPE
    foreach via $stack { odb::dbSBox_create $wire $via $x $middle STRIPE }
    foreach patch $patches {
      lassign $patch layer x0 y0 x1 y1
      odb::dbSBox_create $wire [$tech findLayer $layer] [expr {$x + $x0}] [expr {$middle + $y0}] \
        [expr {$x + $x1}] [expr {$middle + $y1}] DRCFILL
    }
    incr straps
  }
}
puts "LINK supply: $straps VDD straps on M3 with their stacks"
if {$straps < 100} { error "only $straps VDD straps in the strips" }

# The VDD straps' vias sit on the strips' outer rails, so those must be VDD and the middle one VSS:
# count pdngen's VSS stacks on each strip's middle rail.
foreach strip $strips {
  lassign $strip face x_low x_high rows
  set middle [expr {[lindex [lsort -integer [list [lindex $rows 0 0] [lindex $rows 1 0]]] 0] + $row_height}]
  set count 0
  foreach w [$vss getSWires] {
    foreach box [$w getWires] {
      if {[$box isVia] && [$box getBlockVia] eq $via23} {
        lassign [$box getViaXY] x y
        if {$y == $middle && $x >= $x_low && $x <= $x_high} { incr count }
      }
    }
  }
  puts "LINK $face strip: $count VSS stacks on its middle rail"
  if {$count < 20} { error "$face strip: $count VSS stacks on its middle rail" }
}
source [file join [file dirname [info script]] band_vias.tcl]
set without 0
foreach entry [band_stacks_without_v1] {
  lassign $entry face count missing
  puts "LINK $face strip: $missing of $count VSS stacks without an M1-M2 via within 0.5 um"
  incr without $missing
}
if {$without} { error "$without VSS stacks in the strips without an M1-M2 via beside them" }
global_connect
foreach cell $link_cells {
  foreach pin {VDD VSS} {
    if {[[$cell findITerm $pin] getNet] ne [$block findNet $pin]} { error "[$cell getName]/$pin is not on $pin" }
  }
  $cell setDoNotTouch 1
}
foreach net $link_nets { $net setDoNotTouch 1 }
check_placement

write_db $build/6_1_links.odb
