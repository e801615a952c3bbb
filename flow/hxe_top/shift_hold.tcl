source $::env(HXE_TOP_FLOW)/libraries.tcl
read_db $::env(TOP_RESULTS)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(HXE_TOP_FLOW)/func.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M6
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SHIFT HOLD
# repair_timing leaves the chains' SI pins on flops behind the clock gates, whose branch arrives up to 75 ps
# after the free one at FF: the hold buffer it would put at the previous flop's QN also delays that flop's
# functional loads, whose setup it must keep. Each such SI pin gets hold cells of its own instead, placed
# beside it, a round at a time until every SI pin has 10 ps of hold at FF. The hold stage after global route
# checks shift hold again with routed estimates. At 20 ps, top-12 still took 8,210 cells on 10,908 SI pins,
# since a neighbour on the same clock leaf has about that much to spare.
set margin 10.0
set report $::env(TOP_RESULTS)/reports/4_2_shift_hold.txt
file mkdir [file dirname $report]
set added 0
for {set round 1} {$round <= 8} {incr round} {
  report_checks -path_delay min -group_path_count 50000 -endpoint_path_count 1 -format end -corner fast \
    -slack_max $margin > $report
  set file [open $report]
  set lines [split [read $file] \n]
  close $file
  set pins {}
  foreach line $lines {
    if {[regexp {^(\S+)/SI \(SDFH\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> flop slack]} {
      lappend pins [list $flop $slack]
    }
  }
  puts [format "SHIFT HOLD round %d: %d SI pins under %.0f ps" $round [llength $pins] $margin]
  if {![llength $pins]} break
  foreach entry $pins {
    lassign $entry flop slack
    set need [expr {$margin - $slack}]
    set master [[ord::get_db] findMaster [expr {$need > 30 ? "HB4xp67_ASAP7_75t_L" : "HB1xp67_ASAP7_75t_L"}]]
    set inst [sta::sta_to_db_inst [get_cells $flop]]
    set input [$inst findITerm SI]
    set net [$input getNet]
    set cell [odb::dbInst_create $block $master shift_hold_[incr added]]
    set output [odb::dbNet_create $block shift_hold_[set added]_net]
    $input disconnect
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $output
    $input connect $output
    lassign [$inst getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "SHIFT HOLD $added hold cells on SI pins"
check_placement
global_connect

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
write_db $::env(TOP_RESULTS)/4_2_shift_hold.odb
