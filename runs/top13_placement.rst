Top-13: the write buffer's placement and a shorter clock tree
==============================================================

Top-13 is the top at the RTL of b4b81e1 (38,163 cells after synthesis) on
face-8's views, with the new grid and a die of 463.104 x 313.200 um. Its
first placement (flow at 36ca1fb) stopped in placement repair at -575.8 ps:
the placer had spread the grid port's write buffer, 4,320 entry registers,
from x 25 to 367 um, and with ideal clocks global placement read -1,042.5 ps
at the write data registers behind the read pointer's buffered select lines
(``top_flow_rework.rst``). This record covers the tries that followed, all
from top-13's scan database (``2_3_scan.odb``) with 6 threads.

Placement
---------

======== ============================================ ====================================================
try      write buffer                                 result
======== ============================================ ====================================================
first    free (36ca1fb)                               global placement -1,042.5 ps, repair stopped at
                                                      -575.8 ps
region   entries and read mux (4,336 + 8,100 cells,   global placement diverged and reverted to 19.4%
36%      2,256 um2) in a region x 24 to 131.5 um,      overflow (the region at 28%); legalization failed
         sized for 36% of its area                    on 48 buffers (DPL-0036)
region   the same, sized for 30% (x 24 to 153 um)     diverged again, reverted to 24.9% overflow (the
30%                                                   region at 38%); the stage then stopped on an error
                                                      in our own report line
datapath entries placed by the flow and held through  global placement reverted to 15.8% overflow;
(222ecd2) global placement, the mux free              legalization clean; repair met 7 endpoints; setup
                                                      +29.4 ps, hold -20.8 ps (ideal clocks)
======== ============================================ ====================================================

The datapath row by row cleared placement, but its global route (flow at
9c1fc61, after the tree and the shift hold stage) did not clear its
overflow: after 20 extra iterations the router began to take the
non-default rules off the entry clocks one net at a time, with 20 more
iterations each, and we stopped the stage after 35 minutes (top-12's took
74 s). A trial global route of the same database with 2 extra iterations
(``build/top13_cong``) ended with 2,576 overflow, 1,674 of it on M2 and 689 on
M4, both horizontal; ``scripts/drc_summary.py`` put 965 of the 1,002
congested cells in the west third of the spine, and they lie from x 20 to
100 um (130, 363, 414 and 95 cells in 20 um steps), where each row held two
bits' 16 entries side by side. Every read mux gathered its inputs along
its row, on the horizontal layers that the spine's buses already fill.

The second datapath stands each bit's 16 entries upright in one column of a
band of 16 rows, one row an entry: 13 bands, 21 bits a band, 5.78 um apart.
The mux then gathers its inputs over 4.3 um on the vertical layers, and
only its output runs west.

In the two region tries the region's own overflow stayed at 28 to 54% from
iteration 300 on while the grid port cluster's fell to 10%, and the placer's
divergence check stopped both. The datapath holds the 16 entries of each bit
side by side in one spine row, 3.78 um apart, two bits to a row over 216 rows,
with the bits ordered by the y of the west pin that their output register
drives (two column bits drive no pin and take the spine's middle). Each bit's
read mux is left to the placer, which puts it among its entries.

Placement repair of the datapath try, from the stage's log::

    [INFO RSZ-0094] Found 7 endpoints with setup violations.
    worst slack max 29.41
    worst slack min -20.78

Clock tree
----------

The clock tree stage builds the register tree and the partitions' trunk of
SLVT buffers (BUFx12 and BUFx16f), and places a trunk buffer at most every
100 um in place of 50 um; the stages that only delay stay LVT. In top-12 each
LVT BUFx16f on the trunk took 31 to 35 ps with 8.6 fF of load, of which the
wire itself was about 3 ps, so the trunk reached the z column at 363 ps and
the register tree waited six stages (``4_1_cts_tree.log``).

The top-13 columns are the row-by-row datapath (on face-8's views) and the
upright one from x 26 to 148 um (on face-9's views, see below).

============================================== ============== ============== ==============
figure (SS, placement parasitics, ps)          top-12         top-13 rows    top-13 upright
============================================== ============== ============== ==============
register tree as built, before delays          505.2 to 586.5 352.9 to 417.7 375.3 to 440.7
register mean after the early leaves           544.9          392.8          418.4
early-leaf delay buffers                       441            234            205
partition insertion (its slow view)            268.1          262.1          260.8
register-tree delay stages for the partitions  6              8              7
partition pins after legalization              419.7 to 439.8 325.9 to 338.7 326.2 to 338.3
register mean at the end of the stage          690.1          587.5          589.5
SI hold cells (shift hold stage)               8,088          1,332          341
setup after the tree's repair (func, SS)       +2.8           +0.7           +1.3
============================================== ============== ============== ==============

The register tree itself is now about 150 ps shorter, but the partitions
still set the mean: their pins must arrive at the register mean less their
own insertion, and the trunk reaches the z column at about 300 ps. The
register tree then waits seven stages. The mean fell by 100 ps, about 5 ps of
derate on each port path; a faster trunk, or partitions with less insertion,
is what would take it further.

Global route
------------

Judged by a trial global route on each database after the shift hold stage
with the stage's layers and adjustment but 2 extra iterations
(``flow/hxe_top/congestion_trial.tcl``), counted by
``scripts/drc_summary.py``:

=================================== ========== ========= ========= ==================
datapath                            overflow   M2        M4        congested cells
=================================== ========== ========= ========= ==================
rows, x 26 to 148 um                2,576      1,674     689       965 of 1,002 west
upright, x 26 to 148 um             328        97        103       162 of 165 west,
                                                                   x 50 to 130 um
upright, x 26 to 276 um             1,674      735       659       731, x 60 to 240 um
=================================== ========== ========= ========= ==================

In each, the stage's own global route did not clear the overflow in its 20
extra iterations and then began to take the non-default rules off the
entry clocks one net at a time, 20 more iterations each. We stopped each
after 20 to 35 minutes; top-12's global route took 74 s.

The wide try (x 26 to 276 um, 12% of the spine band instead of 53 to 61%
between x 20 and 140 um) placed at +20.3 ps with 34 endpoints repaired and
put the register mean at 572.3 ps, but its overflow rose fivefold: the
congestion follows the horizontal wires, not the cells. Every bit's write
data arrives from the merge bus and its mux output leaves westward, and the
16 entry clocks each span the whole datapath, all on M2, M4 and M6, where
the dispatch and merge buses already run in full at the spine's west end
(M4 and M6 at 41 and 42% of their tracks over the whole die). The flow keeps
the upright datapath from x 26 to 148 um.

Not done
--------

- No top-13 database has passed global routing, so nothing is routed,
  extracted or signed off on face-8's or face-9's views.
- Two more trial global routes of the upright datapath took the clock
  nets' non-default rule off first (``TRIAL_NO_NDR``): off the 32 entry
  clock nets of the write buffer, 347 overflow; off all 176 clock nets that
  have it, 641. The rule is not what fills the west end (328 with it), and
  the router's own spread between runs is of that order.

Top-14: a taller spine (trial)
------------------------------

Top-14 is top-13's synthesis on face-9's views with the spine at 288 rows
(77.76 um) in place of 224 (60.48 um), given by ``TOP_SPINE_ROWS=288`` at
85e48ad: die 463.104 x 330.480 um. The datapath takes 17 bands of 16 bits,
7.61 um apart, over the same x 26 to 148 um. From the stages' logs and the
trial route:

=================================================== ============ ============
figure                                              top-13b      top-14
=================================================== ============ ============
placement repair, setup (ideal clocks)              +23.1 ps     +20.9 ps
endpoints repaired in placement                     4            3
register-tree delay stages, register mean at SS     7, 589.5 ps  8, 588.0 ps
setup after the tree's repair (func, SS)            +1.3 ps      +0.8 ps
SI hold cells (shift hold stage)                    341          154
trial global route after the shift hold stage       328          0
M4 and M6 use in that route                         38.1, 32.9%  30.6, 20.4%
=================================================== ============ ============

The taller spine clears the overflow. Top-14's own global route stage then
ran in about 3 minutes with no overflow (42 s of routing), from the stage's
log::

    Total          7346183       1436756           19.56%             0 /  0 /  0
    GLOBAL ROUTE func setup 10.4 ps, hold -23.9 ps
    SHIFT
    worst slack min -3.6

Setup at global route, before the stage's repair, read -80.0 ps; top-12 ended
the same stage at -20.3 ps. Hold is before the hold stage. It is not yet the
flow's default: the bump file, the grid's IR figures and the floorplan note
follow the die, and they were not redone. Top-14 stops at
``5_global_route.odb``; its hold stage and routing were not run.
