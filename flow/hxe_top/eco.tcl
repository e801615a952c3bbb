source $::env(HXE_TOP_FLOW)/libraries.tcl
set build $::env(TOP_RESULTS)
read_db $build/6_route.odb
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_route.spef
}
# The SDC comes after the parasitics, so that the port budgets' reference register is chosen on them.
set ::clock_tree_built 1
read_sdc $::env(HXE_TOP_FLOW)/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M6

proc violations {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "ECO setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $setup $hold $slew $capacitance]
  return [expr {$setup < 0 || $hold < 0 || $slew || $capacitance}]
}

# CHECK
# The routed database passes unchanged when its extracted timing is clean in the flow's own view. At the
# top it also passes unchanged with violations while TOP_ECO_REPAIR is 0: the repair below runs under
# incremental routing, where repair_timing -hold stalled in its first pass at global route (top-6, top-8),
# so the misses go to sign-off as they are.
set repair [expr {[info exists ::env(TOP_ECO_REPAIR)] ? $::env(TOP_ECO_REPAIR) : 0}]
report_checks -path_delay min -group_path_count 10 -format end -corner fast
report_checks -path_delay max -group_path_count 10 -format end -corner slow
if {![violations] || !$repair} {
  write_db $build/7_final.odb
  write_def $build/7_final.def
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
detailed_route -output_drc $build/reports/7_eco_drc.rpt -verbose 1

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

write_db $build/7_final.odb
write_def $build/7_final.def
