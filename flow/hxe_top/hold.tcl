set corners {slow typical fast}
source $::env(HXE_TOP_FLOW)/libraries.tcl
read_db $::env(TOP_RESULTS)/5_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(HXE_TOP_FLOW)/func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M6
set_global_routing_layer_adjustment M2-M7 0.15
estimate_parasitics -global_routing
set block [ord::get_db_block]
file mkdir $::env(TOP_RESULTS)/reports

# HOLD IN BOTH MODES
# repair_timing -hold under incremental routing reroutes after every buffer, and had not ended its first
# pass over 1,672 endpoints after 15 minutes (top-9). Each short pin gets hold cells beside it instead, a round
# at a time, and the round's new nets are routed together. Each round collects the short pins of both modes
# at every corner: a stage that judged function alone left shift hold at -11.3 ps (top-11), on paths
# between the two clocks, which shift runs as one. A pin takes a cell only while its function setup slack
# covers the cell's delay at SS with 5 ps to spare: in the first version of this stage, cells sized by the
# hold asked for at FF took the grid port's write registers to -15.2 ps of setup (top-9).
proc load_mode {mode} {
  if {$mode eq "func"} {
    unset_case_analysis [get_ports {rst_n presetn}]
  }
  read_sdc $::env(HXE_TOP_FLOW)/$mode.sdc
  set_propagated_clock [all_clocks]
}
set margin 10.0
# {need up to, cell, its delay at SS} in ps
set cells {{8 BUFx2_ASAP7_75t_L 22} {20 HB1xp67_ASAP7_75t_L 30} {1000 HB4xp67_ASAP7_75t_L 60}}
set report $::env(TOP_RESULTS)/reports/5_1_hold.txt
set added 0
set skipped {}
proc short_pins {{pins {}}} {
  global margin report corners
  foreach corner $corners {
    report_checks -path_delay min -group_path_count 50000 -endpoint_path_count 1 -format end -corner $corner \
      -slack_max $margin > $report
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {![regexp {^(\S+) \((\S+)\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)} $line -> pin cell slack]} continue
      if {$cell in {input output}} continue
      if {![dict exists $pins $pin] || $slack < [lindex [dict get $pins $pin] 0]} {
        dict set pins $pin [list $slack $corner]
      }
    }
    close $file
  }
  return $pins
}

# SLEW
# The global-route stage's repair_design runs before its setup repair, which left one inverter at 335 ps
# against the 320 ps limit (top-9).
global_route -start_incremental
repair_design -slew_margin 5 -cap_margin 5
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

for {set round 1} {$round <= 6} {incr round} {
  load_mode shift
  estimate_parasitics -global_routing
  set pins [short_pins]
  set shift_pins [dict size $pins]
  load_mode func
  estimate_parasitics -global_routing
  set pins [short_pins $pins]
  puts [format "HOLD round %d: %d pins short in shift" $round $shift_pins]
  puts [format "HOLD round %d: %d pins under %.0f ps" $round [dict size $pins] $margin]
  if {![dict size $pins]} break
  global_route -start_incremental
  set placed 0
  dict for {name short} $pins {
    lassign $short slack corner
    set need [expr {$margin - $slack}]
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    foreach entry $cells {
      lassign $entry limit cell_name cost
      if {$need <= $limit} break
    }
    if {$setup < $cost + 5} {
      dict set skipped $name [format "hold %.1f ps at %s, setup %.1f ps" $slack $corner $setup]
      continue
    }
    set input [sta::sta_to_db_pin $pin]
    set inst [$input getInst]
    set net [$input getNet]
    # A link net runs straight from its die pin to the partition and has no rows beside it for a cell.
    if {[$net isDoNotTouch]} {
      dict set skipped $name [format "hold %.1f ps at %s on the unbuffered link net [$net getName]" $slack $corner]
      continue
    }
    set master [[ord::get_db] findMaster $cell_name]
    set cell [odb::dbInst_create $block $master hold_cell_[incr added]]
    set output [odb::dbNet_create $block hold_cell_[set added]_net]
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
    incr placed
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts [format "HOLD round %d: %d cells placed, %d pins left for lack of setup" $round $placed [dict size $skipped]]
  if {!$placed} break
}
puts "HOLD $added hold cells"
dict for {name reason} $skipped { puts "HOLD skipped $name: $reason" }
check_placement
global_connect

# REPORTS
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -digits 1 -fields {slew cap fanout}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $::env(TOP_RESULTS)/5_1_hold.odb

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "HOLD STAGE func setup %.1f ps, hold %.1f ps" $setup $hold]

read_sdc $::env(HXE_TOP_FLOW)/shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "SHIFT"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
