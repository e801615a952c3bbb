source [file join [file dirname [info script]] libraries.tcl]
set build $::env(FACE_BUILD)
read_db $build/8_route.odb
source [file join [file dirname [info script]] settings.tcl]
foreach corner {slow fast} {
  read_spef -corner $corner $build/8_route.spef
}
# The SDC comes after the parasitics, so that the port budgets' reference register is chosen on them.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] flow.sdc]
set_propagated_clock [all_clocks]

# HOLD MARGIN
# Sign-off read face-9's scan path data_word[75] -> u_adder.sum_data[73]/SI at -2.6 ps (FF) where this
# stage's own view read every hold slack at 8.2 ps or more, so the two differ by at least 10.8 ps on a
# direct QN-to-SI hop between two leaves. The stage repairs hold to 15 ps, and a routed database whose
# hold lies under that margin is not passed on unchanged.
set hold_margin 15

proc violations {} {
  global hold_margin
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "ECO setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $setup $hold $slew $capacitance]
  return [expr {$setup < 0 || $hold < $hold_margin || $slew || $capacitance}]
}

# CHECK
# The routed database passes unchanged when its extracted timing is clean in the flow's own view, with the
# hold margin above.
if {![violations]} {
  write_db $build/9_final.odb
  write_def $build/9_final.def
  exit
}

# REPAIR
# Fillers come out so that new cells can land; only the nets whose pins change are routed again.
set block [ord::get_db_block]
set pins [dict create]
foreach net [$block getNets] {
  dict set pins [$net getName] [llength [$net getITerms]]
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin $hold_margin
detailed_placement
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set changed [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pins $name] || [dict get $pins $name] != [llength [$net getITerms]]} {
    dict set changed $name 1
  }
}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO [dict size $changed] nets to route again"
global_route -end_incremental
# A pin that loses its access points to the new cells stops the router (DRT-1231, face-9 at
# u_adder.sum_data[107]/SI after 996 hold buffers). Every signal wire is then destroyed, the guides of the
# incremental global route are kept, and the router runs once more over the whole partition.
if {[catch {detailed_route -output_drc $build/reports/9_eco_drc.rpt -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} { error $message }
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO the router stopped on a pin without access ($message); $destroyed nets are routed again"
  detailed_route -output_drc $build/reports/9_eco_drc.rpt -verbose 1
}

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

write_db $build/9_final.odb
write_def $build/9_final.def
