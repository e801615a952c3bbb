Dovecote-HXE integration notes
==============================

The engine is handed over as one hard block, ``hxe_top``, which holds the six
``hxe_face`` partitions and the spine logic between them. Chip integration
places it whole, connects six link ports to their PHYs, the grid-memory port
to the charge grid, the APB slave and the scan ports, and feeds it from the
bump array above it. The partition's own views come with it, for flat timing
and for checks that descend into the partitions.

The engine is not signed off (see Open items below). The partition is signed
off as run face-9b. Figures in these notes come from run face-9b (partition)
and run top-17 (top) unless a line names another source; top-17 is top-14's
route with a port buffer at every link port and two ECO rounds. ``make
handoff`` ran on the final databases of both runs (``build/face9/final`` and
``build/top17/final``) with the partition's timing models as the flow now
writes them (``views.tcl`` at 591d4ed, on face-9b's database, in
``build/face9m/views``), and wrote the views, the mode SDCs and the top's
clock figures into ``build/handoff_17``. Top-17 itself was built on face-9b's
earlier models, whose input checks leave out the partition's derate.

Hand-off views
--------------

``make handoff`` writes each level's views into ``build/handoff/hxe_top`` and
``build/handoff/hxe_face``. None of them is committed.

========================== =====================================================
file                       contents
========================== =====================================================
``LEVEL.gds``              layout, the partitions' layout included at the top
``LEVEL.lef``              abstract: outline, pins, and every layer blocked
``LEVEL_slow.lib``         timing model at SS (0.63 V, 100 C), ``func`` mode
``LEVEL_typical.lib``      timing model at TT
``LEVEL_fast.lib``         timing model at FF
``LEVEL.v``                final netlist
``LEVEL_CORNER.spef``      parasitics of the final routing, one per corner
``LEVEL_func.sdc``         ``func`` constraints as read on the final layout
``LEVEL_shift.sdc``        ``shift`` constraints as read on the final layout
``MANIFEST``               each file with its size, SHA-256, run, commit and origin
========================== =====================================================

The partition's abstract, timing models, netlist and parasitics are those of
its own flow (``make face-handoff``). The top's abstract and timing models are
written by the hand-off in one OpenROAD session a corner, each on the top's
final database with its parasitics and the partition's model of the same
corner. The mode constraints are written by ``write_sdc`` after the mode's SDC
has been read on the final layout, so each port budget already names the
register that it counts from and no script of ours is needed to read them.

The manifest takes the run name and commit from ``HANDOFF_FACE_RUN``,
``HANDOFF_TOP_RUN``, ``HANDOFF_FACE_COMMIT`` and ``HANDOFF_TOP_COMMIT``. A
file that the hand-off writes carries the checkout's commit, with ``+local``
where its script or SDC differs from that commit. The manifest is refused if
a file is missing or empty or does not hold the level by name, or if a
Liberty model, abstract or netlist is cut off.

Outline and pins
----------------

The outline is 463.104 x 330.48 um (153,047 um2), from the floorplan of run
top-14, which is the flow's default from commit cac9a56 on. Signal pins are
0.3 um deep on the die edge. The partition is 147.744 x 125.28 um, with its
link pins on the north edge and its spine pins on the south edge, both on M5.
The pin places below are read from top-14's floorplan database. The pin
sections of top-17's abstract in ``build/handoff_17`` are the same, line for
line, as those of top-14n's in ``build/handoff_14n``.

====== ======== ===================================================== ======= ===================
edge   layer    ports                                                 pins    span (um)
====== ======== ===================================================== ======= ===================
north  M5       ``link_xp_*``, ``link_yp_*``, ``link_zp_*``           1,548   x 13.16 to 136.76,
                                                                              169.74 to 293.34,
                                                                              326.36 to 449.96
south  M5       ``link_xn_*``, ``link_yn_*``, ``link_zn_*``           1,548   as north
west   M4, M6   ``grid_*``, ``clk`` (y 165.04), ``rst_n`` (y 165.20)  544     y 127.45 to 203.02
east   M4, M6   ``apb_*``, ``pclk`` (y 163.02), ``presetn``           173     y 127.60 to 202.91
                (y 163.50), ``scan_en``, ``scan_mode``, ``scan_in``,
                ``scan_out``
====== ======== ===================================================== ======= ===================

- Each face's 516 link pins stand in the x span of its own column, straight
  above or below the partition that owns them, so its PHY belongs beside that
  stretch of the edge. The x faces are in the west column, y in the middle
  and z in the east.
- The grid-memory port enters at the west end of the spine, so the charge
  grid's port should lie to the west.
- The abstract blocks M1 to M9 over the whole outline. No chip signal may
  cross the block, and every connection is made at a pin.
- We have built and checked the block in R0 only.

Supply and bumps
----------------

The block has no supply ring and no supply pin on its edges. It is fed only
through the bumps above it, on a 50 um checkerboard whose first bump is at
(25, 25) um from the lower left corner. Bump ``(i, j)`` is at
``(25 + 50 i, 25 + 50 j)`` um and carries VDD where ``i + j`` is even and VSS
where it is odd.

- 9 columns (x 25 to 425 um) and 6 rows (y 25 to 275 um), 54 bumps, 27 of
  each net, each landing a 16 um square. The east 30.1 um and the north
  47.5 um of the block have no bump.
- Under each landing the block's supply pin is the part of the M9 straps of
  the bump's net (2 um wide) that the landing covers: two whole straps and
  part of a third, listed piece by piece in ``signoff/hxe_top.bumps.toml``.
  The chip's bump grid must land exactly on these 54 landings.
- Inside, M9 (vertical) and M8 (horizontal) carry a VDD and a VSS strap every
  6.25 um and reach the partitions' M7 pins and the spine's grid (Dovecote-HXE
  power grid, section Top level).

Our drop analyses take the bump points as ideal sources, so the package and
bump drop is the chip's. At 1.25 times P_peak (below) the block draws about
310 mA at 0.7 V, or about 11 mA a bump on average.

Clocks
------

``clk`` and ``pclk`` are asynchronous. The tester drives both with the same
clock in ``shift``. Each clock's insertion delay below is the arrival of its
rising edge at the registers, from the clock pin, with the parasitics of the
final routing and the 5% derates, written by the top's view sessions of the
hand-off (``build/handoff_17/logs/hxe_top_views_CORNER.log``, top-17 with
face-9b's models from ``build/face9m/views``). The mean is over the top's own registers. It is the point
that every port budget counts from, so the chip's tree must drive the block's
clock pin that much ahead of the edge at its own registers.

``clk`` is on the west edge (M4) and runs at 1.0 ns in ``func``. ``pclk`` is
on the east edge (M6) and runs at 10 ns. Both run at 5.0 ns in ``shift``.

The top's ``clk`` tree and the trunk to the partitions' clock pins are SLVT
(``BUFx12_ASAP7_75t_SL`` and ``BUFx16f_ASAP7_75t_SL``). Its port buffer, the
branch buffer before each partition's pin and the stages that only delay are
LVT (``BUFx12_ASAP7_75t_L``). The ``pclk`` tree is SLVT
(``BUFx12_ASAP7_75t_SL``). The partition's tree is LVT
(``BUFx12_ASAP7_75t_L``). The reason is given in the specification
(Dovecote-HXE specification, section Physical targets).

====== ====== ======================== ===========
clock  corner all registers (ps)       mean (ps)
====== ====== ======================== ===========
clk    SS     490.3 to 636.1           556.1
clk    TT     385.4 to 507.4           439.1
clk    FF     315.2 to 438.3           375.1
pclk   SS     45.0 to 55.1             50.1
pclk   TT     35.2 to 43.4             39.3
pclk   FF     29.9 to 37.0             33.5
====== ====== ======================== ===========

The ``clk`` range includes the partitions' registers, which are reached
through the partitions' clock pins (up to 340.9 ps at SS) and their own trees
(up to 295.2 ps in the partition's SS model). At SS the earliest register is
one of the top's own and the latest is inside ``u_face_yp``. On top-14n, at TT
and FF, the earliest was inside ``u_face_xn`` and the latest in the grid
port's write buffer; top-17 has top-14's tree.

Note that the top's timing models do not give these figures. Their
``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk`` are 516.2 and
324.7 ps (rise, SS). The minimum is the earliest top register without the
derate and the maximum the latest partition pin without the derate, with the
partitions' own trees left out. A tool that balances the block by these
attributes (for example by the mean of the two maxima, 350 ps) will clock it
about 200 ps late at SS. Use the table instead.

Uncertainty is 30 ps for setup and 8 ps for hold, with 5% OCV on cells and
nets, in both modes.

Port budgets
------------

A budget is the outside delay of a port, counted from the mean register
arrival of the port's clock. For an input it covers the outside register's
clock to output and the wire to our pin. For an output it covers the wire from
our pin and the outside register's setup. The least outside delay is 0 ps for
every port, which is the hold side of each budget. The mode
SDCs drive every input from a ``BUFx2_ASAP7_75t_L`` and load every output with
5 fF.

============= ============================= ====== ================ ===========
interface     ports                         clock  ``func``         ``shift``
============= ============================= ====== ================ ===========
face links    ``link_F_*``                  clk    450 ps           2.5 ns
grid memory   ``grid_*``                    clk    650 ps           2.5 ns
APB           ``apb_*``                     pclk   5 ns             2.5 ns
scan data     ``scan_in``, ``scan_out``     clk    100 ps           2.5 ns
resets        ``rst_n``, ``presetn``        none   1 ns bound       held high
                                                   inside, no hold
test control  ``scan_en``, ``scan_mode``    none   held low         held high
============= ============================= ====== ================ ===========

F is one of ``xp``, ``xn``, ``yp``, ``yn``, ``zp`` and ``zn``. Chain 36
(``scan_in[36]``, ``scan_out[36]``) counts from pclk. Inputs and outputs of an
interface have the same budget.

Each budget counts from one register of its clock, the one nearest the mean
arrival at SS and FF together. The hand-off's mode SDCs name it in every
``set_input_delay`` and ``set_output_delay`` with ``-reference_pin``. On
top-17 these are:

====== ====== ======================================================
mode   clock  reference register
====== ====== ======================================================
func   clk    ``u_corner_queue.east_data[226]$_DFF_P_``
shift  clk    ``u_dispatch.tap_data[0][479]$_DFF_P_``
both   pclk   ``u_apb_regs.u_status_sync.q[5]$_SDFF_PN0_``
====== ====== ======================================================

On top-14n, whose ``func`` reference was ``u_grid_port.g_skid[1].entry_value[232]``, it was
clocked 521.1 ps after the clock pin at the earliest and 590.8 ps at the latest at SS,
around the mean of 555.9 ps; top-17's reference has not been read so.

The link budget assumes the PHY beside each port. The grid budget is the
specification's 650 ps each way, for a port across the die. In ``shift`` the
tester strobes every data port at half the 5 ns period. The scan pins carry
no data in ``func``, so the outside keeps only 100 ps there.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB registers. Each is asserted
asynchronously at its pin and released through a two-flop synchronizer on its
own clock. Inside the block each pin reaches its synchronizer within a 1 ns
bound, and the chip need not time the pins against a clock.

======== ====== ==================== ==================================================
reset    clock  minimum length       covers
======== ====== ==================== ==================================================
rst_n    clk    100 + F + S cycles   the synchronizer, the partitions' reset pipeline
                                     and clock gate, the APB side seeing the reset, and
                                     flits or credits in flight from a later neighbor
presetn  pclk   4 cycles             the synchronizer and the register defaults
======== ====== ==================== ==================================================

F is the link flight time and S the largest reset skew between two linked
nodes, both in clk cycles (Dovecote-HXE specification, section Clocks, resets
and modes). With F = 20 and S = 8, as in the testbench, the core reset lasts
at least 128 cycles.

- The core reset must reach both ends of every link within S cycles of each
  other. A node reset alone loses the credits of the flits cleared from its
  FIFO, and its neighbors' counts stay short, so the core reset is shared by
  all linked nodes.
- The grid memory and the link PHYs share the core reset. Reads outstanding
  at a reset are dropped on both sides.
- ``apb_pready`` is low during the APB reset and for 4 pclk cycles after it.
  Every access after that is answered from refilled status synchronizers, so
  the two resets can be released in either order.
- STATUS.CORE_IN_RESET reads 1 for up to 3 pclk cycles after the core reset
  ends, and a command meanwhile gets ``pslverr``. Software sends its first
  command once CORE_IN_RESET reads 0.
- A command written just after ``rst_n`` falls, before CORE_IN_RESET reads 1,
  completes on APB and is dropped by the core (Dovecote-HXE interface, section
  Requests that meet). After a core reset alone, software waits to read
  CORE_IN_RESET as 1 and then as 0.
- In ``shift`` and capture, ``scan_mode`` routes both reset pins around their
  synchronizers, and the tester holds them high through a shift.

Link PHY
--------

Our transmit port spends credits that the PHY beside it returns, and our
receive port returns a credit for each flit taken from its FIFO. No credits
are exchanged at start-up: a sender's count resets to ``RX_FIFO_DEPTH`` (7).
The PHY must provide:

- a transmit buffer of at least 7 flits, flow control between nodes, and
  clearing by the core reset,
- at most 10 clk cycles of its own in our transmit credit loop and at most 11
  in our receive loop. With our shares of 4 and 3 cycles each loop then stays
  within the 14 cycles that 7 credits cover at full rate,
- no flit and no credit before the fourth clk edge that samples ``rst_n`` high.
  The link ports leave the core reset 4 clk cycles after ``rst_n`` rises and
  drop a flit or credit before then.

A longer loop slows the exchange but breaks nothing. The testbench's loop run
(14-cycle loops on both sides) gave a rise of 43 cycles, and a flight of 100
cycles on every link a rise of 248 cycles (Dovecote-HXE verification,
section Results).

Scan
----

Every flop but the synchronizers' stages is a scan flop. In test,
``scan_mode`` is high throughout, ``scan_en`` is high for shift, and both
clock pins take the tester's clock at 200 MHz. The longest chain is 1,552
flops, so a load takes 1,552 shift cycles (7.8 us).

============ ============================== ======= ==============
chains       flops                          clock   length
============ ============================== ======= ==============
0 to 5       ``u_face_xp``                  clk     777 to 781
6 to 11      ``u_face_xn``                  clk     777 to 781
12 to 17     ``u_face_yp``                  clk     777 to 781
18 to 23     ``u_face_yn``                  clk     777 to 781
24 to 29     ``u_face_zp``                  clk     777 to 781
30 to 35     ``u_face_zn``                  clk     777 to 781
36           APB registers                  pclk    47
37 to 42     the top's own                  clk     1,552
43           the top's own                  clk     1,546
============ ============================== ======= ==============

The last chain of each partition holds 777 flops and the others 781. Chains 0
to 36 invert, so ``scan_out[k]`` gives the complement of the bit shifted in L
cycles earlier. Chains 37 to 43 do not invert. ``make check-scan-top`` on
top-14n, with face-9b's netlist in every partition, shifted all 44 chains in
simulation with no mismatch (``build/checks_final14n/scan_top.log``).

Shift timing is checked in the ``shift`` mode. Sign-off's timing of top-17
by face-9b's models reads +784.5 ps of setup at SS and -2.3 ps of hold at FF,
on the same merge tap paths from the partitions' ``sum_data`` outputs as in
``func`` (Open items). With the models that carry the partition's derate in
their input checks it reads -2.5 ps, into ``u_face_zn/bist_start``. Timed
flat with both levels' netlists on top-14n, setup was +783.2 ps at SS and
hold -0.7 ps at FF on that input.

Capture has not been simulated, and no test patterns have been generated.

BIST through APB
----------------

One command runs March C- on all 24 slab macros at once:

1. Read STATUS (0x004) and wait until BUSY, CORE_IN_RESET and CMD_PENDING are
   low, and BIST_STATUS (0x010) until its BUSY is low. A command while one is
   pending or while the core is in reset ends in ``pslverr``.
2. Write 1 to BIST_CTRL (0x00C). The write completes at once, and the command
   reaches the core about 2 pclk and 4 clk cycles later.
3. Read STATUS until CMD_PENDING is low. BIST_STATUS then shows this BIST:
   poll it until DONE (bit 1) is set. BUSY (bit 0) is high meanwhile. The
   BIST takes about 2,600 clk cycles.
4. Take FAIL (bits 13:8) from the read that showed DONE, one bit a face in the
   order xp, xn, yp, yn, zp, zn.

The core drops a start while an exchange or a BIST runs and sets REJECTED in
STATUS. A taken start clears DONE and FAIL. A core reset clears BIST_STATUS.
The BIST leaves the macros' contents undefined, so it must not run inside an
exchange. In gate simulation of top-17's final netlist with face-9b's in
every partition (``make check-bist``, ``build/checks_final17/bist.log``),
BIST_STATUS read 0x2 (done, no fail) 2,610 cycles after the command. With one
cell of a face yn macro held at 1 in the SRAM model, it read 0x802, which is
DONE and the yn FAIL bit. No other fault has been simulated on these
netlists.

Power
-----

Sign-off's power check reads the workload's peak window (442 to 1,521 ns of
``+test=workload +seed=1``, both x faces streaming) at TT in ``func``. The
defined peak is higher: two faces streaming, every slab half of those faces
accessed each cycle and random data in the adders. Our own check (``make
check-ir``) scales the window's activity to that peak, with each SRAM at
3.5 mW.

================================================== =========== ==========================
figure                                             value       source
================================================== =========== ==========================
whole block, peak window                           166.6 mW    sign-off, top-17
of which six partitions, 23.18 mW each             139.1 mW    sign-off, face-9b
P_peak, whole block                                173.60 mW   check-ir, top-17, face-9b
streaming partition at P_peak                      36.46 mW    check-ir, face-9b
idle partition, counted at the highest idle copy   15.17 mW    check-ir, face-9b
spine at P_peak                                    40.00 mW    check-ir, top-17
1.25 x P_peak                                      217.0 mW
================================================== =========== ==========================

All power figures are estimates. They come from the typical corner at 0.7 V
only, the SRAM's power is the specification's assumed 3.5 mW, and the SRAM has
a typical Liberty model only. P_peak is an upper bound, since one scale, set
by the adds, is applied to every data net of a streaming partition and to the
spine (Dovecote-HXE power grid, section Results).

What each view is good for
--------------------------

- **Abstract.** Placement and routing of the chip around the block. It holds
  the outline, signal and supply pins and a blockage on every layer.
- **GDS.** Chip assembly and checks. The SRAM (``fakeram_256x128``) has no
  layout in the kit and stays an empty cell, so the memory's own layout must
  be merged at assembly, and our DRC and LVS figures leave it out.
- **Netlist.** Simulation and flat timing. It holds taps and fillers, which
  have no Liberty model, and our flat timing check drops them first.
- **Parasitics.** The kit has one set of extraction rules, so the three SPEF
  files of a level are the same extraction. For flat timing, read the top's
  on ``hxe_top`` and the partition's on each of the six instances with
  ``read_spef -path``.
- **Mode SDCs.** Timing of the block alone, or flat. The reference register of
  each budget was chosen at SS and FF together on top-17's layout (Port
  budgets above). The SDCs are the checkout's constraints as read on that
  layout, so a constraint changed since the run is already in them.
- **Timing models.** Early chip timing and floorplanning, in ``func`` only.
  They were written without port drivers and with propagated clocks, one
  corner a session. ``shift`` has no model and is timed with the netlist.

The models are not accurate enough for sign-off. We compared a sample of
ports at SS between the top's model and the top's own timing, in an OpenROAD
session of ours on top-14n's final database with face-9b's SS model from the
hand-off and the constraints that the models were written from
(``flow/hxe_top/views.sdc``). The model asks less than the layout:

=================================== =================== ==================
port                                setup, model / own   hold, model / own
=================================== =================== ==================
``grid_wr_ready``                   -330.6 / -257.4 ps   438.4 / 481.8 ps
``grid_rd_data[0]``                 -389.9 / -313.4 ps   421.9 / 465.7 ps
``link_xp_rx_data[20]``             -335.0 / -275.8 ps   374.4 / 397.7 ps
``link_zn_rx_valid``                -365.1 / -312.0 ps   400.9 / 425.5 ps
``apb_pwdata[0]``                   171.7 / 216.6 ps     -25.8 / -11.2 ps
=================================== =================== ==================

Setup is 45 to 77 ps short and hold 15 to 44 ps short. Outputs carry one
clock to output per arc, the late one. At 5 fF it is 21 to 26 ps below the
late arrival of ``grid_wr_data[0]``, ``link_zn_tx_data[3]`` and
``link_xp_rx_credit``, and 32 to 108 ps above the early arrival of the same
outputs and ``apb_prdata[0]``, so a chip's hold check on them is optimistic
by that much. OpenSTA's ``write_timing_model``, which writes both levels'
models, sets the SDC's derates aside while it measures, gives each clocked
output the latest arrival at the pin for setup and hold alike, and gives each
input the largest setup and hold margins over its paths, measured without
the derates. That accounts for the direction of these gaps. We have not split
their size.

The partition's model behaves alike, and the top's SDCs correct the part of
it that they can (run record "Flat timing against the partition's timing
view", top-14n with face-9b). Flat and by the model, setup at SS reads
+10.2 ps both ways once the flat check counts the port budgets from the same
register as sign-off. Hold from the partitions' outputs was 8 to 35 ps
optimistic in the model, because its arcs are the late ones. The top's SDCs
now scale the early side of the partitions' arcs by 0.86, and ``make
check-view-early`` shows that every output's earliest arrival at every corner
is at least that fraction of its arc. The partition's inputs had no slew
limit in the model, so the top did not see 84 pins inside the partitions over
320 ps at SS. Each input pin of the model in ``build/face9/views`` now carries
the kit's 320 ps (f698e7c). The partition's Liberty files in ``build/handoff_17`` carry it. The margins at
the partition's inputs left out the partition's own 5% derate, which flat at
FF in shift reads as -0.7 ps into ``u_face_zn/bist_request``; the flow's
views now add it to each input check (8.4 to 15.9 ps at FF, 13.6 to 27.1 ps
at SS, run record "Flat timing against the partition's timing view"), and
no top has yet been built on them. The
chip must therefore sign off flat, with both levels' netlists and
parasitics, and use the models only for early timing.

Open items
----------

Each item below stands with its figure in ``signoff/pending`` or in the run
records. The sections above and the items below are as of face-9b and
top-17, except where a line names top-14n.

- **Partition.** Rebuilt on the current RTL and signed off (face-9b,
  ``SIGNOFF PASS``). Its timing models were written again with the derate in
  every input check (591d4ed, ``build/face9m/views``), which its sign-off
  does not read; the hand-off carries these.
- **Top port buffers.** Every link port has a ``BUFx2_ASAP7_75t_L`` in the
  1.08 um band between the die edge and its partition (``links.tcl``), and
  sign-off's port buffer item passes on top-17.
- **Top routing, DRC and LVS.** Top-17 is routed with no router violation,
  and sign-off's routing, LVS and drc checks pass on it, drc on the 320 of
  1,598 windows that it draws (run record "Top-17: link port buffers on
  top-14's route").
- **Top timing.** On top-17 with the partition derate: setup met at every
  corner (+9.1 ps at SS), hold -2.3 ps at FF on 28 merge tap pins fed from
  the partitions' ``sum_data`` outputs, and one pin 3.9 ps over the 320 ps
  slew limit at SS. With the partition models that carry the derate in
  their input checks, hold reads -2.5 ps on 30 endpoints.
- **Flat timing.** On top-17 with face-9b: setup +9.1 ps at SS, hold
  -1.3 ps at FF in ``func`` into the partition register
  ``u_face_zn/copy_valid``, +1.8 ps in ``shift``, and two pins over the slew
  limit at SS, one inside ``u_face_zp`` (``make check-flat-timing``, run
  record "Own checks"). On top-14n it had read -8.1 ps, -0.7 ps and 182
  pins (run record "Flat timing against the partition's timing view").
- **IR drop.** Sign-off's ir check passes on top-17 (VDD 0.646%, VSS
  0.875% against the top's 1.6% at window power). At 1.25 times P_peak
  through both levels VDD is 1.55% and VSS 4.45% against 3%: the top's
  worst VSS point, 28.7 mV, is in the link buffers' band on the north edge
  of ``u_face_yp``, 25.0 mV of it below M7, in the band's own rails and
  stacks (``make check-ir`` on top-17). With the links stage's vias at every
  band stack, the check on top-17's route (top-18l's links database) reads
  VSS 1.37% and VDD 1.55%, and passes; no finished top has been checked
  with them.
- **Cells and chains.** Top-14n holds 61,245 placed cells of its own, 15,999
  of them hold cells that drive only scan-in pins, the same as top-14 after
  its hold stage (``scripts/cell_origin.tcl`` on the final database); top-17
  holds 64,761, 16,011 of them hold cells that drive only scan-in pins, 12 of
  which its ECO rounds added.
- **Views.** The timing models' arcs leave out the derates, clock-to-output
  arcs are the late ones. The input checks of both levels' models carry
  their level's derate (the top's from the change recorded in
  ``runs/flat_timing.rst``, section The top's own input checks: 0.9 to
  39.0 ps by pin and corner on top-17); the hand-off of top-17 in
  ``build/handoff_17`` was written before it. Only R0 has been built. The memory has no
  layout, and its Liberty is typical only, derated 10% at every corner
  instead.
- **Hand-off of face-10 and top-20.** ``make handoff`` ran on both final
  databases of the release clone (run record "Face-10 and top-20"). Other
  figures in these notes still come from face-9b and top-17 where a line
  says so.
- **Hand-off on the earlier databases.** ``make handoff`` ran with its
  inputs pointed at face-9b (with the models of ``build/face9m/views``) and
  top-17 (``build/handoff_17``). The manifests give face-9b's commit
  (c3eded0) for its copied files, although its timing models were written
  at 591d4ed, and 2819e7b for top-17's, whose earlier stages were built on
  older flows (run record "Top-17: link port buffers on top-14's route").

