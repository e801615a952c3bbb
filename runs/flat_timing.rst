Flat timing against the partition's timing view
===============================================

``make check-flat-timing`` times the top flat: both levels' final netlists, each partition copy
with the partition's SPEF by ``-path``, every corner and mode in a session of its own
(``scripts/flat_timing.sh``). Its first run on top-14n (top-14 routed, passed unchanged through the
ECO stage) with face-9b's views failed at three places where sign-off's hierarchical run of the
same top, timed by the partition's Liberty view, passed or read less. Each was traced to its cause.

========== ====== =================== =================== ====== ==========================
corner     mode   setup WNS (ps)      hold WNS (ps)       slew   result
========== ====== =================== =================== ====== ==========================
SS         func   -11.3               +16.4               182    FAIL
TT         func   +77.0               +7.2                27     PASS
FF         func   +117.9              -8.1                18     FAIL
SS         shift  +783.2              +29.8               182    PASS
TT         shift  +855.3              +16.2               27     PASS
FF         shift  +891.0              -0.7                18     FAIL
========== ====== =================== =================== ====== ==========================

Port budgets counted from another register
------------------------------------------

The worst setup paths, flat and hierarchical, are the same: ``grid_wr_ready`` into
``u_grid_port.grid_wr_data``. Their data delay from the port is 227.3 ps both ways. The
difference is the launch: the SDC's port budgets count from the register nearest the mean clock
arrival (``at_mean_arrival`` of sign-off's ``sdc.tcl``). At the top's sign-off the partitions are
macros, and the mean is over the top's 10,861 registers (reference
``u_dispatch.tap_data[0][268]``, 596.7 ps late at SS). Flat, it also took the partitions' 28,116
registers, whose insertion is longer, and chose a register at 618.1 ps, which moved every port
budget 21.4 ps later. The check now reads a copy of each mode's SDC whose references leave the
partitions' registers out and otherwise rank the registers as ``at_mean_arrival`` does
(``flat_top_reference`` in ``scripts/flat_timing.tcl``). It then chose the same register as
sign-off, and setup at SS reads +10.2 ps, the figure of sign-off's hierarchical run. The whole
check again on top-14n with that change (``build/checks_top14n_b``), before the two view fixes
below:

========== ====== =================== =================== ====== ==========================
corner     mode   setup WNS (ps)      hold WNS (ps)       slew   result
========== ====== =================== =================== ====== ==========================
SS         func   +10.2               +16.4               182    PASS
TT         func   +83.1               +7.2                27     PASS
FF         func   +115.7              -8.1                18     FAIL
SS         shift  +783.2              +29.8               182    PASS
TT         shift  +855.3              +16.2               27     PASS
FF         shift  +891.0              -0.7                18     FAIL
========== ====== =================== =================== ====== ==========================

Up to this run the check failed on slack only and counted slew and capacitance violations without
failing on them. Since the pins inside the partitions are timed nowhere else at the top, it now
fails on them as well, so each of the six sessions above would fail. The typical ``func`` session
run again alone with the new script on top-14n (``build/checks_top14n/flat_try2``) reads::

    RESULT typical func 83.1 0.0 7.2 0.0 27 0
    FAIL 27 slew and 0 capacitance violations at typical func

Early side of the clock-to-output arcs
--------------------------------------

At FF the worst hold path runs from ``u_face_xp/u_adder.sum_data[255]`` into
``u_merge.tap_data[0][255]``: -8.1 ps flat, +4.5 ps timed by the view. The view's arc from
``clk`` to ``sum_data[255]`` is 225.5 ps after the top's early derate of 0.95; the flat path
reaches the pin in 212.3 ps. OpenSTA's ``write_timing_model`` gives each clock-to-output arc the
latest arrival at the pin, with the derates set aside, and the same arc serves setup and hold. In
the view's own session the earliest arrival at each of the 541 clocked outputs is 0.871 (SS),
0.877 (TT) and 0.880 (FF) of its arc at 5 fF (``make check-view-early``, which compares the
three corners' views with ``scripts/view_early.tcl`` and ``scripts/view_early.py``). With 0.95
every output was 8 to 35 ps early in the view. The top's SDCs now scale the early side of the
partitions' arcs by 0.86, which also covers loads below 5 fF, and the check fails where an output's
earliest arrival is earlier than its arc times the SDCs' derate. With the derate of 0.95 that the
SDCs had before, it fails at each corner::

    FAIL slow: 541 outputs where the derated arc is later than the earliest arrival (lowest ratio 0.871)

and with 0.86 it passes on face-9b (``build/checks_face9/view_early.log``)::

    PASS slow: lowest ratio 0.871 is not below the derate 0.86

No slew limit at the partition's pins
-------------------------------------

Flat at SS, 84 of the 182 pins over the 320 ps slew limit lie inside the partitions, worst 732.5 ps
at the hold buffer on ``scan_in[5]`` of ``u_face_xp``; by input they are ``dsp_data`` (21),
``fwd_data`` (16), ``scan_in`` (13), ``dsp_copy_tag`` (13), ``dsp_copy_index`` (6), ``dsp_tag``
(5) and nine others. The view gave the partition's pins no slew limit, so neither the top's repair
nor its sign-off looked at the nets from the top's taps into them. Each view now carries the
kit's own limit of 320 ps (``flow/hxe_face/views.tcl``), first as the library's
``default_max_transition`` and then on every input pin (below).

Hold at the partitions' inputs in shift
---------------------------------------

Flat at FF in shift, ``u_exchange_ctrl.bist_start`` into ``u_face_zn/bist_request`` reads -0.7 ps.
The view's hold and setup checks at the partition's inputs are the largest margins over its paths,
also with the derates set aside, so the 5% on the partition's own clock and data paths is missing
from them.

``views.tcl`` now adds it. After writing the model, the view's session puts every input at the clock
port's edge and reads each input pin's worst slack, for setup and hold and for each edge, once with
the partition's derates and once without them (``unset_timing_derate``). Slack moves one for one with
a check's margin, so each setup and hold table of that pin and edge is moved by the difference. The
session fails if any table finds no difference to take, or if the derates make a pin easier by more
than 0.5 ps. On face-9b's final database (views written to ``build/face9m/views``, LEF, netlist and
SDC equal to face-9b's own)::

    MARGIN fast setup_rising: 1664 checks, 8.4 to 15.6 ps, mean 10.5 ps
    MARGIN fast hold_rising: 1664 checks, 8.6 to 15.9 ps, mean 10.7 ps
    MARGIN typical setup_rising: 1664 checks, 10.3 to 19.6 ps, mean 13.1 ps
    MARGIN typical hold_rising: 1664 checks, 10.5 to 19.9 ps, mean 13.4 ps
    MARGIN slow setup_rising: 1664 checks, 13.6 to 26.8 ps, mean 17.6 ps
    MARGIN slow hold_rising: 1664 checks, 14.0 to 27.1 ps, mean 18.0 ps

The same per-pin slack differences, read before with one path search per pin and edge instead of the
pins' slack properties, agree within 0.001 ps. ``bist_start``'s hold check at FF, for instance, goes
from 138.3 to 148.6 ps.

A probe (``scripts/top_view_probe.tcl``, outside the flow and sign-off) on top-17's first ECO round (``7_eco_1.odb`` with its SPEF,
``func.sdc`` with ``scan_en`` free, as the ECO times it) read, with face-9b's views and then with the
new ones:

============================= ======================= =======================
at FF, hold                   face-9b's views         with the input margins
============================= ======================= =======================
worst slack                   -4.32 ps, 37 endpoints  -5.44 ps, 42 endpoints
partition inputs below 5 ps   2, worst +4.09 ps       13, worst -5.44 ps
============================= ======================= =======================

Setup at SS is unchanged (+4.59 ps, no partition input within 5 ps). Top-17 was built on face-9b's
views as they were, so its ECO does not see these 13 inputs; a top built on the new views repairs
them. The flat check stays as the judge of the views.

What the corrections did at the top
-----------------------------------

Sign-off's timing groups on top-14n with face-9b's new views and the derate in the SDCs
(``signoff run ... -D build=build/top14n -D face=build/face9 --only timing``) now read the hold
miss that flat timing found::

    fail hold/func/FF: -0.016904 ns (at least 0), u_face_xp/sum_data[255] to
      u_merge.tap_data[0][255]$_DFF_P_/D; 199 of 26874 endpoints miss, by 1.321 ns in all

against -3.9 ps on 5 endpoints with the old views and SDCs. The view is 8.8 ps more pessimistic
than flat on this path (-16.9 against -8.1 ps), which is the margin that the single derate costs.
Top-14's ECO stage, run again on these views and SDCs, began its first round with 300 hold cells
and repair of 112 nets over the slew limit (64 before). Its slew count in the flow's view stayed at
98, and sign-off's electrical check also read 98 pins at SS. The cause is in how the limit was
given. A scratch OpenSTA session (top-14n's netlist and SPEF, face-9b's SS view, ``func.sdc``)
reads 732.2 ps at ``u_face_xp/scan_in[5]`` itself, from a BUFx2 of the top's driving 55.4 fF to
the partition, and still counted 98 violators: OpenSTA applied the library's
``default_max_transition`` to the kit's cells but not to the macro's pins. With
``max_transition : 320`` on each of the 847 input pins it counts 182, 84 of them at the
partitions' pins, the same as flat timing. ``views.tcl`` now writes the pin attribute too, and
face-9b's views were written again with it (LEF, netlist and SDC unchanged). Neither top-14's ECO
nor sign-off has run on these views yet.

On top-17
---------

``make check-flat-timing`` on top-17's final netlist and SPEF with face-9b's netlist and SPEF in
every partition (``build/checks_final17/flat_timing``, checkout at 995e235)::

    slow     func          9.1          0.0       23.9          0.0      2      0  FAIL 2 slew and 0 capacitance violations at slow func
    fast     func        116.6          0.0       -1.3         -1.3      0      0  FAIL negative slack at fast func
    fast     shift       890.7          0.0        1.8          0.0      0      0  PASS

(setup and hold WNS and TNS in ps, then slew and capacitance violators; typical and the slow
``shift`` row as in ``runs/checks.rst``). The one hold miss runs from ``u_dispatch.dsp_copy_valid[5]``
into ``u_face_zn/copy_valid``, a partition input; the two ECO rounds of top-17 had the models without
the input checks' derate. The merge tap paths that sign-off reads at -2.3 ps meet hold flat, since
the SDCs' single early derate of 0.86 on the partitions' arcs is the more pessimistic of the two.
The slew pins are ``_55573_/A`` (323.9 ps) and ``u_face_zp/hold4994/A`` (320.2 ps).


The top's own input checks
--------------------------

The top's timing models had the same fault as the partition's before 591d4ed: ``write_timing_model``
sets the derates aside, so each input's setup and hold check left out the 5% on the top's own
buffers, wires and clock tree. ``flow/hxe_top/views.tcl`` now takes the same step as the
partition's: after writing the model it puts every input at its clock port's edge (the APB ports,
``presetn`` and ``scan_in[36]`` at ``pclk``'s, every other at ``clk``'s), reads each input pin's
worst setup and hold slack for each edge with the derates and without them, and moves each setup
and hold table of that pin and edge by the difference. Pins that no path reaches (``scan_en`` and
``scan_mode`` under their case analysis) read infinite slack and move by 0. The session fails if a
table finds no margin, if the count of tables moved differs from the count found, or if the derates
make a pin easier by more than 0.5 ps.

On top-17's final database and SPEF with the partition models of ``build/face9m/views``, one
session a corner on 2 threads, into ``build/topviews_t`` (checkout at aa18891 with this change)::

    MARGIN slow setup_rising: 3746 checks, 1.5 to 38.6 ps, mean 19.3 ps
    MARGIN slow hold_rising: 3744 checks, 5.1 to 39.0 ps, mean 19.5 ps
    MARGIN typical setup_rising: 3746 checks, 1.1 to 30.6 ps, mean 14.9 ps
    MARGIN typical hold_rising: 3744 checks, 3.8 to 29.9 ps, mean 15.1 ps
    MARGIN fast setup_rising: 3746 checks, 0.9 to 26.6 ps, mean 12.5 ps
    MARGIN fast hold_rising: 3744 checks, 3.1 to 24.9 ps, mean 12.7 ps

Against the hand-off's model of top-17 (``build/handoff_17``, written before the change), the FF
model differs in 7,490 lines, every one a ``values`` line of a setup or hold table (1,874 input
pins with a setup check, 1,872 with a hold check; ``rst_n`` and ``presetn`` have a setup check only,
the max-delay from the reset ports). We ran the session once on a bad input: a copy of the top's
flow whose ``func.sdc`` sets the early cell derate to 1.05 instead of 0.95, so that the derates make
paths easier. It stopped with::

    Error: grid_rd_data[0],setup_rising,rise is -3.372193000000152 ps easier with the derates

No top sign-off or integration run has read the new models yet; the clock-to-output arcs of both
levels' models still leave the derates out, as before.
