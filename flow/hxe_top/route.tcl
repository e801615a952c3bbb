source $::env(HXE_TOP_FLOW)/libraries.tcl
read_db $::env(TOP_RESULTS)/5_1_hold.odb
file mkdir $::env(TOP_RESULTS)/reports

# LAYERS
set_routing_layers -signal M2-M7 -clock M4-M6

# DETAILED ROUTE
# Three passes only (iterations 0 to 2). On 13 threads the first pass over the top took 40 minutes and left
# 29,941 violations, the second 51 minutes and left 5,195 (top-9), so a full route did not fit beside a
# sign-off run in this pass of the flow. The violations left are reported and go to sign-off as they are.
detailed_route -output_drc $::env(TOP_RESULTS)/reports/6_route_drc.rpt \
  -droute_end_iter 2 -verbose 1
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
