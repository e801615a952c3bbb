# Detailed route of an ECO round in a session of its own (eco.tcl gives the reason). Reads the round's
# placed database, whose changed nets have no wires and carry the incremental global route's guides,
# routes them, places the fillers when asked and writes the routed database. Exit 2 names a pin without
# an access point (DRT-1231), exit 3 a net of two pins or more left without wires.
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(ECO_ROUTE_IN)
source [file join [file dirname [info script]] settings.tcl]

if {$::env(ECO_ROUTE_DRC) ne ""} {
  if {[catch {detailed_route -output_drc $::env(ECO_ROUTE_DRC) -verbose 1} message]} {
    puts "ECO_ROUTE failed: $message"
    if {[string match *1231* $message]} { exit 2 }
    exit 1
  }
}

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

# FILL
if {$::env(ECO_ROUTE_FILL)} {
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement
  global_connect
  write_def [file rootname $::env(ECO_ROUTE_OUT)].def
}
write_db $::env(ECO_ROUTE_OUT)
exit 0
