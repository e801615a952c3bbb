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
neighbours, 71 um away. A bump lands on a 16 um square, and the array covers
every column and row whose landing fits inside the die. On the
463.104 x 330.480 um die of the present floorplan (face-8's outline and a
spine of 288 rows, run top-14) that is:

======= ========================== ===========
axis    bump centres (um)          count
======= ========================== ===========
x       25, 75, 125, ... 425       9 columns
y       25, 75, 125, ... 275       6 rows
======= ========================== ===========

which is 54 bumps, 27 of each net. The east 30 um and the north 47 um of the
die have no bump above them, and the straps there are fed from the last
column and row. The partitions of the north row have two bump rows over them
and those of the south row three (the third on their spine edge), so the
north row sees the higher drop.

Every landing meets two whole M9 straps of its own net and 1.19 um of a
third, 5.2 um of its net's metal in all. The parts of these straps under the
landings are the supply pins of ``hxe_top`` and the grid's only feed points.
``flow/hxe_top/bump_sources.tcl`` reads those pins from the database and
writes them, as points 2 um apart along each piece's centre line, into
``signoff/hxe_top.bumps.toml``, which sign-off and our own drop check read as
the sources of their analysis. The file also lists each bump's centre and
pieces. It is generated, so it must be written again (``make top-bumps``)
whenever the die or the grid changes, for example when the partition's
outline grows.

Top level
---------

M8 and M9 carry supply only, so their straps are as wide and as close as the
kit allows:

- The deck's widest M8 and M9 wire is 2 um, and two wires of that width must
  stand 1 um apart. A VDD and a VSS strap every 6.25 um leave 1.125 um
  between them, so the two nets cover 64% of each layer, 32% each.
- 6.25 um is an eighth of the bump pitch, so every bump column and every
  bump row sees the same straps.
- M9 runs vertically over the whole die. Its VDD straps are centred 1.563 um
  (a quarter pitch) east of each bump column and its VSS straps the same
  distance west, which gives each landing its two whole straps.
- M8 runs horizontally over the spine, in the same phase from the bump rows,
  and over each partition. The channels between columns and the die edges
  carry M9 only.
- Over a row of partitions, the VDD strap is centred 1.563 um below the
  middle of the partitions' M7 pins and the VSS strap as far above it. The
  drop analysis of the top draws a partition's current at the middle of each
  of its pins, so the current reaches it through 0.56 um of M7 rather than
  through several um. Against the spine's phase this took 0.9 mV off the
  worst pin at peak power in a trial solve on the present floorplan with
  fixed partition powers (``build/pwrC/t_T1`` against ``t_T2``).
- V8 joins M8 and M9 wherever straps of one net cross, with cuts 0.114 um
  apart, because the stock via array fails the wire check in the GDS. V7
  joins M8 to the partitions' M7 pins and to the spine's M7 straps with the
  stock array.
- The grid stage fails if two M8 straps of different nets come closer than
  1 um. pdngen has kept the spine's straps clear of the rows' so far, also in
  a trial with the spine's rows moved to 0.27 um from the partitions.

The sheet resistance of one net follows from the coverage. M9 has
0.356 ohm a square in our check (0.4 in sign-off's), so at 32% the M9 of one
net is 1.1 ohm a square along its straps, against 2.2 with the earlier
1.6 um straps every 10 um. M8 gains the same factor.

Spine
-----

The spine holds the top's own cells and has the partition's stack below M8:
M1 and M2 rails on every row, M5 and M6 straps, and M7 straps of the
partition's width at half its pitch (a pair every 5.4 um), since the spine's
signals hardly use M7. The M5 pairs start 0.3 um past each 5.4 um from the
partitions' west edges, which keeps the partitions' spine pins clear of
them. V6 cuts stand 0.08 um apart, because the kit's deck wants 45 nm between
cuts and the stock array leaves 34 nm.

The link port buffers stand in two rows in each edge band, between the die
edge and a partition (Dovecote-HXE floorplan, section Port buffers and the
grid port cluster). Their three rails carry VDD on the outer two and VSS in
the middle. pdngen stacks the middle rail up to every VSS M9 strap, two cuts
wide at the M8-M9 cut pitch, but put almost no stack on the VDD rails: the
outer one runs under the link pins (M5, 0.3 um deep) and the inner one
0.27 um from the partition's blockage. The VDD rails are therefore joined by
an M3 strap under each VDD M9 strap, with an M2-M3 via on each rail, and the
strap is stacked up to M9 in the band's middle with the same vias as the VSS
stacks. The six bands have 140 VDD and 144 VSS stacks (top-17's links stage).
On top-17 the bands fail the drop target on VSS (below).

Partition
---------

The partition's grid is described with its floorplan. M1 and M2 rails run on
every row, M5 and M6 straps cross the core, and its M7 straps (0.544 um every
10.8 um for each net) are its supply pins, which the top meets from M8.

Straps and tracks
-----------------

A strap's share is the tracks on which a minimum wire would come closer than
the spacing that the wide metal needs (0.072 um on M5 to M7, 1.0 um beside a
2 um strap on M8 and M9). The partition's grid differs in M5, whose pairs it
has every 2.7 um, and in M7, which it has at 10.8 um.

===== ========== ========== ================== ================== ===============
layer direction  width (um) pitch              share of tracks    where
===== ========== ========== ================== ================== ===============
M1    vertical   0.018      rails, 0.54 um     rails only         cell rows
M2    horizontal 0.018      rails, 0.54 um     rails only         cell rows
M5    vertical   0.12       pair per 5.4 um    10 of 112, 9%      spine
M6    horizontal 0.288      pair per 5.4 um    13 of 84, 16%      spine
M7    vertical   0.544      pair per 5.4 um    22 of 84, 26%      spine
M8    horizontal 2.0        pair per 6.25 um   all, 64% covered   spine, partitions
M9    vertical   2.0        pair per 6.25 um   all, 64% covered   whole die
===== ========== ========== ================== ================== ===============

The straps of an M5 or M6 pair are 0.072 and 0.096 um apart, those of an M7
pair half the pitch apart and those of an M8 or M9 pair 1.125 um. No signal
track is left on M8 and M9, which carry no signals, so their share costs no
routing. The spine streams enter the partitions on M5, between the spine's
and the partitions' own M5 supply pairs, and the new grid leaves M1 to M7 as
they were. In the spine, M4 carries no supply at all and M6 keeps 84% of its
tracks for the buses that run along it.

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

Drop check
----------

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
7. The worst pair of each rail is solved again with the solver's node
   voltages written out, and once more with 10 mW added at the worst point's
   instance. The second solve less the first is that instance's own
   response, and each resistor's share of the worst drop is its conductance
   times its voltage step in both solves. ``scripts/ir_report.py`` sums the
   shares by part of the path (the M9 under the landings, along M9, V8,
   along M8, V7, along M7, and M6 down to the cells), checks that they add
   up to the worst drop, and writes the drop map of that solve and the worst
   spine cell within 5.4 um of a partition's spine edge, where the streams
   cross.

Each drop is solved at P_peak and multiplied by 1.25, which is exact because
the grid is linear. The partition's worst drop, from the streaming copy with
the higher figure, is added to the top's worst drop at the spine cells or at
the partitions' pins. On the full top, reading OpenROAD's environment array
after the node dumps gave a garbled name, so the top level reads the names
that its report needs beforehand. A bump file with a VDD point on a VSS strap
(``tests/cases/ir_bad_bumps.toml``) fails the check before the simulation,
and the split fails if its parts do not add up to the check's own worst
drop. The whole check took 48 minutes on three cores (``build/pwrC/checkB``),
17 of them in the Verilator build.

Results
-------

The window is 442 to 1,521 ns, 1,079 cycles. P_peak is 37.35 mW for a
streaming partition (its cells at a scale of 5.78, set by the adds) and
15.63 mW for an idle one, and 177.67 mW for the top. The derivation and its
figures are in the run record "Static IR drop at 1.25 times peak power",
section Peak power.

The earlier grid, with 1.6 um straps every 10 um and one whole strap of each
net under a landing, missed 3% on both rails on top-9's final database. We
split the top's worst drop of each rail into the parts of its path from the
solver's node voltages (step 7 above). In mV at 1.25 times P_peak:

=============================== ============= ============= ============= =============
part                            VDD before    VSS before    VDD after     VSS after
=============================== ============= ============= ============= =============
M9 under the landings           0.61          0.25          0.29          0.00
along M9                        5.41          6.05          3.46          3.53
V8                              0.33          0.39          0.39          0.40
along M8                        2.94          3.16          1.58          1.62
V7                              0.42          0.41          0.51          0.42
along the partition's M7 pin    8.97          9.48          3.20          2.80
M6 and below                    0.02          0.06          0.01          0.02
total                           18.71         19.81         9.44          8.79
=============================== ============= ============= ============= =============

Before, the worst points were the pins of ``u_face_zn`` (VDD) and
``u_face_yp`` (VSS), after they are those of ``u_face_xp`` and ``u_face_yp``.
Almost all of the drop lay along M9, along M8 and along the partitions' own
M7 pins between the V7 cuts and the middle of each pin, and the vias and the
landings took little. The nearest M8 strap of a net lay 1.1 to 3.9 um from
the pins' middle on top-9, and the V7 cuts of the other straps fed the
middle through M7, which has 0.74 ohm a um at the pins' 0.544 um. The new
grid attacks the three large parts with straps of twice the coverage and
with M8 straps either side of the pins' middle, and a landing on two whole
straps halved the landing's own share.

We measured the new grid on top-9's final database with its supply wires
rebuilt in the new pattern (cells, routing and the link strips of top-9 kept,
``build/pwrC/top9g/final.odb``) and on face-7's final database. The whole
check at the commit that brings this grid ran on it (``build/pwrC/checkB``,
with the rebuilt top's own bump file), and its top level ran again on top-9
as built (``build/pwrC/irD``) with the partition results and the window's
dump of the check's last full run (``build/checks/ir``):

===== ============== ============== ================= ================= ==================
rail  top, before    top, after     partition         sum, before       sum, after
===== ============== ============== ================= ================= ==================
VDD   2.67%          1.35%          0.37%             3.04%             1.72%
VSS   2.83%          1.26%          0.37%             3.20%             1.62%
===== ============== ============== ================= ================= ==================

Both rails now pass with 1.28 and 1.38 points to spare. The worst points are
still partitions' pins in the north row. The spine's cells reach 7.03 mV
(1.00%) on VDD and 5.50 mV on VSS, and the worst spine cell within 5.4 um of
a partition's spine edge, where the streams cross, 3.95 mV and 5.25 mV. The
place of each worst point, the bump table and the drop maps are in the run
record "Static IR drop at 1.25 times peak power". Every figure is at the
typical corner, and the partition's rest on the SRAMs' abstract and their
fixed 3.5 mW, so all are estimates.

Sign-off's check at window power read 1.495% on VDD and 1.540% on VSS
against 1.6% on top-9's final database with the earlier grid. It has not
been run on the new grid, because its configuration reads the top's final
database and takes no other. We solved both databases ourselves at the same
window power (every partition at sign-off's 23.77 mW, the spine's cells at
their window activity, our check's resistances):

===== ============================ ======================== ===================
rail  top-9, our solve (sign-off)  rebuilt, our solve       rebuilt, scaled
===== ============================ ======================== ===================
VDD   1.361% (1.495%)              0.682%                   0.75%
VSS   1.434% (1.540%)              0.636%                   0.68%
===== ============================ ======================== ===================

Our solve (``build/pwrC/winA`` and ``winB``) finds sign-off's worst points
on top-9 and reads 7 to 10% below it, which fits sign-off's higher M9
resistance (0.4 against 0.356 ohm a square), though we have not traced the
difference. Scaled by that ratio, sign-off's top figure on the new grid
should be near 0.75%, under half of its 1.6% limit. This is an estimate
until sign-off runs on a database built with this grid.

On the present floorplan
~~~~~~~~~~~~~~~~~~~~~~~~

Top-14 is the first top built with this grid by the flow itself, on the
taller spine (288 rows, die 463.104 x 330.480 um) and its own bump file. The
whole check (``make check-ir``) ran on its global-route database, with
face-8's final database as the partition and the commit that follows
cac9a56 (``build/checks_top14``). At 1.25 times P_peak:

===== ============== ================= ==================
rail  top            partition         sum (limit 3%)
===== ============== ================= ==================
VDD   8.11 mV, 1.16% 2.48 mV, 0.35%    10.59 mV, 1.51%
VSS   7.05 mV, 1.01% 2.41 mV, 0.34%    9.46 mV, 1.35%
===== ============== ================= ==================

The worst top points are ``u_face_xn``'s pins (VDD, split 0.41 mV at the
landing, 2.43 along M9, 0.30 in V8, 1.33 along M8, 0.47 in V7 and 3.16 along
M7) and ``u_face_yp``'s (VSS, 7.05 mV). The worst spine cell within 5.4 um of
a partition's spine edge reads 7.08 mV (VDD) and 5.78 mV (VSS). The
global-route database has no signal wires on the partitions' pins yet, and
its cells are those before detailed routing, so these are the figures of
that stage, not of a final database.

On the final databases
~~~~~~~~~~~~~~~~~~~~~~

The whole check ran on the final databases of face-9b (the signed-off
partition) and top-17 (top-14's route with the link port buffers in their
bands and two ECO rounds), on the checkout at 995e235
(``build/checks_final17``), and sign-off's power and ir checks ran on top-17
(``build/signoff/top17_pir``). At 1.25 times P_peak (P_peak 36.46 mW a
streaming partition, 173.60 mW the top):

===== =============== ================= ================== ====================
rail  top             partition         sum (limit 3%)     sign-off, window
===== =============== ================= ================== ====================
VDD   8.28 mV, 1.18%  2.54 mV, 0.36%    10.82 mV, 1.55%    0.646% of 1.6%
VSS   28.71 mV, 4.10% 2.41 mV, 0.34%    31.12 mV, 4.45%    0.875% of 1.6%
===== =============== ================= ================== ====================

VDD keeps 1.45 points of the 3%, as on top-14n. VSS misses it: the top's
worst VSS point is in the link buffers' band on the north edge of
``u_face_yp``, near x = 245 um, and 25.0 of its 28.7 mV are below M7, in the
band's own rails and stacks; the drop map shows one hot spot there. On
top-14n, without the bands, the same check read VSS 7.18 mV (1.03%) at the
top and 1.37% in sum. Sign-off's ir check at the window's 166.6 mW passes,
with its VSS worst point at a link buffer of the same band
(``link_yp_rx_data_156_port_buffer``, 0.875%). In that band the VSS
stacks reach M2 every 6.25 um, but no M1-M2 via joins the middle rail to them
from x = 233.1 to 257.3 um (``scripts/supply_probe.tcl`` on the final database), so
the rail's M1 carries the current of about 24 um of link buffers to the
stacks at its ends. That stretch is the band's densest: 101 link buffers in
its two rows and no tap cell, against one tap and about 33 buffers in each
8 um beside it. That pdngen left the vias out for the buffers' pins there is
likely but has not been shown. The worst VDD point is the pins of ``u_face_zn``
(8.28 mV, of which 3.24 mV along the partition's M7 pins and 2.47 mV along
M9). The split, the P_peak derivation, the bump table and the drop maps are
in the run record "Static IR drop at 1.25 times peak power", which
``scripts/ir_report.py`` writes from these runs and top-14n's.

Not done yet
------------

- The VSS drop in the link buffers' band above fails the 3% target on
  top-17. ``links.tcl`` now keeps a place free in both buffer rows beside each
  VSS M9 strap, so that every stack within the buffers' span gets its M1-M2
  via, and fails otherwise (run record "Top-17: link port buffers on top-14's
  route"). On top-17's route with that links stage (top-18l's links
  database, without ECO cells or fillers) the same check passes: top VSS
  7.21 mV (1.03%) at ``u_face_yp``'s pins, 1.37% in sum, VDD unchanged at
  1.55% (same run record, "Drop with the band vias"). No finished top has
  been solved with it.
- Sign-off's drc check passes on top-17's GDS with this grid and the bands'
  supply, on the 320 of 1,598 windows that it draws; the other windows have
  not been checked, and which windows cover the bands was not read.
- Only the typical corner at 0.7 V was analysed, and the SRAMs are their
  abstract with a fixed 3.5 mW.
