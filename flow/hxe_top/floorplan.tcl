source $::env(HXE_TOP_FLOW)/libraries.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $face_views/hxe_face.lef
read_verilog $::env(TOP_NETLIST)
link_design hxe_top
read_sdc $::env(HXE_TOP_FLOW)/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# OUTLINE
# The die follows from the partition's abstract: three columns of partitions
# with a plain channel between them, and two rows around the spine.
set face_master [[ord::get_db] findMaster hxe_face]
set face_width [um [$face_master getWidth]]
set face_height [um [$face_master getHeight]]
set row_height 0.270
set channel 6.0                    ;# between columns
set edge [expr {4 * $row_height}]  ;# link pins to the partition's edge
# 288 rows (77.76 um). 224 rows (60.48 um) held the spine's bus wires on M4 and M6, but with the grid
# port's write buffer at the west end its global route kept 328 overflow, and 288 rows took it to none
# (top-14, runs/top13_placement.rst). TOP_SPINE_ROWS overrides it for a trial.
set spine_rows [expr {[info exists ::env(TOP_SPINE_ROWS)] ? $::env(TOP_SPINE_ROWS) : 288}]
set spine_height [expr {$spine_rows * $row_height}]
set core_gap 1.08                  ;# spine rows stop short of the partitions' pins

# Columns stand a whole number of spine strap pitches (5.4 um) apart, so
# that the spine's M5 straps meet every partition at the same place along
# its edge, where it keeps its pins clear of them.
set strap_pitch 5.4
set column_pitch [expr {ceil(($face_width + $channel) / $strap_pitch) * $strap_pitch}]
set channel [expr {$column_pitch - $face_width}]

set site_width 0.054
set die_width [expr {3 * $face_width + 2 * $channel + 2 * $edge}]
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
set die_height [expr {2 * $face_height + $spine_height + 2 * $edge}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
set spine_low [expr {$edge + $face_height}]
set spine_high [expr {$spine_low + $spine_height}]

# The core takes the whole die, so that it holds the partitions. Rows are
# kept in the spine only.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
# Columns hold the x, y and z pairs west to east. The + face sits in the top
# row as drawn (links north); the - face is mirrored about x (links south).
set column 0
foreach axis {x y z} {
  set x [expr {$edge + $column * $column_pitch}]
  place_macro -macro_name u_face_${axis}p -location [list $x $spine_high] -orientation R0
  place_macro -macro_name u_face_${axis}n -location [list $x $edge] -orientation MX
  incr column
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ROWS
set spine_bottom [expr {round(($spine_low + $core_gap) * $dbu)}]
set spine_top [expr {round(($spine_high - $core_gap) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_bottom && [$box yMax] <= $spine_top} continue
  odb::dbRow_destroy $row
}

# LINK PINS
# Every link port goes on the die edge straight above or below the partition
# pin that its net reaches, on the same layer. The net has no buffer at the
# top: the partition's own port buffers meet the port limits.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hxe_face"} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^(rx|tx)_} [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set ports [$net getBTerms]
    if {[llength $ports] != 1} {
      error "[$inst getName]/[[$iterm getMTerm] getName] reaches [llength $ports] ports, not one"
    }
    set port [lindex $ports 0]
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer [[$shape getTechLayer] getName]
    set box [$iterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set width [um [expr {[$box xMax] - [$box xMin]}]]
    if {[$box yMin] > [[$block getDieArea] yMax] / 2} {
      set y $die_height
    } else {
      set y 0
    }
    place_pin -pin_name [$port getName] -layer $layer -location [list $x $y] \
      -pin_size [list $width 0.3] -force_to_die_boundary
  }
}

# SPINE PINS
# Pins alternate between M4 and M6 tracks, in the order given, from the
# bottom of the spine up.
proc place_edge_pins {names x y_low y_high} {
  set count [llength $names]
  set step [expr {($y_high - $y_low) / double($count)}]
  if {$step < 0.1} { error "[llength $names] pins do not fit between $y_low and $y_high" }
  set index 0
  foreach name $names {
    set y [expr {$y_low + ($index + 0.5) * $step}]
    if {$index % 2} {
      set y [expr {0.016 + round(($y - 0.016) / 0.064) * 0.064}]
      place_pin -pin_name $name -layer M6 -location [list $x $y] -pin_size {0.3 0.032} \
        -force_to_die_boundary
    } else {
      set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
      place_pin -pin_name $name -layer M4 -location [list $x $y] -pin_size {0.3 0.024} \
        -force_to_die_boundary
    }
    incr index
  }
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  return [lsort -dictionary $names]
}

# Grid port at the west end, with the clock and core reset between the write
# and the read channels.
set west {}
foreach pattern {grid_wr_data* grid_wr_addr* grid_wr_valid grid_wr_ready clk rst_n
                 grid_rd_req_addr* grid_rd_req_valid grid_rd_req_ready
                 grid_rd_valid grid_rd_ready grid_rd_data*} {
  lappend west {*}[port_names $pattern]
}
place_edge_pins $west 0 [expr {$spine_low + 1}] [expr {$spine_high - 1}]

# APB and scan at the east end.
set east {}
foreach pattern {apb_* pclk presetn scan_en scan_mode scan_in* scan_out*} {
  lappend east {*}[port_names $pattern]
}
place_edge_pins $east $die_width [expr {$spine_low + 1}] [expr {$spine_high - 1}]

foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} continue
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$port getName] has no place on the floorplan"
  }
}

# TAPS
# The rows already stand clear of the partitions, so no halo is needed.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0 -halo_width_y 0

puts [format "die %.3f x %.3f um, partition %.3f x %.3f um, spine %.2f um" \
  $die_width $die_height $face_width $face_height $spine_height]
write_db $::env(TOP_RESULTS)/2_1_floorplan.odb
