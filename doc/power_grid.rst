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
from M2 to M9. The rail 0.27 um from the die edge gets such a stack under only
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
and 0.311% on VSS against 0.8%. The top has no routed database yet, so
sign-off has not judged it.

``make check-ir`` (``scripts/ir_peak.sh``) derives P_peak without the
workload: every net switches at an activity of 0.5 with the clocks at their
SDC rates, and the macros of a streaming face take 3.5 mW each. That gives
42.03 mW for a streaming partition, 10.37 mW for an idle one and 198.72 mW for
the top with two faces streaming. Each level is solved at P_peak and the drop
is multiplied by 1.25. On face-7's final database and top-8's global-route
database:

===== ================================= ========================== ========
rail  top (bumps to partition pins)     partition (pins to cells)  sum
===== ================================= ========================== ========
VDD   3.02%, at ``u_face_zn``'s pins    0.60%                      3.62%
VSS   3.19%, at ``u_face_yp``'s pins    0.68%                      3.87%
===== ================================= ========================== ========

Both rails miss the 3% limit, by 0.6 and 0.9 points. The activity of 0.5 on
every net, control and clock-gated logic included, is well above the defined
peak (random data in the adders and one access per slab half), so these
figures are an upper bound, and 42.03 mW is 1.8 times the partition's window
power. The top's worst points are the partitions' own pins, fed from M8 and
M9 between bumps 50 um apart. The 54 bump centres and the 486 feed points of
each rail are listed in the script's report (``build/checks/ir``).
