proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {IR_LEVEL IR_ODB IR_SDC IR_OUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
if {$level ni {face top}} { fail "IR_LEVEL must be face or top, not $level" }
foreach file [list $::env(IR_ODB) $::env(IR_SDC)] {
  if {![file exists $file]} { fail "no file at $file" }
}

# Static drop is solved at P_peak and scaled by this factor, which is exact because the grid is linear and every
# sink scales alike.
set margin 1.25
set supply 0.7
set macro_peak_w 3.5e-3
set activity_peak 0.5

# LIBERTY
# Typical corner, so that power and drop are both taken at the 0.7 V nominal supply. The SRAM Liberty is left
# out: each macro's current is given to the solver as a fixed power, which psm only honours on its own for an
# instance without a Liberty cell.
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach file [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_TT_nldm_2*.lib*]] {
    read_liberty $file
  }
}
set macro_lib $platform/lib/NLDM/fakeram_256x128.lib
set handle [open $macro_lib]
set text [read $handle]
close $handle
if {![regexp {leakage_power_unit\s*:\s*"1uW"} $text]
    || ![regexp {\n\s*cell_leakage_power\s*:\s*([0-9.eE+-]+)\s*;} $text -> macro_leakage_uw]} {
  fail "no leakage in uW found in $macro_lib"
}
set macro_idle_w [expr {$macro_leakage_uw * 1e-6}]

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set design [$block getName]
read_sdc $::env(IR_SDC)
if {[llength [all_clocks]] == 0} { fail "no clock defined by $::env(IR_SDC)" }

# WIRE AND LAYER RESISTANCE
# The platform leaves M8 and M9 without resistance. Both come from the RESOVER table of the kit's extraction
# rules, in the platform's set_layer_rc units.
source $platform/setRC.tcl
set rules $platform/rcx_patterns.rules
set handle [open $rules]
set text [read $handle]
close $handle
foreach layer {M8 M9} {
  set level_number [string range $layer 1 end]
  if {![regexp "Metal $level_number RESOVER 0\\s+DIST count \\d+ width (\\S+)\\s+\\S+ \\S+ \\S+ (\\S+)" \
      $text -> width resistance($layer)]} {
    fail "no $layer resistance in $rules"
  }
  set_layer_rc -layer $layer -resistance $resistance($layer)
}
estimate_parasitics -placement

# MACROS AND PARTITIONS
# Blocks are found by their LEF class. In the partition they are the slab SRAMs, in the top the partitions.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend blocks $inst }
}
if {![llength $blocks]} { fail "$design has no block instances" }

# PEAK ACTIVITY
# Every net of the level switches as random data would, once per two cycles. The clock gates are open, because
# their gated clocks take the clock's own activity. Control logic switches less than this in a fold, so the
# figure is an upper bound.
set_power_activity -global -activity $activity_peak
set scene [sta::cmd_scene]
set cells_peak_w [lindex [sta::design_power $scene] 3]
if {![string is double -strict $cells_peak_w] || $cells_peak_w <= 0} { fail "no cell power for $design" }

proc read_results {file} {
  set results {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} continue
    if {[llength $line] != 2} { fail "unparsed line in $file: $line" }
    dict set results {*}$line
  }
  close $handle
  return $results
}

# Worst node of one solve, from the solver's voltage at every instance supply pin. A node without a sink sits
# between its neighbours, so the worst node of the grid is one of these pins.
proc worst_pin {file net skip} {
  global supply
  set handle [open $file]
  gets $handle header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    fail "unexpected header in $file: $header"
  }
  set worst {-1 {} {} {}}
  set worst_block {-1 {} {} {}}
  set pins 0
  while {[gets $handle line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} { fail "unparsed line in $file: $line" }
    lassign $fields inst term layer x y voltage
    if {![string is double -strict $voltage]} { fail "unparsed voltage in $file: $line" }
    set drop [expr {$net eq "VSS" ? $voltage : $supply - $voltage}]
    incr pins
    set entry [list $drop $x $y $inst]
    if {[lsearch -exact $skip $inst] >= 0} {
      if {$drop > [lindex $worst_block 0]} { set worst_block $entry }
    } elseif {$drop > [lindex $worst 0]} {
      set worst $entry
    }
  }
  close $handle
  if {$pins == 0} { fail "no supply pins in $file" }
  return [list $worst $worst_block $pins]
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

if {$level eq "face"} {
  # PARTITION POWER
  set macros [llength $blocks]
  set peak_w [expr {$cells_peak_w + $macros * $macro_peak_w}]
  foreach inst $blocks {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_peak_w
  }

  # PARTITION GRID
  # Fed from the partition's own M7 supply pins, all held at the supply.
  set results [open $out/face.result w]
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $out/face_$net.csv
    lassign [worst_pin $out/face_$net.csv $net {}] worst - pins
    lassign $worst drop x y inst
    puts $results [list drop_$net [expr {$drop * $margin}]]
    puts $results [list worst_$net [list $x $y $inst]]
    puts $results [list pins_$net $pins]
  }

  # IDLE PARTITION
  # Clock and leakage only, for the faces that do not stream. The gated clocks still count as running.
  set_power_activity -global -activity 0.0
  set cells_idle_w [lindex [sta::design_power $scene] 3]
  set idle_w [expr {$cells_idle_w + $macros * $macro_idle_w}]

  puts $results [list design $design]
  puts $results [list odb $::env(IR_ODB)]
  puts $results [list macros $macros]
  puts $results [list cells_peak_w $cells_peak_w]
  puts $results [list peak_w $peak_w]
  puts $results [list cells_idle_w $cells_idle_w]
  puts $results [list idle_w $idle_w]
  close $results
  puts [format "partition %s: P_peak %.2f mW, idle %.2f mW" $design [expr {$peak_w * 1e3}] [expr {$idle_w * 1e3}]]
  exit 0
}

# TOP
foreach name {IR_BUMPS IR_FACE_RESULTS} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
  if {![file exists $::env($name)]} { fail "no file at $::env($name)" }
}
set face [read_results $::env(IR_FACE_RESULTS)]
foreach key {design odb macros cells_peak_w peak_w idle_w drop_VDD drop_VSS worst_VDD worst_VSS pins_VDD} {
  if {![dict exists $face $key]} { fail "$key missing from $::env(IR_FACE_RESULTS)" }
}

# BUMP FEED POINTS
# Each point must lie on an M9 strap of its own net, because psm moves a source that misses the grid to the
# nearest node without a word.
set dbu [$block getDbUnitsPerMicron]
foreach net {VDD VSS} {
  set straps($net) {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $straps($net)]} { fail "$net has no M9 straps in $design" }
  set points($net) {}
}
set handle [open $::env(IR_BUMPS)]
set net {}
set line_number 0
foreach line [split [read $handle] "\n"] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#" || $line eq {[power]}} continue
  if {[regexp {^sources\.(VDD|VSS)\s*=\s*\[$} $line -> net]} continue
  if {$line eq "\]"} {
    set net {}
    continue
  }
  if {$net eq "" || ![regexp {^\[\s*"(\w+)"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\],?$} $line -> layer x y]} {
    fail "unparsed line $line_number of $::env(IR_BUMPS): $line"
  }
  if {$layer ne "M9"} { fail "feed point on $layer, not M9, at line $line_number of $::env(IR_BUMPS)" }
  set x_dbu [expr {round($x * $dbu)}]
  set y_dbu [expr {round($y * $dbu)}]
  set landed 0
  foreach strap $straps($net) {
    lassign $strap x_low y_low x_high y_high
    if {$x_dbu >= $x_low && $x_dbu <= $x_high && $y_dbu >= $y_low && $y_dbu <= $y_high} {
      set landed 1
      break
    }
  }
  if {!$landed} { fail "$net feed point ($x, $y) at line $line_number of $::env(IR_BUMPS) is on no $net M9 strap" }
  lappend points($net) [list $x $y]
}
close $handle

# One source box per point, as wide as the 2 um spacing of the points, so that the boxes of a landing cover
# its straps once. Points are grouped into bumps by the 50 um cell of the bump array that holds them, which
# holds while the landings stay clear of multiples of 50 um.
set source_size 2.0
set bump_pitch 50.0
foreach net {VDD VSS} {
  if {![llength $points($net)]} { fail "no $net feed points in $::env(IR_BUMPS)" }
  set voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  set handle [open $out/bumps_$net.vsrc w]
  set landings {}
  foreach point $points($net) {
    lassign $point x y
    puts $handle "$x,$y,$source_size,$voltage"
    dict lappend landings [list [expr {int(floor($x / $bump_pitch))}] [expr {int(floor($y / $bump_pitch))}]] $point
  }
  close $handle
  set bumps($net) {}
  foreach {key landing} $landings {
    set xs [lsort -real [lmap point $landing {lindex $point 0}]]
    set ys [lsort -real [lmap point $landing {lindex $point 1}]]
    lappend bumps($net) [format "(%.1f,%.1f)" [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] \
      [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]]
  }
}

# PARTITION CURRENTS
# A partition is a block without Liberty, so its whole current is the power given here. psm joins the
# instance's M7 pins in one node, which is the same ideal pin that the partition's own solve is fed from.
# The two faces of one pass stream and the other four idle. Each column of the floorplan holds one pass pair,
# and every pair is solved.
set faces [lsort [lmap inst $blocks {$inst getName}]]
set columns {}
foreach inst $blocks {
  set box [$inst getBBox]
  dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] [$inst getName]
}
foreach {centre pair} $columns {
  if {[llength $pair] != 2} { fail "partition column at x [expr {$centre / $dbu}] um holds $pair, not a pair" }
}
set top_peak_w [expr {$cells_peak_w + 2 * [dict get $face peak_w] + ([llength $faces] - 2) * [dict get $face idle_w]}]

foreach net {VDD VSS} {
  set top_worst($net) {-1 {} {} {}}
  set pin_worst($net) {-1 {} {} {}}
}
foreach {centre pair} $columns {
  foreach name $faces {
    set power [dict get $face [expr {$name in $pair ? "peak_w" : "idle_w"}]]
    set_pdnsim_inst_power -inst $name -power $power
  }
  set label [join $pair +]
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $out/bumps_$net.vsrc -voltage_file $out/top_${label}_$net.csv
    lassign [worst_pin $out/top_${label}_$net.csv $net $faces] spine pin pins
    set pins_top($net) $pins
    puts [format "pair %s %s: spine cells %.2f mV, partition pins %.2f mV" $label $net \
      [expr {[lindex $spine 0] * $margin * 1e3}] [expr {[lindex $pin 0] * $margin * 1e3}]]
    foreach candidate [list $spine $pin] {
      if {[lindex $candidate 0] > [lindex $top_worst($net) 0]} {
        set top_worst($net) $candidate
        set top_pair($net) $label
      }
    }
    if {[lindex $pin 0] > [lindex $pin_worst($net) 0]} { set pin_worst($net) $pin }
  }
}

# REPORT
set limit_pct 3.0
set limit_v [expr {$supply * $limit_pct / 100}]
set report [open $out/ir_peak.rpt w]
proc line {text} {
  global report
  puts $report $text
  puts $text
}
line "Static IR drop at $margin times peak power, $supply V supply, typical corner Liberty"
line "partition [dict get $face odb]"
line "top       $::env(IR_ODB)"
line [format "P_peak partition %.2f mW: cells %.2f mW at activity %.1f with clocks at their SDC rates, plus %d macros at %.1f mW" \
  [expr {[dict get $face peak_w] * 1e3}] [expr {[dict get $face cells_peak_w] * 1e3}] $activity_peak \
  [dict get $face macros] [expr {$macro_peak_w * 1e3}]]
line [format "P_peak top %.2f mW: spine cells %.2f mW at activity %.1f, 2 streaming partitions at P_peak, %d idle at %.2f mW (clocks and leakage, macros %.3f mW each)" \
  [expr {$top_peak_w * 1e3}] [expr {$cells_peak_w * 1e3}] $activity_peak [expr {[llength $faces] - 2}] \
  [expr {[dict get $face idle_w] * 1e3}] [expr {$macro_idle_w * 1e3}]]
line [format "Solved at P_peak, %d supply pins in the partition and %d in the top, drops scaled by %.2f" \
  [dict get $face pins_VDD] $pins_top(VDD) $margin]
line [format "M8 %s and M9 %s kOhm/um from %s, other layers and vias from %s" \
  $resistance(M8) $resistance(M9) $rules $platform/setRC.tcl]
line "Bumps from $::env(IR_BUMPS): [llength $bumps(VDD)] VDD, [llength $bumps(VSS)] VSS, [llength $points(VDD)] and [llength $points(VSS)] feed points on M9"
foreach net {VDD VSS} {
  line "$net bump centres (um): [join $bumps($net) { }]"
}
set verdict PASS
foreach net {VDD VSS} {
  lassign $top_worst($net) top_drop x y inst
  set top_drop [expr {$top_drop * $margin}]
  line [format "top       %s %6.2f mV %5.2f%% worst at (%s, %s) %s, pass %s streaming" $net [expr {$top_drop * 1e3}] \
    [expr {100 * $top_drop / $supply}] $x $y $inst $top_pair($net)]
  set face_drop [dict get $face drop_$net]
  lassign [dict get $face worst_$net] x y inst
  line [format "partition %s %6.2f mV %5.2f%% worst at (%s, %s) %s" $net [expr {$face_drop * 1e3}] \
    [expr {100 * $face_drop / $supply}] $x $y $inst]
  set sum [expr {$top_drop + $face_drop}]
  line [format "sum       %s %6.2f mV %5.2f%% limit %.1f%% (%.1f mV)" $net [expr {$sum * 1e3}] \
    [expr {100 * $sum / $supply}] $limit_pct [expr {$limit_v * 1e3}]]
  if {$sum > $limit_v} { set verdict FAIL }
}
line "$verdict static IR drop of both rails through $design and [dict get $face design]"
close $report
if {$verdict ne "PASS"} { exit 1 }
