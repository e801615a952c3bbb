source $::env(HXE_TOP_FLOW)/libraries.tcl
set build $::env(TOP_RESULTS)
# STAGES
# Each round of the ECO is a make stage of its own, so that a stopped run starts again from the last round
# that ended: a round's detailed route takes about three hours on this top (top-17), however few nets it
# reroutes. ECO_ROUND 1 routes the link nets and repairs from the routed database (7_eco_1.odb), 2 repairs
# again from the first round's database and parasitics (7_eco_2.odb), and fill fills the second round's
# database (7_final.odb). Each writes its database and, for a round, its extracted parasitics.
set stage $::env(ECO_ROUND)
if {$stage ni {1 2 fill}} {
  puts "ECO unknown ECO_ROUND $stage"
  exit 1
}
set log_file $build/logs/7_eco_$stage.log
if {$stage eq "fill"} {
  read_db $build/7_eco_2.odb
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement
  global_connect
  write_db $build/7_final.odb
  write_def $build/7_final.def
  exit
}
read_db [expr {$stage == 1 ? "$build/6_1_links.odb" : "$build/7_eco_1.odb"}]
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
load_parasitics [expr {$stage == 1 ? "$build/6_route.spef" : "$build/7_eco_1.spef"}]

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
# The routed database passes with only its unrouted nets routed (the link port buffers' nets, from
# links.tcl) when its extracted timing is clean in the flow's own view, or with TOP_ECO_REPAIR=0, which
# sends the misses to sign-off as they are. It also passes so while the route has violations left.
set repair [expr {[info exists ::env(TOP_ECO_REPAIR)] ? $::env(TOP_ECO_REPAIR) : 1}]
set drc_report [expr {$stage == 1 ? "$build/reports/6_route_drc.rpt" : "$build/reports/7_eco_drc_1.rpt"}]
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
set block [ord::get_db_block]
proc unrouted_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend names [$net getName]
  }
  return $names
}
set unrouted [unrouted_nets]
puts "ECO [llength $unrouted] nets without wires"
set repair [expr {$repair && [violations]}]

# ROUTE
# Routes the nets that have lost their wires. detailed_route can stop on DRT-1231 (a pin with no access
# point) at a cell beside a new one, on a net that was not touched (top-14's ECO, at a write buffer
# register's SI pin). The nets of every cell within 1 um of a new or moved cell therefore lose their wires
# as well, and on DRT-1231 those of the named pin's cell and its neighbours do, and the route runs again,
# at most three times.
proc neighbour_nets {boxes halo} {
  set block [ord::get_db_block]
  set bins [dict create]
  set grid 10000
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend bins "[expr {[$box xMin] / $grid}],[expr {[$box yMin] / $grid}]" $inst
  }
  set names [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {($x0 - $halo) / $grid - 1}]} {$bx <= ($x1 + $halo) / $grid} {incr bx} {
      for {set by [expr {($y0 - $halo) / $grid - 1}]} {$by <= ($y1 + $halo) / $grid} {incr by} {
        if {![dict exists $bins "$bx,$by"]} continue
        foreach other [dict get $bins "$bx,$by"] {
          set ob [$other getBBox]
          if {[$ob xMax] < $x0 - $halo || [$ob xMin] > $x1 + $halo
              || [$ob yMax] < $y0 - $halo || [$ob yMin] > $y1 + $halo} continue
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set names [$net getName] 1 }
          }
        }
      }
    }
  }
  return [dict keys $names]
}
proc unroute {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}
# Nets changed in an earlier stage (links.tcl) are not known to this session's incremental global
# route. Taking each off one pin and putting it back did not mark them: on top-17 the incremental route
# reported none of them, and the 3,096 nets between the link port buffers and the partitions' pins, which
# had no guides of their own, stayed without wires through the first round, while the port nets beside them
# were routed on top-14's guides. A net made inside the incremental window is routed, so each net is made
# again under its own name, with its pins and its don't-touch mark.
proc mark_changed {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    set keep_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    set fresh [odb::dbNet_create $block ${name}__eco_remade]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set keep_inst [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $fresh
      $inst setDoNotTouch $keep_inst
    }
    foreach bterm [$net getBTerms] {
      $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
    $fresh setDoNotTouch $keep_net
  }
}
# The route runs in an OpenROAD session of its own (eco_route.tcl) on the database that this session
# writes after its incremental global route. On the release build's second round, the router in this
# session stopped on DRT-1231 at u_merge.tap_data[0][231]/SE before its first pass; the retry in the same
# session ran 64 passes and left 1,979 violations, unchanged from its fifth pass on, while pin_access in a
# fresh session on the same placement found an access point for every pin. A route that stops on
# DRT-1231 in its own session still has the nets beside the named pin's cell lose their wires and runs
# again, at most three times.
proc route_changed {report} {
  global build stage
  set ::env(ECO_ROUTE_DRC) $report
  set ::env(ECO_ROUTE_OUT) $build/7_eco_${stage}_routed.odb
  file delete $::env(ECO_ROUTE_OUT) $report $build/7_eco_$stage.odb
  for {set try 1} {1} {incr try} {
    global_route -end_incremental
    set ::env(ECO_ROUTE_IN) $build/7_eco_${stage}_placed.odb
    write_db $::env(ECO_ROUTE_IN)
    set log $build/logs/7_eco_${stage}_route_$try.log
    set code 0
    if {[catch {exec openroad -no_init -exit -threads [ord::thread_count] \
                  $::env(HXE_TOP_FLOW)/eco_route.tcl > $log 2>@1}]} {
      set code [lindex $::errorCode 2]
      if {[lindex $::errorCode 0] ne "CHILDSTATUS"} { set code 1 }
    }
    set file [open $log]
    set text [read $file]
    close $file
    foreach line [split $text \n] {
      if {[regexp {DRT-0195|DRT-0199|DRT-0267.*elapsed time = [0-9:]+, memory|^ECO_ROUTE} $line]} { puts $line }
    }
    if {$code == 0} return
    if {$code == 3} {
      file rename -force $::env(ECO_ROUTE_OUT) $build/7_eco_${stage}.failed.odb
      puts "ECO the round's route left nets without wires, database in 7_eco_${stage}.failed.odb, see $log"
      exit 1
    }
    if {$code != 2 || $try == 3} {
      puts "ECO the round's route failed (exit $code), see $log"
      exit 1
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    set name [lindex $pins end]
    if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} { error "DRT-1231 named no pin in $log" }
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} { error "DRT-1231 at $name, an instance not found" }
    set box [$inst getBBox]
    global_route -start_incremental
    set nets [neighbour_nets [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] 2000]
    puts "ECO DRT-1231 at $name: [unroute $nets] nets beside it routed again (try [expr {$try + 1}])"
  }
}

# A round's database and parasitics, the latter from a session of their own unless nothing changed. A
# round that leaves a net of two pins or more without wires fails, with its database written to be read.
# A round whose route leaves a violation fails, with its database kept as 7_eco_<round>.failed.odb to be
# read, so that make does not take it for the round's result: the release build's second round left 1,979
# violations and the fill stage filled its database as if it were clean.
proc finish_round {changed} {
  global build stage
  file delete $build/7_eco_$stage.spef
  if {$changed} {
    set report $build/reports/7_eco_drc_$stage.rpt
    if {![file exists $report]} {
      puts "ECO no route report at $report"
      exit 1
    }
    set file [open $report]
    set text [read $file]
    close $file
    set count [regexp -all -line {^violation type:} $text]
    puts "ECO $count routing violations after the round's route"
    if {$count} {
      file rename -force $build/7_eco_${stage}_routed.odb $build/7_eco_${stage}.failed.odb
      puts "ECO the round fails; its database is 7_eco_${stage}.failed.odb"
      exit 1
    }
    file rename -force $build/7_eco_${stage}_routed.odb $build/7_eco_$stage.odb
    file delete $build/7_eco_${stage}_placed.odb
    extract_round $build/7_eco_$stage.odb $build/7_eco_$stage.spef
    load_parasitics $build/7_eco_$stage.spef
    violations
  } else {
    write_db $build/7_eco_$stage.odb
    file copy [expr {$stage == 1 ? "$build/6_route.spef" : "$build/7_eco_1.spef"}] $build/7_eco_$stage.spef
  }
  exit
}
if {!$repair && ![llength $unrouted]} { finish_round 0 }
if {!$repair} {
  # Only the unrouted nets, and those of their cells' neighbours.
  set boxes {}
  foreach name $unrouted {
    foreach iterm [[$block findNet $name] getITerms] {
      set box [[$iterm getInst] getBBox]
      if {![[[$iterm getInst] getMaster] isBlock]} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
  global_route -start_incremental
  mark_changed $unrouted
  puts "ECO [unroute [neighbour_nets $boxes 1000]] nets beside the unrouted ones lose their wires"
  route_changed $build/reports/7_eco_drc_$stage.rpt
  finish_round 1
}

# REPAIR
# Fillers come out so that new cells can land; only the nets whose pins change are routed again. A round
# repairs, routes the changed nets and extracts again, and the next round checks once more, since an
# ECO's reroute can move a path it did not touch: on face-9 one scan hop went from 8.2 ps to -2.6 ps of
# hold that way.
foreach round [list $stage] {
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
  # Read before any change, on the extracted parasitics. As in hold.tcl, each pin under 5 ps of hold gets
  # one cell beside it, sized to reach 5 ps, where its setup slack covers the cell's delay at SS with 5 ps to
  # spare. Scan-in pins that meet hold by less than 5 ps are left alone: on top-17 they drew 35 of the 39
  # cells in the grid port's write buffer, where both ECO routes that stopped did so on DRT-1231 at a
  # register's SI pin. Other pins that meet hold by less get their cell: top-17's second round left 28
  # merge tap D pins from -2.3 to -0.02 ps, every one of which had met hold by 0.02 to 1 ps before that
  # round's reroute (0.29 ps before, -2.33 ps after, at u_merge.tap_data[0][382]).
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
    if {$slack >= 0 && [regexp {/SI$} $name]} continue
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
    set db_pin [sta::sta_to_db_pin [get_pins $name]]
    if {[$db_pin getNet] ne "NULL" && [[$db_pin getNet] isDoNotTouch]} {
      puts [format "ECO skipped %s: hold %.1f ps on a link net, which keeps its port buffer alone" $name $slack]
      continue
    }
    lappend hold_pins [list $db_pin $cell_name]
  }

  remove_fillers
  global_route -start_incremental
  mark_changed $unrouted
  # With a 5% margin, as hold.tcl: top-17's second round repaired 14 slew nets to the limit and left one
  # pin 3.9 ps over it (_55573_/A, 323.9 ps at SS) once routed and extracted.
  repair_design -slew_margin 5 -cap_margin 5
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
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]
        || [dict get $places $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach name $unrouted {
    foreach iterm [[$block findNet $name] getITerms] {
      set box [[$iterm getInst] getBBox]
      if {![[[$iterm getInst] getMaster] isBlock]} { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
    }
  }
  set unrouted {}
  set count [unroute [concat [dict keys $changed] [neighbour_nets $boxes 1000]]]
  puts "ECO [dict size $changed] nets changed; $count nets lose their wires with their neighbours'"
  route_changed $build/reports/7_eco_drc_$round.rpt
  finish_round 1
}
