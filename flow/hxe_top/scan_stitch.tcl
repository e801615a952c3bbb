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
