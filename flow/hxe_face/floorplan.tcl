source [file join [file dirname [info script]] libraries.tcl]
set build $::env(FACE_BUILD)

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef

read_verilog $build/synth/1_synth.v
link_design hxe_face
read_sdc [file join [file dirname [info script]] flow.sdc]

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SIZE
# Standard-cell area from synthesis, with each flop at its scan twin's area, grown for repair, hold and the
# clock tree. Face-7 grew 28% with 4,356 hold buffers and ended at 55.2%; the spine's hold budget takes most
# of those away.
set growth 0.22
set utilization 0.53
set macro_master fakeram_256x128
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / 1e6}]
  }
  set cell_area [expr {$cell_area + $area}]
}
if {[llength $macros] != 4} {
  error "expected four $macro_master macros, found [llength $macros]"
}
set core_area [expr {($cell_area * (1 + $growth) + $macro_area) / $utilization}]

# The macros stand upright in the middle, so the core's height is theirs plus a band of logic on the link side
# and one on the spine side. Widths are in steps of 0.432 um (eight sites, nine M5 tracks) and heights of
# 2.16 um (eight rows, 45 M4 tracks), so that macros and pins sit on the grid.
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / 1e3}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / 1e3}]
set link_band 17.28
set spine_band 19.44
set core_height [expr {$macro_height + $link_band + $spine_band}]
set core_height [expr {ceil($core_height / 2.16) * 2.16}]
set core_width [expr {ceil($core_area / $core_height / 0.432) * 0.432}]
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "SIZE cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.0f um2), die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}] $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
source [file join [file dirname [info script]] settings.tcl]

# MACROS
# Each slab half is a pair of macros that share an address, found by the net on addr_in[0]. A pair faces
# itself across a logic column: MY on the west with its pins east, R0 on the east with its pins west.
set pairs [dict create]
foreach inst $macros {
  dict lappend pairs [[[$inst findITerm {addr_in[0]}] getNet] getName] $inst
}
if {[dict size $pairs] != 2} {
  error "expected the macros in two pairs by address, found [dict size $pairs] address nets"
}
set column 12.96
set pair_width [expr {2 * $macro_width + $column}]
set spare [expr {$core_width - 2 * $pair_width}]
set outer [expr {floor($spare / 4 / 0.432) * 0.432}]
set inner [expr {floor(($spare - 2 * $outer) / 0.432) * 0.432}]
set macro_y [expr {$margin + $spine_band}]
set pair_x [expr {$margin + $outer}]
foreach key [lsort [dict keys $pairs]] {
  lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $pairs $key]] west east
  place_macro -macro_name [$west getName] -location [list $pair_x $macro_y] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$pair_x + $macro_width + $column}] $macro_y] -orientation R0
  set pair_x [expr {$pair_x + $pair_width + $inner}]
}

# ROWS AND TAPS
set halo 2.16
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# PINS
# Link pins on the north edge and spine pins on the south edge, on M5 tracks. Data buses interleave by bit,
# so that the bits of one lane leave the edge together. Control sits in the middle of each edge.
#
# The top's spine grid has M5 straps from 0.300 to 0.612 um past every 5.4 um, counted from our west edge,
# since the top sets its columns on that pitch. Spine pins keep one track clear of them on each side, so that
# every pin has a straight way in from the spine (top-9 left 200 shorts at pins under those straps).
set strap_pitch 5.4
set strap_keepout {0.216 0.696}

proc spread_pins {names y {keepout {}}} {
  global die_width strap_pitch
  set first 0.012
  set pitch 0.048
  set tracks {}
  for {set track 0} {$first + $track * $pitch <= $die_width - $first} {incr track} {
    set x [expr {$first + $track * $pitch}]
    set phase [expr {fmod($x, $strap_pitch)}]
    if {[llength $keepout] && $phase >= [lindex $keepout 0] && $phase <= [lindex $keepout 1]} continue
    lappend tracks $x
  }
  set step [expr {max(1, [llength $tracks] / ([llength $names] + 1))}]
  set start [expr {([llength $tracks] - $step * ([llength $names] - 1)) / 2}]
  set index 0
  foreach name $names {
    set x [lindex $tracks [expr {$start + $step * $index}]]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.192} -force_to_die_boundary
    incr index
  }
}

proc bus_bits {names from to} {
  set bits {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    foreach name $names { lappend bits "$name\[$bit\]" }
  }
  return $bits
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] { lappend names [get_full_name $port] }
  return [lsort -dictionary $names]
}

set link_control {rx_valid rx_credit tx_valid tx_credit}
set north [concat [bus_bits {rx_data tx_data} 0 127] $link_control [bus_bits {rx_data tx_data} 128 255]]
spread_pins $north $die_height

set spine_control [port_names {dsp_valid dsp_add dsp_index* dsp_tag* dsp_copy_* sum_valid sum_tag* fwd_valid ctl_* bist_*
  clk rst_n scan_en scan_mode}]
set south [concat [bus_bits {dsp_data fwd_data sum_data} 0 127] $spine_control [bus_bits {dsp_data fwd_data sum_data} 128 255]]

# Scan chains are stitched in vertical slices of the core, one a chain from west to east, so each chain's pins
# go in the middle of its slice.
set chains [llength [get_ports {scan_in[*]}]]
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
  set at [expr {int(($chain + 0.5) * [llength $south] / $chains)}]
  set south [linsert $south $at "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
spread_pins $south 0 $strap_keepout

set placed [llength [concat $north $south]]
if {$placed != [llength [get_ports *]]} {
  error "placed $placed pins of [llength [get_ports *]]"
}

write_db $build/2_floorplan.odb
