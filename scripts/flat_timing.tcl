proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {FLAT_CORNER FLAT_MODE FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_FACE_NETLIST FLAT_FACE_SPEF FLAT_REPORT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} { fail "unknown corner $corner" }
set sdc [file normalize [file join [file dirname [info script]] .. flow hxe_top $mode.sdc]]
foreach file [list $sdc $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_FACE_NETLIST) $::env(FLAT_FACE_SPEF)] {
  if {![file isfile $file] || ![file readable $file]} { fail "cannot read $file" }
}

# LIBRARIES
# The SRAM has a single Liberty view, so the same fakeram model is read at every corner.
set nldm /opt/orfs/flow/platforms/asap7/lib/NLDM
set tag [dict get $corner_tags $corner]
suppress_msg 1212
foreach vt {LVT SLVT} {
  foreach lib [list \
      asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $nldm/$lib
  }
}
read_liberty $nldm/fakeram_256x128.lib

# NETLISTS
# Black boxes are refused, so a cell without a Liberty model stops the link.
read_verilog $::env(FLAT_FACE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes hxe_top]} { fail "hxe_top does not link" }

set faces {u_face_xp u_face_xn u_face_yp u_face_yn u_face_zp u_face_zn}
foreach face $faces {
  set instance [get_cells -quiet $face]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne "hxe_face"} {
    fail "no hxe_face instance $face"
  }
  set leaves [llength [get_cells -quiet $face/*]]
  if {$leaves == 0} { fail "$face has no cells" }
}
puts "linked [sta::network_leaf_instance_count] cells, $leaves in each partition"

# PARASITICS
proc capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$status} { error $result }
  return $text
}

# A SPEF warning means a net or pin that the netlist lacks, which is a mismatched pair of files.
proc read_parasitics {file {path ""}} {
  set options [expr {$path eq "" ? {} : [list -path $path]}]
  set messages [capture {set status [catch {read_spef {*}$options $file} result]}]
  puts -nonewline $messages
  set warnings [regexp -all -line {^Warning} $messages]
  set scope [expr {$path eq "" ? "hxe_top" : $path}]
  if {$status} { fail "$file on $scope: $result" }
  if {!$result || $warnings} { fail "$file on $scope: $warnings warnings" }
}

read_parasitics $::env(FLAT_TOP_SPEF)
foreach face $faces {
  read_parasitics $::env(FLAT_FACE_SPEF) $face
}

# Input ports that nothing loads get no net in the SPEF, so only those may stay unannotated.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
set missing {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} continue
  set driver [string trim $line]
  if {$driver eq ""} continue
  set port [get_ports -quiet $driver]
  if {$section eq "unannotated" && [llength $port] == 1 && [get_property $port direction] eq "input"
      && [llength [get_pins -quiet -of_objects [get_nets -quiet $driver]]] == 0} continue
  lappend missing $driver
}
if {[llength $missing]} {
  fail "[llength $missing] drivers without parasitics, first [lrange $missing 0 4]"
}
puts "parasitics on every loaded net"

# CONSTRAINTS
# The port budgets in the SDC are measured from the propagated tree, so the parasitics go in first.
# They count from the register nearest the mean clock arrival of the level (at_mean_arrival of sign-off's
# sdc.tcl). At the top's own sign-off the partitions are macros, so that mean is over the top's registers
# only; flat, at_mean_arrival would also count the partitions' registers, whose insertion is longer, and
# move every port budget by the difference (21.4 ps at SS on top-14n, where the flat and the hierarchical
# paths from grid_wr_ready had the same data delay). A copy of the mode's SDC therefore takes the
# reference from flat_top_reference, which ranks the registers as at_mean_arrival does but leaves out
# those inside the partitions. It uses the helper's own latency procedures, sourced by the SDC.
proc flat_top_reference {clock} {
  global faces flat_reference
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} { fail "no register is clocked by $clock" }
  set own {}
  set inside 0
  dict for {pin corners} [dict get $all $clock] {
    set name [sta::get_full_name $pin]
    if {[lsearch -exact $faces [lindex [split $name /] 0]] >= 0 && [llength [split $name /]] > 2} {
      incr inside
      continue
    }
    dict set own $pin $corners
  }
  if {![dict size $own]} { fail "$clock reaches no top register ($inside in the partitions)" }
  set sums {}
  dict for {pin corners} $own { dict for {corner time} $corners { dict lappend sums $corner $time } }
  set means [dict map {corner values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  set ranked {}
  dict for {pin corners} $own {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} continue
    set off 0
    dict for {corner time} [dict get $rising $clock] { set off [expr {max($off, abs($time - [dict get $means $corner]))}] }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if {![llength $ranked]} { fail "$clock reaches every top register inverted" }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  set mean [sta::time_sta_ui [lindex [dict values $means] 0]]
  lappend flat_reference [format "%s: %s, mean of %d top registers %.1f ps (%d partition registers left out)" \
    $clock $label [dict size $own] $mean $inside]
  return [list -clock $clock -reference_pin $pin]
}

set sdc_text [read [set channel [open $sdc]]]
close $channel
set calls [regexp -all {\[at_mean_arrival } $sdc_text]
if {$calls == 0} { fail "$sdc has no at_mean_arrival to take the reference from" }
set flat_sdc [file rootname $::env(FLAT_REPORT)].sdc
set channel [open $flat_sdc w]
puts -nonewline $channel [string map {{[at_mean_arrival } {[flat_top_reference }} $sdc_text]
close $channel
set flat_reference {}
set ::clock_tree_built 1
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
if {[llength $flat_reference] != $calls} { fail "[llength $flat_reference] of $calls references taken" }
foreach line $flat_reference { puts "reference $line" }

# RESULTS
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set slew_violations [sta::max_slew_violation_count]
set cap_violations [sta::max_capacitance_violation_count]

# REPORT
set report [open $::env(FLAT_REPORT) w]
puts $report "flat timing of hxe_top, $corner corner ($tag), $mode mode"
puts $report "top netlist $::env(FLAT_TOP_NETLIST)"
puts $report "top SPEF $::env(FLAT_TOP_SPEF)"
puts $report "partition netlist $::env(FLAT_FACE_NETLIST)"
puts $report "partition SPEF $::env(FLAT_FACE_SPEF), on [join $faces {, }]"
puts $report ""
puts $report $annotation
puts $report "port budgets count from the register nearest the mean arrival of the top's own registers:"
foreach line $flat_reference { puts $report "  $line" }
puts $report [format "setup worst slack %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
puts $report [format "hold worst slack %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
puts $report "max slew violations $slew_violations, max capacitance violations $cap_violations"

set path_options {-fields {slew cap input_pins} -digits 1}
sta::parse_report_path_options flat_timing path_options full 0
foreach {kind delay} {setup max hold min} {
  puts $report "\n[string toupper $kind] FIVE WORST PATHS\n"
  set ends [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  puts $report [capture {sta::report_path_ends [lrange $ends 0 4]}]
}

puts $report "\nSLEW AND CAPACITANCE VIOLATIONS\n"
puts $report [capture {report_check_types -max_slew -max_capacitance -violators}]
close $report

puts [format "RESULT %s %s %.1f %.1f %.1f %.1f %d %d" $corner $mode \
  $setup_wns $setup_tns $hold_wns $hold_tns $slew_violations $cap_violations]
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "FAIL negative slack at $corner $mode"
  exit 1
}
# The pins inside the partitions are seen only here, so their slew and load limits fail the check too.
if {$slew_violations || $cap_violations} {
  puts "FAIL $slew_violations slew and $cap_violations capacitance violations at $corner $mode"
  exit 1
}
puts "PASS $corner $mode"
