# Earliest arrival at each output of hxe_face, in the session that writes its timing view (views.sdc, one
# corner, the final database and its SPEF), for scripts/view_early.py. The view's clock-to-output arcs are
# write_timing_model's latest nominal delays; this gives the early side that they leave out.
foreach name {VIEW_ODB VIEW_SPEF VIEW_CORNER VIEW_OUT} {
  if {![info exists ::env($name)]} { puts "FAIL $name is not set"; exit 1 }
}
set flow [file normalize [file join [file dirname [info script]] .. flow hxe_face]]
set corners [list $::env(VIEW_CORNER)]
source $flow/libraries.tcl
read_db $::env(VIEW_ODB)
source $flow/settings.tcl
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $flow/views.sdc
set_propagated_clock [all_clocks]

set out [open $::env(VIEW_OUT) w]
set count 0
set launch [all_registers -clock_pins]
foreach port [get_ports -filter "direction == output"] {
  set ends [find_timing_paths -path_delay min -from $launch -to $port -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    puts $out "[get_full_name $port] none"
    continue
  }
  set end [lindex $ends 0]
  set start [[$end path] pin]
  puts $out [format "%s %.3f %s" [get_full_name $port] [sta::time_sta_ui [$end data_arrival_time]] [get_full_name $start]]
  incr count
}
close $out
puts "early arrivals of $count outputs at $::env(VIEW_CORNER) in $::env(VIEW_OUT)"
