set platform $::env(PLATFORM_DIR)
set nldm $platform/lib/NLDM
set corner $::env(VIEW_CORNER)
set output $::env(VIEW_OUTPUT)

# LIBERTY
# One corner a session: with several loaded, write_timing_model gives every view the slow delays.
set process [dict get {slow SS typical TT fast FF} $corner]
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach vt {LVT SLVT} {
  foreach lib [list \
      asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib] {
    read_liberty $nldm/$lib
  }
}
read_liberty $::env(HXE_FACE_VIEWS)/hxe_face_${corner}.lib

# LAYOUT AND PARASITICS
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] views.sdc]
set_propagated_clock [all_clocks]

# VIEWS
file mkdir $output
write_timing_model -library_name hxe_top_$corner $output/hxe_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/hxe_top.lef
}

# CLOCK INSERTION
# The view's clock tree paths are not the delays to balance the block by. Its minimum is the earliest top
# register and its maximum the latest partition pin, both without derate, and the partitions' own trees
# are left out. The log keeps the insertion to every register and the mean that the port budgets count from.
report_clock_latency -include_internal_latency -digits 1
foreach clock {clk pclk} {
  puts [format "INSERTION %s %s mean register arrival %.1f ps" $corner $clock [mean_clock_arrival $clock]]
}
