Face grid and the first passing sign-off (face-7)
=================================================

Face-6 missed the partition's static drop limit, 0.962% on VDD and 0.826% on
VSS against 0.8%. Both worst points were clock buffers. The VDD one stood at
the west end of a row beside a macro: the rows end about 2.3 um from each
macro, under no M5 strap, so the end of a rail was fed from one side only and
lay up to 4.5 um from its nearest via. The VSS one stood on the rail of the
last row below a macro, whose vias the macro grid's 2.16 um halo had removed,
because that halo ended exactly on the rail.

Fix
---

- M5 pairs every 2.7 um instead of 5.4 um (18% of the M5 tracks, from 9%).
- A macro-grid halo of 0.54 um, inside the rows' 2.16 um keep-out.

Before the rebuild, a trial solve on face-6's cells at about 32 mW (window
power scaled by 1.3, the macros at 3.5 mW each) read 1.25% and 1.08% on the
old grid and 0.62% and 0.44% on the new one.

Face-7 is a clean rebuild of the partition from the RTL at 50dd8a4 with the new
grid. The resynthesized netlist (17,642 cells) made the core 0.43 um narrower
than face-6 (139.97 x 120.96 um, die 144.29 x 125.28 um), so the top has to be
rebuilt on face-7's views.

Stages
------

========================== =================================================
stage                      result
========================== =================================================
clock tree and repair      5,498 hold buffers (4,674 hit the old 20% cap)
global route               no overflow, 88 hold buffers, setup +141.7 ps,
                           hold +8.9 ps in the flow's view
detailed route             0 violations, 39 minutes on 6 threads
ECO on extracted RC        hold -0.8 ps at 12 endpoints, 11 hold buffers,
                           36 nets routed again, 0 violations
========================== =================================================

Sign-off
--------

The whole run gave ``SIGNOFF PASS hxe_face: 27 passed`` (not applicable:
frozen, antenna, rebuilt, levels, goals, faults; record was written with
``--record``):

::

    ir drop/VDD 0.342 % (at most 0.8), 2.39 mV at clkbuf_4_1__f_clk_regs (62.964, 84.51)
    ir drop/VSS 0.31143 % (at most 0.8), 2.18 mV at clkbuf_4_1__f_clk_regs (62.964, 84.78)
    power total 23.77 mW on the run test=workload,seed=1, mode func, corner TT
    clocks port_skew/func/FF/clk 0.021414 ns (at most 0.05) ... 0 of 1362 port registers over

================== ================== ==================
figure             face-6             face-7
================== ================== ==================
VDD drop           0.962%             0.342%
VSS drop           0.826%             0.311%
power in window    16.91 mW (whole    23.77 mW (peak window,
                   run, no top-up)    macros topped up)
setup, SS          +179.0 ps          +145.2 ps
hold, FF           +6.9 ps            +5.5 ps
placed cells       24,187             25,130
utilization        54.5%              55.2%
wire length        207,714 um         206,978 um
================== ================== ==================

The power window now covers the bench's peak stretch (442 to 1,521 ns of the
workload run) and each macro is topped up to 3.5 mW, so face-7's drop is
measured at a higher power than face-6's. The utilization is above the 53% of
the plan, because the tree and hold buffers came after the core was sized;
sign-off's placement check passes, and ``make check-utilization`` reads the
figure against its own 51 to 55% band.

Not checked here: the drop at 1.25 times peak through both levels, which
``make check-ir`` reports once the top is routed.
