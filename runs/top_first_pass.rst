Top scan, clock tree and routing (top-7, top-8)
===============================================

Top-7 took top-5's floorplan (built on face-6's views) through the new scan
stage, placement, the clock tree and global route. Top-8 repeats it from the
floorplan on face-7's views, because face-7 came out 0.43 um narrower than
face-6 (die 450.85 x 316.98 um instead of 452.14 x 316.98 um). The bump
array, and so ``signoff/hxe_top.bumps.toml``, is the same for both dies.

Scan
----

``flow/hxe_top/scan.tcl`` swaps 10,926 flops for their SDFH twins after the
grid. The 15 synchronizer first stages and the four reset synchronizer flops
stay as they are. After global placement, ``scan_stitch.tcl`` deals the flops
by clock and by y into chains 36 to 43:

::

    SCAN chain 36: pclk, 47 flops
    SCAN chain 37: clk, 1555 flops
    ...
    SCAN chain 43: clk, 1549 flops

Top-7's first timed view put the pclk chain's last flop against a
clk-referenced ``scan_out[36]`` (hold -188.8 ps, a pclk to clk path). Chain
36's ports now count from pclk in both modes. OpenSTA cannot replace an input
delay that was set with a reference pin, so the clk lists leave those two
ports out.

With ``scan_en`` free in the flow, the chains' SI pins show up in hold repair.
``repair_timing`` left 2,402 of them failing by up to 75 ps at FF on flops
behind the clock gates. The hold buffer it would place at the previous flop's
QN also delays that flop's functional loads, and their setup stops it. The
stage ``shift_hold.tcl`` therefore gives each SI pin hold cells of its own
(HB1xp67 and HB4xp67, beside the pin) until every SI pin has 20 ps at FF:

::

    SHIFT HOLD round 1: 6275 SI pins under 20 ps
    SHIFT HOLD round 2: 2380 SI pins under 20 ps
    SHIFT HOLD round 3: 484 SI pins under 20 ps
    SHIFT HOLD round 4: 20 SI pins under 20 ps
    SHIFT HOLD round 5: 0 SI pins under 20 ps
    SHIFT HOLD 9159 hold cells on SI pins

Link strips
-----------

The outermost row of each link strip had its VDD rail 0.27 um from the die
edge, tied up to M9 under only 9 of the 45 straps (our IR check found cells
there more than 50 mV down). ``strips.tcl`` removes the two rows and their 40
taps after placement and legalizes the cells into the next row.

Clock tree
----------

The partition trunk took BUFx16f every 50 um instead of BUFx12 every 160 um.
The trunk did not get faster (about 30 ps a buffer, 0.6 ps/um either way), so
the register tree is still delayed at its root, now by three stages at most.
In top-7 the first attempt took six stages and a mean register arrival of
679 ps at SS; with the cap the far partitions come within 10 ps of target.

======================== ============ ============
figure                   top-7        top-8
======================== ============ ============
register delay stages    3            3
partition target, SS     362.2 ps     237.9 ps
setup after tree repair  -1.6 ps      +7.5 ps
hold after tree repair   -81.3 ps     -88.2 ps
SI hold cells            12,720       9,159
======================== ============ ============

Hold left after the tree and the SI stage in top-8 is at the partitions'
``rx_data`` pins of the z faces (528 pins, -62.7 ps at FF) and at 254 top
flops (-39.7 ps). The link inputs leave the top 100 ps between its own 450 ps
outside budget and the partition's 450 ps inside, so repair finds no setup to
spend on hold there. The partitions' pins are balanced to the registers at SS
only, and at FF the buffer-built trunk runs later against the register tree.

Global route
------------

Top-7's global route overflowed, and the router's extra iterations slowed to
four minutes each before the run was stopped at the fourteenth. The scan flops
and SI hold cells had raised the west half of the spine to 69% cell density
in 20 x 5 um bins. With a sixth of each layer held back instead of a quarter,
top-8's global route ended without overflow after five extra iterations:

::

    Total          6042811       1450180           24.00%             0 /  0 /  0

Top-7 was not taken further.

Setup repair on the global-route parasitics left +3.3 ps at SS (RSZ-0062 on
a few endpoints). Hold repair there had not finished its first pass over
1,121 endpoints after eight minutes, as in top-6, and was taken out of the
stage, which left hold at -97.2 ps at FF. Shift mode read +796.6 ps of setup
and -83.9 ps of hold.

Detailed route
--------------

On 12 threads, pin access took 4 minutes and the first pass 37 minutes:

::

    Completing 50% with 15497 violations.
    Completing 90% with 22220 violations.
    Completing 100% with 24096 violations.
    [INFO DRT-0199]   Number of violations = 32444.

The second pass ran at about six minutes a tenth, so the route would not have
ended in time for a sign-off run in this pass, and it was stopped. The top
therefore has no routed database, final netlist, SPEF or GDS, and neither
sign-off's whole run nor the own checks on a final top have run.

Checks on the global-route database
-----------------------------------

``signoff run --early build/hxe_top8/5_global_route.odb`` passes lock,
placement (taps of all 67,464 cells), constrained, exceptions and sdc
(57,650 timed endpoints, 23 exceptions).

The own checks read the global-route database in place of a final one:

================== =============================================================
check              result
================== =============================================================
check-scan-top     44 chains shift exactly, partition chains included, PASS
check-xprop        no control output unknown on the top's netlist, PASS
check-slvt         1.49% SLVT of 67,464 cells, PASS
check-channels     6.00 um between partitions, 1.08 um to the spine, PASS
check-ir           VDD 3.62%, VSS 3.87% at 1.25 times a vectorless peak, FAIL
check-flat-timing  FAIL at every corner and mode, see below
================== =============================================================

Flat timing took the top's netlist from that database with placement
estimates written as its SPEF (``estimate_parasitics -placement``), and
face-7's netlist and extracted SPEF for each copy:

======== ====== ========= ========= ========= ========== =====
corner   mode   setup WNS setup TNS hold WNS  hold TNS   slew
======== ====== ========= ========= ========= ========== =====
slow     func   -52.1     -9,565.1  -52.7     -12,500.3  545
typical  func   +47.0     0         -47.1     -15,881.5  258
fast     func   +96.1     0         -48.0     -19,773.3  175
slow     shift  +807.5    0         -51.6     -11,913.3  545
typical  shift  +866.8    0         -46.0     -15,283.8  258
fast     shift  +903.1    0         -47.0     -19,041.1  175
======== ====== ========= ========= ========= ========== =====

Slack is in ps, slew counts pins over the Liberty limit. The flow's view of
the same database read +3.3 ps of setup at SS; it took the top's parasitics
from global route and the partitions from their Liberty views, so the two
views differ in both, and we have not split the 55 ps between them.

Placement density
-----------------

The placed picture (``hxe_top_placed.png``) shows the spine's cells packed
into clumps with empty rows between them, the result of the 0.55 target
density of global placement: the flops of the grid port, the sequencer and
the merge buses sit at 65 to 69% in 20 x 5 um bins, and the rest of the spine
is nearly empty. The first pass of detailed routing on top-8 ran with about
20,000 open violations at 80% of the die. A lower target density, or a
placement that spreads the buses along the spine, is the first change for the
next top run.
