# Detailed route of an ECO round, in an OpenROAD session of its own (eco.tcl gives the reason). Reads the
# round's placed database, whose changed nets have no wires and carry the incremental global route's
# guides, routes them and writes the routed database. Exit 2 names a pin without an access point
# (DRT-1231), exit 3 a net of two pins or more left without wires; the database is written either way.
read_db $::env(ECO_ROUTE_IN)
set_routing_layers -signal M2-M7 -clock M4-M6
if {[catch {detailed_route -output_drc $::env(ECO_ROUTE_DRC) -drc_report_iter_step 1 -verbose 1} message]} {
  puts "ECO_ROUTE failed: $message"
  if {[string match *1231* $message]} { exit 2 }
  exit 1
}
write_db $::env(ECO_ROUTE_OUT)
set left {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend left [$net getName]
}
puts "ECO_ROUTE [llength $left] nets without wires"
if {[llength $left]} {
  puts "ECO_ROUTE the first without wires: [lindex $left 0]"
  exit 3
}
exit 0
