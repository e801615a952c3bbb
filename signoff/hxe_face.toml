include = "signoff/hxe_face.limits.toml"
design = "designs/hxe_face.json"

# POWER
# The window is the workload's peak stretch, two faces streaming, as the bench marks it. Each macro's
# Liberty power at full duty is 2.69 mW (1.345 pJ a clock edge at 1 GHz), topped up to the specified
# 3.5 mW.
power.from_ns = "peak_start_ns"
power.to_ns = "peak_end_ns"
power.macro_mw.fakeram_256x128 = 0.81

# A trial build elsewhere is judged with -D build=FOLDER.
[vars]
build = "build/hxe_face"

[files]
synth = "$build/synth/1_synth.v"
odb = "$build/final/final.odb"
gds = "$build/final/final.gds"

[[mode]]
name = "func"
sdc = ["flow/hxe_face/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/hxe_face/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# Port budgets, as outside delays against the mean clock arrival
[[timing.port]]
name = ["rx_*", "tx_*"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# The top's tap registers launch the dispatch and forward inputs, no earlier than 30 ps after the mean
# clock arrival (face.sdc gives the reason).
[[timing.port]]
name = ["dsp_*", "fwd_*"]
input_ns = [0.03, 0.45]
output_ns = [0.0, 0.45]

# The control inputs and the reset come from the top's controller registers and reset synchronizer.
[[timing.port]]
name = ["sum_*", "ctl_*", "bist_*", "rst_n"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and their chains stitched by location after synthesis"

# UNREAD PORTS
[[allow]]
what = "unread_input"
names = ["ctl_minus", "scan_mode"]
reason = "ctl_minus: both faces of an axis use the same send and receive orders and the top computes every cube address, so no face logic depends on the sign; the port carries the instance's identity as the plan asks. scan_mode: the partition's reset comes already synchronized from the top, whose synchronizer has the scan bypass, so the partition has nothing to bypass."
