Own checks
==========

Sign-off does not trace scan chains, run a four-state simulation of reset,
time both levels flat, solve the drop at 1.25 times peak through both levels,
or measure the Vt mix, the partition's utilization or the top's channels.
Scripts of our own cover these targets. Each reads the database named by the
make variables ``CHECK_FACE_ODB`` (default ``build/hxe_face/final/final.odb``)
and ``CHECK_TOP_ODB`` (default ``build/hxe_top/final/final.odb``); the
sections below that name earlier databases were run with those variables set. Outputs go to
``build/checks``. A missing database, tool or file fails the check with a
``FAIL`` line, and no check passes without its own ``PASS`` line.

=================== ======================= ================================= =============== ========
target              reads                   limit                             today           result
=================== ======================= ================================= =============== ========
check-xprop         RTL, face and top       no control output X or Z after    3 runs          PASS
                    netlists                reset
check-scan          face database           every chain shifts exactly        6 chains        PASS
check-slvt          face and top databases  SLVT at most 32% of cells         1.38%, 2.26%    PASS
check-utilization   face database           53%, window 51 to 55%             52.02%          PASS
check-channels      top database            at most 12 um                     6.00 um         PASS
=================== ======================= ================================= =============== ========

On face-9b's final database and top-17's (top-14's route with the link port buffers and two ECO
rounds), on the checkout at 995e235, in ``build/checks_final17``
(``make -f scripts/checks.mk CHECKS=build/checks_final17 CHECK_FACE_ODB=build/face9/final/final.odb
CHECK_TOP_ODB=build/top17/final/final.odb FLAT_TOP_FINAL=build/top17/final
FLAT_FACE_VIEWS=build/face9/views ...``); the partition-only checks were not run again, since
face-9b has not changed:

=================== ================================= ============================== ========
target              limit                             figure                         result
=================== ================================= ============================== ========
check-slvt          SLVT at most 32% of cells         face 1.15%, top 3.96%          PASS
check-channels      at most 12 um                     8.88 um                        PASS
check-ir            3% per rail at 1.25 x peak        VDD 1.55%, VSS 4.45%           FAIL
check-bist          March C- on 24 macros, a planted  0x2, and 0x802 with the fault  PASS
                    fault reported
check-scan-top      every chain shifts exactly        top: 44 chains, 10,905 flops,  PASS
                                                      0 mismatches
check-xprop         no control output X or Z after    RTL, face-9b and top-17        PASS
                    reset                             netlists, 17 outputs
check-flat-timing   no negative slack, no slew or     hold -1.3 ps (FF func), 2      FAIL
                    load violation                    slew pins at SS
=================== ================================= ============================== ========

``check-ir`` fails on VSS in the link buffers' band on the north edge of ``u_face_yp`` (run record
"Static IR drop at 1.25 times peak power"). With the links stage's vias at every band stack
(5f31350), the same check on top-18l's links database (top-17's route, links stage as committed,
no ECO) passes: VDD 1.55%, VSS 1.37% (``runs/top17_links.rst``, "Drop with the band vias"). Flat timing reads setup +9.1 ps at SS, hold -1.3 ps at
FF in ``func`` from ``u_dispatch.dsp_copy_valid[5]`` into the partition register
``u_face_zn/copy_valid`` (a partition input, whose check in the models that top-17 was built on
leaves out the partition's derate), +1.8 ps at FF in ``shift``, and two pins over the slew limit at
SS: ``_55573_/A`` (323.9 ps, as sign-off reads) and ``u_face_zp/hold4994/A`` inside a partition
(320.2 ps).

On face-9b's final database (the signed-off partition) and top-14n's (top-14's route through the
ECO stage unchanged), with the scripts at e6f9609 or later, in ``build/checks_face9`` and
``build/checks_final14n``:

=================== ================================= ============================== ========
target              limit                             figure                         result
=================== ================================= ============================== ========
check-scan          every chain shifts exactly        face: 6 chains, 0 mismatches   PASS
check-floorplan-    pins, macros, layers, chains      face-9b                        PASS
final
check-utilization   53%, window 51 to 55%             53.18%                         PASS
check-slvt          SLVT at most 32% of cells         face 1.15%, top 3.90%          PASS
check-channels      at most 12 um                     8.88 um                        PASS
check-view-early    earliest output arrival not       lowest ratio 0.871 (SS),       PASS
                    below arc x 0.86                  0.877 (TT), 0.880 (FF)
check-ir            3% per rail at 1.25 x peak        VDD 1.55%, VSS 1.37%           PASS
check-bist          March C- on 24 macros, a planted  0x2, and 0x802 with the fault  PASS
                    fault reported
check-scan-top      every chain shifts exactly        top: 44 chains, 10,905 flops,  PASS
                                                      0 mismatches
check-xprop         no control output X or Z after    RTL, face-9b and top-14n       PASS
                    reset                             netlists, 17 outputs
check-flat-timing   no negative slack, no slew or     hold -8.1 ps (FF func), -0.7   FAIL
                    load violation                    ps (FF shift), 182 slew pins
=================== ================================= ============================== ========

``check-flat-timing`` ran before its slew criterion was added; its failure on slew is from the
single session run again afterwards (``flat_timing.rst``). ``check-scan-top`` took about an hour.

On face-7's final database and, since the top has no final database yet,
top-8's global-route database:

=================== ================================= ============================ ========
target              limit                             figure                       result
=================== ================================= ============================ ========
check-scan          every chain shifts exactly        face: 6 chains               PASS
check-scan-top      every chain shifts exactly        top: 44 chains               PASS
check-slvt          SLVT at most 32% of cells         face 1.06%, top 1.49%        PASS
check-utilization   53%, window 51 to 55%             55.18%                       FAIL
check-channels      at most 12 um                     6.00 um                      PASS
check-xprop         no control output X or Z          RTL, face-7 and top-8        PASS
                                                      netlists
check-ir            3% per rail at 1.25 x peak        VDD 3.62%, VSS 3.87%         FAIL
check-flat-timing   no negative slack                 setup -52.1 ps, hold -52.7   FAIL
                                                      ps at SS
=================== ================================= ============================ ========

On top-9's final database (with face-7's), with the scripts as at 509a46f:

=================== ======================================================== ========
target              figure                                                   result
=================== ======================================================== ========
check-slvt          face 1.06%, top 1.47% of 75,286 cells                    PASS
check-channels      6.00 um between partitions, 1.08 um to the spine         PASS
check-xprop         RTL, face and top netlists, 17 control outputs known     PASS
check-flat-timing   func: setup -139.2 ps at SS (TNS -16,775.6 ps), -21.3    FAIL
                    ps at TT; hold -3.1 ps at FF; shift: setup +765.8 ps,
                    hold +8.5 ps at FF; 401 pins over the slew limit at SS
check-ir            VDD 3.04% (top 2.67%, partition 0.37%), VSS 3.20%        FAIL
                    (2.83%, 0.37%) at 1.25 x P_peak, P_peak 177.67 mW for
                    the top and 37.35 mW for the streaming partition
check-scan-top      44 chains, 10,926 top flops, every chain shifts exactly  PASS
=================== ======================================================== ========

On face-8's final database (partition checks only, the top not yet built
on it), with the scripts as at 95a4878:

=================== ======================================================== ========
target              figure                                                   result
=================== ======================================================== ========
check-utilization   52.70% of the core (window 51 to 55%)                    PASS
check-floorplan     pins on their edges, 0 spine pins under the top's M5    PASS
(final)             straps, 6 chains of 777 to 781 flops, layers to M6
check-scan          6 chains, 3,955 to 3,959 cycles compared, 0 mismatches   PASS
check-slvt          1.20% of 22,411 cells                                    PASS
=================== ======================================================== ========

The new spine-pin rule of the floorplan check fails on face-7's database
(81 pins under the straps, for example ``dsp_copy_tag[5]`` at x 70.524 um).

``make check-bist`` (``bist_netlist.rst``) ran on face-7's and top-9's final
netlists. ``check-ir`` with the new top grid ran on top-9's database with
its supply rebuilt by a scratch script (``ir_report.rst``): VDD 1.72% and VSS
1.62% against 3%. The check reads the bump file, which now follows the new
grid on top-13's die, so it fails on top-9's database until the top is
rebuilt.

The IR figures equal those read on top-8's global-route database to the
second decimal, with the worst points at the same places (u_face_zn for VDD,
u_face_yp for VSS). Both lie at partitions' pins, where the drop depends
mostly on the partitions' power, which is the same in both runs, while the
spine's fell from 54.34 to 40.45 mW.

Flat timing reads setup 88 ps worse at SS than sign-off's timing by the
partition's Liberty view (-51.4 ps); we have not split the difference.

The IR and flat timing figures and their causes are in ``top_first_pass.rst``
and in the power grid note.

``make check-scan-top`` follows each top chain through the partitions with
their traced chains (``PARTITION_CHAINS``) and simulates the top's netlist
with the partition netlist, 8,599 to 9,333 cycles a chain:

::

    SCAN chain 0: 781 flops, inverting, 8599 cycles compared, 0 mismatches
    SCAN chain 36: 47 flops, inverting, 9333 cycles compared, 0 mismatches
    SCAN chain 37: 1555 flops, inverting, 7825 cycles compared, 0 mismatches
    SCAN PASS

Without the partitions' chain list the trace stops at the first partition:

::

    FAIL chain 0 passes through u_face_xp (hxe_face), whose chain 0 is not in PARTITION_CHAINS

The shift simulation of the top took about an hour in Icarus on one thread.

The utilization miss is the tree and hold buffers (5,498 at the tree) that
came after the core was sized from the synthesized cells; sign-off's own
placement checks pass on it.

The table below and the sections after it are from earlier runs. Those
figures are from face-5
(``6_repair.odb``, 19,353 cells) and the top's first placement
(``3_2_place.odb``, 43,597 cells of its own). ``make -k checks`` runs all five in
about six minutes on two threads, most of it in the two simulations.

Four-state reset
----------------

``make check-xprop`` runs a short Icarus simulation (``-g2012``) of ``hxe_top``
from its testbench ``tests/cases/xprop_tb.sv``. Both resets are asserted from
power-up for their minimum length (100 clk cycles, since the bench has no
flight time or skew, and 4 pclk cycles). The run then reads ID and STATUS,
makes one access that gets ``pslverr``, starts a fold against a grid model
that answers every read six cycles later, applies the core reset alone in the
middle of the fold, starts an unfold and applies the APB reset alone. Data
inputs (``rx_data``, ``grid_rd_data``, ``pwdata``) are X while they are not
valid. At every falling clk edge after a reset has acted, each control output
must be 0 or 1.

The control outputs are every 1-bit output of ``rtl/hxe_top.sv``, found by the
script in its port list: 17 of them (``rx_credit`` and ``tx_valid`` of six
links, ``grid_rd_req_valid``, ``grid_rd_ready``, ``grid_wr_valid``,
``apb_pready``, ``apb_pslverr``). APB outputs count from the end of the APB
reset, the rest from the end of the core reset. ``scan_out`` is test data, not
control, and is left out.

Three runs are made:

============= ============================================ ====================================
run           design                                       result
============= ============================================ ====================================
rtl           all RTL                                      PASS (after the two RTL changes below)
face_netlist  top RTL, face netlist from ``6_repair.odb``  PASS
gates         top netlist from ``3_2_place.odb``, face     PASS
              netlist
============= ============================================ ====================================

Both netlist runs saw 565 cycles of read requests, 56 flits and one APB error,
and no unknown control output. The netlists use the kit's cell models, which
come in RVT only. ``scripts/cell_models.tcl`` writes them again under
``build/checks`` for LVT and SLVT and gives each flop 10 ps from clock to
output, because with zero delay a flop behind a clock buffer or gate takes its
neighbour's new value. An early version gave them 1 ns (``#1`` in the kit's
1 ns time unit), and the top's netlist then ran at half rate: every
``ctl_start`` and ``dsp_valid`` lasted two cycles. The SRAM model is our own
(``tests/cases/fakeram_256x128.v``), because the specify block of the kit's
model does not parse in Icarus.

The first RTL run failed on the adder:

::

    rtl/hxe_adder.sv:87: error: A reference to a net or variable (`lane') is not allowed in a constant expression.
    rtl/hxe_adder.sv:87: error: Array index expressions must be constant here.
    24 error(s) during elaboration.

Icarus 13 does not accept a loop variable as the index of a packed 2-D array
when a further select follows it (``low_sum[lane][HALF_LANE-1:0]``). No Icarus
option avoids this. The adder now keeps each lane's carry in its own vector
(``low_carry``), with the same function.

Icarus 13 also reads a typed package constant that stands alone as a port
connection, in a module that imports the package in its header, as one bit of
value z, so every face saw ``ctl_axis = 2'b0z``:

::

    rtl/hxe_top.sv:362: warning: Port 9 (ctl_axis) of module hxe_face expects 2 bit(s), given 1.

``hxe_top`` now names the constants with their package scope
(``hxe_pkg::AXIS_X``), which Icarus reads correctly. With both changes the
RTL run passes with no force in the testbench. Concurrent assertions are not
supported by Icarus and do not run here (``-gsupported-assertions``).

To see the check fail on a known X, ``XPROP_PLUSARGS=+idle_address_x`` drives
an unknown ``paddr`` between transfers, which APB allows. ``apb_pslverr`` is
registered from the address decode in every cycle, not only in an access, so
it goes unknown:

::

    XPROP apb_pslverr is x at 66.0 ns
    XPROP apb_pslverr is x at 67.0 ns
    ...
    XPROP FAIL 759 unknown control samples, 0 other failures

APB samples ``pslverr`` only in the last cycle of an access, so this is not a
fault. The normal run holds ``paddr`` at its last value.

Scan shift
----------

``make check-scan`` traces each chain in the database from ``scan_out[k]``
back to ``scan_in[k]`` through buffers, inverters and ``SDFH`` flops, and
fails if a chain reaches another port, a net without a driver or any other
cell, if a flop lies on two chains, or if a scan flop lies on none. Every
``SDFH`` has QN only, so a chain inverts when its flops and inverters are odd
in number. The script then writes the netlist from the same database and
simulates it in Icarus with ``scan_en`` and ``scan_mode`` high and the clock
at the 5 ns shift period. Each chain is flushed with zeros and then takes a
walking one, ones, a walking zero and a pseudo-random tail with a seed of its
own, each part longer than the longest chain. From cycle L on, ``scan_out[k]``
must equal the bit sent L cycles earlier, inverted where the chain inverts.

On face-5 all six chains pass:

::

    chain 0: 781 flops, 0 inverters, inverting
    ...
    chain 5: 777 flops, 0 inverters, inverting
    SCAN chain 0: 781 flops, inverting, 3955 cycles compared, 0 mismatches
    ...
    SCAN chain 5: 777 flops, inverting, 3959 cycles compared, 0 mismatches
    SCAN PASS

To see it fail, we disconnected the SI pin of ``u_rx.link_data[107]$_DFF_P_``
(position 390 of chain 2) in a copy of the netlist and passed the copy as
``SCAN_NETLIST``:

::

    awk -v cell='\\u_rx.link_data[107]$_DFF_P_ ' 'index($0, cell) {hit = 1} \
      hit && /\.SI\(/ {sub(/\.SI\([^)]*\)/, ".SI()"); hit = 0} {print}' \
      build/checks/scan/netlist.v >build/checks/scan_cut/netlist_cut.v
    make check-scan SCAN_NETLIST=build/checks/scan_cut/netlist_cut.v

::

    SCAN chain 2 cycle 781: scan_out x, expected 1
    SCAN chain 2: 781 flops, inverting, 3955 cycles compared, 3955 mismatches
    SCAN FAIL 1 of 6 chains

SLVT share
----------

``make check-slvt`` counts the standard cells of each level by the Vt in their
master's name (``_L``, ``_SL``, ``_R``) and fails if SLVT cells are more than
32% of them. Taps, fill and decap are not counted, and neither are macros or
partitions, which belong to their own level. A cell of no known Vt fails the
check.

====== ================= ====== ===== ======
level  database          cells  SLVT  share
====== ================= ====== ===== ======
face   ``6_repair.odb``  19,353 267   1.38%
top    ``3_2_place.odb`` 43,597 985   2.26%
====== ================= ====== ===== ======

To see it fail, we swapped every INV, BUF, AND2, NAND2, OA21 and AOI21 of a
copy of ``6_repair.odb`` to its SLVT twin (``swapMaster``, 11,242 cells):

::

    hxe_face: 19353 cells (7844 LVT, 11509 SLVT, 0 RVT), 3830 taps and fill left out
    FAIL SLVT share 59.47% of hxe_face is over 32.0% (build/checks/slvt_bad/6_repair_slvt.odb)

Utilization
-----------

``make check-utilization`` divides the area of standard cells, taps and macros
by the core area of the face, leaving out fill and decap. The target is 53%.
Standard cells are about a third of the used area, so the window follows from
their growth. On the face-5 core (140.40 x 120.96 um, 5,618 um2 of macros,
112 um2 of taps), 51% is the scan netlist with no growth at all (2,931 um2)
and 55% is a growth of 23%, against the 15% that the floorplan plans. We take
51 to 55% as the window for the final placement.

::

    hxe_face: core 140.40 x 120.96 um, cells 3104, taps 112, macros 5618 um2
    utilization 52.02%, window 51.0 to 55.0%

On ``2_floorplan.odb``, before the scan flops are swapped in, it fails:

::

    utilization 48.99%, window 51.0 to 55.0%
    FAIL utilization 48.99% of hxe_face is outside 51.0 to 55.0% (build/hxe_face/2_floorplan.odb)

Channels
--------

``make check-channels`` finds the six ``hxe_face`` instances, sorts them into
a south and a north row of three, and takes the spine as the span of the rows
between the two partition rows. It measures the gap between neighbours in a
row and between each partition and the spine, fails on an overlap or a gap
over 12 um, and fails if a row or a placed cell lies in a channel, since the
channels are plain.

::

    spine rows 129.33 to 187.65 um
    channel u_face_xn to u_face_yn: 6.00 um
    channel u_face_yn to u_face_zn: 6.00 um
    channel u_face_xp to u_face_yp: 6.00 um
    channel u_face_yp to u_face_zp: 6.00 um
    channel u_face_xn to the spine: 1.08 um
    ...
    PASS channels of hxe_top at most 12 um (build/hxe_top/3_2_place.odb)

``2_1_floorplan.odb`` gives the same figures. To see it fail, we moved
``u_face_zp`` and ``u_face_zn`` 10 um east in a copy of the floorplan
(``setPlacementStatus PLACED``, then ``setLocation``):

::

    channel u_face_yn to u_face_zn: 16.00 um
    channel u_face_yp to u_face_zp: 16.00 um
    FAIL channel u_face_yn to u_face_zn is 16.00 um, over 12 um
    FAIL channel u_face_yp to u_face_zp is 16.00 um, over 12 um

Each check also failed with ``FAIL no database at ...`` when given a path that
does not exist.

Not checked
-----------

- The four-state run has no link traffic into the faces, so the receive,
  add and forwarding paths run only from reset. The grid model drops an
  answer while ``grid_rd_ready`` is low, which the run never shows.
- The netlist runs have no clock tree and zero gate delay.
- Scan shift is simulated for the face only. The top has no scan insertion
  yet (its chains 36 to 43 are tied low), and the face chains are not yet
  followed through the top's netlist. Capture is not simulated, and shift
  timing is left to sign-off's shift mode.
- The SLVT share counts cells, not area.
- The utilization window is meant for the final placement. On ``4_scan.odb``,
  before placement repair, the figure is 50.998% and fails.
