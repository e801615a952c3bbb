Partition rebuild at the 53% outline (face-8)
=============================================

Face-8 is the partition built again with the flow at 3d9fadc, from a
synthesis of the RTL at 1d9ad17 whose netlist equals that of 62c3698 but for
source-line attributes, after the outline became a goal of the partition's limits (die area
18,150 to 19,500 um2, 53% utilization with 51 to 55% allowed). Its whole
sign-off run gives ``SIGNOFF PASS`` (28 checks, figures in ``signoff.csv``,
``-D build=build/face8``).

Synthesis and the assertions
----------------------------

The change at 950c5f4 added a signal ``checks_off = reset || !rst_n`` that
only the assertions read, and the partition's synthesis went from 17,642 to
17,862 cells. The front end already drops every assertion
(``--ignore-assertions``). We compared the elaborated RTLIL of both versions:
the only difference was the ``$logic_not`` and ``$logic_or`` cells of
``checks_off`` and the numbering of every cell after them. The two cells
were removed as unread, but the new numbers changed the order in which the
later passes met the cells, and the netlist with them.

A guard for synthesis around the signal failed sign-off's design check::

    fail rtl/tool_switches: 7 places where one tool reads other code than another, assertions aside

At 62c3698 the three submodules take ``rst_n`` on a plain port and every
check stands down on ``reset || !rst_n`` inside the assertion. Synthesis of
that RTL and of the RTL before 950c5f4 gives the same netlist, 17,642 cells,
identical but for source-line attributes, so an edit to the checks alone no
longer reaches the netlist.

Outline, pins and hold budget
-----------------------------

- The floorplan's growth allowance went from 15% to 22%. The die is
  147.744 x 125.280 um (18,509 um2) and the final utilization is 52.70%
  (``make check-utilization``, 55.18% on face-7).
- Spine pins keep one M5 track clear of the top's spine straps (0.300 to
  0.612 um past every 5.4 um from the west edge). The floorplan check fails
  on face-7's database with 81 pins under them and passes on face-8's.
- The spine inputs have a minimum outside delay of 30 ps, derived in the
  floorplan note. The link inputs stay at 0.

=================================== ========== ==========
figure                              face-7     face-8
=================================== ========== ==========
hold buffers added at the tree      5,498      2,663
hold buffers added at global route  88         207
hold cells in the final database    5,597      2,870
placed cells (sign-off)             25,130     22,411
utilization                         55.18%     52.70%
die area (um2)                      18,076     18,509
setup slack, SS (ps)                +145.2     +146.2
hold slack, FF (ps)                 +5.5       +5.6
power in the window (mW)            23.77      23.01
IR drop, worst rail                 0.342%     0.266%
=================================== ========== ==========

Hold cells are counted by name (``hold*``) on the final databases. The
remaining 2,870 sit mostly on the link inputs, whose registers the tree
clocks after the mean while the top's locked link budget holds their
minimum outside delay at 0. Balancing those registers' clock is the next
step and was not tried.

Not checked here
----------------

- Five mutants survived the partition's run within the bars (a slab clock
  gate enable, two BIST terms, two receive-port reset terms).
- The top has not yet been built on face-8's views.

Face-9: a hold margin on the link inputs
========================================

Top-12 left 1,548 link receive pins of the partitions 26.8 ps short of hold
at FF. At the top, a partition's clock pin sits behind about 330 to 420 ps of
the top's tree, whose 5% derate the partition's own timing does not carry,
and the top has no cell between a link port and its partition pin to repair
with. Face-9 is face-8 rebuilt from synthesis with the flow's SDC
(``flow/hxe_face/flow.sdc``) repairing the link inputs' hold against an
arrival 40 ps before the mean. Sign-off's SDC keeps the locked budget of 0.
Synthesis gave the same 17,642 cells.

The first whole sign-off run of face-9 (ECO at a hold margin of 5 ps) failed
on one scan path::

    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.002611 ns (at least 0), data_word[75]$_DFF_P_/QN to u_adder.sum_data[73]$_DFF_P_/SI; 1 of 9919 endpoints miss
    FAIL  record       18 of 19 items passed
            fail cell_area_um2: 3496.1, recorded as 3413.5 (within 68.3)

The ECO stage's own view had read every hold slack at 8.2 ps or more before
it repaired, so on this direct QN-to-SI hop between two clock leaves the flow
and sign-off differ by at least 10.8 ps. Two ECO changes were tried on
face-9's routed database and neither is kept:

- Hold repaired to 15 ps in place of 5: the ECO added 996 hold buffers, sent
  6,422 nets to the router, and the router stopped in its third pass on a
  pin without access points (``DRT-1231`` at
  ``u_adder.sum_data[107]/SI``).
- The same, and on that error every signal wire destroyed and the partition
  routed again from the incremental guides: the router ended its 64 passes
  at 212 violations, stuck from the seventh pass on (72 M2 shorts, 43 M2
  and 29 M1 spacing, 94 with a supply net, many at clock nets with their
  non-default rule), so the database is not clean.

The ECO stage is back at 5 ps. Face-9 is therefore not signed off, and the
partition stays face-8. The miss stands in ``signoff/pending`` as the current
flow's figure. A hold cell on the SI pins whose hold is under about 15 ps in
the flow's view, without the margin on every other pin, is the next step;
it was not tried.

Face-9's ECO in rounds
~~~~~~~~~~~~~~~~~~~~~~

The miss came from the ECO stage itself. Loaded with sign-off's own database and parasitics of that
run, the flow's view (``flow.sdc``, both corners) reads the same -2.61 ps on the same hop, and so
does the flow's own extraction of that database: the flow and sign-off agree. The ECO had judged
the routed database before its repair (8.2 ps), and the repair's reroute of 511 nets then moved
the hop, which nothing checked again. The stage now works in rounds (bac2cbe): repair, route the
changed nets, write the database, extract it in a session of its own, and check again, up to three
rounds. A first version extracted inside the ECO session, and the database it wrote had lost every
patch of the router (36,245 ``RECT`` patches in the DEF, none after), which sign-off's LVS check
caught as three M2 pieces missing from the GDS; that run was stopped and redone. From
``build/face9/logs/9_eco.log`` of the redone run, on 4 threads:

======= ================================================== ==================
round   flow view before the round                         nets routed again
======= ================================================== ==================
1       setup +151.0 ps, hold +8.2 ps, 5 slew violations   511
2       setup +150.6 ps, hold -2.6 ps                      451
end     setup +150.7 ps, hold +8.1 ps, no violation
======= ================================================== ==================

Each round's detailed route took about 35 minutes beside the top's route. The GDS and views were
made again from the result (``build/face9/final``, ``build/face9/views``).

What the link margin buys at the top was measured on top-13's database
after the tree and the shift hold stage (upright datapath, placement
parasitics, both corners), with each partition's views in turn:

=========================== ================= =================
figure                      face-8's views    face-9's views
=========================== ================= =================
link receive pins timed     1,548             1,548
pins short of hold          960               0
worst hold slack            -27.5 ps          +17.5 ps
=========================== ================= =================

=================================== ========== ========================
figure                              face-8     face-9 (first ECO)
=================================== ========== ========================
hold buffers added at the tree      2,663      3,782
hold buffers added at global route  207        219
hold cells in the final database    2,870      4,001
placed cells (without taps)         22,411     23,544
utilization                         52.70%     53.18%
setup slack, SS (ps), sign-off      +146.2     +150.6
hold slack, FF (ps), sign-off       +5.6       -2.6 (one SI pin)
=================================== ========== ========================

Confirming sign-off run of face-9b
----------------------------------

After the ``--record`` run, a whole sign-off run without it
(``signoff run -j 4 signoff/hxe_face.toml -D build=build/face9``, 72 minutes beside the top's ECO)
gave::

    PASS  slack        36 of 36 items passed, 184 s
    PASS  routing      6 of 6 items passed, 1837 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS hxe_face: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +150.7 ps at SS, hold +8.1 ps at FF, 17,642 cells after synthesis, cell area
3,496.2 um2 and 23.18 mW. Face-9b is therefore the signed-off partition, and ``build/hxe_face``
is face-9b's folder from then on. The own checks on its final database: ``make check-scan``
(6 chains, 781 and 777 flops, 0 mismatches), ``check-floorplan-final`` and
``check-utilization`` (53.18%, window 51 to 55%) pass.

The views were written again afterwards with a 320 ps slew limit on the pins (``flow/hxe_face/views.tcl``,
see ``flat_timing.rst``). That changes only the Liberty files (header and input pins); LEF, netlist and SDC are
the same bytes, and no check of the partition's sign-off reads the views.
