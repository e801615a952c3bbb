Face-10 and top-20: control-input hold, APB first access and status order
==========================================================================

Three repairs change the design after face-9b and top-17, and both levels are
laid out again on them, in the release clone (``/work/release``, its
``build`` a link to an empty folder under ``/var/cache``).

Causes and fixes
----------------

- The partition's SDC gave every spine input a least outside delay of 30 ps,
  on the reason that the top's tap registers launch them. Only the dispatch
  and forward inputs (``dsp_*``, ``fwd_*``) come from tap registers. The
  control inputs (``ctl_*``, ``bist_start``) come from the exchange
  controller's registers and ``rst_n`` from the top's reset synchronizer,
  each driving all six partitions, so the partition was repaired against an
  arrival that nothing at the top gives. On top-17 with the derated views the
  first top hold miss was ``u_exchange_ctrl.bist_start`` into
  ``u_face_zn/bist_start`` (-2.5 ps). The credit now covers the tap inputs
  only, and the partition repairs the others from 0 ps (e3fa34f); sign-off's
  port budgets follow.
- The first APB access after ``presetn`` rose was answered from a decode made
  while the status synchronizers' second stage was still clear from the APB
  reset, so with the core in reset a command completed without ``pslverr``
  and was lost, and STATUS read CORE_IN_RESET 0. A second ready register
  holds ``apb_pready`` low one more pclk cycle (7efdad5).
- STATUS.BUSY fell on the clk edge that set FOLD_DONE or UNFOLD_DONE, and the
  two crossed on separate synchronizers, so a read could show BUSY low and no
  DONE bit (BIST_STATUS likewise). Each BUSY now falls one clk cycle after its
  DONE rises, and the core-to-APB crossings are bounded at 500 ps instead of
  1,000 ps, which leaves 500 ps of the one-cycle lead for clock spread
  (7efdad5, b41bde1).

Tests
-----

====================================== =============== =============== ===============
test                                   RTL at e3fa34f  new RTL, 1 ns   new RTL, 500 ps
                                                       bound           bound
====================================== =============== =============== ===============
``first_access_core_reset`` (bench)    fails, 6 errors passes          passes
``first_access_core_running`` (bench)  passes          passes          passes
``make check-status-order``            fails (76 reads fails (16 reads passes
                                       out of order)   out of order)
====================================== =============== =============== ===============

The bench runs were made with the bench's own Verilator build of each tree
and, on 7efdad5, with sign-off's bench check (16 of 16 items). The CI run on
45c6f75 passed every step, sign-off's function groups of both levels
included. ``make check-crossing-order`` (the arrivals at the synchronizers'
first stages on the final top, against the 700 ps that the status-order
bench allows) ran on top-20; see below.

Partition (face-10)
-------------------

=========================== ============ ======= =============================================
stage                       commit       threads wall time
=========================== ============ ======= =============================================
synthesis to global route   e3fa34f      10      6 minutes (20:11 to 20:16)
detailed route              e3fa34f      10      18 minutes
ECO, first try              e3fa34f      10      stopped on DRT-1231, no result
ECO, fill, GDS              682be0d      8       28 minutes (21:46 to 22:14)
views                       682be0d      8       2 minutes
=========================== ============ ======= =============================================

(``make THREADS=N face-handoff``; times from the build's file dates.) The
first ECO round's router stopped on DRT-1231 at
``data_word[87]$_DFF_P_/SI`` in its third pass, in the flow's session and
again in a session of its own on the same database, so the fault does not
come from the session's state. The ECO now routes each round in a session of
its own and, on DRT-1231, unroutes the nets of the named cell and its
neighbours and routes again. A trial in a scratch folder and the release
build ran the same way and gave the same final DEF (same MD5 sum)::

    ECO setup 144.3 ps, hold 8.1 ps, 5 slew and 0 capacitance violations
    ECO round 1
    ECO DRT-1231 at data_word\[87\]$_DFF_P_/SI: the cell moves from (48438, 3240) to (48438, 3240), 219 nets beside it routed again (try 2)
    ECO 0 routing violations after the round's route
    ECO setup 144.3 ps, hold -3.2 ps, 0 slew and 0 capacitance violations
    ECO round 2
    ECO 0 routing violations after the round's route
    ECO setup 144.3 ps, hold 7.6 ps, 0 slew and 0 capacitance violations

=================================== ================ ================
figure                              face-9           face-10
=================================== ================ ================
hold buffers added at the tree      3,782            3,809
hold buffers added at global route  219              203
hold cells in the final database    4,001 (first     4,013
                                    ECO)
setup slack, SS, sign-off           +150.7 (face-9b) +144.3
hold slack, FF, sign-off            +8.1 (face-9b)   +7.6
=================================== ================ ================

Hold cells are counted by name (``hold*``). With sign-off's function SDC at
FF, ``scripts/input_hold_probe.tcl`` on face-10's final database reads the
worst hold from each group of inputs::

    HOLD control inputs at FF: worst 14.23 ps, ctl_active to active$_SDFF_PP0_/D
    HOLD tap inputs at FF: worst 12.60 ps, dsp_data[2] to data_word[2]$_DFF_P_/D
    HOLD link inputs at FF: worst 50.42 ps, rx_data[150] to u_rx.link_data[150]$_DFF_P_/D

The same probe was not run on face-9b, whose build is gone, so the control
inputs' hold without the credit before the repair has no figure here.

Top (top-20)
------------

Top-20 is the release clone's top at b41bde1 on face-10's views.

=========================== ============ ======= =============================================
stage                       commit       threads wall time
=========================== ============ ======= =============================================
synthesis to scan flops     b41bde1      10      1 minute (22:16 to 22:17)
placement                   b41bde1      10      10 minutes
clock tree, shift hold      b41bde1      10      9 minutes
global route                b41bde1      10      4 minutes
hold stage                  b41bde1      10      7 minutes (to 22:47)
detailed route              b41bde1      11      from 22:47
=========================== ============ ======= =============================================

Figures from the stages' logs, with the release build's top (rel-top1, the
earlier RTL on face-9b's views) beside them:

=================================== ============== ==============
figure (flow view)                  rel-top1       top-20
=================================== ============== ==============
early-leaf delay buffers            113            419
global route: setup, hold (func)    +10.0, -43.4   +10.0, -23.3
hold stage: cells placed            3,071          1,444
after the hold stage: setup (SS)    -18.0 ps       +5.5 ps
after the hold stage: hold          +10.0 ps       +6.4 ps
pins left short for lack of setup   15             1
=================================== ============== ==============

Before its repair, the global route stage read -101.0 ps of setup on the
path-delay group, at ``u_apb_regs.u_status_sync.meta[9]``: a status crossing
over the new 500 ps bound. The repair met it (+10.0 ps setup over every
group after the repair).

Face-10's whole sign-off run (``signoff run -j 4 --record signoff/hxe_face.toml``, release clone at
45c6f75, 2 h 4 min beside top-20's stages) ended::

    PASS  mutants      2 of 2 items passed, 7464 s
    SIGNOFF PASS hxe_face: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with 4,320 exchange cycles (fold 2,720) and 23.17 mW in the window; its figures are in
``runs/signoff.csv``. A first run on the clone at b41bde1 failed the bench, gatesim, coverage,
mutants, power and ir checks, because that checkout had the new RTL and the bench's old pready
expectation (every run stopped on "pready low outside reset"). Face-10's own checks, on the release clone at 0863cad::

    PASS scan shift through 6 chains of hxe_face (build/hxe_face/final/final.odb)
    PASS floorplan and scan targets on final.odb
    utilization 53.18%, window 51.0 to 55.0%
    PASS slow: lowest ratio 0.872 is not below the derate 0.86

(``make -k -f scripts/checks.mk check-scan check-floorplan-final check-utilization check-view-early``;
the view-early check passed at all three corners, the slow one shown.)

Top-20's ECO (``make TOP_THREADS=11 build/hxe_top/7_final.odb``, release clone at 0863cad with the
flow as at b41bde1, from the links database) ran its two rounds and the fill from 03:12 to 06:17::

    ECO setup -3.1 ps, hold -5.7 ps, 97 slew and 0 capacitance violations
    ECO round 1
    ECO 41 hold cells
    ECO 574 nets changed; 4698 nets lose their wires with their neighbours'
    ECO_ROUTE failed: DRT-1231
    ECO DRT-1231 at u_sequencer.u_tag_queue.g_entry\[2\].entry_value\[1\]$_DFF_P_/D: 115 nets beside it routed again (try 2)
    ECO 0 routing violations after the round's route
    ECO setup 10.2 ps, hold -0.9 ps, 0 slew and 0 capacitance violations
    ECO round 2
    ECO 11 hold cells
    ECO 60 nets changed; 574 nets lose their wires with their neighbours'
    ECO 0 routing violations after the round's route
    ECO setup 10.5 ps, hold -0.3 ps, 0 slew and 0 capacitance violations

(flow view: the partitions' views with the early derate, both corners loaded). The first round's
route stopped on DRT-1231 at the same pin and after the same two passes (12,056 and 1,139
violations) as in the earlier session, so the fault is deterministic; the retry routed to 0
violations in five passes (62 minutes, beside a CI trial). The second round's route took 45
minutes. ``make top-final top-gds`` then took a minute.


Top-20's sign-off
~~~~~~~~~~~~~~~~~

The whole run (``signoff run -j 11 --record signoff/hxe_top.toml``, release clone at 71465c9, 06:18 to
07:27) ended::

    SIGNOFF FAIL hxe_top (not signed off): 26 passed; failed: drc, electrical; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

=============== ====== =========================================================================
check           result figure or miss
=============== ====== =========================================================================
slack           open   setup +10.5 ps (SS); hold -0.27 ps at FF in func and shift, 1 endpoint:
                       ``u_grid_port.g_buffer[8].entry_value[32]/QN`` to
                       ``g_buffer[9].entry_value[32]/SI``
electrical      FAIL   slew, capacitance and port buffers met; the two slew rows of the pending
                       list (top-17's) had nothing under them: "remove the row"
drc             FAIL   V1.M1.EN.1, 14 markers in 320 of 1,598 windows
power, ir       PASS   166.8 mW; VDD 0.647%, VSS 0.558% against 1.6%
routing         PASS   0 opens, shorts and rule violations, 0 nets above M7
rtl, equiv      PASS   6 and 6 items (final netlist against the RTL and the synthesised netlist)
gatesim, bench  PASS   24 and 16 items; exchange 4,320 cycles
mutants         PASS   survivors 22, 24 and 96, listed in the verification notes
=============== ====== =========================================================================

Its figures are in ``runs/signoff.csv``. The pending rows then became the two hold items and the drc
rule (``signoff/pending``); ``signoff run -j 4 signoff/hxe_top.toml --only slack,electrical`` on a
checkout with the hold rows and the same build read electrical PASS (13 of 13) and slack OPEN on
exactly those two rows. The drc row was not yet present in either run.

The DRC markers: 13 lie at the lower end of the SE pin of an ICGx2_ASAP7_75t_L clock gate in MX
orientation (the pin's M1 starts 1 nm below the via), in ``u_grid_port``'s entry and skid gates and
``u_sequencer.u_tag_queue``'s entry gates; one lies on an AND2x4_ASAP7_75t_SL at (298.70, 138.66).
Which stage's route drew them was not traced, and top-17's run drew other windows, so whether it had
them is unknown.

Control-input hold at the top, before and after the partition's credit was removed: on top-17 with
the derated views the first top hold miss was ``u_exchange_ctrl.bist_start`` into
``u_face_zn/bist_start`` at -2.5 ps. On top-20's final database at FF in func (a probe in the flow's
session: the top's SDC, the partitions' fast views, the final SPEF), the worst hold into the
partitions' pins is::

    control inputs (ctl_*, bist_start, rst_n), 72 pins: +19.45 ps at u_face_yp/ctl_received
    tap inputs (dsp_*, fwd_*), 3,360 pins:                +7.27 ps at u_face_zp/fwd_data[225]
    result outputs into the merge taps (sum_*), 1,626 pins: +11.81 ps at u_face_xn/sum_data[44]

and ``u_face_zn/bist_start`` reads +33.5 ps. Hold cells: top-20's hold stage placed 1,444, its ECO
rounds 41 and 11.

Top-20's own checks (release clone at 71465c9, ``make -f scripts/checks.mk TARGET``):

======================= ====== ====== ==================================================================
check                   result time   figure
======================= ====== ====== ==================================================================
check-crossing-order    PASS   157 s  worst 135.8 ps (SS), 100.8 (TT), 81.8 (FF) against 700 ps
check-slvt              PASS   11 s   top 4.68% (2,795 of 59,723 cells), partition 1.15%
check-channels          PASS   77 s   8.88 um at most between partitions, 1.08 um to the spine
check-scan-top          PASS   47 min 44 chains, partition chains included, 0 mismatches
check-flat-timing       FAIL   9 min  hold -0.3 ps at FF in func, same endpoint as sign-off's;
                                      setup +10.5 ps (SS); shift +1.6 ps hold at FF
check-bist              PASS   5 min  24 macros, BIST_STATUS 0x2; with a stuck cell in yn 0x802
check-xprop             PASS   5 min  RTL, partition netlist and gates
check-ir                PASS   27 min VDD 1.55%, VSS 1.37% at 1.25 times peak against 3% (top 1.18% and
                                      1.03%, partition 0.36% and 0.34%)
======================= ====== ====== ==================================================================


Top-20's metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~

Two stages follow the fill, neither of which routes (release clone at f4c0538,
``make top-final top-gds``, 11:03 to 11:16, the two stages about 3 minutes).

**Threshold swap** (``flow/hxe_top/eco_swap.tcl``). The one hold miss was a
scan link whose capture clock runs through ``g_buffer[9]``'s entry gate, 73 ps
after the launch clock through ``g_buffer[8]``'s (both ICGx2_ASAP7_75t_L). The
gate moves to ICGx2_ASAP7_75t_SL, whose LEF macro differs from the LVT one
only in its implant layers, so nothing moves and the second round's
parasitics stay valid. A trial in the flow's session first tried the other
swaps of the same layout: the capture register to SLVT (-1.41 ps), an SDFHx2
there (-0.86 ps, not the same layout), and each of the three hold buffers on
the path to SLVT (-1.38 to -1.79 ps). The stage's log::

    SWAP before: setup 10.54 ps, hold -0.27 ps
    SWAP u_grid_port.g_buffer\[9\].u_gate.u_cell ICGx2_ASAP7_75t_L -> ICGx2_ASAP7_75t_SL
    SWAP after: setup 10.54 ps, hold 1.24 ps

The pin itself reads +1.29 ps; the worst hold is now ``u_corner_queue.fwd_data[510]/SI`` at 1.24 ps,
which the swap does not touch. The worst hold from the 270 registers behind the gate went from 6.59
to 5.24 ps, and setup into them stays above 561 ps.

**V1 end enclosure** (``flow/hxe_top/via_enclosure.py``). The 14 markers of
V1.M1.EN.1 were traced:

- Each is a one-cut M1-M2 via, ``via1_2_19_18_1_1_36_36``, whose M1 is the
  cut itself (enclosure 0), placed on an 18 nm pin bar 1 nm from the bar's
  end. The deck asks for 2 nm on two opposite sides, which on a bar as wide
  as the cut only its two ends can give. The technology LEF asks for none,
  so the router sees no violation.
- That via is a block via that the link stage's grid makes
  (``add_pdn_connect -grid links -layers {M1 M2}`` in ``links.tcl``):
  ``6_route.odb`` holds 10 via definitions and none of this name,
  ``6_1_links.odb`` 55 with it. The main route's 148,388 V1 cuts use none of
  it and none lies short on a pin bar; the ECO rounds' routes, which run
  after the link stage, took it for pin access. Cuts short on a pin bar, by
  the stage's own reading: 0 in ``6_route.odb``, 18 in ``7_eco_1.odb``, 26
  in ``7_eco_2.odb``.
- The 26: 18 SE pins of ICGx2 clock gates, 4 A pins of XOR2x2, 3 B pins of
  XNOR2x2 and the B pin of one AND2x4. All 14 markers are among them. The
  final GDS was read at three of the other 12 (XOR2x2 A pins), with the same
  1 nm there.

The stage reads every V1 cut of the signal nets with the M1 of the net's
pins (from the cells' LEF) and of its wire, and where a cut lies inside a pin
bar as wide as itself with one end short by 1 nm, it adds an M1 RECT to the
net's wire that lengthens the bar to 5 nm past the cut. The bar keeps its
width. A patch that would come within 18 nm of other M1 is refused, as is any
other kind of short enclosure on a pin bar; a refusal stops the stage. It then
reads each patched cut again with its patch, and counts the DEF's M1 RECTs::

    VIA 154888 V1 cuts on M1 read; 26 with a short end on a pin bar, 0 refused
    VIA 26 patches written, 26 in the DEF

In the new GDS the first marker's bar (SE of ``u_grid_port.g_skid[1].u_gate``)
starts 5 nm below the cut (klayout, M1 and V1 around (84.807, 171.531)). On a
bad input, a copy of the stage with the patch's length set to 1 nm stopped
with status 1::

    VIA ERROR _59772_/A (XOR2x2_ASAP7_75t_L, MX) cut (220.824, 165.618) on _00111_ still short after its patch: {'down': 1, 'up': 6, 'left': 0, 'right': 0}

Limits of this stage, written down: it reads M1 from the LEF, not from the
cells' layout. 5,725 other V1 cuts of the ECO routes sit on M1 that the LEF
pins do not describe whole (the layout's M1 there is larger, as at
``_53794_/B``), and the stage does not judge them; none of them was among
sign-off's markers in either run (320 drawn windows of 1,598 each). The ECO rounds' router still has the link
grid's via to use; a later ECO round's route would need this stage again,
which the flow gives it, since the stage runs after every fill.

Sign-off after the metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole run (``signoff run -j 11 --record signoff/hxe_top.toml``, release clone at f4c0538 with
the three pending rows still in, 11:16 to 12:27)::

    FAIL  slack        33 of 35 items passed, 2353 s
    FAIL  drc          3 of 4 items passed, 3791 s
            fail pending/rule/V1.M1.EN.1: nothing fails under the pending row hxe_top:drc:rule/V1.M1.EN.1: remove the row
    SIGNOFF FAIL hxe_top (not signed off): 27 passed; failed: drc, slack; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed. The two slack failures are the pending hold rows, with nothing under them
(``--only slack -v`` on the same build)::

    pass hold/func/FF: 0.000121 ns (at least 0), scan_in[37] to u_dispatch.tap_data[0][754]$_DFF_P_/SI
    fail pending/hold/func/FF: nothing fails under the pending row hxe_top:slack:hold/func/FF: remove the row
    fail pending/hold/shift/FF: nothing fails under the pending row hxe_top:slack:hold/shift/FF: remove the row

The drc check ran the deck on 320 of 1,598 windows again and judged no marker. The three
rows are removed. With an empty pending list, ``signoff run -j 6 signoff/hxe_top.toml --only
slack,electrical`` on the same build reads::

    PASS  electrical   13 of 13 items passed
    PASS  slack        33 of 33 items passed
    SIGNOFF PARTIAL hxe_top (not signed off): 2 passed; not run: lock, design, ... The drc check has not been run again with the empty list, so the top's
``SIGNOFF PASS`` has not been printed by a whole run.

================================= ================== ==================
figure (sign-off)                 first run (71465c9) second run (f4c0538)
================================= ================== ==================
setup, SS, func                   +10.5 ps           +8.2 ps
hold, FF, func and shift          -0.27 ps           +0.12 ps
V1.M1.EN.1 markers                14                 0
power in the window               166.76 mW          166.76 mW
================================= ================== ==================

Setup moved from +10.5 to +8.2 ps on the input ``grid_wr_ready`` to ``u_grid_port.grid_wr_data``,
and the worst hold is now an input too (``scan_in[37]``, +0.12 ps). Port budgets count from the mean
clock arrival at the registers, which the faster gate moved, and no register's own path got worse.
This was read from the two runs' figures and not traced further.

Own checks on the same build (``FLAT_JOBS=1 make -f scripts/checks.mk TARGET``, beside the run):

======================= ====== ====== ==================================================================
check                   result time   figure
======================= ====== ====== ==================================================================
check-flat-timing       PASS   8 min  setup +8.2 ps (SS); hold +0.1 ps (FF, func), +1.6 ps (FF, shift)
check-slvt              PASS   12 s   top 4.68% (2,796 of 59,723 cells)
check-crossing-order    PASS   121 s  worst 81.8 ps at FF against 700 ps
check-channels          PASS   63 s   as before
check-bist              PASS   5 min  BIST_STATUS 0x2; with a stuck cell in yn 0x802
check-xprop             PASS   5 min
check-scan-top          PASS   41 min 44 chains, 0 mismatches
check-ir                PASS   24 min VDD 1.55%, VSS 1.37% at 1.25 times peak against 3%
======================= ====== ====== ==================================================================

The partition's release run (``signoff run -j 3 --release signoff/hxe_face.toml``, same clone,
face-10 unchanged) ended ``SIGNOFF PASS hxe_face: 29 passed`` with the record check passing (19 of
19 figures). ``make handoff`` wrote both levels' views from this build (face-10 with run name and
commit 682be0d, top-20 with f4c0538), in ``build/handoff`` of the release clone, not committed.

Top's release bars
------------------

With the empty pending list, ``signoff run -j 11 --release signoff/hxe_top.toml`` on the release
clone at d86aa35 (top-20b's build, unchanged since f4c0538; 18:15 to 19:36 UTC, 81
minutes) reads::

    PASS  drc          3 of 3 items passed, 4471 s
    PASS  slack        33 of 33 items passed, 3055 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=166.76 period_ns=1 setup_slack_ns=0.008168 hold_slack_ns=0.000121 ...
    SIGNOFF PASS hxe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The drc check drew the same 320 of 1,598 windows and judged no marker; the record check compared
20 figures with ``runs/signoff.csv`` (from the second run's --record) and found each within its
bound. The mutant survivors are 22, 24 and 96, as before. Together with the partition's release
run, each level has printed ``SIGNOFF PASS`` under the release bars on the same build, and the
own checks above passed on it. These were separate runs, not one ``make signoff`` from a clean
checkout.
