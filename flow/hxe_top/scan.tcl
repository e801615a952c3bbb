source $::env(HXE_TOP_FLOW)/libraries.tcl
read_db $::env(TOP_RESULTS)/2_2_pdn.odb

# SCAN FLOPS
# Every DFFHQN of the top becomes its SDFH twin of the same drive and Vt, under the same name. Both have QN
# only, so D, CLK and QN keep their nets; SE goes to scan_en now, and SI is stitched by location after global
# placement. Left out: the first stages of the clock-crossing synchronizers (named meta), so that no chain
# starts or ends on one and shift mode sees them only through the crossings' own bounds, and the four reset
# synchronizer flops, whose asynchronous clear has no scan twin and which scan_mode bypasses.
set db [ord::get_db]
set block [ord::get_db_block]
set enable [$block findNet scan_en]
if {$enable eq "NULL"} { error "no scan_en net" }
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
  set name [$inst getName]
  if {[string match {*meta*} $name]} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $enable
  incr swapped
}
puts "SCAN swapped $swapped flops, kept [llength $kept] synchronizer first stages: [lsort $kept]"

set left [lmap inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  expr {[string match DFF* $master] && ![string match {*meta*} [$inst getName]] && ![string match DFFASRHQN* $master] ? [$inst getName] : [continue]}
}]
if {[llength $left]} {
  error "[llength $left] flops have no scan twin: [lrange $left 0 9]"
}
write_db $::env(TOP_RESULTS)/2_3_scan.odb
