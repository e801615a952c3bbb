source $::env(HXE_TOP_FLOW)/libraries.tcl
read_db $::env(TOP_RESULTS)/2_3_scan.odb
read_sdc $::env(HXE_TOP_FLOW)/func.sdc
source $platform/setRC.tcl

# The platform's list, less the scan flops, plus DFFHQx4, which has no scan
# twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

# PORT BUFFERS
# Each spine port gets a buffer of its own, beside its pin. A link port's net
# runs about 1 um straight to its partition's pin, whose own port buffer
# meets the port limits (BUFx2 driver, 5 fF load), so the link nets are kept
# from every buffering and repair.
set link_nets [get_nets {link_*}]
if {[llength $link_nets] != 3096} { error "expected 3,096 link nets, found [llength $link_nets]" }
set_dont_touch $link_nets
buffer_ports -inputs -outputs
# buffer_ports leaves out the inputs that case analysis holds.
foreach port {scan_en scan_mode} {
  insert_buffer -net $port -buffer_cell BUFx2_ASAP7_75t_L -buffer_name ${port}_port_buffer
}

# GRID PORT CLUSTER
# grid_wr_ready and grid_rd_req_ready drive the hold enables of their output
# registers in the same cycle, with about 200 ps for 269 loads. Every cell
# that they reach, up to and including those registers, is held in a fence
# at the west end of the spine beside the grid port's pins. Other cells may
# be placed inside too.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cluster_width 24.0
set spine {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] > 0 || [$box yMin] < [[$block getDieArea] yMax] / 4} continue
  if {[$box yMax] > 3 * [[$block getDieArea] yMax] / 4} continue
  lappend spine [$box yMin] [$box yMax]
}
set region [odb::dbRegion_create $block grid_port_cluster]
$region setRegionType INCLUSIVE
odb::dbBox_create $region 0 [tcl::mathfunc::min {*}$spine] \
  [expr {round($cluster_width * $dbu)}] [tcl::mathfunc::max {*}$spine]
set group [odb::dbGroup_create $region grid_port_cluster]
set members 0
foreach cell [get_fanout -from [get_ports {grid_wr_ready grid_rd_req_ready}] -only_cells -flat] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL"} continue   ;# the top itself, for its ports
  $group addInst $inst
  incr members
}

# The buffers of the ports at the west end belong to the fence too, or
# legalization would push them out of it and away from their pins. Only pins
# on the west edge beside the spine count: the link pins of the x partitions
# also lie within the fence's width, on the north and south edges, and in
# top-9 their 60 or so buffers were drawn into the spine, 130 um from their
# pins (sign-off's slew misses at output2235/A and input312/A, 0.43 ns).
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set pin [$port getBBox]
  if {[$pin xMax] > round($cluster_width * $dbu)} continue
  set die_top [[$block getDieArea] yMax]
  if {[$pin yMin] < $die_top / 4 || [$pin yMax] > 3 * $die_top / 4} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer getGroup] ne "NULL"} continue
  $group addInst $buffer
  incr members
}
puts "$members cells in the grid port cluster"

# WRITE BUFFER
# The grid port's write buffer (16 entries of 270 bits, 4,320 registers) reaches the write data registers
# in the cluster through a 16-to-1 read mux. Left free, the placer spread the entries from x 25 to 367 um in
# top-13 (mean 170 um), and global placement read -1,042.5 ps at the write data registers, behind the read
# pointer's buffered select lines. A region for the entries and their mux (two tries, at 36% and 30% of its
# area) did not converge: global placement diverged in it at 25 to 38% overflow.
# The entries are therefore placed here as a datapath beside the cluster and held during global placement,
# the bits in the order of the pins that they reach, so that each bit's mux stays local and its output
# runs straight west to its register in the cluster.
proc is_register {inst} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}
proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}
# The first register that a register reaches through combinational cells alone.
proc next_register {inst} {
  set frontier [output_nets $inst]
  set seen {}
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock]} continue
        if {[is_register $load]} { return $load }
        if {[dict exists $seen [$load getName]]} continue
        dict set seen [$load getName] 1
        lappend next {*}[output_nets $load]
      }
    }
    set frontier $next
  }
  return NULL
}
# The y of the pin that a register drives through combinational cells (its inverter and port buffer).
proc pin_y {inst} {
  set frontier [output_nets $inst]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] { return [[$bterm getBBox] yMin] }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [is_register [$iterm getInst]]} continue
        lappend next {*}[output_nets [$iterm getInst]]
      }
    }
    set frontier $next
  }
  return ""
}
set bits [dict create]
set entries 0
set held {}
foreach inst [$block getInsts] {
  if {![string match {u_grid_port.g_buffer*entry_value*} [$inst getName]]} continue
  set target [next_register $inst]
  if {$target eq "NULL"} { error "entry [$inst getName] reaches no register" }
  dict lappend bits [$target getName] $inst
  incr entries
}
set order {}
set inner 0
dict for {target members} $bits {
  set y [pin_y [$block findInst $target]]
  # The column bits go to registers inside the port, which drive no pin: they take the spine's middle.
  if {$y eq ""} {
    set y [expr {([tcl::mathfunc::min {*}$spine] + [tcl::mathfunc::max {*}$spine]) / 2}]
    incr inner
  }
  lappend order [list $y $target]
}
set order [lsort -integer -index 0 $order]
set spine_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < [tcl::mathfunc::min {*}$spine] || [$box yMax] > [tcl::mathfunc::max {*}$spine]} continue
  if {[$box xMin] > round($cluster_width * $dbu) || [$box xMax] < round(150 * $dbu)} continue
  lappend spine_rows [$box yMin]
}
set spine_rows [lsort -integer -unique $spine_rows]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set buffer_start [expr {round(($cluster_width + 2.0) * $dbu / $site) * $site}]
set buffer_end [expr {round(148.0 * $dbu)}]
# Bands of 16 rows, one row an entry: each bit's entries stand in one column of its band, so that its
# read mux gathers them over 4.3 um upright and only its output runs west, in the horizontal layers that
# the spine's buses fill. Entries side by side in a row (the first datapath try) put every mux's inputs
# on the horizontal layers too, and global routing did not clear its overflow.
set bands [expr {[llength $spine_rows] / 16}]
set per_band [expr {int(ceil(double([llength $order]) / $bands))}]
set pitch [expr {($buffer_end - $buffer_start) / $per_band / $site * $site}]
set first_row [expr {([llength $spine_rows] - $bands * 16) / 2}]
set index 0
set band_bits [dict create]
foreach entry $order {
  set members [lsort -dictionary [lmap inst [dict get $bits [lindex $entry 1]] {$inst getName}]]
  if {[llength $members] > 16} { error "[lindex $entry 1] is reached by [llength $members] entries" }
  set band [expr {$index * $bands / [llength $order]}]
  dict incr band_bits $band
  set column [expr {[dict get $band_bits $band] - 1}]
  set row [expr {$first_row + $band * 16}]
  foreach name $members {
    set inst [$block findInst $name]
    $inst setLocation [expr {$buffer_start + $column * $pitch}] [lindex $spine_rows $row]
    $inst setPlacementStatus FIRM
    lappend held $inst
    incr row
  }
  incr index
}
puts "WRITE BUFFER $inner output registers drive no pin"
puts [format "WRITE BUFFER %d entry registers for %d output registers in %d bands of 16 rows, %d bits a band, pitch %.3f um, x %.1f to %.1f um" \
  $entries [llength $order] $bands $per_band [expr {$pitch / double($dbu)}] \
  [expr {$buffer_start / double($dbu)}] [expr {$buffer_end / double($dbu)}]]

proc cell_area {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# The legalizer keeps every other cell out of the fence, so cells that the
# resizer adds inside it join it before each legalization.
proc join_fence {group} {
  set fence [lindex [[$group getRegion] getBoundaries] 0]
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] ni {PLACED}} continue
    lassign [$inst getLocation] x y
    if {$x < [$fence xMin] || $x >= [$fence xMax] || $y < [$fence yMin] || $y >= [$fence yMax]} continue
    $group addInst $inst
    incr joined
  }
  set area 0
  foreach inst [$group getInsts] { set area [expr {$area + [cell_area $inst]}] }
  set fence_area [expr {[$fence getDX] * double([$fence getDY]) / [[ord::get_db_block] getDbUnitsPerMicron] ** 2}]
  puts [format "%d cells joined %s: %d cells, %.1f um2 in %.1f um2 (%.1f%%)" $joined [$group getName] \
    [llength [$group getInsts]] $area $fence_area [expr {100.0 * $area / $fence_area}]]
}

# Legalization that fails keeps its database for inspection: the log names the cells it could not place.
proc legalize {name} {
  if {![catch {detailed_placement} message]} return
  write_db $::env(TOP_RESULTS)/${name}_failed.odb
  error "legalization failed, database kept as ${name}_failed.odb: $message"
}

# GLOBAL PLACEMENT
# The spine rows hold about a fifth of their area in cells (minimum feasible
# density 0.21). At a target of 0.55 (top-8) the placer diverged at 13%
# overflow and left 20 x 5 um bins at up to 49% cell area before the tree,
# 65 to 69% once the hold and SI cells came, and detailed routing then left
# 32,444 violations after its first pass. A target of 0.40 (top-9) gave at
# most 38% with setup +23.7 ps at placement; 0.45 with routability-driven
# placement gave 42% and +27.6 ps.
global_placement -timing_driven -density 0.40 -pad_left 1 -pad_right 1
# The write buffer's entries move again from here on, in legalization and repair.
foreach inst $held { $inst setPlacementStatus PLACED }

# SCAN CHAINS
source $::env(HXE_TOP_FLOW)/scan_stitch.tcl
stitch_top_chains 36 43

# PORT BUFFERS TO THEIR PINS
# The placer pulls a port buffer toward its loads, which leaves the port's
# weak outside driver on a long wire. Each buffer is moved next to its pin
# and the placement is legalized around it.
set block [ord::get_db_block]
set rows {}
foreach row [$block getRows] { lappend rows [$row getBBox] }
proc nearest_row_point {x y} {
  global rows
  set best {}
  foreach box $rows {
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 1000)}]
    set distance [expr {abs($row_x - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row_x [$box yMin]]
    }
  }
  return [lrange $best 1 2]
}
set moved 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} continue
  set pin [$port getBBox]
  lassign [nearest_row_point [expr {([$pin xMin] + [$pin xMax]) / 2}] \
    [expr {([$pin yMin] + [$pin yMax]) / 2}]] x y
  $buffer setLocation $x $y
  incr moved
}
puts "$moved port buffers moved to their pins"
join_fence $group
legalize 3_1_global
write_db $::env(TOP_RESULTS)/3_1_global.odb

# REPAIR
# scan_en is left free from here on, so that its net to every SE pin gets a buffer tree for slew and load,
# and so that the chains' shift paths get hold repair in the later stages. It has no input delay, so it is
# not itself timed.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
# Repair aims 20 ps past zero, which the clock tree and routing will take.
repair_timing -setup -setup_margin 20 -skip_pin_swap
join_fence $group
legalize 3_2_place

# check_placement stops with a vector range error while the fence is in the
# database, and no later stage needs it, so it goes once the placement is legal.
foreach region [$block getRegions] {
  foreach group [$region getGroups] { odb::dbGroup_destroy $group }
  odb::dbRegion_destroy $region
}
check_placement -verbose
write_db $::env(TOP_RESULTS)/3_2_place.odb

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
