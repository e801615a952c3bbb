# SCAN CHAINS OF THE TOP
# Sourced by place.tcl after global placement. The top's own flops take scan_in and scan_out 36 to 43; the
# lower indices belong to the partitions. Each chain holds flops of one clock only, so no chain changes clock
# and none needs a lockup: pclk's flops get chains in proportion to their count (at least one), clk's the
# rest. A clock's flops are dealt by y into horizontal bands of the spine, one band a chain. A chain leaves its
# scan_in pin on the east edge, runs west along the upper half of its band and comes back east along the
# lower half, so both ends lie near the scan pins.
proc stitch_top_chains {first last} {
  set block [ord::get_db_block]
  set chains [expr {$last - $first + 1}]
  set domains {}
  foreach clock {pclk clk} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
    dict set domains $clock $flops
  }
  set total [expr {[llength [dict get $domains pclk]] + [llength [dict get $domains clk]]}]
  set pclk_chains [expr {max(1, int(round($chains * [llength [dict get $domains pclk]] / double($total))))}]
  set index $first
  foreach clock {pclk clk} count [list $pclk_chains [expr {$chains - $pclk_chains}]] {
    set flops [lsort -integer -index 1 [dict get $domains $clock]]
    set per_chain [expr {([llength $flops] + $count - 1) / $count}]
    for {set band 0} {$band < $count} {incr band} {
      set slice [lrange $flops [expr {$band * $per_chain}] [expr {($band + 1) * $per_chain - 1}]]
      set half [expr {[llength $slice] / 2}]
      # upper half westward (x falling), lower half eastward (x rising)
      set out [lsort -integer -decreasing -index 0 [lrange $slice $half end]]
      set back [lsort -integer -increasing -index 0 [lrange $slice 0 [expr {$half - 1}]]]
      set ordered [concat $out $back]
      set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
      if {$previous eq "NULL"} { error "scan_in\[$index\] has no net" }
      # A port buffer that buffer_ports left on the unread input drives the chain.
      set loads [$previous getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set output [[[lindex $loads 0] getInst] findITerm Y]
        if {[$output getNet] eq "NULL"} {
          $output connect [odb::dbNet_create $block "scan_in_${index}_buffered"]
        }
        set previous [$output getNet]
      }
      foreach flop $ordered {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan"]
          [$inst findITerm QN] connect $previous
        }
      }
      # The scan_out port was tied low in the RTL, through its port buffer if it has one.
      set port [$block findBTerm "scan_out\[$index\]"]
      set port_net [$port getNet]
      set drivers [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      set driver [lindex $drivers 0]
      set tie_net ""
      if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $previous
      } else {
        set tie_net $port_net
        $port disconnect
        $port connect $previous
      }
      if {$tie_net ne "" && $tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
      puts "SCAN chain $index: $clock, [llength $ordered] flops"
      incr index
    }
  }
}

# CHAIN ORDER BY CLOCK BRANCH
# Sourced by cts.tcl once the tree is built. Each top chain keeps its flops but takes them one clock leaf
# at a time within each window of 24 flops along it, so that an SI pin is mostly driven from a flop on its
# own branch. Leaves follow their first flop in the window, and flops keep the chain's order within a leaf.
# Regrouped over the whole chain instead, a gated leaf's flops were spread along the band and the SI wires
# grew from 22 mm to 195 mm, which overflowed global routing (top-12).
# The grid port's write buffer is the exception. Its datapath stands each bit's 16 entries in one column,
# and each entry has a clock gate of its own, so a chain ordered by x walks a column from entry to entry
# and every hop changes gated clock: in a window of 24 a leaf holds one or two flops, and top-14's tree
# stage put about 14,000 hold cells on SI pins over the datapath. A run of write buffer flops along the
# chain is therefore taken in windows of up to 256 (one band of 16 entries by 16 bits), leaf by leaf in
# order of y, each leaf's flops by x and every other leaf from the east, meant to snake along an entry's
# row. It did little in top-15: other flops in the gaps between the columns cut the runs of write buffer
# flops along a chain to about 27, and 3,836 of their 4,320 SI pins still came from another leaf
# (4,025 in top-14). Taking all of a chain's write buffer flops as one block is the next step.
proc buffer_flop {inst} {
  return [string match {u_grid_port.g_buffer*entry_value*} [$inst getName]]
}

proc restitch_by_branch {first last {window 24} {buffer_window 256}} {
  set block [ord::get_db_block]
  set crossings 0
  for {set index $first} {$index <= $last} {incr index} {
    set start [[$block findBTerm "scan_in\[$index\]"] getNet]
    set net $start
    set flops {}
    while {1} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
          break
        }
      }
      if {$next eq ""} break
      lappend flops $next
      set net [[$next findITerm QN] getNet]
      if {[llength $flops] > 100000} { error "chain $index does not end" }
    }
    if {![llength $flops]} { error "chain $index has no flops from scan_in\[$index\]" }

    # The last flop stays last, so that whatever follows it to scan_out stays as it is.
    set last_flop [lindex $flops end]
    set flops [lrange $flops 0 end-1]
    set leaf_count [dict create]
    set ordered {}
    # Windows: a run of write buffer flops closes at buffer_window flops, any other run at window, and a
    # window also closes where the chain passes from one kind to the other.
    set windows {}
    set current {}
    set current_kind ""
    foreach inst $flops {
      set kind [buffer_flop $inst]
      set limit [expr {$current_kind eq "1" ? $buffer_window : $window}]
      if {[llength $current] && ($kind ne $current_kind || [llength $current] >= $limit)} {
        lappend windows [list $current_kind $current]
        set current {}
      }
      set current_kind $kind
      lappend current $inst
    }
    if {[llength $current]} { lappend windows [list $current_kind $current] }
    foreach entry $windows {
      lassign $entry kind members_of_window
      set leaves [dict create]
      foreach inst $members_of_window {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        dict lappend leaves $leaf $inst
        dict set leaf_count $leaf 1
      }
      if {!$kind} {
        dict for {leaf members} $leaves { lappend ordered {*}$members }
        continue
      }
      set groups {}
      dict for {leaf members} $leaves {
        set ys [lmap inst $members {lindex [$inst getLocation] 1}]
        lappend groups [list [tcl::mathfunc::min {*}$ys] $members]
      }
      set east 0
      foreach group [lsort -integer -index 0 $groups] {
        set placed [lmap inst [lindex $group 1] {list [lindex [$inst getLocation] 0] $inst}]
        set placed [lsort -integer [expr {$east ? "-decreasing" : "-increasing"}] -index 0 $placed]
        foreach item $placed { lappend ordered [lindex $item 1] }
        set east [expr {!$east}]
      }
    }
    lappend ordered $last_flop
    foreach inst $ordered { [$inst findITerm SI] disconnect }
    set previous $start
    set previous_leaf ""
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous
      set leaf [[$inst findITerm CLK] getNet]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr crossings }
      set previous_leaf $leaf
      set previous [[$inst findITerm QN] getNet]
    }
    puts "SCAN chain $index: [llength $ordered] flops on [dict size $leaf_count] clock leaves"
  }
  puts "SCAN $crossings SI pins driven from another clock leaf"
}
