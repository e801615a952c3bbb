read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}
set repeats [dict create]
proc fail {message {kind ""}} {
  if {$kind ne ""} {
    dict incr ::repeats $kind
    if {[dict get $::repeats $kind] > 3} {
      return
    }
  }
  lappend ::failures $message
}
proc um {value} {
  return [format %.2f [expr {$value / 1e3}]]
}

# UTILIZATION
# Cells, taps and macros over the core. The target holds for the final placement; before the clock tree and
# hold repair it may sit up to five points lower.
set target 53.0
set below 5.0
set above 3.0
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%% (target %.0f%%, window %.0f to %.0f)" $utilization $target [expr {$target - $below}] [expr {$target + $above}]]
if {$utilization < $target - $below || $utilization > $target + $above} {
  fail [format "utilization %.1f%% is outside %.0f to %.0f%%" $utilization [expr {$target - $below}] [expr {$target + $above}]]
}

# MACROS
# Four macros in two pairs that share an address: MY on the west and R0 on the east, level, with a logic
# column between their pin edges.
set halo 2160
set macros {}
set pairs [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    fail "macro [$inst getName] is a [[$inst getMaster] getName]"
    continue
  }
  dict lappend pairs [[[$inst findITerm {addr_in[0]}] getNet] getName] $inst
}
if {[llength $macros] != 4} {
  fail "[llength $macros] macros, where the slab has four"
}
dict for {address pair} $pairs {
  if {[llength $pair] != 2} {
    fail "[llength $pair] macros share $address"
    continue
  }
  set orients [lmap inst $pair {$inst getOrient}]
  if {[lsort $orients] ne {MY R0}} {
    fail "pair [join [lmap inst $pair {$inst getName}] { and }] is [join $orients { and }], not MY beside R0"
    continue
  }
  lassign [expr {[lindex $orients 0] eq "MY" ? $pair : [lreverse $pair]}] west east
  set column [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  if {[[$west getBBox] yMin] != [[$east getBBox] yMin] || $column < 2 * $halo} {
    fail "[$west getName] (MY) and [$east getName] (R0) do not face each other across a column"
  } else {
    puts "pair [$west getName] MY, [$east getName] R0, column [um $column] um"
  }
}

# KEEP-OUTS
# No row and no cell comes within the halo of a macro.
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc intrudes {box keepout} {
  lassign $keepout name x0 y0 x1 y1
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}
set intruders 0
foreach keepout $keepouts {
  foreach row [$block getRows] {
    if {[intrudes [$row getBBox] $keepout]} {
      fail "row [$row getName] enters the halo of [lindex $keepout 0]" row
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    if {[intrudes [$inst getBBox] $keepout]} {
      incr intruders
      if {$intruders <= 3} {
        fail "[$inst getName] lies within the halo of [lindex $keepout 0]"
      }
    }
  }
}
if {$intruders > 3} {
  fail "$intruders cells in all lie within macro halos"
}

# PINS
# Link pins on the north edge, everything else on the south edge, on signal layers.
set max_layer [[$tech findLayer M6] getRoutingLevel]
set sides [dict create north 0 south 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [expr {[string match rx_* $name] || [string match tx_* $name] ? "north" : "south"}]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "pin $name is not placed"
    continue
  }
  foreach pin $pins {
    foreach shape [$pin getBoxes] {
      set edge [expr {$side eq "north" ? [$shape yMax] == [$die yMax] : [$shape yMin] == [$die yMin]}]
      if {!$edge} {
        fail "pin $name is not on the $side edge" side
      }
      if {[[$shape getTechLayer] getRoutingLevel] > $max_layer} {
        fail "pin $name is on [[$shape getTechLayer] getName], above M6" layer
      }
    }
  }
  dict incr sides $side
}
puts "pins: [dict get $sides north] north, [dict get $sides south] south"

# Spine pins clear of the top's spine straps on M5, 0.300 to 0.612 um past every 5.4 um from the west
# edge, with one track on each side.
set covered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[$shape yMin] != [$die yMin] || [[$shape getTechLayer] getName] ne "M5"} continue
      set centre [expr {([$shape xMin] + [$shape xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      set phase [expr {fmod($centre - [$die xMin] / double([$block getDbUnitsPerMicron]), 5.4)}]
      if {$phase >= 0.216 && $phase <= 0.696} {
        incr covered
        if {$covered <= 5} { fail "pin [$bterm getName] at x $centre um lies under the top's spine straps" }
      }
    }
  }
}
puts "pins under spine straps: $covered"

# LAYERS
# Signals to M6, supplies alone on M7.
set layers {}
foreach level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] {
  set layer [$tech findRoutingLayer $level]
  lappend layers [expr {$layer eq "NULL" ? "level $level" : [$layer getName]}]
}
if {$layers ne {M2 M6}} {
  fail "signal layers are [join $layers { to }], not M2 to M6"
}
set high 0
set decoder [odb::dbWireDecoder]
set wire_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $wire_ops && [[$decoder getLayer] getRoutingLevel] > $max_layer} {
      incr high
      break
    }
  }
}
if {$high} {
  fail "$high signal nets are routed above M6"
}

# SCAN FLOPS AND CHAINS
# Every flop is a scan flop whose enable comes from scan_en. Once SI pins are connected, each chain runs
# from scan_in to scan_out, through buffers and inverters only, and the chains hold every flop once.
proc source_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return {none}
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {none}
}

set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    fail "[$inst getName] is a $name, with no scan" flop
  }
  if {[string match SDFH* $name]} {
    lappend flops $inst
  }
}
set unenabled 0
set next [dict create]
set stitched 0
foreach flop $flops {
  if {[source_of [[$flop findITerm SE] getNet]] ne {port scan_en}} {
    incr unenabled
  }
  set from [source_of [[$flop findITerm SI] getNet]]
  if {[lindex $from 0] eq "none"} continue
  incr stitched
  set key [expr {[lindex $from 0] eq "port" ? [lindex $from 1] : [[lindex $from 1] getName]}]
  if {[dict exists $next $key]} {
    fail "$key feeds two scan inputs" chain
  }
  dict set next $key $flop
}
if {$unenabled} {
  fail "$unenabled scan flops have SE from elsewhere than scan_en"
}
puts "scan flops: [llength $flops], stitched [expr {$stitched}]"
if {$stitched} {
  set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
  set seen 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set key "scan_in\[$chain\]"
    set length 0
    while {[dict exists $next $key]} {
      set flop [dict get $next $key]
      dict unset next $key
      set key [$flop getName]
      incr length
    }
    set out [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]]
    if {[lindex $out 0] ne "cell" || [[lindex $out 1] getName] ne $key} {
      fail "chain $chain stops after $length flops, short of scan_out\[$chain\]"
    }
    puts "chain $chain: $length flops"
    incr seen $length
  }
  if {$seen != [llength $flops]} {
    fail "the chains hold $seen of [llength $flops] scan flops"
  }
} else {
  puts "scan chains: not stitched yet"
}

dict for {kind count} $repeats {
  if {$count > 3} {
    lappend failures "[expr {$count - 3}] more failures of the kind '$kind'"
  }
}
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "PASS floorplan and scan targets on [file tail $::env(CHECK_ODB)]"
