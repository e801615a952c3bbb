Top sign-off run and its misses (top-9 to top-11)
=================================================

The whole sign-off run of the top ran on top-9's final database, netlist,
SPEF and GDS (face-7's views, RTL at 50dd8a4, flow as at 509a46f), with
``signoff run signoff/hxe_top.toml -j 9 --record``. It took 108
minutes, most of them in the DRC deck's 295 windows (of 1,472, drawn by
sign-off). Its verdict is ``SIGNOFF FAIL``: 20 checks pass, seven fail and
three are open on rows of ``signoff/pending``. Figures are in ``signoff.csv``.

===================== ======== ===================================================
check                 result   figure or first miss
===================== ======== ===================================================
lock, design, size    PASS     38,491 cells after synthesis
structure, crossings  PASS
equiv, placement      PASS
grid, macros          PASS
bench, coverage       PASS     exchange 4,300 cycles
mutants               PASS     4 survivors, within the bars
parasitics, corners   PASS
clocks, sdc           PASS
constrained           PASS
exceptions            PASS     23 exceptions, 108 endpoints
levels, goals         PASS
rtl                   open     5 outputs, 1,122 next states differ
slack                 open     setup -51.4 ps at SS, output setup -41.0 ps,
                               hold -3.1 ps at FF
electrical            open     194 pins over the slew limit at SS
routing               FAIL     1,645 shorts, 26 rule items
drc                   FAIL     13 rules, 15,074 V6 spacing errors first
lvs                   FAIL     73 shorts
gatesim               FAIL     24 of 24 items from random starts; all pass
                               from all ones, and from every start with the
                               RTL as at 950c5f4
power, ir             FAIL     stopped on ``power.macro_mw`` (no SRAM at the top);
                               alone after its removal: PASS, 170.3 mW,
                               VDD 1.495%, VSS 1.540% against 1.6%
record                FAIL     the pending row for the record, now removed
===================== ======== ===================================================

We traced five of the misses to their causes and fixed them in the flow,
the configuration and, for one, the RTL's assertions. Top-11 carries the fixes from synthesis. It was
not routed when this pass stopped, so none of them is yet shown by a
sign-off run on a routed top.

Link port buffers in the spine
------------------------------

The grid port fence at the spine's west end takes the buffers of the ports
within 24 um of the west edge, so that legalization keeps them beside their
pins. The test read only the pin's x, and the link pins of the x partitions
on the north and south edges also lie within 24 um. Their 90 buffers were
legalized into the fence, 130 um from their pins:

::

    input312   link_xn_rx_data[12]   pin (19.06, 0.00)     buffer (19.06, 129.60)
    output2235 link_xn_tx_data[15]   pin (20.74, 0.00)     buffer (20.74, 129.33)

Each such link net crosses a partition's height twice. Of the 194 pins over
the slew limit at SS, 59 are the inputs of these buffers, and the worst setup
paths (``link_xp_rx_data[20]`` and ``u_face_xn/tx_data[10]``) run through
them. ``place.tcl`` now takes only pins on the west edge beside the spine.
Top-10's placement has none of the 90 away from its pin, and the fence holds
1,494 cells instead of 1,584.

Supply stacks on every rail
---------------------------

The link strips are fed by stacked vias from their M2 rails straight up to
the M9 straps, from a grid of their own that ``pdn.tcl`` builds after the
spine's. pdngen laid that grid's rails along every row of the die, not only
the strip's, and stacked vias from each to every M9 strap above it. Each
stack was as wide as the strap (1.6 um), so at every rail of the strips and
of the spine it put a 1.6 um landing on M3 to M8:

::

    VSS via:VIA34_1_31_58_52              126700 149563 128300 149597
    VSS via:via6_7_1600_54_1_24_66_66     126714 149553 128286 149607
    VSS via:via8_9_1600_80_1_17_97_97     126700 149540 128300 149620

These landings closed about a third of the vertical tracks under each strap.
In the strips the router left 1,222 M3 shorts within 7 um of the north and
south edges, every one between VDD or VSS and a link net, at the rails. In
the spine the V6 arrays broke the 45 nm cut spacing (15,074 of the deck's
errors) and the M7 landings its 640 nm width (711). ``pdn.tcl`` now removes
the strip grid's new shapes outside its rows after each strip's pdngen
(9,402 and 5,722 shapes on top-11's floorplan), and each stack in the strips
is two cuts wide at the M8-M9 cut pitch of 0.114 um
(``add_pdn_connect -max_columns 2 -cut_pitch``). Its M8 landings are
0.0076 um2, against the deck's minimum area of 0.00752 um2.

Register matching in the rtl check
----------------------------------

The rtl check compares the final netlist with the RTL register by register.
On top-9 it found 198 RTL registers without a partner, and 1,122 next states
and five read data bits that differed, all through those registers. We
synthesized the top again in a scratch folder and ran the rtl check alone on
that netlist:

======================================= ============ ============ ============
synthesis                               no partner   next states  outputs
                                                     differ       differ
======================================= ============ ============ ============
top-9 (state machines recoded)          198          1,122        5
``-nofsm``                              194          580          5
``-nofsm``, 19 names under [[retimed]]  listed       0            0
======================================= ============ ============ ============

Yosys had recoded each stream generator's 2-bit ``segment`` to four one-hot
flops under the same name. The 194 left are registers that synthesis merged
with equal ones or found constant (the read data bits that only the ID
register sets, the request fields beside the generators' cube and position
registers, the generators' counter bits) and the bits of the ``grants`` and
``copy_target`` arrays, which it numbers in its own order. The configuration
now lists them under [[retimed]] with that reason. The check then rests 1,982
of 39,360 points on its random cycles, and 114 registers behind the list
never changed in them, which the check prints as a note. Top-10 is
synthesized with ``-nofsm``.

Gate simulation from random starts
----------------------------------

Every gatesim item failed, on both netlists and from each of the three
random starts, at the first clock edges (time 1000 in the log):

::

    [1000] %Error: hxe_face_tx.sv:165: Assertion failed in
      hxe_top_tb.dut.u_u_face_xn.u_tx.forward_in_block

At the top the partitions are simulated as their RTL, assertions included.
Their assertions stand down on the partition's reset register, which takes
``rst_n`` on the first clock edge, and at that edge it still holds its random
start value. We have not found why the partition's own gatesim, where the
other five copies are RTL too, passes. The assertions now stand down while
``rst_n`` is low as well (950c5f4). Sign-off's gatesim check, run alone with
that RTL on top-9's two netlists, then passes all 24 items from every start.
The assertions reach the partition's synthesis, which gave 17,862 cells
instead of 17,642, so face-7's layout predates the change and the partition
must be rebuilt. Run bist on the final netlist reads:

::

    run bist on vectors tests/cases/seed1, pclk 10.00 ns
    BIST done 2620 cycles after its command, BIST_STATUS 00000002
    BENCH PASS

Top-10 and top-11
-----------------

Top-10 ran the flow as at ed31734 from synthesis, on face-7's views, with
the placement fix, ``-nofsm`` and two-cut stacks, which still stood on every
spine rail. Its detailed route was stopped in its first pass once the
spine's stacks had been found. Up to the hold stage it read:

===================== ============ ============ ============
figure                top-9        top-10       top-11
===================== ============ ============ ============
setup after placement +23.7 ps     +21.4 ps     +21.4 ps
setup after the tree  +0.4 ps      -21.7 ps     -21.7 ps
global route          no overflow  no overflow  no overflow
wirelength            1,000,347 um 927,420 um   927,364 um
M3 use                22.8%        17.7%        17.6%
setup, global route   -2.5 ps      -15.3 ps     -2.1 ps
hold, global route    -73.8 ps     -10.9 ps     -27.3 ps
shift hold, GR        -51.3 ps     -39.2 ps     -42.0 ps
hold cells            3,083        149          1,805
setup, hold stage     -2.5 ps      -15.3 ps     -2.1 ps
hold, hold stage      -1.3 ps      +10.0 ps     +7.6 ps
shift hold, hold st.  +10.0 ps     -20.3 ps     -11.3 ps
cells, hold stage     75,286       70,214       71,870
===================== ============ ============ ============

Top-11 (flow as at 5987a19) runs from top-10's floorplan with the strip
grids' shapes clipped. Its placement and tree equal top-10's. Its detailed
route ran three passes on 12 threads (133 minutes) and left 1,932
violations, against 4,088 for top-9:

::

    [INFO DRT-0199]   Number of violations = 24319.
    [INFO DRT-0199]   Number of violations = 3162.
    [INFO DRT-0199]   Number of violations = 1932.

Only one lies within 7 um of the north and south edges, against 1,222 in
top-9. Most of the rest are on M2 in the spine (408 end-of-line keep-out,
233 recheck) and 189 V4 cut spacing. Extraction, ECO and sign-off of
top-11 were not run in this pass.

Setup after the tree is worse: the grid port registers behind
``grid_wr_ready`` (design-review finding R8) are clocked at 601 ps against a
mean of 723 ps, so their input budget loses 122 ps, and repair stopped at
-22.8 ps. The hold stage places its cells by ``func`` timing alone. In top-9
those cells also mended shift hold, and in top-10 and top-11, with fewer
cells, shift hold stays at -20.3 and -11.3 ps. Both are for the next pass.
