Face partition floorplan
========================

``hxe_face`` is one link face of the engine: a receive port and FIFO, a slab
of four ``fakeram_256x128`` macros in two halves, the adder, the transmit port,
the plane address generator and the BIST. It is hardened once and placed six
times by the top. Its flow is ORFS synthesis followed by our own Tcl stages
under ``flow/hxe_face``, each of which saves a database under
``build/hxe_face``. Figures below name the run in ``runs/`` that produced them.

Size
----

We size the core from the synthesized netlist rather than from the plan's
cell estimate. Run face-5 (face RTL at 7033067, ``RX_FIFO_DEPTH`` 7 from b96c268)
gave these figures.

====================================== =============
figure                                 value
====================================== =============
cells after synthesis, macros included 17,940
flops                                  4,682
standard-cell area, flops as scan      2,931 um2
macro area (4 x 16.72 x 84 um)         5,618 um2
expected growth (repair, hold, tree)   15%
target utilization                     53%
====================================== =============

The plan expected about 23,000 cells. Synthesis gives 22% fewer at depth 7,
the deepest allowed FIFO: each entry costs about 1,300 cells (depths 4 to 7
give 14,075 to 17,940 cells, see ``runs/face_synthesis.rst``). The macros are two
thirds of the core's used area, so a cell count well off the estimate moves
the outline by a few percent only.

The core area is the expected used area over the target:

- used area = 2,931 x 1.15 + 5,618 = 8,989 um2
- core area = 8,989 / 0.53 = 16,960 um2

The macros stand upright in the middle, so the core height is their 84 um plus
a 17.3 um band on the link side and a 19.4 um band on the spine side, rounded
up to 120.96 um (a multiple of 2.16 um, which is eight rows and 45 M4 tracks).
The width follows from the area, rounded up to a multiple of 0.432 um (eight
sites and nine M5 tracks). A 2.16 um margin surrounds the core.

=========== ==================
outline     um
=========== ==================
core        140.40 x 120.96
die         144.72 x 125.28
=========== ==================

After placement repair the utilization (cells, taps and macros over the core)
is 52.0% (face-5). The clock tree and hold buffers are still to come, and at
15% growth of the standard cells they add about one point.

Macros
------

Each slab half is a pair of macros that share an address: the low and high
128 bits of one 256-bit word. The floorplan script finds the four macros by
their master and pairs them by the net on ``addr_in[0]``. A pair faces itself
across a logic column: the west macro is MY, so its M4 pins face east, and the
east macro is R0, with its pins facing west. The column holds the write-data
muxes, the read-data capture and the hold buffers that the macros' 50 ps hold
time needs, for both macros of the pair.

The receive half is the west pair and the transmit half the east pair. Data
flows north to south through the receive half (link pins, FIFO, receive half,
adder, ``sum_data``) and south to north through the transmit half
(``dsp_data``, transmit half, ``tx_data``). The bands above and below the
macros carry the FIFO and link registers on the north side and the dispatch,
forward and result registers with the adder on the south side.

=================== ============ =========================================
quantity            value        reason
=================== ============ =========================================
macro y             21.60 um     spine band of 19.44 um above the core edge
column              12.96 um     8.64 um of rows between two halos
halo                2.16 um      rows are cut this far from every macro
west and east gap   11.66 um     a quarter of the spare width each
middle gap          24.19 um     half of the spare width
=================== ============ =========================================

Every macro sits on the 0.048 um M4 track grid in y, so its pins are on track.

Pins
----

All signal pins are on M5 on the die edge, spread evenly on M5 tracks.

- North edge (link, outer): ``rx_data`` and ``tx_data`` interleaved by bit,
  with ``rx_valid``, ``rx_credit``, ``tx_valid`` and ``tx_credit`` between
  bits 127 and 128. 516 pins, one every fifth track (0.24 um).
- South edge (spine): ``dsp_data``, ``fwd_data`` and ``sum_data`` interleaved
  by bit, with the remaining dispatch, result, control, BIST, ``clk``,
  ``rst_n``, ``scan_en`` and ``scan_mode`` pins between bits 127 and 128. The
  pair ``scan_in[k]``, ``scan_out[k]`` stands in the middle of the sixth of the
  edge where chain ``k`` is stitched. 861 pins, one every third track
  (0.144 um).

Port budgets
------------

Budgets are outside delays against the mean clock arrival at the partition's
registers (``at_mean_arrival``). The hold budget is 0 except on the dispatch
and forward inputs (``dsp_*``, ``fwd_*``), where it is 30 ps (below).

=========================================== ======= ===========
ports                                       mode    outside
=========================================== ======= ===========
``rx_*``, ``tx_*``                          both    450 ps
``dsp_*``, ``sum_*``, ``fwd_*``, ``ctl_*``, both    450 ps
``bist_*``, ``rst_n``
``scan_in``, ``scan_out``                   func    450 ps
``scan_in``, ``scan_out``                   shift   2,500 ps
``scan_en``, ``scan_mode``                  both    none, held
=========================================== ======= ===========

The link budget is the specification's. The spine budget is derived from the
top's side of a boundary path. Every spine port is registered on both sides,
so the top's share is its register, the wire from its spine tap register to
our pin and a buffer or two. At SS with 5% derate:

- clock to output of an LVT scan flop with a short load: 70 ps
- two BUFx4 stages across up to 150 um of M4 and M6 (spine half height,
  channel and the spread of the bus along our edge): 100 ps
- setup of the top's capturing register: 30 ps
- clock skew between a top register and ours, which the top's tree balances
  to our Liberty view's insertion delay: 50 ps

That is 250 ps. We give the top 450 ps, the same as the link, which leaves it
200 ps for the spine's route and for a tree that is not built yet. Our side
then has 520 ps less setup. At placement (face-5) an input needs 55 to 100 ps
(port buffer, the wire to its register and setup) and an output about 120 ps
(clock to output, port buffer and the wire to the pin).

The minimum budget of an input comes from what drives it. The top's tap
registers launch the dispatch and forward inputs (``dsp_*``, ``fwd_*``), and
the top's tree sets them at the mean arrival that the budgets count from. At
FF with the 5% early derate, an LVT scan flop's clock to output is 28 ps and
a BUFx2 port buffer 9 ps (face-7's final database, ``sum_data`` outputs). We
take 30 ps for these inputs, which leaves 7 ps for a tap register clocked
ahead of the mean. The control inputs (``ctl_*``, ``bist_start``) come from
registers of the top's exchange controller and ``rst_n`` from the top's reset
synchronizer through its scan-mode multiplexer; no tap register launches
them, and each drives all six partitions, so their minimum budget is 0 and
the partition repairs their hold itself. The top is held to these figures
without a further budget, because its hold checks at our pins go through our
Liberty view, whose hold arcs assume exactly these arrivals. The link inputs
stay at 0. The PHY drives them through the top's link ports, whose locked
budget is 0 for hold, and the top adds nothing between its pin and ours.

With every input at 0, the input registers that the tree clocks after the
mean took most of face-7's 4,356 hold buffers.

Shift runs at 5 ns. The scan pins of the six faces are reached from the top's
east end, up to about 500 um away, so the top gets half the period.
``scan_en`` and ``scan_mode`` are held by case analysis in both sign-off modes
and have no budget. The flow's own constraints leave ``scan_en`` free and
untimed, so that the shift paths get hold repair without a 1 GHz target on its
4,685 loads (run face-1).

Power grid
----------

The grid alternates VDD and VSS on every layer. M7 straps are the partition's
supply pins, and the top joins them from M8.

===== ========== =========== ================ ========= =============
layer direction  width       pitch            tracks    share
===== ========== =========== ================ ========= =============
M1    vertical   0.018 um    rails, 0.54 um   cell rows rails only
M2    horizontal 0.018 um    rails, 0.54 um   cell rows rails only
M5    vertical   0.12 um     pair per 2.7 um  0.048 um  10 of 56, 18%
M6    horizontal 0.288 um    pair per 5.4 um  0.064 um  13 of 84, 16%
M7    vertical   0.544 um    pair per 10.8 um 0.064 um  22 of 169, 13%
===== ========== =========== ================ ========= =============

Within a pair on M5 and M6 the two nets are 0.072 and 0.096 um apart, as in the
platform's stock grid. The M7 straps of one pair are 5.4 um apart, so VDD and
VSS alternate every 5.4 um across the partition. A strap's share is the
tracks on which a minimum wire would come closer than the 0.072 um that wide
metal needs. No track fits between the two straps of an M5 or M6 pair. M7
carries no partition signals, so its share costs nothing here.

- V1 joins M1 and M2 on every rail. M2 reaches M5 through a stacked via at
  every crossing.
- V6 cuts between M6 and M7 stand 0.08 um apart, because the kit's deck wants
  45 nm between cuts and the stock via array leaves 34 nm.
- The macros' supply pins are M4 rows across their whole width. The M5 straps
  pass over the macros (which block M1 to M4 only) and drop onto every M4 row
  that they cross.
- The macro grid's halo is 0.54 um, inside the rows' 2.16 um keep-out, so the
  rails of the last row beside a macro keep their vias to M5.

The M5 pitch was 5.4 um up to run face-6. The rows beside each macro end about
2.3 um from it, under no strap, so a row's end could lie 4.5 um along its rail
from the nearest via, and the 2.16 um macro-grid halo ended on the rail of the
row below each macro and dropped that rail's vias. Face-6's sign-off run read
its worst drop at clock buffers in exactly those places (0.96% on VDD, 0.83% on
VSS against 0.8%). A trial solve of face-6's cells at about 32 mW, the macros
at 3.5 mW each, gave 1.25% and 1.08% on the old grid and 0.62% and 0.44% on
the present one. The limit on static drop inside the partition is the
specification's 0.8% of the supply, and the sign-off figures of the routed
layout are in the run records.

Scan
----

Every DFFHQN flop that synthesis maps is replaced before placement by its SDFH
twin of the same drive and Vt, so placement and repair time the scan flops.
After global placement the flops are dealt by x into six vertical slices, one
chain each. A chain climbs the west half of its slice and comes back down the
east half, in 5 um rows walked back and forth, so that both of its ends lie
near its pins. Face-5 has 4,682 scan flops in chains of 777 to 781.

Checks
------

``make check-floorplan`` holds the placed database to the targets above:
utilization within 48 to 56% before the clock tree, macros paired MY beside R0
with a column between them, no row or cell within a halo, link pins on the
north edge and all others on the south edge, no signal pin or wire above M6,
every flop a scan flop with its enable from ``scan_en``, and six chains from
``scan_in`` to ``scan_out`` that hold every flop once.

Top
---

``hxe_top`` places the six partitions in two rows of three around a central
spine that holds all of the top's own logic: the grid port, the sequencer, the
dispatch and merge buses, the corner queues and the APB registers. The
floorplan script (``flow/hxe_top/floorplan.tcl``) reads the partition's outline
from its abstract view, so the die follows the partition. Figures below are for
the partition outline of runs face-8 and face-9 (147.744 x 125.28 um) and the
top's run top-14, which read them from the floorplan database.

Outline
~~~~~~~

Columns hold the x, y and z pairs from west to east, so each pass's pair
shares a column and corner forwarding only reaches the next column. The + face
of each pair stands in the north row as drawn (R0), its links on the north die
edge. The - face stands in the south row mirrored about x (MX), its links on
the south die edge. Both faces of a column then present their spine-side pins
to the spine.

- Die width = 3 partition widths + 2 channels + 2 edge bands.
- Die height = 2 partition heights + spine + 2 edge bands, on the 0.27 um row
  grid.

=============================== ========== ==========================================
quantity                        value      reason
=============================== ========== ==========================================
channel between columns         8.832 um   columns stand a whole number of spine
                                           strap pitches (5.4 um) apart; nothing
                                           crosses between columns, since each
                                           partition has pins on its north and south
                                           edges only (at most 12 um allowed)
edge band                       1.08 um    four rows' height between each link pin
                                (1.104 um  and its partition's edge; the middle two
                                east and   rows hold the link port buffers
                                west)      (links stage, below)
spine                           77.76 um   288 rows, for the bus wires and the grid
                                           port's write buffer below
spine rows, clear of partitions 1.08 um    four rows above and below
die                             463.104 x  run top-14
                                330.480 um
=============================== ========== ==========================================

The spine carries four buses along its length: dispatch (a 256-bit data slot,
a copy slot and their tags), merge (256 bits and a tag), and the fold and
unfold corner buses (256 bits and control each), about 1,100 horizontal wires
in all. On half of the M4 tracks (0.048 um pitch, 20.8 a um) and half of the
M6 tracks (0.064 um, 15.6 a um), which is 18.2 wires a um, they need 60.4 um
of height, and the spine was 224 rows (60.48 um) up to top-13. At its west end
the grid port's write buffer (4,320 registers) shares that height with the
buses, and top-13's global route kept 328 overflow there in every placement
tried; with 288 rows top-14's had none (runs/top13_placement.rst). The other
halves of the tracks are left for the vertical connections to the partitions,
the supply straps on M6 and the local wiring.

The first estimate of 480 x 305 um assumed a 150 x 120 um partition. The
partition came out narrower and taller.

============ ====== === =========== ======================
instance     column row orientation lower left (um)
============ ====== === =========== ======================
u_face_xp    x      N   R0          (1.104, 204.120)
u_face_xn    x      S   MX          (1.104, 1.080)
u_face_yp    y      N   R0          (157.680, 204.120)
u_face_yn    y      S   MX          (157.680, 1.080)
u_face_zp    z      N   R0          (314.304, 204.120)
u_face_zn    z      S   MX          (314.304, 1.080)
============ ====== === =========== ======================

The script finds each partition by its instance name and places it on the
track grid with ``place_macro``. The partitions are FIRM.

Rows and taps
~~~~~~~~~~~~~

The core takes the whole die, so that it holds the partitions. Rows are kept
only in the spine. Taps (``TAPCELL_ASAP7_75t_L``)
stand every 25 um in each row, with one at each row end. The rows already
stand clear of the partitions, so no tap halo is needed.

Pins
~~~~

================================== ============= ======== =====================================
ports                              edge          layer    order and place
================================== ============= ======== =====================================
``link_xp_*``, ``link_yp_*``,      north         M5       straight above the partition pin
``link_zp_*``                                             that the net reaches
``link_xn_*``, ``link_yn_*``,      south         M5       straight below the partition pin
``link_zn_*``
``grid_*``, ``clk``, ``rst_n``     west, spine   M4, M6   bottom up: write data, write
                                                          address, valid and ready, clk,
                                                          rst_n, read request, read data
                                                          valid and ready, read data
``apb_*``, ``pclk``, ``presetn``,  east, spine   M4, M6   bottom up: APB, pclk, presetn,
``scan_*``                                                scan_en, scan_mode, scan_in,
                                                          scan_out
================================== ============= ======== =====================================

West and east pins are spread evenly over the spine's height and alternate
between M4 and M6 tracks, which gives 0.11 um a pin at the west end (544
pins) and 0.34 um at the east end (173 pins). The link pins take the layer and
x of the partition pin, so a link net is a straight M5 wire across the edge
band. The floorplan stops if a link net reaches anything but one port, or if a
port is left without a place.

Port buffers and the grid port cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spine port has a buffer of its own. After global placement each buffer
is moved to the row point nearest its pin and the placement is legalized, so
the port's outside driver sees only a short wire. The buffers stand at the
spine's ends.

The link ports got no top buffer from top-12 to top-16, on the reasoning that
each link net runs about 1 um straight to a partition pin whose own port
buffer meets the port limits. Sign-off's electrical check counts the
partition as logic and asks for a buffer at every port that switches, so
3,096 link ports failed it on top-14n. The flow now adds them after routing,
in a stage of its own (``links.tcl``), because the edge band already has room
for two rows:

- Two rows in each band over each partition's width, the row on the die edge
  and the row beside the partition left empty for the wires. Taps at both
  ends and every 24.948 um, as in the spine.
- One ``BUFx2_ASAP7_75t_L`` a port at the free place nearest its partition
  pin, alternately in the two rows (at most 5 sites away on top-17). The
  buffers and their nets are kept from later repair.
- The bands' supply is described in Dovecote-HXE power grid, section Top
  level.

The ECO stage routes the buffers' 6,192 nets with its other changes. Top-17 is
the first top with them and was not yet routed to the end (run record "Top-17:
link port buffers on top-14's route").

``grid_wr_ready`` and ``grid_rd_req_ready`` drive the hold enables of their
output registers in the same cycle, with about 200 ps for 269 loads. Every cell
that the two readies reach, up to and including those registers, is held in a
fence 24 um wide at the west end of the spine, beside the grid port's pins,
together with the buffers of the ports there. The legalizer keeps all other
cells out of the fence, so cells that the resizer adds inside it join it
before each legalization. The fence is removed once the placement is legal,
because ``check_placement`` stops on a database that holds it (run top-3).

The grid port's write buffer (16 entries of 270 bits) feeds the write data
registers in the fence through a 16-to-1 read mux. Its 4,320 entry registers
are placed by the flow before global placement, as a datapath beside the
fence from x 26 to 148 um: 13 bands of 16 rows, one row an entry, so that
each bit's 16 entries stand in one column of its band, 5.78 um from the
next, and the bits run in the order of the west pins that their output
registers drive. They are held during global placement and move freely from
legalization on. Each bit's mux then gathers its entries upright, and only
its output runs west. Left free, the placer spread the entries over most of
the spine (top-13's first placement, x 25 to 367 um) and the read mux missed
setup by 1,042 ps; a placement region for them did not converge. The
datapath is not yet routable without overflow: the spine's west end also
carries the dispatch and merge buses in full, and a trial global route of
top-13 after the tree kept 328 overflow there (``runs/top13_placement.rst``).

Placement figures
~~~~~~~~~~~~~~~~~

================================================ ==================
figure (run top-5)                               value
================================================ ==================
standard cells, port and repair buffers included 43,410
standard-cell area                               5,952 um2
taps                                             76 um2
cells and taps over the rows                     21%
cells, taps and partitions over the die          80%
trial global route, M2 to M7                     no overflow
M4 and M6 use in that route                      38% and 26%
================================================ ==================

The rows are far from full because the spine's height is set by its wires,
not by its cells.

Layers
~~~~~~

Top signals route on M2 to M7. M8 and M9 carry supply only. The partitions
block M1 to M7 over their whole outline, so no top signal crosses them.
