source $::env(HXE_TOP_FLOW)/libraries.tcl
read_db $::env(TOP_RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(HXE_TOP_FLOW)/func.sdc
# scan_en stays free in the flow, so that the chains' shift paths get hold repair (see place.tcl).
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
file mkdir $::env(TOP_RESULTS)/reports

# LAYERS
# Top signals stay on M7 and below, M8 and M9 carry the grid only.
set_routing_layers -signal M2-M7 -clock M4-M6
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
global_route -congestion_report_file $::env(TOP_RESULTS)/reports/5_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON ROUTED ESTIMATES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
detailed_placement
global_route -end_incremental -congestion_report_file $::env(TOP_RESULTS)/reports/5_congestion_repair.rpt
estimate_parasitics -global_routing
global_connect

# REPORTS
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_db $::env(TOP_RESULTS)/5_global_route.odb

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "GLOBAL ROUTE func setup %.1f ps, hold %.1f ps" $setup $hold]

# SHIFT MODE
read_sdc $::env(HXE_TOP_FLOW)/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "SHIFT"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
