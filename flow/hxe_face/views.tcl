set corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] libraries.tcl]
set build $::env(FACE_BUILD)
read_db $build/final/final.odb
source [file join [file dirname [info script]] settings.tcl]
read_spef $build/views/hxe_face.spef
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] views.sdc]
set_propagated_clock [all_clocks]

file mkdir $build/views
write_timing_model -library_name hxe_face_$::env(VIEW_CORNER) $build/views/hxe_face_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/hxe_face.lef
  write_verilog $build/views/hxe_face.v
  write_sdc -no_timestamp $build/views/hxe_face.sdc
}

# SLEW LIMIT AT THE PINS
# write_timing_model gives the partition's pins no slew limit, so the top neither repaired nor checked the
# slew of the nets into them: flat at SS, top-14n with face-9b had 84 pins inside the partitions over
# 320 ps (worst 732.5 ps at the hold buffer on scan_in[5] of u_face_xp), on nets from the top's taps that
# the top's own sign-off passed. The model takes the cells' own limit, 320 ps at every corner of the kit,
# on every input pin and as its library default. OpenSTA applies only the pin attribute to the macro's
# pins: with the library default alone, the top's view of top-14n still counted 98 violators at SS and
# read 732.2 ps at u_face_xp/scan_in[5] without a miss; with the pin attribute it counts 182, as flat
# timing does.
# DERATE IN THE INPUT CHECKS
# write_timing_model sets the derates aside, so each input's setup and hold check is the margin of its
# paths at nominal delay, and the 5% on the partition's own clock and data paths (10% on the SRAM) was
# missing at the top: flat at FF in shift, top-14n with face-9b read -0.7 ps into u_face_zn/bist_request
# where the top's view passed. Each check now carries, for its pin and edge, the difference between the
# pin's worst slack at nominal delay and with the derates, both with the input at the clock port's edge so
# that only the partition's own paths differ. Slack moves one for one with a check's margin, in setup and
# in hold, so the difference is what the check lacks.
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} { lappend inputs $port }
}
foreach port $inputs { unset_input_delay $port }
set_input_delay 0 -clock clk $inputs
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
  set margin [expr {$slack - [dict get $derated $key]}]
  if {abs($slack) < 1e20 && $margin < -0.5} {
    puts "Error: $key is $margin ps easier with the derates"
    exit 1
  }
  dict set margins $key [expr {max($margin, 0.0)}]
}

set lib_file $build/views/hxe_face_$::env(VIEW_CORNER).lib
set channel [open $lib_file]
set text [read $channel]
close $channel
set anchor "  slew_derate_from_library : 1.0;\n"
if {[string first $anchor $text] < 0 || [string first default_max_transition $text] >= 0} {
  puts "Error: $lib_file has no slew_derate_from_library line, or has a slew limit already"
  exit 1
}
set at [expr {[string first $anchor $text] + [string length $anchor]}]
set text "[string range $text 0 [expr {$at - 1}]]  default_max_transition : 320;\n[string range $text $at end]"
set inputs [regsub -all {\n      direction : input;\n} $text "\n      direction : input;\n      max_transition : 320;\n" text]
if {$inputs == 0} {
  puts "Error: $lib_file has no input pin"
  exit 1
}
# Each check's values move by its pin's and edge's margin. Every check must find one.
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
  puts [format "MARGIN %s %s: %d checks, %.1f to %.1f ps, mean %.1f ps" $::env(VIEW_CORNER) $type [llength $list] \
    [tcl::mathfunc::min {*}$list] [tcl::mathfunc::max {*}$list] [expr {[tcl::mathop::+ {*}$list] / [llength $list]}]]
}
set channel [open $lib_file w]
puts -nonewline $channel [join $lines "\n"]
close $channel
