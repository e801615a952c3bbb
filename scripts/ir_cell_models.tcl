#!/usr/bin/env tclsh
if {[llength $argv] < 3} {
  puts stderr "usage: ir_cell_models.tcl OUTPUT.v WORK_DIR NETLIST..."
  exit 2
}
lassign $argv output work
set netlists [lrange $argv 2 end]
proc fail {message} {
  puts "FAIL $message"
  exit 1
}
if {![info exists ::env(FLOW_HOME)]} { fail "FLOW_HOME is not set" }

# CELLS IN USE
set used {}
foreach netlist $netlists {
  if {![file exists $netlist]} { fail "no netlist at $netlist" }
  set handle [open $netlist]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s} $line -> cell]} {
      dict set used $cell 1
    }
  }
  close $handle
}
if {![dict size $used]} { fail "no ASAP7 cells in $netlists" }

# FUNCTIONS FROM LIBERTY
# Yosys turns each cell's Liberty function and ff group into Verilog, so the models match the Liberty that
# power is read from. Clock gates are described by a statetable, which Yosys skips, and are written below.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    set found [glob -nocomplain $nldm/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
    if {[llength $found] != 1} { fail "expected one $group $vt typical Liberty in $nldm, found [llength $found]" }
    lappend libraries [lindex $found 0]
  }
}
file mkdir $work
set script [open $work/cell_models.ys w]
foreach library $libraries {
  puts $script "read_liberty -ignore_miss_func $library"
}
puts $script "write_verilog -noattr $work/liberty_models.v"
close $script
if {[catch {exec yosys -q -s $work/cell_models.ys >& $work/cell_models.log}]} {
  fail "Yosys could not write the cell models, see $work/cell_models.log"
}

set channel [open $output w]
puts $channel "`timescale 1ns / 1ps"
set count 0
set handle [open $work/liberty_models.v]
# Only the ports are dumped, because the dump is read pin by pin, and the internal nets of 40,000 cells
# would double Verilator's build time.
set keep 0
while {[gets $handle line] >= 0} {
  if {[regexp {^module (\w+)\((.*)\);} $line -> cell ports]} {
    set keep [dict exists $used $cell]
    set ports [split [string map {" " ""} $ports] ,]
    set internal 0
    if {$keep} {
      dict unset used $cell
      incr count
    }
  }
  if {!$keep} continue
  if {!$internal && [regexp {^\s*(wire|reg)\s+(\S+);} $line -> - name] && $name ni $ports} {
    puts $channel "  /*verilator tracing_off*/"
    set internal 1
  }
  if {[string match endmodule* $line]} {
    if {$internal} { puts $channel "  /*verilator tracing_on*/" }
    set keep 0
  }
  puts $channel $line
}
close $handle

# CLOCK GATES AND PHYSICAL CELLS
foreach cell [dict keys $used] {
  if {[string match ICG* $cell]} {
    puts $channel "module $cell (output GCLK, input CLK, input ENA, input SE);"
    puts $channel "  /*verilator tracing_off*/"
    puts $channel "  reg enable_latched;"
    puts $channel "  always @(*)"
    puts $channel "    if (!CLK)"
    puts $channel "      enable_latched = ENA | SE;"
    puts $channel "  assign GCLK = CLK & enable_latched;"
    puts $channel "  /*verilator tracing_on*/"
    puts $channel "endmodule"
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    puts $channel "module $cell ();"
    puts $channel "endmodule"
  } else {
    fail "no model for $cell"
  }
  incr count
}
close $channel
puts "cell models: $count cells in $output"
