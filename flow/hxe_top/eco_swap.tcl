source $::env(HXE_TOP_FLOW)/libraries.tcl
set build $::env(TOP_RESULTS)
# THRESHOLD SWAP
# A metal-only ECO on the filled database (7_final.odb): the cells listed below change to the same cell in
# another threshold voltage. The kit's LVT and SLVT cells share their layout but for the implant layers
# (their LEF macros differ only there), so no cell moves, no wire changes, and the second ECO round's
# parasitics still hold. An ECO round that adds a cell routes again the nets of every cell within 1 um
# (eco.tcl), which can move nearby scan links by a picosecond or more, and takes about 50 minutes here.
#
# u_grid_port.g_buffer[9]'s entry clock gate, ICGx2 from LVT to SLVT. Top-20's sign-off read hold -0.27 ps
# at FF, in func and shift, on one scan link: g_buffer[8].entry_value[32]/QN through three hold buffers
# to g_buffer[9].entry_value[32]/SI. The capture clock there runs through g_buffer[9]'s gate 73 ps after
# the launch clock through g_buffer[8]'s; the faster gate brings the capture clock 1.6 ps earlier, for
# all 270 registers behind it. In the flow's view of 7_eco_2's parasitics that pin went from -0.27 to
# +1.29 ps, and the worst hold from these registers' own launches from 6.59 to 5.24 ps; setup into them
# stays above 560 ps, and the design's worst setup (+10.54 ps) is elsewhere.
#
# The stage fails unless, after the swaps, the flow's view reads hold met at FF and setup met at SS, with
# scan_en free as in the ECO rounds, so that scan links are timed too.
# Database names keep the backslash before a bracket; list parsing takes one backslash away.
set swaps {
  {u_grid_port.g_buffer\\[9\\].u_gate.u_cell ICGx2_ASAP7_75t_SL}
}

read_db $build/7_final.odb
source $platform/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $build/7_eco_2.spef
}
set ::clock_tree_built 1
read_sdc $::env(HXE_TOP_FLOW)/func.sdc
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

proc worst {tag} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "SWAP %s: setup %.2f ps, hold %.2f ps" $tag $setup $hold]
  return [list $setup $hold]
}
worst before
report_checks -path_delay min -group_path_count 5 -format end -corner fast

set block [ord::get_db_block]
foreach swap $swaps {
  lassign $swap name cell
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $cell]
  if {$inst eq "NULL" || $master eq "NULL"} {
    puts "SWAP ERROR no instance $name or no cell $cell"
    exit 1
  }
  set old [[$inst getMaster] getName]
  if {[string map {_SL {} _L {}} $old] ne [string map {_SL {} _L {}} $cell]} {
    puts "SWAP ERROR $name is $old, not the same cell as $cell in another threshold voltage"
    exit 1
  }
  set location [$inst getLocation]
  if {![$inst swapMaster $master]} {
    puts "SWAP ERROR $name could not take $cell"
    exit 1
  }
  if {[$inst getLocation] ne $location || [[$inst getMaster] getName] ne $cell} {
    puts "SWAP ERROR $name moved or kept its cell"
    exit 1
  }
  puts "SWAP $name $old -> $cell"
}
lassign [worst after] setup hold
report_checks -path_delay min -group_path_count 5 -format end -corner fast
if {$setup < 0 || $hold < 0} {
  puts "SWAP ERROR timing not met after the swaps"
  exit 1
}
write_db $build/7_swap.odb
