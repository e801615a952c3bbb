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

proc violations {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "ECO setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $setup $hold $slew $capacitance]
  return [expr {$setup < 0 || $hold < 0 || $slew || $capacitance}]
}

# CHECK
# The routed database passes unchanged when its extracted timing is clean in the flow's own view.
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
repair_timing -hold -hold_margin 5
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
detailed_route -output_drc $build/reports/9_eco_drc.rpt -verbose 1

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

write_db $build/9_final.odb
write_def $build/9_final.def
