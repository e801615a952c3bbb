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
edge bands. That was read, at the time, as the link nets routing there without a violation after
two passes. It was wrong for half of them: the ECO run below shows that the 3,096 nets between the
buffers and the partitions' pins were never routed, so they could have no violation. The spine's count after two passes is below
top-14's own route at that point (3,241), which went on to zero. The trial stopped by design after
its second pass and is not a database of the flow.

ECO stage, second run: first round routed, link nets left open
--------------------------------------------------------------

The ECO stage as at 183817f ran from ``6_1_links.odb`` on 13 threads. Its first round repaired and
routed as the trial did, and this time the route ran to the end (``build/top17/logs/7_eco_run3.log``)::

    ECO 6192 nets without wires
    ECO setup 8.4 ps, hold -16.9 ps, 182 slew and 0 capacitance violations
    ECO round 1
    [INFO RSZ-0038] Inserted 168 buffers in 112 nets.
    ECO 199 hold cells
    ECO 1034 nets changed; 8339 nets lose their wires with their neighbours'

========================= ============ ==========
pass                      violations   minutes
========================= ============ ==========
0                         17,200       36.2
1                         1,621        40.0
2                         986          24.2
3                         42           20.6
4 (guides tiles)          15           21.9
5 (guides tiles)          13           10.6
6 (guides tiles)          13           8.2
7 (stubborn tiles)        0            17.4
========================= ============ ==========

The route took 2 h 59 min and ended with no violation (``reports/7_eco_drc_1.rpt`` empty). The
round wrote ``7_eco_1.odb``, and its extraction in a session of its own read, in the flow's view
(the partitions' early arcs at 0.86)::

    ECO setup 4.6 ps, hold -4.3 ps, 38 slew and 0 capacitance violations

An OpenROAD session of ours on ``7_eco_1.odb`` and its SPEF with ``func.sdc`` showed where they lie:

- hold at FF: 37 endpoints, 34 of them ``u_merge.tap_data[0][*]`` and ``tap_tag[0][*]`` (worst
  -4.32 ps at ``tap_data[0][235]``), the same family that the round's 199 hold cells were sized
  for. The cells were sized on placement to reach +5 ps and came out up to 9 ps short once routed.
  The others are two SI pins (-1.39 ps and -0.22 ps) and ``u_exchange_ctrl.bist_done_face[2]``
  (-1.37 ps);
- slew at SS: 38 pins over 320 ps, the worst 393.7 ps at ``u_face_xn/scan_in[1]``, then a corner
  queue register's D pin (354.5 ps) and partition inputs of ``u_face_zp`` and ``u_face_zn``
  (343.1 ps and less); the rest are 0.3 to 23 ps over;
- setup: met, +4.6 ps at SS.

The second round then began on the same session and found 37 hold pins and 14 slew nets to repair.
It was stopped by hand 30 minutes in, since its route could not end before this session stopped.
Its restart as a stage of its own (below), reading ``7_eco_1.odb``, began with::

    ECO 3096 nets without wires

The link nets that were never routed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every net of two pins or more without wires in ``7_eco_1.odb`` is a net between a link port buffer
and its partition's pin (``link_xn_rx_data_0_port_buffer_net`` from the buffer's Y to
``u_face_xn/rx_data[0]``, ``link_xn_tx_data_0_port_buffer_net`` from ``u_face_xn/tx_data[0]`` to
the buffer's A, and so on), 3,096 of them, none with a global route guide. The port nets beside
them, from the die pin to the buffer, have wires. The ECO stage took each link net off one pin and put
it back inside the incremental global route's window, to mark it for routing. A trial on
``7_eco_1.odb`` with three of the nets (``/tmp`` scripts of ours, not committed) shows that this
marks nothing::

    [INFO GRT-0009] rerouting 0 nets.

while making each net again under its own name inside the window, with its pins and its
don't-touch mark, does::

    [INFO GRT-0009] rerouting 3 nets.
    after link_xn_rx_data_0_port_buffer_net guides 5 dnt 1 terms 2

So the port nets were routed on the guides that top-14's route had left on them (the port's net
kept its name, and the buffer lies inside its old guides), and the new nets had no guides, which
the detailed router takes as nothing to route. The route's clean report says nothing of nets it did
not route. The hold cells' and repair buffers' nets were made inside the window and have guides
(23,600 nets named ``eco_hold_1_*``, ``net*`` or ``*split*`` checked, none without).

Changes
~~~~~~~

- ``eco.tcl`` makes every net that it must route from an earlier stage again inside the window
  (``mark_changed``), as in the trial.
- A round that leaves a net of two pins or more without wires now fails after writing its database.
  The test is the stage's own count of nets without wires, which read 3,096 on ``7_eco_1.odb``
  when the second round started (``ECO 3096 nets without wires``).
- The two rounds and the fill are make stages of their own (``7_eco_1.odb``, ``7_eco_2.odb``,
  ``7_final.odb``, ``ECO_ROUND`` 1, 2 and fill), since each round's route takes about three hours
  here however few nets it reroutes, and a stopped run now starts again from the last round that
  ended. The fill stage ran once on a copy of ``7_eco_1.odb`` and placed 927,562 fillers.

Top-17 goes on from its first round with ``make -o build/top17/7_eco_1.odb``: its second round
makes and routes the 3,096 link nets and repairs the 37 hold pins and 38 slew pins above. On a clean
build the first round routes the link nets itself, so a clean build's ``7_eco_1.odb`` is not
top-17's. The second round was started at 8 threads on the committed stages and could not end
before this session stopped. Its router read 569,701 guides where the first round's read 552,323,
about five more for each of the 3,096 link nets, and ``Number of nets`` rose from 69,858 to 69,911
with the round's 37 hold cells and 16 repair buffers. That the link nets then route was not seen.

ECO second round: link nets routed
----------------------------------

The second round ran as its own stage from ``7_eco_1.odb`` and its SPEF on 13 threads, with the
flow as at 2819e7b (``make TOP_BUILD=build/top17 TOP_THREADS=13
HXE_FACE_VIEWS=build/face9/views -o ... -o build/top17/7_eco_1.odb build/top17/7_final.odb``,
log ``build/top17/logs/7_eco_2.log``)::

    ECO 3096 nets without wires
    ECO setup 4.6 ps, hold -4.3 ps, 38 slew and 0 capacitance violations
    ECO round 2
    [INFO RSZ-0038] Inserted 16 buffers in 14 nets.
    ECO 37 hold cells
    ECO 188 nets changed; 4853 nets lose their wires with their neighbours'

The round's ``repair_design`` counted 14 slew nets where the extracted view had counted 38 pins:
it warns ``EST-0027 no estimated parasitics. Using wire load models.``, so it judges slew without the
routed wires that the view reads from the SPEF. The router read 569,701 guides, and its route ended with no violation after seven
passes in 2 h 16 min (``reports/7_eco_drc_2.rpt`` empty):

========================= ============ ==========
pass                      violations   minutes
========================= ============ ==========
0                         5,023        34.9
1                         552          43.1
2                         417          20.5
3                         9            18.2
4 (guides tiles)          4            3.7
5 (guides tiles)          4            4.5
6 (stubborn tiles)        0            11.1
========================= ============ ==========

The round's check that no net of two pins or more is left without wires passed, so the 3,096 link
nets are routed. Its extraction then read, in the flow's view::

    ECO setup 9.1 ps, hold -2.3 ps, 1 slew and 0 capacitance violations

The fill stage placed 927,421 fillers (``7_final.odb``), and ``make top-final top-gds`` wrote the
final database, netlist, SPEF and GDS (``build/top17/final``).

Where the misses lie (an OpenROAD session of ours on ``7_eco_2.odb`` and its SPEF with
``func.sdc`` and face-9b's views, as the ECO times it):

- hold at FF: 28 endpoints, every one a ``u_merge.tap_data[0][*]`` or ``tap_tag[0][*]`` D pin fed
  from a partition's ``sum_data`` output, from -2.33 ps (``tap_data[0][382]``) to -0.02 ps. None of
  them was among the round's 37 hold pins: before the round each met hold by 0.02 to 1 ps (0.29 ps
  at ``tap_data[0][382]``, 0.35 and 0.59 ps at the next two), and the round's reroute took up to
  2.7 ps off their data paths. The round left pins under 5 ps alone, which was meant for the write
  buffer's SI pins;
- slew at SS: one pin, ``_55573_/A`` at 323.9 ps against 320 ps, after the round's repair had
  brought 14 nets to the limit itself with no margin;
- setup: met, +9.1 ps at SS.

Two changes to ``eco.tcl`` follow from this, for the next build; top-17 has not run with them:

- every pin under 5 ps of hold gets its cell, except scan-in pins that meet hold, which stay alone
  as before;
- the round's ``repair_design`` works to a 5% slew and capacitance margin, as ``hold.tcl`` does.

The second change does not reach the cause of the slew miss: the ECO's ``repair_design`` still
judges slew on wire load models rather than on the extracted wires, and a pin that only the SPEF
shows over the limit is still left. That weakness stands.

Sign-off groups on the final database
-------------------------------------

Sign-off 1.6d ran in groups on ``build/top17/final`` with face-9b's views and GDS, on the checkout at
995e235 (``signoff run signoff/hxe_top.toml -D build=build/top17 -D face=build/face9 --only GROUPS
--out build/signoff/top17_NAME``), side by side on 15 cores. Which of the drc check's windows
cover the link buffers' bands was not read. The function, logic and project groups ran later, on
the checkout at aa18891 (``--only function,logic,project -j 4 --out build/signoff/top17_flp``, 54
minutes beside the release build); their rows are at the end of the table.

============== ========= ======================================================================
check          verdict   figure
============== ========= ======================================================================
placement      pass      legal; every cell within 12.42 um of a tap (at most 30)
grid           pass      every supply pin on its net; VDD and VSS each in one piece and fed
macros         pass      six partitions inside, on grid, no overlap, views agree with the LEF
routing        pass      0 of 69,911 signal nets open, 0 shorts, 0 rule violations, none above M7
antenna        n/a       the kit has no antenna rules
lvs            pass      0 of 69,913 nets open, 0 shorts, every port labelled on its pin
drc            pass      the GDS is the database's, and the deck finds nothing judged on the 320
                         of 1,598 windows that it drew (109 minutes at ``-j 6``)
power          pass      166.6 mW in the workload window (TT), 100% of pins annotated
ir             pass      VDD 0.646% (at ``u_face_zn``), VSS 0.875% at
                         ``link_yp_rx_data_156_port_buffer`` (245.6, 329.9), against 1.6%
corners        pass      11 of 11
parasitics     pass      3 of 3
clocks         pass      16 of 16; mean register arrival of clk 562.9 ps at SS, port skew 18.0 ps
sdc            pass      23 of 23
constrained    pass      19 of 19
exceptions     pass      3 of 3
slack          open      hold -2.3 ps at FF in func and shift, 28 of 26,874 endpoints; setup
                         +9.1 ps at SS (func)
electrical     open      one pin over the slew limit at SS in both modes, ``_55573_/A`` at
                         323.9 ps; the port buffer item passes: every link port has its buffer
lock           pass      2 of 2
design         pass      14 of 14
bench          pass      16 of 16 runs on the RTL
coverage       pass      3 of 3
mutants        pass      2 of 2
gatesim        pass      24 of 24, on the synthesized and the final netlist
size           pass      2 of 2; 38,163 cells after synthesis, the partitions' cells not counted
equiv          pass      6 of 6, final netlist against the synthesized one
rtl            pass      6 of 6, compared with ``scan_en`` = 0; scan outputs not compared
structure      pass      7 of 7; 14 listed constant outputs, 26 listed unread inputs
crossings      pass      7 of 7
levels         pass      1 of 1, on face-9b's whole run
goals          pass      1 of 1
record         pass      7 of 7 figures within 2% of ``runs/signoff.csv``
frozen         n/a       the configuration freezes nothing
rebuilt        n/a       no view is listed
faults         n/a       no project fault is listed for the top
============== ========= ======================================================================

So every group of sign-off has now run on top-17's final database, in parts, and only slack and
electrical fail; this is not a whole run, which would run the same checks in one invocation.

The first run of the layout group stopped its routing check's rules item when the system's
out-of-memory killer took one of its OpenROAD tiles (11 GB, exit -9), while a trial partition build
of ours ran beside it; the routing check ran again alone (``build/signoff/top17_route``) and passed,
as listed. The VSS worst point of the ir check moved from a partition's pins on top-14n (0.558%) to a
link port buffer in the north band of ``u_face_yp``: the bands' VSS reaches M9 only through the
middle rail's stacks, which this is the first sign-off figure for.

A second timing group with the partition views that carry the derate in their input checks
(``build/face9m``, views written by ``views.tcl`` as at 591d4ed on face-9b's database) read hold
-2.5 ps at FF on 30 endpoints, the worst from ``u_exchange_ctrl.bist_start`` into
``u_face_zn/bist_start``, where flat timing had read -0.7 ps on top-14n; setup and slew as above.
Top-17's ECO did not see those margins.

The bands' VSS rail without M1-M2 vias
--------------------------------------

``make check-ir`` on top-17 failed on VSS at a stretch of the north band of ``u_face_yp`` where no
M1-M2 via joins the band's middle rail to its stacks (run record "Static IR drop at 1.25 times peak
power"). ``flow/hxe_top/band_vias.tcl`` counts, for each band, the VSS stacks between its first and
last link buffer that have no M1-M2 via within 0.5 um on the middle rail. On top-17's
``6_1_links.odb`` (an OpenROAD session of ours that sources it, not committed)::

    BAND u_face_zp 20 7
    BAND u_face_zn 20 7
    BAND u_face_yp 20 8
    BAND u_face_yn 20 2
    BAND u_face_xp 20 5
    BAND u_face_xn 20 2

(band, stacks, stacks without a via). pdngen joins the middle rail's M1 to M2 only where neither of
the two buffer rows has a cell beside the rail. ``links.tcl`` now keeps five sites free in both rows
beside each VSS M9 strap before it places the buffers, and fails when any counted stack is left
without a via. Run again from top-17's ``6_route.odb`` in ``build/top18l`` (4 threads), the stage
read::

    LINK 144 places kept free under VSS straps
    LINK 12 rows, 84 taps, 1548 input and 1548 output port buffers, 34 more than 5 sites from their pins

and 0 of 20 stacks without a via in every band. A first version that counted every stack of a band
still found the two stacks at each end of every band without a via, where no buffer stands and
pdngen placed none although the rows are empty there; those stacks feed no cell and are left out of
the count. Nothing after the links stage has run on this change, so its DRC is not known; its
drop is in the next section.

Drop with the band vias (top-18l)
---------------------------------

``make -f scripts/checks.mk CHECKS=build/checks_top18l CHECK_FACE_ODB=build/face9m/final/final.odb
CHECK_TOP_ODB=build/top18l/6_1_links.odb check-ir`` on the checkout at 13dd83f, beside the release
build's detailed route: the own IR check at 1.25 times P_peak on top-18l's links database (top-17's
route with the links stage as committed at 5f31350) and face-9b's final database (``face9m`` is
face-9b's rebuild, equal by MD5). The links database has no ECO cells and no fillers, and its link
nets have no wires; the check reads the grid and the cells' currents, so the grid figures apply, and
the few hundred cells of an ECO round are not in them. Its ``ir.log``::

    top       VDD   8.28 mV  1.18% worst at (388.6640, 63.7200) u_face_zn, pass u_face_zn+u_face_zp streaming
    partition VDD   2.54 mV  0.36% worst at (74.3040, 122.8500) clkbuf_4_13__f_clk_regs, solved with u_face_xp's activity
    sum       VDD  10.82 mV  1.55% limit 3.0% (21.0 mV)
    top       VSS   7.21 mV  1.03% worst at (232.0400, 266.7600) u_face_yp, pass u_face_yn+u_face_yp streaming
    partition VSS   2.41 mV  0.34% worst at (52.5960, 4.3200) clkbuf_leaf_150_compute_clk_regs, solved with u_face_xn's activity
    sum       VSS   9.62 mV  1.37% limit 3.0% (21.0 mV)
    PASS static IR drop of both rails through hxe_top and hxe_face
    split VSS u_face_yp: landing 0.22, M9 1.50, V8 0.31, M8 1.58, V7 0.60, M7 2.99, below M7 0.01 mV, sum 7.21 mV of 7.21 mV, 2697373 resistors

With a via at every counted stack, the top's worst VSS point leaves the band (28.71 mV on top-17's
final database) for ``u_face_yp``'s pins, 7.21 mV, within 0.03 mV of top-14n without any band
(7.18 mV), and the sum is 1.37% against 3%. VDD is unchanged at 1.55%. This is the grid of the
release build's top, whose links stage runs the same script; its own final database has not been
checked yet, and the grid's DRC with these vias has not been run.
