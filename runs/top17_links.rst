Top-17: link port buffers on top-14's route
===========================================

Sign-off's electrical check asks for a buffer or pad at every port that switches, and it counts
the partition as logic. On top-14n the 3,096 link ports met the partitions' pins with no buffer
between (run record "Top-14 from the hold stage on"), so the top needs a buffer of its own at each
link port. Top-17 adds them to top-14's routed database in a stage of their own (``links.tcl``,
``6_1_links.odb``) and routes them in the ECO stage together with its hold and slew repair. The
floorplan, placement, clock tree and route up to that point are top-14's, built in
``build/top17`` from hard links to top-14n's databases, with face-9b's views.

Strips
------

The partitions stand four rows (1.08 um) from the die's north and south edges, with the link pins
on the die edge straight above or below the partition's own. The stage makes two rows in each
strip, over each partition's width, and leaves the row on the die edge and the row beside the
partition empty for the wires between the pins and the buffers. Each link pin gets a
``BUFx2_ASAP7_75t_L`` (the limits' port driver) at the nearest free place to its partition pin,
alternately in the two rows. The port keeps its net and the partition's pin moves to the new one.
Buffers and both nets are marked don't-touch, so later repair leaves them alone.

From ``build/top17/logs/6_1_links.log``::

    LINK 12 rows, 84 taps, 1548 input and 1548 output port buffers, 0 more than 5 sites from their pins
    LINK supply: pdngen's shapes in the strips 12336, outside them removed 440
    LINK supply: 140 VDD straps on M3 with their stacks
    LINK u_face_xn strip: 24 VSS stacks on its middle rail

Supply
------

Each strip has three rails, VDD on the outer two and VSS in the middle. pdngen stacks the middle
rail up to every VSS M9 strap, two cuts wide at the M8-M9 cut pitch, as the earlier strips did
(5987a19). On the VDD rails it placed almost nothing: a first run of the stage left 27 of the 288
VDD stacks, and the rest went without a via and, at the inner rail, without a warning. The outer
rail runs under the link pins, which are 0.3 um deep on M5, and the inner one 0.27 um from the
partition's blockage. The stage therefore joins the two VDD rails with an M3 strap under each VDD
M9 strap and stacks that strap up to M9 at the middle of the strip with the same vias as the VSS
stacks beside it. That gives 140 VDD stacks and 144 VSS stacks over the six strips.

pdngen lays followpins along every row of the core, so the spine's rows are removed while it runs
and made again afterwards, as they were. The first run, which set the core to one strip at a time
instead, took 23 minutes; the present one takes 5.

Sign-off's layout checks on the stage's database
------------------------------------------------

``6_1_links.odb`` (link nets not yet routed) was judged by sign-off's placement, grid and macros
checks (``signoff run -j 2 signoff/hxe_top.toml -D build=build/top17links -D face=build/face9
--only placement,grid,macros``, with ``build/top17links/final/final.odb`` a link to it). All
three pass::

    placement pass legal | check_placement: clean
    placement pass taps | 12.42 um (at most 30), from _34443_ at (286.632, 181.71) to a tap; 0 cells are too far
    grid pass pins | 0 supply pins are on no net of their kind
    grid pass connected/VDD | 0 pins and shapes are cut off
    grid pass connected/VSS | 0 pins and shapes are cut off

So every buffer and tap in the strips is legal and on supply, and both nets are in one piece with
the strips' rails. The drop in the strips, DRC of their supply shapes and the routing around them
have not been checked.

ECO stage, first try
--------------------

The ECO stage (``eco.tcl`` as committed with this record, but selecting hold pins under 5 ps rather
than under 0 ps) ran on 12 threads from ``6_1_links.odb`` with top-14's extracted parasitics. It
found the 6,192 link nets without wires and the timing that top-14n showed, then repaired in one
round::

    ECO 6192 nets without wires
    ECO setup 8.4 ps, hold -16.9 ps, 182 slew and 0 capacitance violations
    [INFO RSZ-0038] Inserted 168 buffers in 112 nets.
    ECO 300 hold cells
    ECO 1447 nets changed; 10871 nets lose their wires with their neighbours'

The 182 slew violations are top-14n's count with the partition views' per-pin limit. Of the 300
hold pins, 199 violate and 101 meet hold by less than 5 ps; 39 lie in the grid port, 35 of them
write buffer SI pins that meet hold. The neighbour rule (every net of a cell within 1 um of a new
or moved cell loses its wires) took the reroute from 1,447 to 10,871 nets besides the link nets.

============================ ============ ========== ==========================================
detailed route pass          violations   minutes    note
============================ ============ ========== ==========================================
0                            19,513       43.6       shorts 7,091, end-of-line keep-out 5,676
1                            1,814        50.6       M2 961, M3 399, M4 201
2                            1,290 at 60% 15.7       stopped on DRT-1231
============================ ============ ========== ==========================================

The third pass stopped on ``DRT-1231 Pin u_grid_port.g_buffer[2].entry_value[84]$_DFF_P_/SI does
not have access point``, a write buffer register as on top-14's ECO. The stage's retry took the
wires off 119 nets around that cell and started the route again, which begins at pass 0 over the
whole die (1,290 violations rising to 7,120 at 30%). That run could not end before this session
stopped, so it was stopped at 30% of its first pass. Top-17 has no routed database with its link
buffers, and where the 1,814 violations of the second pass lay was not read, since the router
writes its report only at the end.

Two changes went into ``eco.tcl`` after this try:

- Hold cells go only on violating pins, sized to reach 5 ps. Pins that meet hold by less are left
  to the next round. Both DRT-1231 stops were at write buffer SI pins, where the near-met pins drew
  most of the grid port's hold cells, but that these cells caused the stops is not shown (the trial
  below ended before the pass in which both stops came).
- As before, a DRT-1231 stop is retried at most three times, with the wires of the named cell's
  neighbours (2 um) removed. Each retry costs a whole route from pass 0 (about 1.5 to 2 hours on
  this top), so an ECO route that stops once does not finish within one working session.

Trial with hold cells on violating pins only
--------------------------------------------

A trial in ``build/top17x`` ran the ECO stage as now committed, but with the route held to two
passes (``-droute_end_iter 1 -drc_report_iter_step 1``) so that the report of where the
violations lie is written, on 13 threads. Hold cells went on the 199 violating pins only::

    ECO 199 hold cells
    ECO 1034 nets changed; 8339 nets lose their wires with their neighbours'

========================= ============ ============ ==============================
pass                      first try    trial        minutes (trial)
========================= ============ ============ ==============================
0                         19,513       17,200       42.7
1                         1,814        1,621        43.8
========================= ============ ============ ==============================

Every one of the 1,621 violations after the second pass lies in the spine (874 on M2, 343 on M3,
156 on M4), 165 of them west of x = 60 um in the grid port and 1,456 east of it. None lies in the
edge bands, so the link port buffers and their 6,192 nets route there without a violation after
two passes, with the bands' supply shapes in place. The spine's count after two passes is below
top-14's own route at that point (3,241), which went on to zero. The trial stopped by design after
its second pass and is not a database of the flow.
