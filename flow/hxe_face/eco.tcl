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

# A round's route runs in a session of its own (eco_route.tcl) on the database that this session writes
# after its incremental global route. In this session the router stopped on DRT-1231 at
# data_word[87]$_DFF_P_/SI in the third pass of face-10's first round, and the same route in a session
# of its own stopped there too, at the same pass. On DRT-1231 the named pin's cell is offered the next
# site and legalized, the nets of it and of its neighbours lose their wires, and the route runs again,
# at most three times. In face-10's trial the legalizer put the cell back in place, and the second route,
# with 219 nets beside it unrouted, ended with no violation. This session never reads the routed database
# back, so the nets that a round routed have no wires here, and the next round's route takes them again
# with their guides.
proc route_round {round} {
  global build block
  set ::env(ECO_ROUTE_DRC) $build/reports/9_eco_drc_$round.rpt
  set ::env(ECO_ROUTE_OUT) $build/9_eco_$round.odb
  set ::env(ECO_ROUTE_FILL) 0
  file delete $::env(ECO_ROUTE_OUT) $::env(ECO_ROUTE_DRC)
  for {set try 1} {1} {incr try} {
    global_route -end_incremental
    set ::env(ECO_ROUTE_IN) $build/9_eco_${round}_placed.odb
    write_db $::env(ECO_ROUTE_IN)
    set log $build/logs/9_eco_${round}_route_$try.log
    set code [child eco_route.tcl $log]
    if {$code == 0} break
    if {$code != 2 || $try == 3} {
      puts "ECO the round's route failed (exit $code), see $log"
      exit 1
    }
    set file [open $log]
    set text [read $file]
    close $file
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![regexp {^(.*)/([^/]+)$} [lindex $pins end] -> inst_name pin_name]} { error "DRT-1231 named no pin in $log" }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "DRT-1231 at $inst_name, an instance not found" }
    global_route -start_incremental
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $site}] $y
    detailed_placement
    lassign [$inst getLocation] moved_x moved_y
    puts [format "ECO DRT-1231 at %s: the cell moves from (%d, %d) to (%d, %d), %d nets beside it routed again (try %d)" \
      [lindex $pins end] $x $y $moved_x $moved_y [unroute_beside $inst 2000] [expr {$try + 1}]]
  }
  set file [open $::env(ECO_ROUTE_DRC)]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  puts "ECO $count routing violations after the round's route"
  if {$count} {
    file rename -force $::env(ECO_ROUTE_OUT) $build/9_eco_$round.failed.odb
    puts "ECO the round fails; its database is 9_eco_$round.failed.odb"
    exit 1
  }
  file delete $::env(ECO_ROUTE_IN)
}

# Runs a stage script in an OpenROAD session of its own and returns its exit code, echoing the router's
# pass lines.
proc child {script log} {
  set code 0
  if {[catch {exec openroad -no_init -exit -threads [ord::thread_count] \
                [file join [file dirname $::eco_sdc] $script] > $log 2>@1}]} {
    set code [lindex $::errorCode 2]
    if {[lindex $::errorCode 0] ne "CHILDSTATUS"} { set code 1 }
  }
  set file [open $log]
  foreach line [split [read $file] \n] {
    if {[regexp {DRT-0195|DRT-0199|DRT-0267.*elapsed time = [0-9:]+, memory|^ECO_ROUTE} $line]} { puts $line }
  }
  close $file
  return $code
}

# Unroutes the nets of an instance and of the instances within a margin (DBU) of it.
proc unroute_beside {inst margin} {
  global block
  set box [$inst getBBox]
  set count 0
  foreach other [$block getInsts] {
    set near [$other getBBox]
    if {[$near xMax] < [$box xMin] - $margin || [$near xMin] > [$box xMax] + $margin} continue
    if {[$near yMax] < [$box yMin] - $margin || [$near yMin] > [$box yMax] + $margin} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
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
  route_round $round

  file delete $build/9_eco_$round.spef
  extract_round $build/9_eco_$round.odb $build/9_eco_$round.spef
  load_parasitics $build/9_eco_$round.spef
  set clean [expr {![violations]}]
}
if {!$clean} {
  puts "ECO violations remain after [expr {$round - 1}] rounds"
}

# FILL
# On the last routed database, in a session of its own, since this one holds no wires of the rounds' nets.
if {$round == 1} {
  file copy -force $build/8_route.odb $build/9_final.odb
  file copy -force $build/8_route.def $build/9_final.def
} else {
  set ::env(ECO_ROUTE_IN) $build/9_eco_[expr {$round - 1}].odb
  set ::env(ECO_ROUTE_OUT) $build/9_final.odb
  set ::env(ECO_ROUTE_DRC) ""
  set ::env(ECO_ROUTE_FILL) 1
  if {[child eco_route.tcl $build/logs/9_eco_fill.log] != 0} {
    puts "ECO fill failed, see $build/logs/9_eco_fill.log"
    exit 1
  }
}
