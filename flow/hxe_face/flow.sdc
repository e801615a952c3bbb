# Placement and repair see one mode: function timing with the scan enable left free, so that shift paths
# get their hold repair too. Sign-off holds scan_en in each of its modes.
set clock_period 1000
set test_mode 0
set scan_enable free
set port_driver BUFx2_ASAP7_75t_L
set spine_budget 450
set scan_budget 450
source [file join [file dirname [info script]] face.sdc]

# LINK HOLD MARGIN (flow only)
# At the top, the partition's clock pin sits behind about 420 ps of the top's tree, whose 5% derate the
# partition's own timing does not carry, and flat timing reads hold inside a block 4 to 6 ps worse than the
# block alone. Top-12 left 1,548 link receive pins 26.8 ps short of hold at FF, and the top has no cell
# between a link port and its partition pin to repair them with. The flow therefore repairs the link inputs'
# hold against an arrival 40 ps before the mean; sign-off's budget stays at 0 (face.sdc).
set_input_delay {*}$outside -min -40 $link_inputs
