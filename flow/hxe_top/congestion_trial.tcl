# TRIAL GLOBAL ROUTE
# Routes a database once with the global route stage's layers and adjustment, but only 2 extra iterations,
# so that it ends in minutes where the stage's 20 iterations and its taking the non-default rules off one
# clock net at a time can run for an hour. The database is not written; the congestion report is.
#   TRIAL_ODB     the database, e.g. build/top13/4_2_shift_hold.odb
#   TRIAL_REPORT  the congestion report to write (read it with scripts/drc_summary.py)
#   TRIAL_NO_NDR  optional: a pattern of clock nets whose non-default rule is taken off first
source $::env(HXE_TOP_FLOW)/libraries.tcl
read_db $::env(TRIAL_ODB)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M6
if {[info exists ::env(TRIAL_NO_NDR)]} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [string match $::env(TRIAL_NO_NDR) [$net getName]]} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "TRIAL non-default rule taken off $cleared nets matching $::env(TRIAL_NO_NDR)"
}
set_global_routing_layer_adjustment M2-M7 0.15
global_route -congestion_report_file $::env(TRIAL_REPORT) -congestion_iterations 2 -allow_congestion -verbose
