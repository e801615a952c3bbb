source [file join [file dirname [info script]] libraries.tcl]
set build $::env(FACE_BUILD)
read_db $build/6_repair.odb
set sdc [file join [file dirname [info script]] flow.sdc]
read_sdc $sdc
source [file join [file dirname [info script]] settings.tcl]

set block [ord::get_db_block]
set buffer BUFx12_ASAP7_75t_L

# Clock pins of the registers and macros below a net, through the tree's buffers and gates.
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master]} {
      lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc arrival_range {iterms} {
  set times [lmap iterm $iterms {get_property [get_pins [$iterm getName]] arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# CLOCK WIRES
# The platform's clock estimate is 51 ohm/um; the tree is routed on M4 to M6, and M5 has 19.
set_wire_rc -clock -layer M5

# GATES
# An ICGx2 gave the compute tree's root a 128 ps edge and took 110 ps to drive two macro clock pins of 25 fF
# each, so the partition gate and both half gates are sized up.
set gates {u_compute_gate.u_cell u_slab.u_receive_gate.u_cell u_slab.u_transmit_gate.u_cell}
foreach name $gates {
  [$block findInst $name] swapMaster [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
}

# TREE
# The free-running registers and the partition gate share the root. Behind the gate, the builder grows a
# register tree and a branch to the two half gates, each of which drives its pair of macros, and then balances
# the gated registers and the macros against the free-running registers with delay buffers.
clock_tree_synthesis -root_buf $buffer -buf_list $buffer -sink_clustering_enable -dont_use_dummy_load
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# BALANCE
# Link-side registers run on the free clock and spine-side ones behind the gate, so both groups hold port
# registers and must meet near the mean. The macros must be clocked no later than the gated registers, so that
# their 50 ps hold time on the inputs is not made worse by skew.
set free {}
set gated {}
set macros {}
foreach iterm [tree_sinks [$block findNet clk]] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $iterm
  } elseif {[string match *compute_clk* [[$iterm getNet] getName]]} {
    lappend gated $iterm
  } else {
    lappend free $iterm
  }
}
set balance {}
foreach group {free gated macros} {
  lassign [arrival_range [set $group]] mean low high
  dict set balance $group $mean
  puts [format "BALANCE %-6s %4d pins, mean %.1f ps, %.1f to %.1f ps at SS" $group [llength [set $group]] $mean $low $high]
}
if {[dict get $balance macros] > [dict get $balance gated]} {
  error "macros are clocked after the gated registers"
}
if {abs([dict get $balance gated] - [dict get $balance free]) > 30} {
  error "gated and free-running registers are more than 30 ps apart"
}
write_db $build/7_cts_tree.odb

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean register arrival once the tree exists, so the SDC is read again.
set ::clock_tree_built 1
source $sdc
report_clock_skew -setup
report_clock_skew -hold

# TIMING REPAIR
# The flow adds 20 ps of hold margin at the macros, whose 50 ps hold time comes from a typical-only view.
set_clock_uncertainty -hold 28 [get_pins u_slab.*.u_macro/clk]
repair_timing -setup -setup_margin 10 -repair_tns 100
# Every input port register needs about 50 ps of hold at FF against a budget that starts at the mean clock
# arrival, which took 4,674 buffers after the RTL's last edits (20% of the cells, the earlier cap).
repair_timing -hold -hold_margin 10 -max_buffer_percent 35
detailed_placement
check_placement
estimate_parasitics -placement
global_connect

# REPORTS
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

write_db $build/7_cts.odb
