Clean-checkout build for release
================================

The release's rebuild: a fresh clone of the repository in its own folder (``/work/release``, its
``build`` a link to an empty folder under ``/var/cache``), built with the Makefile's own targets
and nothing copied in from other builds. It is built stage by stage across sessions, each stage a
make target at a pinned thread count, and a stage that was stopped starts again from its input.
The clone was pulled forward between stages; make then rebuilt only what changed (content stamps),
and the partition's flow did not change between 591d4ed and the commits it was pulled to.

Partition (release-face)
------------------------

=========================== ============ ======= =============================================
stage                       commit       threads wall time
=========================== ============ ======= =============================================
synthesis to clock tree     591d4ed      2       7 minutes (14:58 to 15:05)
global route                591d4ed      2       12 minutes
detailed route              591d4ed      4       2 h 48 min (15:17 to 18:05); a first start
                                                 on 2 threads was stopped
ECO (two rounds), fill, GDS aa18891      8       49 minutes (18:53 to 19:42); the first try at
                                                 4 threads was stopped with its session
views (LEF, Liberty, SPEF)  aa18891      8       2 minutes
=========================== ============ ======= =============================================

(``make THREADS=N face-handoff``; times from the build's file dates.) The ECO ended as face-9b's
did::

    ECO setup 150.6 ps, hold -2.6 ps, 0 slew and 0 capacitance violations
    ECO round 2
    ECO 451 nets to route again
    ECO setup 150.7 ps, hold 8.1 ps, 0 slew and 0 capacitance violations

The rebuild equals face-9b and its models bit for bit: the synthesized netlist, the final DEF, the
LEF and each corner's Liberty have the same MD5 sums as ``build/face9`` and ``build/face9m``
(``md5sum`` on both folders), although face-9b's stages ran on other thread counts.

Sign-off's whole run of the partition, on the clone at dbfcab8 with sign-off 1.6d, as ``make
signoff`` runs it (``signoff run -j 6 signoff/hxe_face.toml --out build/signoff/hxe_face``, 66
minutes beside the top's stages)::

    SIGNOFF PASS hxe_face: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +150.7 ps at SS, hold +8.1 ps at FF, 23.18 mW in the workload window, 4,300 exchange
cycles and 17,642 cells after synthesis, the figures of face-9b's run.

Sign-off's release bars on the partition, on the clone at 13dd83f (``signoff run -j 6 --release
signoff/hxe_face.toml --out build/signoff/hxe_face_release``, 48 minutes beside the top's ECO dry
run and IR check; a first start at -j 1 beside the top's route was stopped at this session's start,
and the one before it, in the previous session, for that session's stop)::

    PASS  mutants      2 of 2 items passed, 2892 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hxe_face: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the same figures as the whole run above. The mutants check passes with four survivors of its
draw (7, 17, 95 and 109; the table in ``doc/verification.rst`` gives each one's reason), and the drc
check ran the deck on 39 of the die's 195 windows, as sign-off draws them.

Top (release-top)
-----------------

=========================== ============ ======= =============================================
stage                       commit       threads wall time
=========================== ============ ======= =============================================
synthesis                   aa18891      4       4 minutes (to 18:56)
floorplan, grid, scan flops dbfcab8      8       about 1 minute (to 19:47)
placement                   dbfcab8      8       9 minutes
clock tree, its repair      dbfcab8      8       13 minutes
shift hold, global route    dbfcab8      8       8 minutes (to 20:17)
hold stage                  dbfcab8      8       13 minutes (to 20:30)
detailed route, first       dbfcab8      14      3 h 00 min (20:30 to 23:37); kept aside as
                                                 top18r, outside the build
global route, again         8897496      8       to 23:33
hold stage, again           8897496      8       12 minutes (to 23:45)
detailed route              13dd83f      14      2 h 17 min (00:37 to 02:55)
links stage                 13dd83f      8       4 minutes (to 02:59)
route extraction            13dd83f      8       1 minute (03:15 to 03:16)
ECO round 1                 67925a4      14      1 h 56 min (05:44 to 07:41)
ECO round 2, failed         67925a4      14      2 h 24 min (07:41 to 10:05), 1,979 violations
fill, on the failed round   67925a4      14      3 minutes (to 10:08); set aside
=========================== ============ ======= =============================================

(``make TOP_THREADS=8 TOP_ROUTE_THREADS=14 build/hxe_top/6_route.odb``; the Makefile pins the
route at 11 threads, and this build gives it 14, the cores that the build leaves free.) This is the
first top built with the flow as it stands from synthesis on: top-17's floorplan, placement, tree
and route were top-14's (flow at cac9a56, partition views of face-9's first ECO round). The current
tree and hold stages had run only on top-15 and top-16, which were not routed. Its figures from
the stages' logs, with top-14's beside them:

=================================== ============== ==============
figure (flow view)                  top-14         release-top
=================================== ============== ==============
register clock pins at SS, tree     374.1-415.8 ps 372.2-420.1 ps
early-leaf delay buffers            55             113
global route: setup, hold (func)    +10.4, -23.9   +10.0, -43.4
hold stage: cells placed            358            3,071
after the hold stage: setup (SS)    -1.8 ps        -18.0 ps
after the hold stage: hold          +10.0 ps       +10.0 ps
pins left short for lack of setup   0              15
=================================== ============== ==============

The worst setup path after the hold stage runs from ``grid_wr_ready`` into
``u_grid_port.grid_wr_data[138]``, as top-16's did (-11.7 ps): the reference register of the port's
budget is clocked at 596.4 ps with the late derate, the capture register at 520.2 ps with the
early one, and a BUFx2 (``hold16787``, 22.6 ps) from the tree stage's hold repair stands on the
capture register's D pin. That cell was there at global route, where setup read +10.0 ps.

The 28 ps are not lost in the hold stage. A copy of ``hold.tcl`` that prints the worst slack after
each step, run on the release build's ``5_global_route.odb`` in ``build/top19h``, read +10.0 ps
until the first round read the SDC again, and -18.0 ps at SS after every step from then on, with
its cells placed, legalized and routed. A second probe
(``build/top19h/logs/ref_probe.log``) reads the global route database alone: setup +10.0 ps with
``func.sdc`` read before the parasitics, as ``global_route.tcl`` reads it, and -18.0 ps with the
same SDC read again after ``estimate_parasitics -global_routing``. The port budgets count from the
register nearest the mean clock arrival, which the SDC chooses when it is read
(``at_mean_arrival``): without parasitics it chose
``u_sequencer.u_tag_queue.g_entry[16].entry_value[0]``, with them
``u_grid_port.g_skid[1].entry_value[169]``, clocked later. So the global route stage repaired setup
against budgets that count from the wrong register, and the hold stage, whose rounds read the SDC
after the parasitics, showed the paths as they are. Sign-off and the ECO choose the register on the
extracted parasitics. The 15 pins left
short are partition link inputs on link nets, which the hold stage leaves to the ECO (hold +6.8 to +9.8
ps at FF, against its 10 ps target).

The budgets read before the parasitics
--------------------------------------

``global_route.tcl`` now reads ``func.sdc`` again after ``estimate_parasitics -global_routing``, before
its repair, and once more after the repair's route. OpenSTA replaces a port's input delay when the
SDC is read again rather than adding a second one: a scratch ``sta`` session on a two-flop netlist,
with the input delay given twice against different reference pins, reported only the second. Two
trials ran from the release build's databases on 2 threads, with its partition views, from a copy of
the flow:

=================================== ============== ============== ==============
figure (flow view)                  release-top    global route   also tree and
                                    as built       stage only     shift stages
=================================== ============== ============== ==============
folder                              release build  build/top19g   build/top19c
from                                synthesis      shift hold     tree
global route: setup at repair start -27.7 ps       -46.7 ps       not read
global route: setup, hold (func)    +10.0, -43.4   -0.6, -43.4    -6.4, -36.7
hold stage: cells placed            3,071          3,080          1,978
after the hold stage: setup (SS)    -18.0 ps       -1.0 ps        -6.7 ps
after the hold stage: setup TNS     -1,059.3 ps    -1.0 ps        -45.3 ps
after the hold stage: hold          +10.0 ps       +10.0 ps       +7.5 ps
=================================== ============== ============== ==============

The third column also read the SDC again after the estimates in the tree stage's repair
(``cts_repair.tcl``) and in the shift hold stage; its tree repair read -33.3 ps of setup at its
start where the committed stage reads -17.6 ps, and it ended the hold stage 5.7 ps worse in setup,
with 28 pins left under the hold target for lack of setup. That change was not kept: the global
route stage repairs setup again on the right budgets, and the hold stage's figures with the global
route stage's change alone are the best of the three. The tree and shift stages still choose the
reference register before their parasitics, a weakness that stands.

The release build's top therefore rebuilds from its global route stage. Its detailed route, started
on the database as built, was left to run to learn how the current front end routes. On 14 threads
it ended with no violation after eight passes in 3 h 00 min (20:30 to 23:37), against top-14's ten
passes in 3 h 16 min on 11 threads::

    pass        0       1      2     3    4    5    6    7
    violations  21,824  2,967  1,880 83   22   14   14   0
    minutes     32.6    48.2   32.5  21.0 23.8 4.5  4.2  13.4

That database is kept aside (``/var/cache/hxe-build/top18r``, outside the release build) and has no
later stage. The release build's global route and hold stages then ran again with 8897496 on 8
threads, and read what the trial read::

    GLOBAL ROUTE func setup -0.6 ps, hold -43.4 ps
    HOLD STAGE func setup -1.0 ps, hold 10.0 ps

Detailed route and links stage
------------------------------

The release clone, pulled to 13dd83f (no flow change since 8897496), ran ``make TOP_THREADS=8
TOP_ROUTE_THREADS=14 build/hxe_top/6_1_links.odb`` from 00:37:51 to 02:58:59. The route ended with
no violation after eight passes, in 2 h 17 min for the stage (2 h 12 min of it in the router's
passes), against 3 h 00 min for the first database of this build (``top18r``) on the same threads::

    pass        0       1      2     3    4    5    6    7
    violations  21,585  2,979  1,844 115  9    1    1    0
    minutes     34.3    43.3   27.4  19.1 6.6  0.2  0.1  1.3

(from ``build/hxe_top/logs/6_route.log``; the router's report ``6_route_drc.rpt`` is empty; 822,989 um
of wire and 592,276 vias). The links stage took 4 minutes on 8 threads
and read::

    LINK 144 places kept free under VSS straps
    LINK 12 rows, 84 taps, 1548 input and 1548 output port buffers, 34 more than 5 sites from their pins

and 0 of 20 VSS stacks without an M1-M2 via in each of the six bands. Its extraction
(``6_route.spef``, 8 threads) ran next, in 1 minute.

The own IR check at 1.25 times P_peak on that links database and the release build's partition
(``make -f scripts/checks.mk CHECKS=build/checks_rel_links
CHECK_FACE_ODB=/var/cache/hxe-release/hxe_face/final/final.odb
CHECK_TOP_ODB=/var/cache/hxe-release/hxe_top/6_1_links.odb check-ir`` from the main checkout at
f2ddb15, whose scripts equal the clone's) passes::

    P_peak top 175.92 mW: spine cells 42.32 mW (window 19.59 mW, 63394 outputs from the dump, scale 5.78, 5925 pins at their clock's rate, 62259 held at one transition a cycle), 2 streaming partitions, 4 idle
    sum       VDD  10.82 mV  1.55% limit 3.0% (21.0 mV)
    top       VSS   7.21 mV  1.03% worst at (232.0400, 266.7600) u_face_yp, pass u_face_yn+u_face_yp streaming
    sum       VSS   9.62 mV  1.37% limit 3.0% (21.0 mV)
    PASS static IR drop of both rails through hxe_top and hxe_face

The worst points are the partitions' pins, as on top-18l (top-17's route with the same links
stage), whose figures are the same to 0.01 mV although its spine draws 39.84 mW at peak against
42.32 mW here. The ECO rounds add cells that are not in it.

A dry run of the first ECO round on that database and its parasitics (a copy of ``eco.tcl`` that
stops where the round's route would start, on 8 threads, in ``/var/cache/hxe-build/relECOdry``, with
the release build's partition views) read, in the flow's own view of the extracted top::

    ECO 0 routing violations left
    ECO 6192 nets without wires
    ECO setup 9.3 ps, hold -6.3 ps, 90 slew and 0 capacitance violations
    [INFO RSZ-0034] Found 76 slew violations.
    [INFO RSZ-0038] Inserted 100 buffers in 76 nets.
    [INFO RSZ-0098] No setup violations found
    ECO 55 hold cells
    ECO 540 nets changed; 4093 nets lose their wires with their neighbours'

The 6,192 nets without wires are the link port buffers' nets. Ten pins read negative hold at FF,
the worst ``u_face_zn/dsp_data[231]`` at -6.31 ps, eight of them partition inputs of ``u_face_zn``
and ``u_face_zp`` and two grid port write buffer registers; 128 pins read under 5 ps at FF, and the
round gives a cell to each of them but the scan-in pins that meet hold, 55 in all, and skipped none
for lack of setup. Against top-17's first round on its own route (199 hold
cells, 1,034 nets changed, 8,339 neighbours' nets), this round changes about half as many nets. The
figures it prints after its repair are read before the changed nets are routed and say nothing of the
result.

Two probes on the same database (OpenROAD sessions of ours that read it as the round does, in
``/var/cache/hxe-build/slewprobe``, not committed) looked at the round's slew repair, which warns
EST-0027 and works on wire load models. On the extracted parasitics 90 pins exceed 320 ps at SS (the
worst ``place9277/A`` at 415.2 ps); the repair finds 76 violating nets and buffers them all. With
``estimate_parasitics -placement`` in place of the extraction, the same database shows only 2 pins
over the limit, so the placement estimate would have hidden nearly all of them and is no better
basis for the repair. After the repair, still on the extracted parasitics, 11 pins read over the
limit: ten are the inputs of the repair's own buffers (``wire18654/A`` and others), whose nets keep
the extracted load of the whole net they were cut from until they are routed and extracted again,
and one, ``_56469_/Y``, is 2.1 ps over (329.1 ps before). Whether the repair holds is known only
after the round's route and extraction. To learn how long the round's route takes, the committed ``eco.tcl`` ran the first round on 14
threads in a scratch folder beside the build (``/var/cache/hxe-build/relECOtry``, its inputs linked
from the build), from 04:25; it repaired as the dry run did and was stopped after the router's first
pass, at 05:09, so it is no result. That pass took 35.0 minutes and left 12,511 violations, mostly
shorts, end-of-line keep-outs and spacing on M2 to M4 (1,550, 1,334 and 1,387 shorts on M2, M3 and
M4), against 5,023 after the first pass of top-17's second round and 21,585 after the first pass of
the full route. Where they lie was not read. The ECO rounds, fill, GDS, sign-off at the top and the own
checks on the final database have not run: the first ECO round takes about three hours on 14
threads (top-17's second round took 2 h 16 min in the router alone), which did not fit in what was
left before this stop.

ECO round 1
-----------

The release clone, pulled to 67925a4 (no flow change since 13dd83f), ran ``make TOP_THREADS=14
build/hxe_top/7_final.odb`` from 05:44:43. The first round repaired as the dry run did (log
``build/hxe_top/logs/7_eco_1.log``)::

    ECO setup 9.3 ps, hold -6.3 ps, 90 slew and 0 capacitance violations
    ECO round 1
    [INFO RSZ-0034] Found 76 slew violations.
    [INFO RSZ-0039] Resized 14 instances.
    [INFO RSZ-0038] Inserted 100 buffers in 76 nets.
    ECO 55 hold cells
    ECO 540 nets changed; 4093 nets lose their wires with their neighbours'

and its route ended with no violation after seven passes, 1 h 47 min in the router, against
2 h 59 min for top-17's first round (its report ``7_eco_drc_1.rpt`` is empty)::

    pass        0       1      2    3    4    5    6
    violations  12,511  1,101  673  19   3    3    0
    minutes     29.0    34.7   18.6 15.9 7.5  0.4  1.1

The first pass's count equals the scratch trial's of the session before, as a run on the same
inputs and threads should. The round's extraction then read, in the flow's view::

    ECO setup 9.0 ps, hold -6.5 ps, 3 slew and 0 capacitance violations

Its hold report at FF (``reports/7_eco_hold_fast.txt``, written by the second round as it reads the
round's database) lists six negative pins, every one a scan-in pin of a grid port write buffer
register: ``u_grid_port.g_buffer[10].entry_value[29]/SI`` at -6.52 ps, then five of
``g_buffer[9]`` from -1.96 to -0.03 ps. The round left scan-in pins that met hold by less than 5 ps
alone, and its reroute took them below zero, as top-17's second round did to the merge tap pins.
The same report at SS (``7_eco_hold_slow.txt``) lists no pin under 5 ps of hold.

ECO round 2: the route left 1,979 violations
--------------------------------------------

The same make run went on to the second round at 07:41 (log ``7_eco_2.log``, now kept in the build
as ``7_eco_2.routefail.log``). It read the first round's database and parasitics and repaired::

    ECO 0 routing violations left
    ECO 0 nets without wires
    ECO setup 9.0 ps, hold -6.5 ps, 3 slew and 0 capacitance violations
    ECO round 2
    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 5 buffers in 5 nets.
    ECO 31 hold cells
    ECO 229 nets changed; 1607 nets lose their wires with their neighbours'

Its router stopped before its first pass::

    [ERROR DRT-1231] Pin u_merge.tap_data\[0\]\[231\]$_DFF_P_/SE does not have access point
    ECO DRT-1231 at u_merge.tap_data\[0\]\[231\]$_DFF_P_/SE: 127 nets beside it routed again (try 2)

and the retry, in the same OpenROAD session, ran the router's 64 passes to their end::

    pass        0       1      2      3      4      5 to 63
    violations  24,077  4,949  3,806  2,086  1,979  1,979
    minutes     29.8    32.3   25.3   18.1   7.3    0 each

From the fifth pass on the router did no work (no time and no change in each pass). The round then
extracted its database and read ``ECO setup 6.5 ps, hold 0.2 ps, 3 slew and 0 capacitance
violations``, and it ended without error: the stage failed only on nets without wires, not on
violations, so make went on and the fill stage filled the database (10:08). Both the round's and the
fill's databases are set aside in the build (``7_eco_2.routefail.odb``, ``7_final.routefail.odb``)
and are not results.

Where the violations lie (``reports/7_eco_drc_2.rpt``): 1,979 in all, shorts on M4 (392), M2 (275),
M3 (103) and M6 (94), end-of-line keep-outs on M2 (351), M4 (248) and M3 (63), spacing on M2 (172),
and cut spacing on V3 and V4; 252 involve VDD or VSS. All lie in the spine between x 25 and 447 um
and y 127 and 202 um, most between x 60 and 140 um and y 120 and 200 um, where the round's 31 hold
cells lie (x 64 to 140 um, y 134 to 199 um); ``u_merge.tap_data[0][231]`` stands at (130.5, 186.8).

A probe on the failed database (an OpenROAD session of ours, ``pin_access`` in a session of its own
on 8 threads, in ``/var/cache/hxe-build/eco2probe``) found an access point for every pin: the
placement that the router in the round's session had refused was accessible to a router that read it
from the database. The probable cause, not proven, is that the router's first call, inside the same
session as the repair that made its cells and nets, did not see the placement as the database holds
it, and that its second call kept the first call's state; round 1, with no DRT-1231 and no retry, ran
to zero violations.

Changes (in ``flow/hxe_top/eco.tcl`` and the new ``flow/hxe_top/eco_route.tcl``, not yet run):

- each round writes its placed database after the incremental global route and routes it in an
  OpenROAD session of its own at the same thread count, as the main route stage does; on DRT-1231
  the nets beside the named pin's cell lose their wires and the session runs again, at most three
  times, each time new;
- a round whose route leaves any violation fails, and its database is kept as
  ``7_eco_<round>.failed.odb`` rather than under the stage's name, so that make does not take it
  for a result; the same for a route that leaves a net without wires.

The first round's database from this run (``7_eco_1.odb``) stays in the build, but with ``eco.tcl``
changed both rounds run again on the next make.

A smoke start of ``eco_route.tcl`` on round 1's ``7_eco_1.odb`` (8 threads, in
``/var/cache/hxe-build/ecoroute_smoke``) read the database and began pass 0 before its 15-minute
time-out; no round ran to its end with the change in that session.

The machine's build folders were empty at the next session, so this release build was not carried
on. Face-10 and top-20 (``runs/face10_top20.rst``) are the release clone's builds of the repaired
design. Face-10's ECO met DRT-1231 in the same way in its third pass, and in a session of its own on
the same database too, so the cause lies in the database and the router rather than in the session's
state, and the probable cause given above does not hold. The retry that unroutes the neighbours'
nets routed face-10's round to no violation.
