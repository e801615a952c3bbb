set platform $::env(PLATFORM_DIR)
set nldm $platform/lib/NLDM
set corner $::env(VIEW_CORNER)
set output $::env(VIEW_OUTPUT)

# LIBERTY
# One corner a session: with several loaded, write_timing_model gives every view the slow delays.
set process [dict get {slow SS typical TT fast FF} $corner]
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach vt {LVT SLVT} {
  foreach lib [list \
      asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $nldm/$lib
  }
}
read_liberty $::env(HXE_FACE_VIEWS)/hxe_face_${corner}.lib

# LAYOUT AND PARASITICS
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] views.sdc]
set_propagated_clock [all_clocks]

# VIEWS
file mkdir $output
write_timing_model -library_name hxe_top_$corner $output/hxe_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/hxe_top.lef
}

# CLOCK INSERTION
# The view's clock tree paths are not the delays to balance the block by. Its minimum is the earliest top
# register and its maximum the latest partition pin, both without derate, and the partitions' own trees
# are left out. The log keeps the insertion to every register and the mean that the port budgets count from.
report_clock_latency -include_internal_latency -digits 1
foreach clock {clk pclk} {
  puts [format "INSERTION %s %s mean register arrival %.1f ps" $corner $clock [mean_clock_arrival $clock]]
}

# DERATE IN THE INPUT CHECKS
# write_timing_model sets the derates aside, so each input's setup and hold check is the margin of its
# paths at nominal delay, without the 5% on the top's own buffers, wires and clock tree that sign-off
# counts. As in the partition's views, each check now carries, for its pin and edge, the difference between
# the pin's worst slack at nominal delay and with the derates, both with the input at its clock port's edge
# (the APB ports, presetn and scan_in[36] at pclk's, every other at clk's), so that only the top's own paths
# differ; the reset ports' max-delay checks move the same way. Slack moves one for one with a check's margin,
# in setup and in hold, so the difference is what the check lacks. Every setup and hold table of the view
# must find its margin.
set pclk_inputs {}
set clk_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk pclk}} continue
  if {[string match apb_* $name] || $name in {presetn {scan_in[36]}}} {
    lappend pclk_inputs $port
  } else {
    lappend clk_inputs $port
  }
}
set inputs [concat $clk_inputs $pclk_inputs]
foreach port $inputs { unset_input_delay $port }
set_input_delay 0 -clock clk $clk_inputs
set_input_delay 0 -clock pclk $pclk_inputs
proc pin_slacks {ports} {
  set slacks {}
  foreach port $ports {
    foreach edge {rise fall} {
      dict set slacks [get_full_name $port],hold_rising,$edge [get_property $port slack_min_$edge]
      dict set slacks [get_full_name $port],setup_rising,$edge [get_property $port slack_max_$edge]
    }
  }
  return $slacks
}
set derated [pin_slacks $inputs]
unset_timing_derate
set nominal [pin_slacks $inputs]
set margins {}
dict for {key slack} $nominal {
  # A pin that no path reaches (scan_mode and scan_en under their case analysis) reads an infinite slack.
  set other [dict get $derated $key]
  if {abs($slack) >= 1e20 || abs($other) >= 1e20} {
    dict set margins $key 0.0
    continue
  }
  set margin [expr {$slack - $other}]
  if {$margin < -0.5} {
    puts "Error: $key is $margin ps easier with the derates"
    exit 1
  }
  dict set margins $key [expr {max($margin, 0.0)}]
}

set lib_file $output/hxe_top_$corner.lib
set channel [open $lib_file]
set text [read $channel]
close $channel
set lines {}
set pin ""
set type ""
set edge ""
set moved {}
set checks 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*pin\("(.+)"\) \{$} $line -> name]} {
    set pin $name
  } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
    set type ""
  } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> name]} {
    set type $name
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> name]} {
    set edge $name
    if {$type in {setup_rising hold_rising}} { incr checks }
  } elseif {$type in {setup_rising hold_rising} && [regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head numbers tail]} {
    if {![dict exists $margins $pin,$type,$edge]} {
      puts "Error: no slack for the $type check of $pin ($edge)"
      exit 1
    }
    set margin [dict get $margins $pin,$type,$edge]
    set values {}
    foreach value [split $numbers ","] {
      lappend values [format %.5f [expr {[string trim $value] + $margin}]]
    }
    set line "$head[join $values ,]$tail"
    dict lappend moved $type $margin
  }
  lappend lines $line
}
if {$checks != [llength [concat {*}[dict values $moved]]]} {
  puts "Error: $lib_file has $checks setup and hold tables, of which [llength [concat {*}[dict values $moved]]] were moved"
  exit 1
}
foreach type {setup_rising hold_rising} {
  if {![dict exists $moved $type]} {
    puts "Error: $lib_file has no $type check"
    exit 1
  }
  set list [dict get $moved $type]
  puts [format "MARGIN %s %s: %d checks, %.1f to %.1f ps, mean %.1f ps" $corner $type [llength $list] \
    [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list] [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]]
}
set channel [open $lib_file w]
puts -nonewline $channel [join $lines "\n"]
close $channel
