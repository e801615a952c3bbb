source [file join [file dirname [info script]] libraries.tcl]
set build $::env(FACE_BUILD)
read_db $build/8_route.odb
source [file join [file dirname [info script]] settings.tcl]
# The SDC comes after the parasitics, so that the port budgets' reference register is chosen on them.
set ::eco_sdc [file join [file dirname [info script]] flow.sdc]
proc load_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::eco_sdc
  set_propagated_clock [all_clocks]
}
load_parasitics $build/8_route.spef

# A round's parasitics come from a session of their own on the database that the round wrote: extraction
# in this session dropped all of the router's patches from the database (35,120 in face-8's DEF, none in
# the first try of this stage).
proc extract_round {odb spef} {
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  set log [file rootname $spef].log
  if {[catch {exec openroad -no_init -exit -threads 4 [file join [file dirname $::eco_sdc] extract.tcl] > $log 2>@1}]
      || ![file exists $spef]} {
    puts "ECO extraction failed, see $log"
    exit 1
  }
}

proc violations {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "ECO setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $setup $hold $slew $capacitance]
  return [expr {$setup < 0 || $hold < 0 || $slew || $capacitance}]
}

# CHECK AND REPAIR
# The routed database passes unchanged when its extracted timing is clean in the flow's own view.
# Otherwise a round repairs it, routes the changed nets, extracts again and checks once more: the
# ECO's reroute moved one scan hop from 8.2 ps to -2.6 ps of hold in face-9, which a stage that
# judged only its view before routing passed on. Fillers come out so that new cells can land; only
# the nets whose pins change are routed again.
set block [ord::get_db_block]
set clean [expr {![violations]}]
for {set round 1} {!$clean && $round <= 3} {incr round} {
  puts "ECO round $round"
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

  write_db $build/9_eco_$round.odb
  file delete $build/9_eco_$round.spef
  extract_round $build/9_eco_$round.odb $build/9_eco_$round.spef
  load_parasitics $build/9_eco_$round.spef
  set clean [expr {![violations]}]
}
if {!$clean} {
  puts "ECO violations remain after [expr {$round - 1}] rounds"
}

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

write_db $build/9_final.odb
write_def $build/9_final.def
