include = ["signoff/hxe_top.limits.toml", "signoff/hxe_top.bumps.toml"]
design = "designs/hxe_top.json"
# 218,000 cells with the partitions, against about 25,000 in one partition
patience = 3

# POWER
# The window is the workload's peak stretch, two faces streaming, as the bench marks it. The SRAMs lie
# inside the partitions, whose configuration tops each up to 3.5 mW; the top's layout holds none, and
# sign-off stops on a macro_mw entry for a macro that the layout lacks.
power.from_ns = "peak_start_ns"
power.to_ns = "peak_end_ns"

# A trial build elsewhere is judged with -D build=FOLDER and -D face=FOLDER.
[vars]
build = "build/hxe_top"
face = "build/hxe_face"

[files]
synth = "$build/synth/1_synth.v"
odb = "$build/final/final.odb"
gds = "$build/final/final.gds"

[[mode]]
name = "func"
sdc = ["flow/hxe_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/hxe_top/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "hxe_face"
lef = "$face/views/hxe_face.lef"
gds = "$face/final/final.gds"
lib = { slow = "$face/views/hxe_face_slow.lib", typical = "$face/views/hxe_face_typical.lib", fast = "$face/views/hxe_face_fast.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped for scan flops after synthesis and stitched by location into chains 36 to 43, one clock a chain; chains 0 to 35 run through the partitions, whose flops are inserted in their own layout"

# PORT BUDGETS BEYOND THE LIMITS
# Scan pins carry no function-mode data. They stand at the east end, up to
# 450 um from the partitions' chain ends, so the outside keeps 0.1 ns.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# In shift the tester strobes every data port at half the 5 ns period.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "Each reset pin clears its two-flop reset synchronizer asynchronously; the release leaves the second stage on its own clock. Shift mode holds both pins by case analysis."

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_sync.request*"]
to = ["u_cmd_sync.u_request_sync.meta*"]
reason = "APB command request, a toggle that the core samples through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_cmd_sync.payload*"]
to = ["u_cmd_sync.take_payload*"]
reason = "APB command payload, held from before its request toggles until the acknowledge returns; the core loads it on the synchronized toggle."

[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_sync.acknowledge_delay*"]
to = ["u_cmd_sync.u_acknowledge_sync.meta*"]
reason = "Core acknowledge of the command handshake, a level that the APB side samples through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_exchange_ctrl.*"]
to = ["u_apb_regs.u_status_sync.meta*"]
reason = "Exchange, BIST and core-reset status, each bit a level synchronized on its own into the APB domain; STATUS is specified to show them 2 to 3 pclk cycles late."

# UNUSED APB BITS
[[allow]]
what = "constant_output"
names = ["apb_prdata[6]", "apb_prdata[7]", "apb_prdata[15]", "apb_prdata[16]", "apb_prdata[17]", "apb_prdata[18]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[24]", "apb_prdata[25]", "apb_prdata[26]", "apb_prdata[28]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "No register field reaches these read data bits, and the ID register (0x48584501) has them at 0, so every read returns 0 there."

[[allow]]
what = "unread_input"
names = ["apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "Every writable field lies in bits 5 to 0 (FACE_ENABLE is the widest), so the registers ignore the write data above them."
