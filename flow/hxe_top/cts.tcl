source $::env(HXE_TOP_FLOW)/libraries.tcl
read_db $::env(TOP_RESULTS)/3_2_place.odb
set sdc $::env(HXE_TOP_FLOW)/func.sdc
read_sdc $sdc
# scan_en stays free in the flow, so that the chains' shift paths get hold repair (see place.tcl).
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
set_routing_layers -signal M2-M7 -clock M4-M6

set block [ord::get_db_block]
# The tree and the partitions' trunk are built of SLVT buffers, and the stages that only delay are LVT.
# Every register path's 5% derate grows with the tree's insertion delay: top-12's LVT tree put the registers
# at 690 ps, whose derate took about 65 ps from the grid port's R8 paths and left 1,548 partition link pins
# 26.8 ps short of hold at FF.
set buffer BUFx12_ASAP7_75t_L
set tree_buffer BUFx12_ASAP7_75t_SL
set trunk_buffer BUFx16f_ASAP7_75t_SL

# CLOCK WIRES
# The platform's clock estimate is 51 ohm/um; the tree is routed on M4 to M6, and M5 has 19.
set_wire_rc -clock -layer M5

# CLOCK PORT
# The port's BUFx2 driver would otherwise see both trees' root wires, 43 fF and a 210 ps edge.
set clock_net [$block findNet clk]
set clock_port [$block findBTerm clk]
set dbu [$block getDbUnitsPerMicron]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] clk_port_buffer]
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$port_buffer findITerm A] connect $clock_net
[$port_buffer findITerm Y] connect $root_net
set port_box [$clock_port getBBox]
$port_buffer setLocation [expr {[$port_box xMax] + $dbu}] [$port_box yMin]
$port_buffer setPlacementStatus PLACED

# PARTITIONS OFF THE TREE
# The builder puts the partitions on one macro tree with the 82 clock gates and delays the register tree
# to the partitions' insertion delay, which took the registers to 770 ps. The partitions leave the clock
# net here and get a trunk of their own once the register tree exists.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend partitions $inst }
}
foreach inst $partitions {
  [$inst findITerm clk] disconnect
}

# TREE
clock_tree_synthesis -root_buf $tree_buffer -buf_list $tree_buffer -sink_clustering_enable -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc register_mean {} {
  set arrivals {}
  foreach pin [all_registers -clock clk -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  puts [format "REGISTERS %d clk pins, %.1f to %.1f ps at SS" [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# PARTITION INSERTION DELAY
# The midpoint of the clock pin's min and max clock tree path in the slow view, for a rising edge.
set view [open $::env(HXE_FACE_VIEWS)/hxe_face_slow.lib]
set liberty [read $view]
close $view
set pattern {pin\("clk"\).*?TYPE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
set insertion {}
foreach type {min max} {
  regexp [string map [list TYPE $type] $pattern] $liberty -> delay
  lappend insertion $delay
}
set insertion [expr {([lindex $insertion 0] + [lindex $insertion 1]) / 2}]
set target [expr {[register_mean] - $insertion}]
puts [format "PARTITION TARGET insertion %.1f ps, pin arrival %.1f ps at SS" $insertion $target]

# PARTITION TRUNK
# The partitions' clock pins face the spine at three columns. A trunk of BUFx16f runs along the spine's
# middle from the port, with a buffer at most every 100 um, and each column branches north and south
# to its pins. top-6 had a buffer every 160 um, which took 90 ps a column (151 um) at SS, brought the
# farthest partitions' pins to 306 ps, and so delayed the register tree by six stages (136 ps) to meet them;
# the deeper tree then cost the input ports' hold its 5% derate on every extra stage. At 50 um (top-12), each
# LVT BUFx16f took 31 to 35 ps with 8.6 fF of load, of which the wire's own delay was about 3 ps, so the
# trunk reached the z column (about 390 um) at 363 ps and the register tree again waited six stages. At
# 100 um the wire adds about 15 ps a step and the buffer's delay barely grows, so the trunk is SLVT with a
# buffer at most every 100 um.
proc place_buffer {name driver x y {master ""}} {
  global block buffer dbu
  if {$master eq ""} { set master $buffer }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm A] connect $driver
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $net
}

# EARLY LEAVES
# The builder leaves the leaves nearest the root well ahead of the rest: the grid port's registers were
# clocked 122 ps before the register mean in top-10 and top-11, and the port budgets count from that mean.
# A leaf whose registers arrive more than 15 ps before the mean at SS gets BUFx12 stages between its driver
# and its registers, about 18 ps each, so that the spread of the register tree is set here and not by the
# builder's clustering.
proc leaf_arrivals {} {
  set leaves [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    dict lappend leaves [[$iterm getNet] getName] [list $iterm [get_property $pin arrival_max_rise]]
  }
  return $leaves
}
set balanced 0
for {set round 1} {$round <= 3} {incr round} {
  set mean [register_mean]
  set delayed 0
  dict for {name members} [leaf_arrivals] {
    set arrivals [lmap member $members {lindex $member 1}]
    set early [expr {$mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$early < 15} continue
    set x 0
    set y 0
    foreach member $members {
      lassign [[[lindex $member 0] getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set x [expr {$x / [llength $members] / double($dbu)}]
    set y [expr {$y / [llength $members] / double($dbu)}]
    set driver [$block findNet $name]
    set stages [expr {max(1, int(round($early / 18.0)))}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set driver [place_buffer leaf_delay_[incr balanced] $driver $x $y]
    }
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $driver
    }
    incr delayed
  }
  estimate_parasitics -placement
  puts [format "EARLY LEAVES round %d: %d leaves delayed, mean was %.1f ps at SS" $round $delayed $mean]
  if {!$delayed} break
}
puts "EARLY LEAVES $balanced delay buffers"
set target [expr {[register_mean] - $insertion}]
puts [format "PARTITION TARGET after the early leaves %.1f ps at SS" $target]

set spine_middle [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set columns {}
foreach inst $partitions {
  lassign [[$inst findITerm clk] getAvgXY] found x y
  dict lappend columns $x [list $inst $y]
}
set trunk $root_net
set trunk_x 2.0
set step 100.0
set index 0
foreach x [lsort -integer [dict keys $columns]] {
  set column_x [expr {$x / double($dbu)}]
  set segments [expr {int(ceil(($column_x - $trunk_x) / $step))}]
  set start $trunk_x
  for {set segment 1} {$segment <= $segments} {incr segment} {
    set trunk_x [expr {$start + ($column_x - $start) * $segment / $segments}]
    set trunk [place_buffer partition_trunk_[incr index] $trunk $trunk_x $spine_middle $trunk_buffer]
  }
  foreach entry [dict get $columns $x] {
    lassign $entry inst y
    set pin_y [expr {$y / double($dbu)}]
    set branch_y [expr {$pin_y < $spine_middle ? $pin_y + 2.0 : $pin_y - 2.0}]
    set net [place_buffer [$inst getName]_clock_0 $trunk $column_x $branch_y]
    [$inst findITerm clk] connect $net
  }
}
estimate_parasitics -placement

# REGISTER TREE DELAY
# The far partitions cannot reach their target along the trunk, so the register tree moves later by
# BUFx12 stages at its root until the latest partition pin is on time. Each stage adds its delay to every
# register's insertion and so to the 5% derate on every port path (about 1 ps a stage). Top-8 stopped at
# three stages and left the z partitions' pins 134 ps late at SS (372 ps against 238), which put 528
# rx_data pins of theirs 97 ps short of hold at FF after global route, beyond what repair could buy back
# with the link inputs' setup. The cap of twelve stages only guards against a trunk that never arrives.
set latest 0
foreach inst $partitions {
  set latest [expr {max($latest, [get_property [get_pins [$inst getName]/clk] arrival_max_rise])}]
}
set register_root $root_net
set register_stages 0
while {$latest > $target - 5 && $register_stages < 12} {
  set tree_loads [lmap iterm [$register_root getITerms] {
    expr {[$iterm isInputSignal] && ![string match partition_trunk_* [[$iterm getInst] getName]] ? $iterm : [continue]}
  }]
  set source [[lindex [lmap iterm [$register_root getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
  lassign [$source getLocation] x y
  set delayed [place_buffer register_clock_delay_[incr register_stages] $register_root \
    [expr {$x / double($dbu) + 1.0}] [expr {$y / double($dbu)}]]
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  set register_root $delayed
  estimate_parasitics -placement
  set target [expr {[register_mean] - $insertion}]
}
puts [format "REGISTER TREE %d delay stages, partition target %.1f ps at SS" $register_stages $target]

# PARTITION DELAY
# Each branch is lengthened by BUFx12 stages beside the pin until the pin lies within 10 ps of its target.
foreach inst $partitions {
  set name [$inst getName]
  set stages 0
  while {1} {
    set arrival [get_property [get_pins $name/clk] arrival_max_rise]
    set short [expr {$target - $arrival}]
    if {$short < 10} break
    set pin [$inst findITerm clk]
    set driver [$pin getNet]
    set last [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    lassign [$last getLocation] x y
    $pin disconnect
    set count [expr {max(1, int($short / 22))}]
    for {set stage 0} {$stage < $count} {incr stage} {
      set driver [place_buffer ${name}_clock_[incr stages] $driver [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    $pin connect $driver
    estimate_parasitics -placement
  }
  puts [format "PARTITION %-10s pin %.1f ps at SS, target %.1f ps, %d delay stages" $name $arrival $target $stages]
}

detailed_placement
estimate_parasitics -placement
foreach inst $partitions {
  set name [$inst getName]
  puts [format "PARTITION %-10s pin %.1f ps at SS after legalization" $name [get_property [get_pins $name/clk] arrival_max_rise]]
}
puts [format "REGISTERS mean %.1f ps at SS" [register_mean]]

# CHAINS BY BRANCH
source $::env(HXE_TOP_FLOW)/scan_stitch.tcl
restitch_by_branch 36 43

write_db $::env(TOP_RESULTS)/4_1_cts_tree.odb
