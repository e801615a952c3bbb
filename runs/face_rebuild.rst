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
