set_units -time ps -capacitance fF

# CLOCKS
# The tester drives both clock pins with the same 200 MHz shift clock.
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The partitions' timing view gives each clock-to-output arc its latest nominal delay (OpenSTA's
# write_timing_model), the same for setup and hold, so the early derate alone left the top's hold checks on
# paths from the partitions optimistic: flat at FF, top-14n with face-9b read -8.1 ps from u_face_xp's
# sum_data[255] into u_merge.tap_data, where the view gave +4.5 ps. In the views' own sessions the earliest
# arrival at every output is 0.871 (SS) to 0.880 (FF) of its arc at 5 fF (make check-view-early), and a
# load below 5 fF lowers the ratio by up to 0.004, so the early side of the partitions' arcs is scaled by
# 0.86. The late side keeps 1.05. In flat timing the partitions are their netlists and this line finds no
# cell.
set face_models [get_lib_cells -quiet */hxe_face]
if {[llength $face_models]} {
  set_timing_derate -early 0.86 -cell_delay $face_models
}

# TEST CONTROL
# Both test controls are high for the whole of shift mode.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]
# scan_mode routes the reset pins around their synchronizers, and the tester
# holds them inactive through a shift. Function mode keeps their bound.
set_case_analysis 1 [get_ports {rst_n presetn}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Every data port is strobed by the tester at half the shift period.
set core_inputs [get_ports {link_*_rx_data[*] link_*_rx_valid link_*_tx_credit
                            grid_rd_req_ready grid_rd_data[*] grid_rd_valid grid_wr_ready}]
set core_inputs [concat $core_inputs \
  [get_ports [lsearch -all -inline -not [lmap port [get_ports {scan_in[*]}] {get_full_name $port}] {scan_in\[36\]}]]]
set core_outputs [get_ports {link_*_rx_credit link_*_tx_data[*] link_*_tx_valid
                             grid_rd_req_addr[*] grid_rd_req_valid grid_rd_ready
                             grid_wr_addr[*] grid_wr_data[*] grid_wr_valid}]
set core_outputs [concat $core_outputs \
  [get_ports [lsearch -all -inline -not [lmap port [get_ports {scan_out[*]}] {get_full_name $port}] {scan_out\[36\]}]]]
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
# Chain 36 holds the APB registers.
set_input_delay {*}$apb -max 2500 [get_ports {scan_in[36]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$apb -max 2500 [get_ports {scan_out[36]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[36]}]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 2500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 2500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# CLOCK CROSSINGS
# The two clock pins share the tester's clock here, but the synchronizers'
# first stages are not scan flops and still sample the other domain, so the
# crossings keep the bound and hold exception of function mode.

# APB command request toggle, into its core synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] \
  -to [get_cells {u_cmd_sync.u_request_sync.meta*}]
set_false_path -hold -from [get_clocks pclk] -to [get_cells {u_cmd_sync.u_request_sync.meta*}]

# APB command payload, held from before the request toggles until the core
# has taken it
set_max_delay 1000 -ignore_clock_latency -from [get_cells {u_cmd_sync.payload*}] \
  -to [get_clocks clk]
set_false_path -hold -from [get_cells {u_cmd_sync.payload*}] -to [get_clocks clk]

# Core to APB: the status bits and the command acknowledge cross bit by bit,
# and the RTL keeps the orders that software relies on by a lead of one clk
# cycle (1,000 ps): BIST FAIL before BIST DONE, a DONE bit before its BUSY
# falls, BUSY and REJECTED before the acknowledge. A pclk edge can split two
# such changes the wrong way only if their arrivals at the first stages differ
# by more than the lead. Each path is bounded at 500 ps from its source clock
# pin, which leaves 500 ps for the clock arrival spread of the source
# registers and of the first stages (the status order check allows 200 ps).

# core acknowledge, into its APB synchronizer
set_max_delay 500 -ignore_clock_latency -from [get_clocks clk] \
  -to [get_cells {u_cmd_sync.u_acknowledge_sync.meta*}]
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_cmd_sync.u_acknowledge_sync.meta*}]

# exchange, BIST and reset status, synchronized bit by bit into the APB domain
set_max_delay 500 -ignore_clock_latency -from [get_clocks clk] \
  -to [get_cells {u_apb_regs.u_status_sync.meta*}]
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_apb_regs.u_status_sync.meta*}]
