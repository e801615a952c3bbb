foreach name {CHECK_ODB CHECK_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file exists $::env(CHECK_ODB)]} {
  puts "FAIL no database at $::env(CHECK_ODB)"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# PARTITIONS
# PARTITION_CHAINS names, for each hardened block, the chains.txt of its own trace (NAME=FILE, space apart).
set ::partition_chains [dict create]
if {[info exists ::env(PARTITION_CHAINS)]} {
  foreach entry $::env(PARTITION_CHAINS) {
    lassign [split $entry =] name path
    if {![file exists $path]} {
      fail "no chain list for $name at $path"
    }
    set file [open $path]
    foreach line [split [string trim [read $file]] \n] {
      if {![regexp {^(\d+) (\d+) ([01])$} $line -> inner length invert]} {
        fail "unparsed line in $path: $line"
      }
      dict set ::partition_chains $name $inner [list $length $invert]
    }
    close $file
  }
}
set out $::env(CHECK_OUT)
file mkdir $out

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# CHAINS FROM SCAN_OUT BACK TO SCAN_IN
# Each net has one driver, so walking back from the output is unambiguous. Buffers pass a bit, inverters and
# the SDFH flops (QN only) invert it.
set chains [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*}]]
if {$chains == 0} {
  fail "[$block getName] has no scan_in ports"
}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}
set seen [dict create]
set summary [open $out/chains.txt w]
set order [open $out/chain_flops.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    fail "scan_out\[$chain\] is missing or unconnected"
  }
  set net [$output getNet]
  set cells {}
  set inverters 0
  set partition_flops 0
  set partitions {}
  while 1 {
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      if {$port ne "scan_in\[$chain\]"} {
        fail "chain $chain reaches $port, not scan_in\[$chain\]"
      }
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      fail "chain $chain is broken: net [$net getName] has no driver, [llength $cells] flops from scan_out\[$chain\]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      # A partition's chain, whose length and inversion its own trace gave
      if {![regexp {^scan_out\[(\d+)\]$} [[$driver getMTerm] getName] -> inner]} {
        fail "chain $chain passes through [$inst getName] at [[$driver getMTerm] getName]"
      }
      if {![dict exists $::partition_chains $master $inner]} {
        fail "chain $chain passes through [$inst getName] ($master), whose chain $inner is not in PARTITION_CHAINS"
      }
      lassign [dict get $::partition_chains $master $inner] inner_length inner_invert
      incr partition_flops $inner_length
      incr inverters $inner_invert
      lappend partitions "[$inst getName]:$inner"
      set net [[$inst findITerm "scan_in\[$inner\]"] getNet]
      if {$net eq "NULL"} {
        fail "chain $chain is broken: [$inst getName]/scan_in\[$inner\] is unconnected"
      }
      continue
    }
    if {[string match SDFH* $master]} {
      if {[dict exists $seen [$inst getName]]} {
        fail "flop [$inst getName] is on chain $chain and chain [dict get $seen [$inst getName]]"
      }
      dict set seen [$inst getName] $chain
      lappend cells [$inst getName]
      set input SI
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set input A
    } elseif {[string match INV* $master]} {
      incr inverters
      set input A
    } else {
      fail "chain $chain passes through [$inst getName] ($master)"
    }
    set net [[$inst findITerm $input] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain is broken: [$inst getName]/$input is unconnected"
    }
  }
  set length [expr {[llength $cells] + $partition_flops}]
  set invert [expr {([llength $cells] + $inverters) % 2}]
  puts $summary "$chain $length $invert"
  set index 0
  foreach cell [lreverse $cells] {
    puts $order "$chain $index [string map {\\ {}} $cell]"
    incr index
  }
  puts [format "chain %d: %d flops, %d inverters, %s%s" $chain $length $inverters \
    [expr {$invert ? "inverting" : "not inverting"}] [expr {[llength $partitions] ? ", through $partitions" : ""}]]
}
close $summary
close $order

if {[dict size $seen] != $flops} {
  fail "the chains hold [dict size $seen] of $flops scan flops"
}

write_verilog $out/netlist.v
puts "chains of [$block getName] from $::env(CHECK_ODB): $chains chains, $flops flops"
