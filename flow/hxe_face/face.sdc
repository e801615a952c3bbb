# CLOCK
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, which stands in at every corner, so it is derated twice as much.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# TEST CONTROL
# scan_mode is held for the whole of each mode: low in function, high in test.
set_case_analysis $test_mode [get_ports scan_mode]
if {$scan_enable ne "free"} {
  # scan_en is static within a mode: low for capture and function, high for shift.
  set_case_analysis $scan_enable [get_ports scan_en]
}

# PORT DRIVE AND LOAD
if {$port_driver ne ""} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# link to the PHY beside the port
set link_inputs [get_ports {rx_data[*] rx_valid tx_credit}]
set link_outputs [get_ports {rx_credit tx_data[*] tx_valid}]
set_input_delay {*}$outside -max 450 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 450 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# spine, registered on both sides
set tap_inputs [get_ports {dsp_* fwd_*}]
set control_inputs [get_ports {ctl_axis[*] ctl_minus ctl_enable ctl_start ctl_unfold ctl_active bist_start rst_n}]
set spine_inputs [concat $tap_inputs $control_inputs]
set spine_outputs [get_ports {sum_* ctl_received ctl_grant ctl_tx_done bist_busy bist_done bist_fail}]
set_input_delay {*}$outside -max $spine_budget $spine_inputs
# The top's tap registers launch the dispatch and forward inputs. Their earliest arrival is a scan flop's
# clock to output at FF with the early derate (28 ps) and a port buffer (9 ps), less 7 ps for a tap
# register clocked ahead of the mean. Left at 0, the input registers clocked after the mean took most of
# face-7's 4,356 hold buffers.
set_input_delay {*}$outside -min 30 $tap_inputs
# The control inputs and the reset come from registers of the top's exchange controller and from its
# reset synchronizer (through the scan-mode multiplexer), each driving all six partitions, with no tap
# register; the partition repairs their hold from an arrival at the mean clock edge.
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $spine_budget $spine_outputs
set_output_delay {*}$outside -min 0 $spine_outputs

# scan chains
# scan_en has no budget. Sign-off holds it in every mode, and the flow leaves it free and untimed, so that
# shift paths get hold repair without a 1 GHz target on its 4,000 loads.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
