source $::env(HXE_TOP_FLOW)/libraries.tcl
read_db $::env(TOP_RESULTS)/4_2_shift_hold.odb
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
# Scan flops and the hold cells on their SI pins took the west half of the spine to 69% cell density in
# 20 x 5 um bins, where a quarter of every layer held back overflowed and the router's extra iterations ran
# at four minutes each (top-7). A sixth is held back instead, and the router stops after 20 extra
# iterations, leaving any overflow to detailed routing, which reports what it cannot mend.
set_global_routing_layer_adjustment M2-M7 0.15

# GLOBAL ROUTE
global_route -congestion_report_file $::env(TOP_RESULTS)/reports/5_congestion.rpt -verbose \
  -congestion_iterations 20 -allow_congestion
estimate_parasitics -global_routing
# The port budgets count from the register nearest the mean clock arrival, which func.sdc chooses when it
# is read (at_mean_arrival), so it is read again on the routed estimates. Read before them only, it chose a
# register clocked earlier on the release build's database, whose repair then read +10.0 ps where the
# budgets from the register chosen on the estimates read -18.0 ps (runs/release_build.rst).
read_sdc $::env(HXE_TOP_FLOW)/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON ROUTED ESTIMATES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap
# Hold is left to the next stage (hold.tcl). Here, with every insertion rerouted at once, repair_timing
# -hold had not ended its first pass over 1,121 endpoints after eight minutes (top-8), nor over 1,672 after
# fifteen (top-9).
detailed_placement
global_route -end_incremental -congestion_report_file $::env(TOP_RESULTS)/reports/5_congestion_repair.rpt
estimate_parasitics -global_routing
# Again after the repair's route, for the reports and the hold stage's figures.
read_sdc $::env(HXE_TOP_FLOW)/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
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
