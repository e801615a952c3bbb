Dovecote-HXE power grid
=======================

The engine is fed only through a bump array over the whole block. Current
enters the M9 straps under each bump, spreads over the die on M9 and M8, and
drops through V7 onto the partitions' M7 supply pins and onto the spine's own
M7 straps. From M7 down, the partition and the spine use the same stack of
straps and rails. One grid serves both VDD and VSS, and every layer
alternates the two nets.

Bumps
-----

The bumps stand on a 50 um checkerboard whose first bump is at (25, 25) um
from the die's lower left corner. The bump in column ``i`` and row ``j`` is at
``(25 + 50 i, 25 + 50 j)`` um and carries VDD where ``i + j`` is even, VSS
where it is odd, so the nearest bumps of the same net are diagonal
neighbours, 71 um away.
A bump lands on a 16 um square, and the bump array covers every column and
row whose landing fits inside the die. On the 452.14 x 316.98 um die of run
top-3 that is:

======= ========================== ===========
axis    bump centres (um)          count
======= ========================== ===========
x       25, 75, 125, ... 425       9 columns
y       25, 75, 125, ... 275       6 rows
======= ========================== ===========

which is 54 bumps, 27 of each net. The east 19 um and the north 34 um of the
die have no bump above them, and the straps there are fed from the last
column and row.

Every landing covers two M9 straps of its own net: one whole and 1.3 um of the
other. The parts of these straps under the landings are the supply pins of
``hxe_top`` and the grid's only feed points. ``flow/hxe_top/bump_sources.tcl``
reads those pins from the database and writes them, as points 2 um apart along
each strap's centre line, into ``signoff/hxe_top.bumps.toml``, which sign-off
reads as the sources of its drop analysis.

Top level
---------

M8 and M9 carry supply only. Both use 1.6 um straps with a VDD and a VSS strap
in every 10 um, 5 um apart. VDD straps are centred 2.5 um past each multiple
of 10 um from the die's origin, VSS straps 7.5 um past it. The pattern is tied
to the die and not to any partition, so every bump column (25 um past a
multiple of 50 um) sits between a VDD strap 2.5 um to its west and a VSS strap
2.5 um to its east.

- M9 runs vertically over the whole die height.
- M8 runs horizontally over the spine and over each partition. The channels
  between columns and the die edges carry M9 only.
- V8 joins M8 and M9 wherever straps of one net cross, with cuts 0.114 um
  apart, because the stock via array fails the wire check in the GDS.
- V7 joins M8 to the partitions' M7 pins and to the spine's M7 straps.

The spine holds the top's own cells and has the partition's stack below M8:
M1 and M2 rails on every row, M5 and M6 straps, and M7 straps of the
partition's width at half its pitch, since the spine's signals hardly use M7. V6 cuts stand 0.08 um apart, because the kit's deck wants
45 nm between cuts and the stock array leaves 34 nm.

The strips of link port buffers along the north and south die edges have M1
and M2 rails only, tied to each M9 strap that crosses them by a stacked via
from M2 to M9. Each stack is two cuts wide at a cut pitch of 0.114 um, so
that its landings on M3 to M8 close one or two tracks, not the strap's
width. pdngen lays a strip grid's rails and stacks along every row of the
die, so the flow removes the new shapes outside the strip after each strip
is built. In run top-9 neither was done, and the full-width stacks on every
rail of the strips and the spine left 1,222 M3 shorts in the strips and
15,074 V6 spacing errors in the spine. The rail 0.27 um from the die edge gets such a stack under only
9 of the 45 straps that cross it, so the row on that rail holds no cells: the
flow removes it, with its taps, after placement and legalizes its cells into
the next row (``flow/hxe_top/strips.tcl``). Our own drop check on the placed
top of run top-6 had found 2,418 cells more than 50 mV down on those two rows.

Partition
---------

The partition's grid is described with its floorplan. M1 and M2 rails run on
every row, M5 and M6 straps cross the core, and its M7 straps are its supply
pins, which the top meets from M8.

Straps and tracks
-----------------

A strap's share is the tracks on which a minimum wire would come closer than
the spacing that the wide metal needs (0.072 um on M5 to M7, 1.0 um beside a
1.6 um strap on M8 and M9 over long runs). The partition's grid differs in M5,
whose pairs it has every 2.7 um, and in M7, which it has at 10.8 um.

===== ========== ========== ================== ================= ===============
layer direction  width (um) pitch              share of tracks   where
===== ========== ========== ================== ================= ===============
M1    vertical   0.018      rails, 0.54 um     rails only        cell rows
M2    horizontal 0.018      rails, 0.54 um     rails only        cell rows
M5    vertical   0.12       pair per 5.4 um    10 of 112, 9%     spine
M6    horizontal 0.288      pair per 5.4 um    13 of 84, 16%     spine
M7    vertical   0.544      pair per 5.4 um    22 of 84, 26%     spine
M8    horizontal 1.6        pair per 10 um     91 of 125, 73%    spine, partitions
M9    vertical   1.6        pair per 10 um     91 of 125, 73%    whole die
===== ========== ========== ================== ================= ===============

The straps of an M5 or M6 pair are 0.072 and 0.096 um apart, those of an M7,
M8 or M9 pair half the pitch apart. M8 and M9 straps cover 32% of their layer
and carry no signals, so their share costs no routing. In the spine, M4
carries no supply at all and M6 keeps 84% of its tracks for the buses that
run along the spine.

IR drop plan
------------

The requirement is a static drop of at most 3% of the supply on each rail at
1.25 times peak power, through both levels. The drop is linear in the current,
so at peak power this is 2.4%, and it is shared out as follows:

- top (bumps to the partitions' M7 pins and to the spine's cells): 1.6%,
- partition (M7 pins to its cells): 0.8%.

These shares are the locked limits of the two sign-off configurations, which
apply them at the power of the workload window. The top's analysis counts
every partition copy at the power of the copy that the workload measures,
which overstates the idle faces.

No workload window reaches the defined peak, because the grid port moves one
word a cycle. The project's own drop check therefore scales each level's
window power to the peak (one access per slab half and one add per cycle, the
macros at 3.5 mW each) and reports each rail's drop at 1.25 times that, summed
over both levels, against 3%. Sign-off's check at the window power stays as a
floor.

A first estimate with assumed power (each partition 30 mW, every spine cell
at an activity of 0.2) put the spine's worst cell at 1.54% on VDD and 1.36%
on VSS, inside the top's 1.6%, after the spine's M7 pairs were made twice as
dense (run top-4). The partitions' pins were not judged by it.

Results
-------

Sign-off's check on the partition's routed database (face-7), at the peak
window's 23.77 mW with the macros topped up to 3.5 mW, reads 0.342% on VDD
and 0.311% on VSS against 0.8%. On the top's routed database (top-9), at
the window's 170.3 mW (142.6 mW of it in the six partitions), it reads
1.495% on VDD at ``u_face_zn`` and 1.540% on VSS at ``u_face_yp`` against
1.6%, fed only at the bumps' 486 points per rail. That run judged power and
ir alone, because the whole run had stopped on the SRAMs' top-up in the
top's power settings, which applies only where the layout holds the SRAMs
and has been removed.

``make check-ir`` (``scripts/ir_peak.sh``) derives P_peak of each level from
the workload's peak window, the window that sign-off's power check reads
(``FIGURE peak_start_ns`` to ``peak_end_ns``, both x faces streaming). It
runs in these steps:

1. The bump file is checked first. Every feed point must lie on an M9 strap
   of its own net in the top's database.
2. Both databases are written out as netlists, and the bench's workload run
   (``+test=workload +seed=1`` at 1 ns) is built with Verilator on the top's
   netlist, each partition copy being the partition's netlist. The cell
   models come from the kit's typical Liberty through Yosys, and the clock
   gates from a latch model. The slab macros use
   ``tb/power_fakeram_256x128.v``, whose read data holds between accesses,
   because an unknown would read as zero in Verilator and add toggles.
   ``tb/power_window_tb.sv`` wraps the bench unchanged. A first run must end
   in ``BENCH PASS`` and gives the window. A second run dumps every cell pin
   of ``dut`` in that window to a VCD.
3. OpenROAD reads the dump one partition copy at a time on the partition's
   database, with parasitics extracted by OpenRCX from its routing, and
   fails if any cell output has no activity from the dump. The duty of a slab
   half is the share of the window in which its macros' ``ce_in`` is high,
   and the adds are the share with ``sum_valid`` high. A copy that adds in
   the window streams, and exactly two must.
4. A streaming copy's scale is the largest of 1/duty over its two halves and
   its adds. The dump is rewritten with its times shrunk by that scale
   (``scripts/ir_scale_vcd.awk``), so every data net toggles that much more
   often at the same duty. Its clock nets are left out of it, so every clock
   pin, gated ones included, runs at the full 1 GHz as if each gate were open
   in every cycle. No pin may exceed one transition a cycle, which is the
   most a registered net shows in a zero-delay run. The cells' power at
   that activity plus four macros at 3.5 mW is the copy's P_peak, and the
   partition's grid is solved at it from its own M7 pins.
5. A copy that does not stream counts at its window power, with each macro
   at its half's duty of 3.5 mW. The top gives all four such copies the
   highest of them.
6. The top's own cells take the larger of the two streaming scales, since
   the spine moves the streaming faces' words, with the same clock rule and
   limit. The top is solved from the bump feed points with the partitions
   as fixed powers, once for each column's pair streaming.

Each drop is solved at P_peak and multiplied by 1.25, which is exact because
the grid is linear. The partition's worst drop, from the streaming copy with
the higher figure, is added to the top's worst drop at the spine cells or at
the partitions' pins.

We ran it on face-7's final database (``build/hxe_face/final/final.odb``)
and top-9's final database, with parasitics extracted from the routing of
both. The window is 442 to 1,521 ns, 1,079 cycles.

=========================== ============= ========== =========== ==============
partition copy              window cells  adds       half duty   counted power
=========================== ============= ========== =========== ==============
``u_face_xp`` (streaming)   13.56 mW      0.173      0.352 0.355 37.35 mW
``u_face_xn`` (streaming)   13.55 mW      0.173      0.352 0.356 37.31 mW
``u_face_yp``, ``yn``       12.30 mW      0          0.13 0.27   15.63 mW
``u_face_zp``, ``zn``       11.40 mW      0          0 0         11.91 mW
=========================== ============= ========== =========== ==============

The scale of both streaming copies is 5.78, set by the adds (1/0.173). The
cells of each rise from 13.6 to 23.3 mW, and about 28,000 of its pins are
held at one transition a cycle. The spine's cells rise from 18.75 mW in the
window to 40.45 mW at the same scale, which gives 177.67 mW for the top with
two faces streaming and four idle.

===== =============================== ============================ ========
rail  top (bumps to partition pins)   partition (pins to cells)    sum
===== =============================== ============================ ========
VDD   2.67%, at ``u_face_zn``'s pins  0.37%                        3.04%
VSS   2.83%, at ``u_face_yp``'s pins  0.37%                        3.20%
===== =============================== ============================ ========

Both rails still miss 3%, by 0.04 and 0.20 points. Top-8's global-route
database gave the same figures, with the spine at 54.34 mW. The worst points
are the partitions' pins, whose drop follows the partitions' power more than
the spine's. The figure is
an upper bound of the defined peak in three ways. One scale, set by the
adds, is applied to every data net of a copy, although the slab halves only
need 2.84. Random data toggles half as often as the one transition a cycle
that a scaled net may reach. The spine takes the partitions' scale, although
its dispatch to each streaming face is busy in 35% of the window's cycles
and would need only 2.84. The 54
bump centres and the 486 feed points of each rail are listed in the
script's report (``build/checks/ir/ir_peak.rpt``).

Not done yet:

- Top-9's grid still has the full-width stacks on every rail (see above),
  which top-11 removes. The check has not been run on a grid without them.
- No split of the scale by unit (adder, slab halves, link ports) was made,
  because the flat netlist does not name the combinational cells by unit.
- Only the typical corner at 0.7 V was analysed.

The check took 29 minutes on these databases, 14 of them in the Verilator
build of both netlists on 4 threads. A bump file with a VDD point on a VSS
strap (``tests/cases/ir_bad_bumps.toml``) fails it in 12 s, before the
simulation.
