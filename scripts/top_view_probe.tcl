# Times the top's routed database as its ECO does (func.sdc with scan_en free, both corners), with the
# partition views of HXE_FACE_VIEWS, and prints the worst slack, the endpoints below 0 and the partition
# input pins below 5 ps. A probe for comparing partition views, outside the flow and sign-off.
# openroad -no_init -exit scripts/top_view_probe.tcl with PLATFORM_DIR, HXE_FACE_VIEWS, ODB, SPEF and MODE.
source [file join [file dirname [info script]] .. flow hxe_top libraries.tcl]
read_db $::env(ODB)
source $platform/setRC.tcl
foreach corner {slow fast} { read_spef -corner $corner $::env(SPEF) }
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. flow hxe_top $::env(MODE).sdc]
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set face_inputs [get_pins -of_objects [get_cells u_face_*] -filter "direction == input"]
foreach {delay corner} {max slow min fast} {
  set all [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
  set face [find_timing_paths -path_delay $delay -corner $corner -to $face_inputs -slack_max 5 -group_path_count 100000 \
    -endpoint_path_count 1]
  set worst_face [expr {[llength $face] ? [format %.2f [get_property [lindex $face 0] slack]] : "none"}]
  puts [format "VIEW %s %s %s: worst %.2f ps, %d endpoints below 0; partition inputs: %d below 5 ps, worst %s" \
    $::env(MODE) $delay $corner [sta::time_sta_ui [sta::worst_slack_cmd $delay]] [llength $all] [llength $face] $worst_face]
}
