proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {IR_LEVEL IR_ODB IR_SDC IR_OUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set level $::env(IR_LEVEL)
set out $::env(IR_OUT)
if {$level ni {bumps window face top}} { fail "IR_LEVEL must be bumps, window, face or top, not $level" }
foreach file [list $::env(IR_ODB) $::env(IR_SDC)] {
  if {![file exists $file]} { fail "no file at $file" }
}
if {$level ne "bumps"} {
  foreach name {IR_VCD IR_SCOPE} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
  }
  set vcd $::env(IR_VCD)
  set scope $::env(IR_SCOPE)
  if {![file exists $vcd]} { fail "no file at $vcd" }
}

# Static drop is solved at P_peak and scaled by this factor, which is exact because the grid is linear and every
# sink scales alike.
set margin 1.25
set supply 0.7
set macro_peak_w 3.5e-3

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

# The bump file is checked against the top's straps before any simulation, so a wrong one fails early.
if {$level in {bumps top}} {
  if {![info exists ::env(IR_BUMPS)]} { fail "IR_BUMPS is not set" }
  if {![file exists $::env(IR_BUMPS)]} { fail "no file at $::env(IR_BUMPS)" }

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
    if {[regexp {^# (VDD|VSS) bump at \(([0-9.]+), ([0-9.]+)\)} $line -> bump_net x y]} {
      lappend centres($bump_net) [format "(%.1f,%.1f)" $x $y]
      continue
    }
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

    # A generated bump file names each bump's centre, which the points only bracket.
    if {[info exists centres($net)]} {
      if {[llength $centres($net)] != [llength $bumps($net)]} {
        fail "$::env(IR_BUMPS) names [llength $centres($net)] $net bumps, and its points form [llength $bumps($net)]"
      }
      set bumps($net) $centres($net)
    }
  }
  if {$level eq "bumps"} {
    puts "bumps: [llength $bumps(VDD)] VDD and [llength $bumps(VSS)] VSS, [llength $points(VDD)] and [llength $points(VSS)] feed points, each on an M9 strap of its net"
    exit 0
  }
}

read_sdc $::env(IR_SDC)
if {[llength [all_clocks]] == 0} { fail "no clock defined by $::env(IR_SDC)" }
set period [sta::time_ui_sta [lindex [lsort -real [lmap clock [all_clocks] {get_property $clock period}]] 0]]
if {$period < 1e-10 || $period > 1e-7} { fail "fastest clock period of $period s is not believable" }
set toggle_limit [expr {1.0 / $period}]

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

# SIGNAL PARASITICS
# A routed database is extracted with the kit's rules, an unrouted one is estimated from placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 typical
  extract_parasitics -ext_model_file $rules
  set parasitics "extracted from the routing with $rules"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement (no routing in the database)"
}

# MACROS AND PARTITIONS
# Blocks are found by their LEF class. In the partition they are the slab SRAMs, in the top the partitions.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend blocks $inst }
}
if {![llength $blocks]} { fail "$design has no block instances" }
set scene [sta::cmd_scene]

proc cell_power {} {
  global scene design
  set power [lindex [sta::design_power $scene] 3]
  if {![string is double -strict $power] || $power <= 0} { fail "no cell power for $design" }
  return $power
}

# WINDOW ACTIVITY
# Every cell output pin must take its activity from the dump or from its clock, or the dump and the database
# do not describe the same netlist. Drivers of gated clocks are returned, for the peak to set.
proc read_window {file instance {clock_drivers {}}} {
  global scope design
  set path [string trimright "$scope/$instance" /]
  read_vcd -scope $path $file
  set outputs 0
  set missing {}
  set gated {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "output"} continue
    lassign [sta::get_property $pin activity] density duty origin
    incr outputs
    if {$origin in {vcd clock}} continue
    if {[dict exists $clock_drivers [get_full_name $pin]]} {
      lappend gated $pin
    } else {
      lappend missing [get_full_name $pin]
    }
  }
  if {$outputs == 0} { fail "no output pins in $design" }
  if {[llength $missing]} {
    fail "[llength $missing] of $outputs output pins of $design have no activity from $path in $file,\
      for example [lrange $missing 0 4]"
  }
  return [list $outputs $gated]
}

proc pin_duty {pin what} {
  lassign [sta::get_property $pin activity] density duty origin
  if {$origin ne "vcd"} { fail "$what has no activity from the dump" }
  return $duty
}

# PEAK ACTIVITY
# Data activity scales with the words moved. The dump is rewritten with its times shrunk by the scale, so
# every net toggles that much more often at the same duty, and with the clock nets left out, so that every
# clock pin runs at its clock's rate as if each gate were open in every cycle. A pin above one transition a
# cycle is held there, because no registered net of a zero-delay dump goes faster.
proc read_peak {instance factor} {
  global scope out vcd block toggle_limit level
  set clocks $out/clock_nets_$level.txt
  set handle [open $clocks w]
  set clock_drivers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    puts $handle [$net getName]
    foreach iterm [$net getITerms] {
      # The database escapes brackets in instance names (g_entry\[14\]); the timer's full names do not.
      if {[$iterm isOutputSignal]} {
        dict set clock_drivers [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] 1
      }
    }
  }
  close $handle
  set path [string trimright "$scope/$instance" /]
  set scaled $out/peak_[expr {$instance eq "" ? "top" : $instance}].vcd
  if {[catch {exec awk -v factor=$factor -v scope=$path -v clocks=$clocks -f scripts/ir_scale_vcd.awk $vcd \
      > $scaled 2> $scaled.log}]} {
    fail "the dump was not rescaled for $path, see $scaled.log"
  }
  lassign [read_window $scaled $instance $clock_drivers] outputs gated
  file delete $scaled

  # Past a clock gate the tool derives the clock from the enable's activity, so those drivers are set to the
  # clock's rate here. Setting a pin is slow when activity is read between settings, so none is read.
  foreach pin $gated {
    sta::set_power_pin_activity $pin [expr {2 * $toggle_limit}] 0.5
  }
  set above {}
  set clocked 0
  foreach pin [get_pins -hierarchical *] {
    lassign [sta::get_property $pin activity] density duty origin
    if {$origin eq "clock" || $origin eq "user"} {
      incr clocked
    } elseif {$density > $toggle_limit} {
      lappend above $pin $duty
    }
  }
  if {$clocked == 0} { fail "no clock network pins in [file tail $scaled]" }
  foreach {pin duty} $above {
    sta::set_power_pin_activity $pin $toggle_limit $duty
  }
  return [list $outputs $clocked [expr {[llength $above] / 2}]]
}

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

if {$level eq "window"} {
  if {![info exists ::env(IR_COPIES)] || [llength $::env(IR_COPIES)] == 0} { fail "IR_COPIES is not set" }

  # SLAB HALVES
  # A half is the macros that share one enable net. Its duty is the share of the window in which that enable
  # is high, and the adds are the share with a result on sum_valid.
  # A buffer that the flow put on an enable (face-8 has one) is traced back to the net that it repeats.
  set halves {}
  foreach inst $blocks {
    set enable [$inst findITerm ce_in]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL"} { fail "macro [$inst getName] has no ce_in net" }
    set net [$enable getNet]
    for {set hops 0} {$hops < 20} {incr hops} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set master [[$driver getInst] getMaster]
      if {![regexp {^(BUF|HB)} [$master getName]]} break
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} { fail "buffer [[$driver getInst] getName] has no input net" }
      set net [$input getNet]
    }
    dict lappend halves [$net getName] [$inst getName]
  }
  set macros [llength $blocks]
  if {[dict size $halves] != 2 || $macros != 4} {
    fail "expected four macros in two halves, found $macros in [dict size $halves]"
  }
  set result_port [get_ports -quiet sum_valid]
  if {![llength $result_port]} { fail "$design has no sum_valid port" }

  # WINDOW OF EVERY COPY
  # A copy that adds in the window streams. The others count at their window power, with each macro at its
  # half's duty of 3.5 mW.
  set results [open $out/window.result w]
  set streaming {}
  set idle_w 0.0
  foreach copy $::env(IR_COPIES) {
    set outputs [lindex [read_window $vcd $copy] 0]
    set window_w [cell_power]
    set factors {}
    set macros_w 0.0
    set half_text {}
    foreach {net members} $halves {
      set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
      if {[llength $driver] != 1} { fail "enable net $net has no single driver" }
      set duty [pin_duty $driver "enable net $net of $copy"]
      set macros_w [expr {$macros_w + [llength $members] * ($duty * $macro_peak_w + $macro_idle_w)}]
      lappend half_text [format "%s %.3f" [join $members +] $duty]
      if {$duty > 0} { lappend factors [expr {1.0 / $duty}] }
    }
    set add_duty [pin_duty $result_port "sum_valid of $copy"]
    set text [format "%s window: cells %.2f mW, %d outputs from the dump, adds %.3f a cycle, accesses %s" \
      $copy [expr {$window_w * 1e3}] $outputs $add_duty [join $half_text {, }]]
    if {$add_duty > 0} {
      if {[llength $factors] != 2} { fail "$copy adds in the window but a slab half is never accessed" }
      lappend factors [expr {1.0 / $add_duty}]
      set factor [lindex [lsort -real $factors] end]
      lappend streaming $copy
      puts $results [list factor_$copy $factor]
      append text [format ", scale %.2f" $factor]
    } else {
      set idle_w [expr {max($idle_w, $window_w + $macros_w)}]
      append text [format ", with macros %.2f mW" [expr {($window_w + $macros_w) * 1e3}]]
    }
    puts $results [list line_$copy $text]
    puts "partition $text"
  }
  if {[llength $streaming] != 2} { fail "expected two streaming copies in the window, found [llength $streaming]: $streaming" }
  puts $results [list streaming $streaming]
  puts $results [list idle_w $idle_w]
  puts $results [list macros $macros]
  puts $results [list parasitics $parasitics]
  close $results
  exit 0
}

if {$level eq "face"} {
  foreach name {IR_COPY IR_FACTOR} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
  }
  set copy $::env(IR_COPY)
  set factor $::env(IR_FACTOR)
  if {![string is double -strict $factor] || $factor < 1} { fail "scale $factor is not a number of at least 1" }

  # STREAMING COPY AT PEAK
  # Scaled by the largest of its duty ratios, so that both halves and the adder reach one operation a cycle.
  lassign [read_peak $copy $factor] outputs clocked above
  set cells_w [cell_power]
  foreach inst $blocks {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_peak_w
  }
  set peak_w [expr {$cells_w + [llength $blocks] * $macro_peak_w}]
  set text [format "%s at peak: cells %.2f mW at scale %.2f (%d pins at their clock's rate, %d held at one transition a cycle), P_peak %.2f mW with %d macros at %.1f mW" \
    $copy [expr {$cells_w * 1e3}] $factor $clocked $above [expr {$peak_w * 1e3}] [llength $blocks] [expr {$macro_peak_w * 1e3}]]
  puts "partition $text"

  # PARTITION GRID
  # Fed from the partition's own M7 supply pins, all held at the supply.
  set results [open $out/face_$copy.result w]
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $out/face_${copy}_$net.csv
    lassign [worst_pin $out/face_${copy}_$net.csv $net {}] worst - pins
    lassign $worst drop x y inst
    puts $results [list drop_$net [expr {$drop * $margin}]]
    puts $results [list worst_$net [list $x $y $inst]]
  }
  puts $results [list pins $pins]
  puts $results [list design $design]
  puts $results [list peak_w $peak_w]
  puts $results [list line $text]
  close $results
  exit 0
}

# TOP
foreach name {IR_WINDOW IR_WINDOW_RESULTS IR_FACE_RESULTS IR_FACE_ODB IR_COPIES} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
foreach file [concat $::env(IR_WINDOW_RESULTS) $::env(IR_FACE_RESULTS)] {
  if {![file exists $file]} { fail "no file at $file" }
}

# PARTITION RESULTS
# The partition counts with the streaming copy that gives the higher figure, each rail on its own.
set window [read_results $::env(IR_WINDOW_RESULTS)]
foreach key {streaming idle_w macros parasitics} {
  if {![dict exists $window $key]} { fail "$key missing from $::env(IR_WINDOW_RESULTS)" }
}
set streaming [dict get $window streaming]
set face [dict create peak_w 0.0 factor 1.0 lines {}]
foreach copy $::env(IR_COPIES) {
  if {![dict exists $window line_$copy]} { fail "no window figures of $copy in $::env(IR_WINDOW_RESULTS)" }
  dict lappend face lines [dict get $window line_$copy]
}
foreach net {VDD VSS} {
  dict set face drop_$net -1
}
foreach file $::env(IR_FACE_RESULTS) {
  set copy_results [read_results $file]
  foreach key {drop_VDD drop_VSS worst_VDD worst_VSS pins design peak_w line} {
    if {![dict exists $copy_results $key]} { fail "$key missing from $file" }
  }
  set copy [lindex [regexp -inline {face_(\w+)\.result$} $file] 1]
  if {$copy ni $streaming} { fail "$file is not the result of a streaming copy ($streaming)" }
  dict lappend face lines [dict get $copy_results line]
  dict set face pins [dict get $copy_results pins]
  dict set face design [dict get $copy_results design]
  dict set face peak_w [expr {max([dict get $face peak_w], [dict get $copy_results peak_w])}]
  dict set face factor [expr {max([dict get $face factor], [dict get $window factor_$copy])}]
  foreach net {VDD VSS} {
    if {[dict get $copy_results drop_$net] > [dict get $face drop_$net]} {
      dict set face drop_$net [dict get $copy_results drop_$net]
      dict set face worst_$net [concat [dict get $copy_results worst_$net] $copy]
    }
  }
}
if {[llength $::env(IR_FACE_RESULTS)] != [llength $streaming]} { fail "expected one partition result for each of $streaming" }
dict set face streaming $streaming
dict set face idle_w [dict get $window idle_w]
dict set face parasitics [dict get $window parasitics]
dict set face odb $::env(IR_FACE_ODB)

# SPINE CELLS AT PEAK
# The spine moves the streaming faces' words, so its activity takes the larger of their scales.
set top_factor [dict get $face factor]
lassign [read_peak {} $top_factor] outputs clocked above
set cells_peak_w [cell_power]

# PARTITION CURRENTS
# A partition is a block without Liberty, so its whole current is the power given here. psm joins the
# instance's M7 pins in one node, which is the same ideal pin that the partition's own solve is fed from.
# The two faces of one pass stream and the other four take the highest window power of a face that does not
# stream. Each column of the floorplan holds one pass pair, and every pair is solved.
set faces [lsort [lmap inst $blocks {$inst getName}]]
set columns {}
foreach inst $blocks {
  set box [$inst getBBox]
  dict lappend columns [expr {([$box xMin] + [$box xMax]) / 2}] [$inst getName]
}
foreach {centre pair} $columns {
  if {[llength $pair] != 2} { fail "partition column at x [expr {$centre / $dbu}] um holds $pair, not a pair" }
}
if {[lsort [dict get $face streaming]] ni [lmap {centre pair} $columns {lsort $pair}]} {
  fail "the streaming copies [dict get $face streaming] do not share a column"
}
set top_peak_w [expr {$cells_peak_w + 2 * [dict get $face peak_w] + ([llength $faces] - 2) * [dict get $face idle_w]}]

foreach net {VDD VSS} {
  set top_worst($net) {-1 {} {} {}}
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
  }
}

# DROP SPLIT
# The worst pair of each net is solved again with the solver's node dump, and once more with 10 mW added at
# the worst point's instance. The second solve less the first is that instance's own response, from which
# scripts/ir_report.py, run by ir_peak.sh, splits the worst drop into the parts of its path and draws the drop
# map. psm writes the dump into the working folder, so these solves run in the output folder.
set probe_w 10e-3
set folder [file normalize $out]

# The report's names are read from the environment before the dump solves. Read after them on the full top,
# ::env gave a garbled element name (twice, on two databases), which a small grid did not reproduce.
set top_odb $::env(IR_ODB)
set window_text $::env(IR_WINDOW)
set bump_file $::env(IR_BUMPS)
proc dump_solve {net name} {
  global folder
  set here [pwd]
  cd $folder
  foreach file [glob -nocomplain psm_*.txt] { file delete $file }
  set_debug_level PSM dump 2
  analyze_power_grid -net $net -vsrc $folder/bumps_$net.vsrc
  set_debug_level PSM dump 0
  foreach {dump kept} {psm_nodes.txt nodes psm_V.txt V psm_cond.txt cond} {
    if {![file exists $dump]} { fail "psm wrote no $dump for $name" }
    file rename -force $dump ${name}_$kept.txt
  }
  foreach file [glob -nocomplain psm_*.txt] { file delete $file }
  cd $here
}

# MAP FRAME
proc microns {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}
set die_area [$block getDieArea]
set handle [open $folder/outline.txt w]
puts $handle [format "die %.3f %.3f %.3f %.3f" {*}[microns $die_area]]
foreach inst $blocks {
  puts $handle [format "block %s %.3f %.3f %.3f %.3f" [$inst getName] {*}[microns [$inst getBBox]]]
}
close $handle

set handle [open $folder/split.args w]
foreach net {VDD VSS} {
  lassign $top_worst($net) drop - - inst
  foreach name $faces {
    set_pdnsim_inst_power -inst $name -power [dict get $face [expr {$name in [split $top_pair($net) +] ? "peak_w" : "idle_w"}]]
  }
  dump_solve $net worst_$net
  set base_w 0.0
  if {$inst in $faces} {
    set base_w [dict get $face [expr {$inst in [split $top_pair($net) +] ? "peak_w" : "idle_w"}]]
  }
  set_pdnsim_inst_power -inst $inst -power [expr {$base_w + $probe_w}]
  dump_solve $net probe_$net
  set_pdnsim_inst_power -inst $inst -power $base_w
  puts $handle [list $net $inst $drop $supply $probe_w $margin {*}[lrange [microns $die_area] 2 3]]
}
close $handle

# The window's own power is read last, because its gated clocks would stay on the pins of a later peak dump.
read_window $vcd {}
set cells_window_w [cell_power]

# REPORT
set limit_pct 3.0
set limit_v [expr {$supply * $limit_pct / 100}]
set report [open $out/ir_peak.rpt w]
proc line {text} {
  global report
  puts $report $text
  puts $text
}
line "Static IR drop at $margin times P_peak, $supply V supply, typical corner Liberty"
line "partition [dict get $face odb], parasitics [dict get $face parasitics]"
line "top       $top_odb, parasitics $parasitics"
line "Window $window_text of the workload run, activity from $vcd"
foreach text [dict get $face lines] {
  line "partition $text"
}
line [format "P_peak partition %.2f mW (the higher streaming copy), idle copy %.2f mW (window cells, macros at window duty)" \
  [expr {[dict get $face peak_w] * 1e3}] [expr {[dict get $face idle_w] * 1e3}]]
line [format "P_peak top %.2f mW: spine cells %.2f mW (window %.2f mW, %d outputs from the dump, scale %.2f, %d pins at their clock's rate, %d held at one transition a cycle), 2 streaming partitions, %d idle" \
  [expr {$top_peak_w * 1e3}] [expr {$cells_peak_w * 1e3}] [expr {$cells_window_w * 1e3}] $outputs $top_factor \
  $clocked $above [expr {[llength $faces] - 2}]]
line [format "Solved at P_peak, %d supply pins in the partition and %d in the top, drops scaled by %.2f" \
  [dict get $face pins] $pins_top(VDD) $margin]
line [format "M8 %s and M9 %s kOhm/um from %s, other layers and vias from %s" \
  $resistance(M8) $resistance(M9) $rules $platform/setRC.tcl]
line "Bumps from $bump_file: [llength $bumps(VDD)] VDD, [llength $bumps(VSS)] VSS, [llength $points(VDD)] and [llength $points(VSS)] feed points on M9"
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
  lassign [dict get $face worst_$net] x y inst copy
  line [format "partition %s %6.2f mV %5.2f%% worst at (%s, %s) %s, solved with %s's activity" $net \
    [expr {$face_drop * 1e3}] [expr {100 * $face_drop / $supply}] $x $y $inst $copy]
  set sum [expr {$top_drop + $face_drop}]
  line [format "sum       %s %6.2f mV %5.2f%% limit %.1f%% (%.1f mV)" $net [expr {$sum * 1e3}] \
    [expr {100 * $sum / $supply}] $limit_pct [expr {$limit_v * 1e3}]]
  if {$sum > $limit_v} { set verdict FAIL }
}
line "$verdict static IR drop of both rails through $design and [dict get $face design]"
close $report
if {$verdict ne "PASS"} { exit 1 }
