source $::env(HXE_TOP_FLOW)/libraries.tcl
set build $::env(TOP_RESULTS)
read_db $build/6_route.odb
source $platform/setRC.tcl
# The SDC comes after the parasitics, so that the port budgets' reference register is chosen on them.
proc load_parasitics {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(HXE_TOP_FLOW)/func.sdc
  unset_case_analysis [get_ports scan_en]
  set_propagated_clock [all_clocks]
}
load_parasitics $build/6_route.spef

# A round's parasitics come from a session of their own on the database that the round wrote, since
# extraction in this session drops the router's patches from the database (seen on face-9's ECO).
proc extract_round {odb spef} {
  set ::env(EXTRACT_ODB) $odb
  set ::env(EXTRACT_SPEF) $spef
  set log [file rootname $spef].log
  if {[catch {exec openroad -no_init -exit -threads 4 $::env(HXE_TOP_FLOW)/extract.tcl > $log 2>@1}]
      || ![file exists $spef]} {
    puts "ECO extraction failed, see $log"
    exit 1
  }
}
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
# The routed database passes unchanged when its extracted timing is clean in the flow's own view, or
# with TOP_ECO_REPAIR=0, which sends the misses to sign-off as they are. It also passes unchanged while
# the route has violations left, since the ECO's detailed_route would then run the whole route again.
set repair [expr {[info exists ::env(TOP_ECO_REPAIR)] ? $::env(TOP_ECO_REPAIR) : 1}]
set drc_report $build/reports/6_route_drc.rpt
if {![file exists $drc_report]} {
  puts "ECO no route report at $drc_report"
  exit 1
}
set file [open $drc_report]
set route_violations [regexp -all -line {^violation type:} [read $file]]
close $file
puts "ECO $route_violations routing violations left"
if {$route_violations} { set repair 0 }
report_checks -path_delay min -group_path_count 10 -format end -corner fast
report_checks -path_delay max -group_path_count 10 -format end -corner slow
if {![violations] || !$repair} {
  write_db $build/7_final.odb
  write_def $build/7_final.def
  exit
}

# REPAIR
# Fillers come out so that new cells can land; only the nets whose pins change are routed again. A round
# repairs, routes the changed nets, extracts again and checks once more, since an ECO's reroute can move a
# path it did not touch: on face-9 one scan hop went from 8.2 ps to -2.6 ps of hold that way.
set block [ord::get_db_block]
for {set round 1} {$round <= 2} {incr round} {
  puts "ECO round $round"
  set pins [dict create]
  foreach net [$block getNets] {
    dict set pins [$net getName] [llength [$net getITerms]]
  }
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }

  # HOLD PINS
  # Read before any change, on the extracted parasitics. As in hold.tcl, each short pin gets one cell beside
  # it, sized by the hold asked for, where its setup slack covers the cell's delay at SS with 5 ps to spare.
  set margin 5.0
  set cells {{8 BUFx2_ASAP7_75t_L 22} {20 HB1xp67_ASAP7_75t_L 30} {1000 HB4xp67_ASAP7_75t_L 60}}
  set short [dict create]
  foreach corner {fast slow} {
    set report $build/reports/7_eco_hold_$corner.txt
    report_checks -path_delay min -group_path_count 50000 -endpoint_path_count 1 -format end -corner $corner \
      -slack_max $margin > $report
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {![regexp {^(\S+) \((\S+)\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> pin cell slack]} continue
      if {$cell in {input output}} continue
      if {![dict exists $short $pin] || $slack < [dict get $short $pin]} { dict set short $pin $slack }
    }
    close $file
  }
  set hold_pins {}
  dict for {name slack} $short {
    set need [expr {$margin - $slack}]
    set setup [get_property [get_pins $name] slack_max]
    foreach entry $cells {
      lassign $entry limit cell_name cost
      if {$need <= $limit} break
    }
    if {$setup < $cost + 5} {
      puts [format "ECO skipped %s: hold %.1f ps, setup %.1f ps" $name $slack $setup]
      continue
    }
    lappend hold_pins [list [sta::sta_to_db_pin [get_pins $name]] $cell_name]
  }

  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 5
  set added 0
  foreach entry $hold_pins {
    lassign $entry input cell_name
    set inst [$input getInst]
    set net [$input getNet]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $cell_name] eco_hold_${round}_[incr added]]
    set output [odb::dbNet_create $block eco_hold_${round}_[set added]_net]
    $input disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    $input connect $output
    if {[[$inst getMaster] isBlock]} {
      lassign [$input getAvgXY] found x y
    } else {
      lassign [$inst getLocation] x y
    }
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  puts "ECO $added hold cells"
  detailed_placement
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]
        || [dict get $places $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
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
  detailed_route -output_drc $build/reports/7_eco_drc_$round.rpt -verbose 1

  write_db $build/7_eco_$round.odb
  file delete $build/7_eco_$round.spef
  extract_round $build/7_eco_$round.odb $build/7_eco_$round.spef
  load_parasitics $build/7_eco_$round.spef
  if {![violations]} break
}

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

write_db $build/7_final.odb
write_def $build/7_final.def
