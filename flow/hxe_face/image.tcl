if {![info exists odb]} {
  set odb [expr {[info exists ::env(IMAGE_ODB)] ? $::env(IMAGE_ODB) : "$::env(FACE_BUILD)/$::env(IMAGE_STAGE).odb"}]
  set boxes [expr {[info exists ::env(IMAGE_BOXES)] ? $::env(IMAGE_BOXES)
                   : "$::env(FACE_BUILD)/images/$::env(IMAGE_STAGE).boxes"}]
}
if {![info exists pin_families]} {
  set pin_families {
    {^rx_} receive_link
    {^tx_} transmit_link
    {^dsp_} dispatch
    {^fwd_} forward
    {^sum_} sum
    {.} control_and_scan
  }
}
read_db $odb
set block [ord::get_db_block]
set design [$block getName]
file mkdir [file dirname $boxes]
set out [open $boxes w]

# Boxes for scripts/layout_image.py, one a line: kind, one or two labels, corners in um.
proc box {out fields rect} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $fields \
    [expr {[$rect xMin] / 1e3}] [expr {[$rect yMin] / 1e3}] [expr {[$rect xMax] / 1e3}] [expr {[$rect yMax] / 1e3}]]
}

puts $out "design $design"
box $out die [$block getDieArea]
box $out core [$block getCoreArea]

# CELL KINDS
# Synthesis keeps the hierarchy only in the names of flops and clock gates (u_adder.sum_word...). Logic and
# the flow's buffers have flat names, so each takes the unit of the register fewest nets away.
set unit [dict create]
set seeds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  set master_name [$master getName]
  if {[$master isBlock]} {
    box $out [list macro $name $master_name] [$inst getBBox]
    if {[string first . $name] > 0} {
      dict set unit $inst [lindex [split $name .] 0]
      lappend seeds $inst
    }
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} continue
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {[regexp {^(BUF|INV)} $master_name] && $output ne "" && [$output getNet] ne "NULL"
      && [[$output getNet] getSigType] eq "CLOCK"} {
    dict set unit $inst clock_tree
    continue
  }
  if {[regexp {^(S?DF|ICG|DHL|DLL)} $master_name]} {
    dict set unit $inst [expr {[string first . $name] > 0 ? [lindex [split $name .] 0] : $design}]
    lappend seeds $inst
  }
}

# UNITS BY CONNECTION
# Scan, clock and wide nets (resets, enables) would join every unit, so they are not followed.
set front $seeds
while {[llength $front]} {
  set next {}
  foreach inst $front {
    set label [dict get $unit $inst]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {SI SE CLK GCLK}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pins [$net getITerms]
      if {[llength $pins] > 40} continue
      foreach pin $pins {
        set other [$pin getInst]
        if {[dict exists $unit $other] || [[$other getMaster] isBlock]} continue
        dict set unit $other $label
        lappend next $other
      }
    }
  }
  set front $next
}

set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  if {[dict exists $unit $inst]} {
    set label [dict get $unit $inst]
  } elseif {[regexp {^(input|output)\d+$} [$inst getName]]} {
    set label port_buffers
  } else {
    set label other
  }
  box $out [list cell $label] [$inst getBBox]
  incr cells
}

# M7 STRAPS
set straps 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        box $out [list strap $net] $wire
        incr straps
      }
    }
  }
}

# PINS
# Families first, in the order of their bands outward from the edge.
foreach {pattern family} $pin_families {
  puts $out "family $family"
}
set die [$block getDieArea]
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach {pattern family} $pin_families {
    if {[regexp $pattern $name]} break
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set to_west [expr {[$shape xMin] - [$die xMin]}]
      set to_east [expr {[$die xMax] - [$shape xMax]}]
      set to_south [expr {[$shape yMin] - [$die yMin]}]
      set to_north [expr {[$die yMax] - [$shape yMax]}]
      set nearest [tcl::mathfunc::min $to_west $to_east $to_south $to_north]
      set side [lindex {W E S N} [lsearch [list $to_west $to_east $to_south $to_north] $nearest]]
      box $out [list pin $family $side] $shape
      incr pins
    }
  }
}
close $out
puts "IMAGE $cells cells, $straps M7 straps, $pins pins written to $boxes"
