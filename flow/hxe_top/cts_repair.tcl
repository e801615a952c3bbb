source $::env(HXE_TOP_FLOW)/libraries.tcl
read_db $::env(TOP_RESULTS)/4_1_cts_tree.odb
set sdc $::env(HXE_TOP_FLOW)/func.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M6
set_wire_rc -clock -layer M5

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean register arrival once the tree exists, so the SDC is read again.
set ::clock_tree_built 1
source $sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIE CELLS AND HELD NETS
# One TIEHI held the reset synchronizer's D and SETN pins and 12 more loads at 369 ps of slew (top-8), and
# the scan_mode port buffer drove eight loads over 90 um at 581 ps, which repair_design had left while case
# analysis held the port. Each tie load gets a tie cell of its own, and scan_mode is left free while the
# design is repaired.
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_mode]

# TIMING REPAIR
# Hold is repaired with 20 ps to spare. Global route made the clock nets slower than the placement estimate
# and took 1,919 endpoints of top-6 from a 15 ps margin to -44 ps at FF, and its incremental hold repair
# then ran for 20 minutes without ending. Flat timing also reads hold inside a partition 4 to 6 ps worse
# than its view does.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_pin_swap
# The SI pins are left to the shift hold stage, which places their cells beside them at its own margin: with
# scan_en free here as well, top-12 put 8,088 cells on SI pins in this step and 8,210 more in that stage.
# Holding scan_en at 0 does not do it, since SDFHx1's SI hold checks stay timed under that case analysis
# (top-14's step still put 15,618 cells on SI pins), so the step takes them out by a false path of its own,
# which it removes again before anything else is timed.
set si_pins [get_pins -hierarchical */SI]
set_false_path -hold -to $si_pins
repair_timing -hold -hold_margin 20 -max_buffer_percent 20
unset_path_exceptions -hold -to $si_pins
detailed_placement
check_placement
estimate_parasitics -placement
global_connect

# REPORTS
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_db $::env(TOP_RESULTS)/4_cts.odb

# SHIFT MODE
read_sdc $::env(HXE_TOP_FLOW)/shift.sdc
set_propagated_clock [all_clocks]
puts "SHIFT"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
