# openroad -no_init -exit scripts/check_crossing_order.tcl with PLATFORM_DIR, HXE_FACE_VIEWS, CHECK_ODB,
# CHECK_SPEF, CHECK_CORNER and CHECK_SPREAD (ps).
set corners [list $::env(CHECK_CORNER)]
source [file join [file dirname [info script]] .. flow hxe_top libraries.tcl]
read_db $::env(CHECK_ODB)
source $platform/setRC.tcl
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. flow hxe_top func.sdc]
set_propagated_clock [all_clocks]
set failed 0

# LIMIT
# The status-order bench proves the orders for arrivals up to the SDC's crossing bound plus CHECK_SPREAD
# apart, so that sum is the limit here. Exactly one set_max_delay must end in each first stage.
set sdc [open [file join [file dirname [info script]] .. flow hxe_top func.sdc]]
set text [string map [list "\\\n" " "] [read $sdc]]
close $sdc
set bounds {}
foreach stage {u_apb_regs.u_status_sync.meta u_cmd_sync.u_acknowledge_sync.meta} {
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_max_delay\s+([0-9.]+)\s} $line -> value] && [string first $stage $line] >= 0} {
      lappend found $value
    }
  }
  if {[llength $found] != 1} {
    puts "FAIL func.sdc: expected one set_max_delay into $stage, found '$found'"
    exit 1
  }
  lappend bounds [lindex $found 0]
}
set limit [expr {max([lindex $bounds 0], [lindex $bounds 1]) + $::env(CHECK_SPREAD)}]

# FIRST STAGES
# Status bits as hxe_apb_regs packs them: {core_in_reset, bist fail[5:0], bist done, bist busy, rejected,
# unfold done, fold done, busy}.
set stages {}
foreach cell [get_cells u_apb_regs.u_status_sync.meta*] {
  if {![regexp {meta\[([0-9]+)\]} [get_full_name $cell] -> bit]} {
    puts "FAIL unexpected first stage [get_full_name $cell]"
    exit 1
  }
  dict set stages $bit $cell
}
set acknowledge [get_cells u_cmd_sync.u_acknowledge_sync.meta*]
if {[dict size $stages] != 13 || [llength $acknowledge] != 1} {
  puts "FAIL found [dict size $stages] status first stages and [llength $acknowledge] acknowledge first stages"
  exit 1
}
dict set stages acknowledge [lindex $acknowledge 0]

set names {0 busy 1 fold_done 2 unfold_done 3 rejected 4 bist_busy 5 bist_done acknowledge acknowledge}
for {set face 0} {$face < 6} {incr face} {
  dict set names [expr {6 + $face}] bist_fail[$face]
}

# ARRIVALS
# Each bit's arrival at its first stage, less that stage's clock arrival, latest and earliest.
proc arrival {pin kind {edges {rise fall}}} {
  set values {}
  foreach edge $edges {
    set value [get_property $pin arrival_${kind}_$edge]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      puts "FAIL no $kind $edge arrival at [get_full_name $pin]: $value"
      exit 1
    }
    lappend values $value
  }
  return [expr {$kind eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}

proc stage_pins {cell} {
  # ASAP7's DFFH flops take the rising edge (DFFL the falling one).
  if {![string match DFFH* [get_property $cell ref_name]]} {
    puts "FAIL [get_full_name $cell] is a [get_property $cell ref_name], not a rising-edge DFFH flop"
    exit 1
  }
  set data [get_pins -of_objects $cell -filter "direction == input && name != CLK"]
  set clock [get_pins -of_objects $cell -filter "name == CLK"]
  if {[llength $data] != 1 || [llength $clock] != 1} {
    puts "FAIL [get_full_name $cell] has [llength $data] data and [llength $clock] clock pins"
    exit 1
  }
  return [list $data $clock]
}

set late {}
set early {}
dict for {bit cell} $stages {
  lassign [stage_pins $cell] data clock
  # The first stages take the rising edge: the clock pin's fall arrival is pclk's falling edge, half a
  # period later, and must not stand for the capture.
  dict set late $bit [expr {[arrival $data max] - [arrival $clock min rise]}]
  dict set early $bit [expr {[arrival $data min] - [arrival $clock max rise]}]
}

# ORDERED PAIRS
# The lead bit changes one clk cycle before the lag bit; the bench that proves the order allows them to
# arrive up to the limit apart, so the lead's latest arrival less the lag's earliest must stay under it.
set pairs {{1 0} {2 0} {5 4} {0 acknowledge} {3 acknowledge} {4 acknowledge}}
for {set face 0} {$face < 6} {incr face} {
  lappend pairs [list [expr {6 + $face}] 5]
}
set worst -1e9
foreach pair $pairs {
  lassign $pair lead lag
  set skew [expr {[dict get $late $lead] - [dict get $early $lag]}]
  set worst [expr {max($worst, $skew)}]
  set verdict [expr {$skew <= $limit ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "pair %s %s before %s: %.1f ps apart at most (limit %s)" $::env(CHECK_CORNER) \
    [dict get $names $lead] [dict get $names $lag] $skew $limit]
}
puts [format "%s %s: worst %.1f ps against %s ps over %d pairs" [expr {$failed ? "FAIL" : "PASS"}] \
  $::env(CHECK_CORNER) $worst $limit [llength $pairs]]
exit $failed
