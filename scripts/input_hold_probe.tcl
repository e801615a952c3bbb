# Worst hold at FF from each group of partition inputs, on a partition's final database and its view SPEF,
# with sign-off's function SDC. A probe for run records, outside the flow and sign-off.
# openroad -no_init -exit scripts/input_hold_probe.tcl with FACE_BUILD and FLOW_HOME.
set flow [file join [file dirname [info script]] .. flow hxe_face]
source $flow/libraries.tcl
read_db $::env(FACE_BUILD)/final/final.odb
source $flow/settings.tcl
foreach corner {slow fast} { read_spef -corner $corner $::env(FACE_BUILD)/views/hxe_face.spef }
set ::clock_tree_built 1
read_sdc $flow/func.sdc
set_propagated_clock [all_clocks]

foreach {label ports} {control {ctl_* bist_start rst_n} tap {dsp_* fwd_*} link {rx_* tx_credit}} {
  set path [lindex [find_timing_paths -from [get_ports $ports] -path_delay min -corner fast -group_path_count 1 \
    -endpoint_path_count 1] 0]
  puts [format "HOLD %s inputs at FF: worst %.2f ps, %s to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
