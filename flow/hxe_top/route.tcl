source $::env(HXE_TOP_FLOW)/libraries.tcl
read_db $::env(TOP_RESULTS)/5_1_hold.odb
file mkdir $::env(TOP_RESULTS)/reports

# LAYERS
set_routing_layers -signal M2-M7 -clock M4-M6

# DETAILED ROUTE
# The router runs its own iterations to the end. Top-9 and top-11 stopped after three passes and left
# 4,088 and 1,932 violations, most of them on M2 in the link strips and the spine.
# A report after every pass shows where the violations lie while the route goes on.
detailed_route -output_drc $::env(TOP_RESULTS)/reports/6_route_drc.rpt -drc_report_iter_step 1 -verbose 1
write_db $::env(TOP_RESULTS)/6_detail_route.odb

# FILL
# Plain fillers only, since decap cells placed after routing can break spacing to the wires. Each Vt has
# fillers of its own, because the implant layers must continue along a row.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

# The database and the DEF are written before any extraction, which drops the router's patches.
write_db $::env(TOP_RESULTS)/6_route.odb
write_def $::env(TOP_RESULTS)/6_route.def
