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
bench allows) has not run, because no top of this RTL is finished.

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
expectation (every run stopped on "pready low outside reset"). Face-10's own checks have not run.

Top-20's ECO round 1 began from the links database at setup -3.1 ps, hold -5.7 ps and 97 slew pins
(flow view), placed 41 hold cells, changed 574 nets and unrouted 4,698; its route in a session of its
own stopped on DRT-1231 at ``u_sequencer.u_tag_queue.g_entry[2].entry_value[1]$_DFF_P_/D`` and its
retry, with 115 nets beside it unrouted, was stopped unfinished at the session's end. No ECO result
of top-20 exists.
