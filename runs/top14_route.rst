Top-14 from the hold stage on
=============================

Top-14 is top-13b with the spine at 288 rows (die 463.104 x 330.480 um), built in ``build/top14``
on face-9's first-ECO views (``build/top13_views``, LEF equal to face-8's). Its stages up to global
route are in ``top13_placement.rst``. This record covers the hold stage, the cells by origin, the
IR check on its global-route database and the detailed route. Every stage ran from the make
targets of this repository with ``TOP_BUILD=build/top14`` and the upstream databases given to make
as old (``-o``); the hold stage on 8 threads, the detailed route on 11.

Hold stage
----------

From ``build/top14/logs/5_1_hold.log`` (flow view, global-route parasitics, three corners):

========================================= ==========
figure                                    top-14
========================================= ==========
round 1: pins under 10 ps (both modes)    333 (19 of them in shift)
round 2                                   25 (2 in shift)
round 3                                   0
hold cells placed                         358
pins left for lack of setup               0
setup after the stage (func, SS)          -1.8 ps (TNS -3.7 ps)
hold after the stage (func and shift)     +10.0 ps
========================================= ==========

The setup miss of 1.8 ps is left to routing and the ECO stage; earlier tops came out 20 to 45 ps
better after routing than at global route.

Cells by origin
---------------

``CELL_ORIGIN_ODB=build/top14/5_1_hold.odb openroad -no_init -exit scripts/cell_origin.tcl``::

    ORIGIN class          instances   share   area (um2)
    ORIGIN synthesis         35814   58.5%       6087.1
    ORIGIN port_buffer         658    1.1%         48.3
    ORIGIN repair_buffer      4049    6.6%        471.4
    ORIGIN clock_tree         1680    2.7%        392.3
    ORIGIN hold_function      2260    3.7%        164.5
    ORIGIN hold_mixed          747    1.2%         54.5
    ORIGIN hold_si           15999   26.1%       1164.0
    ORIGIN tie                  38    0.1%          1.7
    ORIGIN tap                3098                 90.3
    ORIGIN cells             61245
    ORIGIN hold           hold_si           15618
    ORIGIN hold_cell      hold_si             227
    ORIGIN shift_hold     hold_si             154

Of the 19,006 hold cells, 15,999 drive only scan-in pins, and 15,618 of those come from the tree
stage's ``repair_timing -hold`` (names ``holdNNN``), not from the shift hold stage. This corrects
what ``top_flow_rework.rst`` and ``top13_placement.rst`` said: the tree stage holds ``scan_en`` at 0
by case analysis while it repairs hold, on the reasoning that the SI pins are then left to the
shift hold stage, but the SI hold checks of ``SDFHx1`` stay timed under that case analysis. A
probe on ``build/top14/4_1_cts_tree.odb`` (func.sdc, ``scan_en`` held at 0, placement parasitics,
FF) still reports ``u_dispatch.tap_data[0][754]/SI`` at -67.2 ps of hold. The counts of "SI hold
cells (shift hold stage)" in the earlier records (341 for top-13b, 154 for top-14) are only that
stage's; they are right as labelled, but the total on SI pins was never small. ``4_cts.odb`` holds
18,498 cells named ``holdNNN`` although the stage's log says "Inserted 164 hold buffers"; the
count was taken from the database.

The tree stage's hold repair found 9,713 endpoints under its 20 ps margin, at worst -86.5 ps on
an SI pin. Scan hops that short come from chain neighbours on different clock branches, whose
uncommon insertion carries the 5% derate. Excluding the SI pins from that repair
(``set_false_path -hold`` for the step) would leave them to the shift hold stage at 10 ps, but
would not remove the cause; the chain order against the tree is the next step, and was not tried.

IR at 1.25 times peak
---------------------

``make check-ir`` with ``CHECK_TOP_ODB=build/top14/5_global_route.odb`` and face-8's final
database, at commit e379cc3 (``build/checks_top14/ir.log``)::

    top       VDD   8.11 mV  1.16% worst at (75.4640, 63.7200) u_face_xn, pass u_face_xn+u_face_xp streaming
    partition VDD   2.48 mV  0.35% worst at (74.3040, 122.8500) clkbuf_4_13__f_clk_regs, solved with u_face_xp's activity
    sum       VDD  10.59 mV  1.51% limit 3.0% (21.0 mV)
    top       VSS   7.05 mV  1.01% worst at (232.0400, 266.7600) u_face_yp, pass u_face_yn+u_face_yp streaming
    partition VSS   2.41 mV  0.34% worst at (52.5960, 4.3200) clkbuf_leaf_150_compute_clk_regs, solved with u_face_xn's activity
    sum       VSS   9.46 mV  1.35% limit 3.0% (21.0 mV)
    PASS static IR drop of both rails through hxe_top and hxe_face

Two faults of the check came up first and were fixed in e379cc3: face-8 has a buffer on one slab
half's macro enable, which the check read as a third half, and top-14's tag queue has clock gates
named with brackets, which the database escapes and the timer does not, so 72 gated clock
drivers were reported as having no activity.

Detailed route
--------------

``route.tcl`` on 11 threads from ``5_1_hold.odb``, the router's own iterations. Counts after each
pass, from ``build/top14/logs/6_route.log``:

====== ============
pass   violations
====== ============
0      20,435
1      3,241
2      2,009
3      92
4      11
5      5
6      4
7      4
8      18
9      0
====== ============

The route ended with no violation after ten passes, in 3 h 16 min of detailed routing (27 h of
CPU), the first two passes taking 44 and 53 minutes; 602,713 vias. Top-9's first pass left 29,941,
and top-9 and top-11, stopped after three passes, kept 4,088 and 1,932. The last four violations,
held for three passes, were M3 and M4 spacing to the supply nets at x 34 um (the write buffer) and
x 255 um. After the second pass, ``scripts/drc_summary.py`` on the pass
report (``6_route_drc.rpt-1.rpt``) places 2,063 of the 3,241 in the spine's west third, 858 in
its middle and 320 in its east; by type, 855 M2 end-of-line keep-out, 533 M3 spacing, 282 M2 and
202 M3 rechecks, 203 M4 and 144 M3 end-of-line keep-out, 187 M2 end-of-line spacing, 165 V4 and 74
V3 cut spacing, 120 M2 and 73 M4 shorts; 689 have a supply net among their sources.

Top-15: the tree stage without SI hold cells
--------------------------------------------

Top-15 is top-14's placement (its databases up to ``3_2_place.odb`` copied into ``build/top15``)
run from the tree stage with e090821: the tree stage's hold repair takes the SI pins out by a false
path for that step, and the chain restitch takes write buffer flops in windows of up to 256. It ran
on 4 threads at low priority beside top-14's route, through the hold stage; it has not been routed.

=================================================== ============== ==============
figure (flow view)                                  top-14         top-15
=================================================== ============== ==============
SI pins driven from another clock leaf              6,399          6,136
of them on write buffer flops                       4,025 of 4,320 3,836 of 4,320
tree stage: endpoints under its 20 ps hold margin   9,713          1,185
shift hold stage: cells on SI pins                  154            6,760
global route: overflow, usage                       0, 19.56%      0, 19.36%
global route: setup after repair, hold (func)       +10.4, -23.9   +11.2, -59.0
hold stage: cells placed                            358            2,902
after the hold stage: setup (func, SS), hold        -1.8, +10.0    -6.3, +10.0
cells (without taps), after the hold stage          61,245         53,483
hold cells on SI pins only: count, area (um2)       15,999, 1,164  8,801, 545
=================================================== ============== ==============

Leaving the SI pins to the stages that place one cell beside each short pin, sized by its need at
10 ps, took 7,198 hold cells and 619 um2 out of the spine, most of them over the write buffer. The
window of 256 changed little, because other flops stand in the gaps between the datapath's columns
and cut the runs of write buffer flops along a chain to about 27 (at most 54). Setup after the hold
stage is 4.5 ps worse than top-14's. Whether the route is easier is judged by routing top-15,
which is the next step.

Sign-off groups on the routed database (top-14n)
------------------------------------------------

Top-14's ECO stage read setup +8.4 ps, hold -3.9 ps and 98 slew violations in the flow's view of the
extracted route, and began a round with 63 hold cells and 732 nets to route again; it was stopped
in its first reroute once flat timing had shown the partition's view optimistic (below). To judge the route itself, a copy of the routed database
(``build/top14n``) went through the ECO stage with ``TOP_ECO_REPAIR=0`` to final views and a GDS
(with face-9's final GDS), and ``signoff run signoff/hxe_top.toml -D build=build/top14n -D
face=build/face9 --only timing,layout,lvs -j 4`` ran on it. Items that had ended by then::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  lvs          7 of 8 items passed
            fail pending/shorts: nothing fails under the pending row hxe_top:lvs:shorts: remove the row
    PASS  corners      11 of 11 items passed
    PASS  ir           2 of 2 items passed

Sign-off's own IR check passes on the new grid for the first time, and LVS traces no short (the
row was removed). Its timing reports, read before the slack and electrical checks gave their
verdicts: setup met at every corner (worst +10.2 ps at SS, func), hold -3.9 ps at FF on five scan
hops in both modes (tag queue entries into merge taps and one write buffer hop), and 98 pins over
the 320 ps slew limit at SS (worst 444.1 ps at ``place6497/A``), none at TT or FF. These are what
the ECO stage repairs. The routing, slack, electrical, clocks and other timing checks, and drc, had
not ended at the stop.

Sign-off's routing and drc checks on top-14n
--------------------------------------------

``signoff run signoff/hxe_top.toml -D build=build/top14n -D face=build/face9 --only routing -j 4``
(13 minutes) passed every item of the routing check on top-14's route; it failed only because
nothing failed under the pending row ``hxe_top:routing``, which is therefore removed::

    FAIL  routing      6 of 7 items passed, 801 s
            fail pending/*: nothing fails under the pending row hxe_top:routing: remove the row
    figures: wire_length_um=8.2467e+05

Sign-off's drc check on top-14n's GDS (``--only drc -j 8``, 65 minutes, with face-9b's GDS inside)
also passed every item, and failed only on the pending row ``hxe_top:drc``, now removed::

    FAIL  drc          3 of 4 items passed, 3895 s
            fail pending/*: nothing fails under the pending row hxe_top:drc: remove the row
            note: the deck ran on 320 of the die's 1598 windows; --seed draws others
            note: 431542 markers lie in 17 rules that stock blocks break too, and are not judged

So the grid of 2 um M8 and M9 straps with their V7 and V8 arrays, and top-14's route, pass the deck
on the windows that sign-off drew. The ECO's new cells and wires have not been checked.

ECO stage on the corrected views
--------------------------------

The ECO stage ran again from ``6_route.odb`` and its SPEF with face-9b's views as written at
ee2a4a2 (the pins' 320 ps slew limit) and the SDCs' early derate of 0.86 on the partitions' arcs
(``flat_timing.rst``), on 8 threads, with ``make TOP_BUILD=build/top14 TOP_THREADS=8
HXE_FACE_VIEWS=build/face9/views HXE_FACE_GDS=build/face9/final/final.gds`` and every upstream
target given as old. Its log (``build/top14/logs/7_eco.log``)::

    ECO 0 routing violations left
    ECO setup 8.4 ps, hold -16.9 ps, 98 slew and 0 capacitance violations
    ECO round 1
    [INFO RSZ-0034] Found 112 slew violations.
    [INFO RSZ-0038] Inserted 168 buffers in 112 nets.
    ECO 300 hold cells
    ECO 1447 nets to route again

The reroute of those nets took 50 minutes for its first pass and left 3,658 violations (1,456 shorts,
mostly M4 and M2, 898 end-of-line keep-out and 703 metal spacing), and 521 after its second pass.
The first pass of the main route, over every net, had taken 44 minutes. The ECO's router walks the
whole die in each pass although only 1,447 of its 66,863 nets lost their wires, so a round at the
top costs about as much as a main-route pass; a hold repair that the hold stage can do before the
route is cheaper there. In its third pass, at 492 violations, the router stopped with::

    [ERROR DRT-1231] Pin u_grid_port.g_buffer\[9\].entry_value\[20\]$_DFF_P_/SI does not have access point
    Error: eco.tcl, 171 DRT-1231

on a write buffer flop whose net the round had not touched: a cell placed or moved beside it by the
round's detailed placement took its pin's access. ``eco.tcl`` destroys the wires only of nets whose
pins or cells changed, so it has no answer to this. Top-14 therefore still has no final database of
its own. Giving the round's reroute the nets of every cell beside a new or moved one as well, and
routing again on this error, is the next change to the stage; it has not been written or run.

Top-16: the tree stage on the corrected views
---------------------------------------------

Top-16 is top-14's placement (``build/top14`` up to ``3_2_place.odb``, copied into
``build/top16``) run from the tree stage with the flow at e6f9609: top-15's changes (SI pins out of
the tree stage's hold repair, write buffer windows) and face-9b's views with the pins' slew limit and
the SDCs' early derate on the partitions' arcs. It ran on 4 threads through the hold stage and has
not been routed:

=================================== ============== ============== ==============
figure (flow view)                  top-14         top-15         top-16
=================================== ============== ============== ==============
SI hold cells of the shift stage    154            6,760          6,755
hold cells of the hold stage        358            2,902          2,653
global route wirelength (um)        920,723        903,651        903,403
global route overflow               0              0              0
setup after the hold stage (ps)     -1.8           -6.3           -11.7
setup TNS after the hold stage (ps) -3.7           -67.2          -175.4
hold after the hold stage (ps)      +10.0          +10.0          +10.0
placed cells after the hold stage   61,245         53,483         54,074
=================================== ============== ============== ==============

Top-14's SI hold cells came mostly from its tree stage (15,618), which top-15 and top-16 leave to the
shift stage. Setup after the hold stage is 11.7 ps short at SS, against 1.8 ps for top-14. Its worst
path, read in the hold stage's log, runs from ``grid_wr_ready`` into
``u_grid_port.grid_wr_addr[10]``: the capture register is clocked 61.5 ps before the reference
register of the port budget (545.9 against 607.4 ps), and an OR3x1 behind the write enable's
fanout of 97 takes 108.9 ps. Why top-16's tree clocks the grid port's registers earlier than
top-14's has not been traced. Top-16 keeps the link ports without port buffers, which sign-off's electrical
check refuses (``signoff/pending``), so it is a measurement for the next floorplan, not a candidate
for routing.
