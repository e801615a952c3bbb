read_db $::env(CELL_ORIGIN_ODB)
set block [ord::get_db_block]

# CLASSES BY MASTER
# These come first, whatever the name: the tie repair names its cells after their loads.
set by_master {
  tap         {^TAPCELL_}
  filler      {^FILLER}
  tie         {^TIE(HI|LO)x}
}

# CLASSES BY NAME
# Each name is given by exactly one stage of the flow, so an instance that matches none of these, or more
# than one, stops the script.
#   synthesis      Yosys: _123_, or the RTL name of a register (u_dispatch.word_q...)
#   port_buffer    buffer_ports and insert_buffer in place.tcl, and links.tcl's link port buffers
#   repair_buffer  repair_design and repair_timing, and the placer's own timing-driven repair (place123)
#   clock_tree     clock_tree_synthesis and the trunk, register delay and partition branches of cts.tcl
#   hold           repair_timing -hold (cts_repair.tcl), hold.tcl, shift_hold.tcl and eco.tcl (eco_hold_N, and
#                  eco_hold_ROUND_N since the ECO runs in rounds)
set by_name {
  synthesis     {^_\d+_$|^u_\w+\.|\$_}
  port_buffer   {^(input|output)\d+$|^\w+_port_buffer\d+$|^link_\w+_port_buffer$}
  repair_buffer {^(place|wire|load_slew|rebuffer|split|clone|max_cap|fanout)\d+$}
  clock_tree    {^(clkbuf_|clkload|delaybuf_)|^clk_port_buffer$|^partition_trunk_\d+$|^register_clock_delay_\d+$|^leaf_delay_\d+$|^\w+_clock_\d+$}
  hold          {^(hold\d+|hold_cell_\d+|shift_hold_\d+|eco_hold_\d+|eco_hold_\d+_\d+)$}
}

proc origin {inst} {
  global by_master by_name
  set master [$inst getMaster]
  if {[$master isBlock]} { return partition }
  foreach {class pattern} $by_master {
    if {[regexp $pattern [$master getName]]} { return $class }
  }
  set name [$inst getName]
  set matches [lmap {class pattern} $by_name {expr {[regexp $pattern $name] ? $class : [continue]}}]
  if {[llength $matches] != 1} {
    error "[$inst getName] ([$master getName]) matches [llength $matches] classes ($matches), not one"
  }
  return [lindex $matches 0]
}

# HOLD CELL LOADS
# A hold cell may drive further hold or repair buffers before it reaches a pin, so its output is followed
# through every buffer to the final loads. A load is a scan load when it is a flop's SI pin, a partition's
# scan_in pin or a scan_out port.
proc final_loads {net seen} {
  upvar $seen visited
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]]} {
      if {[dict exists $visited $inst]} continue
      dict set visited $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[final_loads [$output getNet] visited]
        }
      }
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend loads [expr {[string match scan_in* $pin] ? "scan" : "function"}]
    } else {
      lappend loads [expr {$pin eq "SI" ? "scan" : "function"}]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads [expr {[string match scan_out* [$bterm getName]] ? "scan" : "function"}]
  }
  return $loads
}

proc hold_class {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set visited [dict create $inst 1]
      set loads [lsort -unique [final_loads [$iterm getNet] visited]]
      if {$loads eq "scan"} { return hold_si }
      if {$loads eq "function"} { return hold_function }
      if {$loads eq {function scan}} { return hold_mixed }
      error "hold cell [$inst getName] drives no pin"
    }
  }
  error "hold cell [$inst getName] has no output net"
}

# COUNT
set classes {synthesis port_buffer repair_buffer clock_tree hold_function hold_mixed hold_si tie tap filler partition}
foreach class $classes {
  set count($class) 0
  set area($class) 0.0
}
set dbu [$block getDbUnitsPerMicron]
set total 0
set stages [dict create]
foreach inst [$block getInsts] {
  set class [origin $inst]
  if {$class eq "hold"} {
    set class [hold_class $inst]
    regsub {_?\d+$} [$inst getName] {} stage
    dict incr stages "$stage $class"
  }
  set master [$inst getMaster]
  incr count($class)
  set area($class) [expr {$area($class) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr total
}
set sum 0
foreach class $classes { incr sum $count($class) }
if {$sum != $total} { error "classes hold $sum of $total instances" }

# TABLE
# Shares count cells, that is every instance but taps, fillers and partitions.
set cells [expr {$total - $count(tap) - $count(filler) - $count(partition)}]
puts "ORIGIN database $::env(CELL_ORIGIN_ODB)"
puts [format "ORIGIN %-14s %8s %7s %12s" class instances share "area (um2)"]
foreach class $classes {
  set share [expr {$class in {tap filler partition} ? "" : [format "%.1f%%" [expr {100.0 * $count($class) / $cells}]]}]
  puts [format "ORIGIN %-14s %8d %7s %12.1f" $class $count($class) $share $area($class)]
}
puts [format "ORIGIN %-14s %8d" cells $cells]
puts [format "ORIGIN %-14s %8d" instances $total]

# HOLD CELLS BY STAGE
foreach key [lsort [dict keys $stages]] {
  lassign $key stage class
  puts [format "ORIGIN %-14s %-14s %8d" $stage $class [dict get $stages $key]]
}
