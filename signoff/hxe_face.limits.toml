kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Outline at 53% utilization: 9,343 um2 of cells, taps and macros over the
# core, 51 to 55% allowed, with the 2.16 um margin around the core.
[[goal]]
figure = "die_area_um2"
min = 18150
max = 19500
