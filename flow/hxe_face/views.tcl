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

# SLEW LIMIT AT THE PINS
# write_timing_model gives the partition's pins no slew limit, so the top neither repaired nor checked the
# slew of the nets into them: flat at SS, top-14n with face-9b had 84 pins inside the partitions over
# 320 ps (worst 732.5 ps at the hold buffer on scan_in[5] of u_face_xp), on nets from the top's taps that
# the top's own sign-off passed. The model takes the cells' own limit, 320 ps at every corner of the kit,
# on every input pin and as its library default. OpenSTA applies only the pin attribute to the macro's
# pins: with the library default alone, the top's view of top-14n still counted 98 violators at SS and
# read 732.2 ps at u_face_xp/scan_in[5] without a miss; with the pin attribute it counts 182, as flat
# timing does.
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
set channel [open $lib_file w]
puts -nonewline $channel $text
close $channel
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/hxe_face.lef
  write_verilog $build/views/hxe_face.v
  write_sdc -no_timestamp $build/views/hxe_face.sdc
}
