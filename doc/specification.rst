Dovecote-HXE specification
==========================

The halo exchange engine (HXE) sits beside the charge-spreading pipeline of one
node of a 512-node machine (an 8x8x8 torus). Each node owns a 28x28x28 point
grid. Spreading also writes two planes of halo on every side, so the node's grid
memory holds a 32x32x32 extended grid. The fold adds every halo into the
neighbor that owns those points, in three passes (x, then y, then z). The unfold
copies the owned boundary planes back into the neighbors' halos, in three passes
(z, then y, then x). Points are 32-bit fixed point and sums wrap, so the order of
additions never changes a result.

The engine is built in ASAP7 at 1.0 GHz (SS, 0.63 V, 100 C) as two levels: six
copies of one hardened face partition, ``hxe_face``, around a spine of top logic
in ``hxe_top``. The design is about 153,000 placed cells and 24 SRAM macros.

Ports, registers and the link and grid-memory protocols are specified in the
interface document (Dovecote-HXE interface). This document gives the exchange
schedule, the units and their pipelines, resets, modes, floorplan and power.

Cube words and the grid
-----------------------

A grid word is a 2x2x2 cube of points at even extended coordinates, 256 bits.
The point at extended coordinate ``(2*cx+dx, 2*cy+dy, 2*cz+dz)`` is lane
``4*dz + 2*dy + dx`` of cube ``(cx, cy, cz)``, and lane ``k`` occupies bits
``[32*k+31 : 32*k]``. The grid memory holds 16x16x16 = 4,096 cube words at
address ``{cz, cy, cx}`` (4 bits each, cz in the high bits).

Along each axis, cube index 0 and 15 are halo, 1 and 14 are boundary, and 1 to
14 are owned. The + face of an axis faces the neighbor at +1 on that axis. A
face's neighbor sends its halo on the opposite face: the + face receives the
neighbor's cube index 0 and the - face receives the neighbor's index 15. In the
fold, a word received on the + face is added into our index 14 (the - face into
index 1), and the other two coordinates are unchanged. In the unfold a face
sends its boundary (+ face index 14, - face index 1) and a received word is
copied into our halo (+ face index 15, - face index 0).

Pass regions
------------

Each face takes part in one pass of the fold and one of the unfold.

=========== ===================================== ================== =========
pass        sent by the + face (- face mirrored)  target of a word   words
=========== ===================================== ================== =========
fold x      cx=15, all cy and cz                  cx=14, added       256
fold y      cy=15, cx 1-14, all cz                cy=14, added       224
fold z      cz=15, cx and cy 1-14                 cz=14, added       196
unfold z    cz=14, cx and cy 1-14                 cz=15, copied      196
unfold y    cy=14, cx 1-14, all cz                cy=15, copied      224
unfold x    cx=14, all cy and cz                  cx=15, copied      256
=========== ===================================== ================== =========

Send orders
-----------

Every node sends in the same fixed order, so a face also knows the order in
which it receives: the word at position ``i`` of a face's receive stream is the
cube at position ``i`` of the opposite face's send order, with the axis index
mapped as above. Below, ``a`` is the face's own axis index in the pass (15 or 0
in the fold, 14 or 1 in the unfold), and loops are written outer first.

=========== ============================================ =========== ===========
pass        order                                        positions   block
=========== ============================================ =========== ===========
fold x      cz 0-15, cy 1-14                             0-223
            cy in (0, 15), cz 0-15                       224-255     none
fold y      cz 1-14, cx 2-13                             0-167
            cz 1-14, cx in (1, 14)                       168-195     168-199
            cz in (0, 15), cx in (1, 14)                 196-199
            cz in (0, 15), cx 2-13                       200-223
fold z      cy 2-13, cx 1-14                             0-167
            cy in (1, 14), cx 1-14                       168-195     168-195
unfold z    cy 2-13, cx 1-14                             0-167       none
            cy in (1, 14), cx 1-14                       168-195
unfold y    cz 1-14, cx 2-13                             0-167
            cz in (0, 15), cx 2-13                       168-191     168-195
            cz in (0, 15), cx in (1, 14)                 192-195
            cz 1-14, cx in (1, 14)                       196-223
unfold x    cz 0-15, cy 1-14                             0-223
            cy in (0, 15), cz 0-15                       224-255     224-255
=========== ============================================ =========== ===========

Two rules shape these orders. The cubes that the receiver forwards to its next
pass come last (fold x 224-255, fold y 196-223, unfold z 168-195, unfold y
192-223), so the receiver gets them last. The cubes that this face receives by
forwarding form one contiguous block (the last column), which it takes from its
``fwd_`` input instead of the grid.

Corner forwarding
-----------------

Forwarding moves a word from partition A, which made it, to partition B, which
sends it, in the next column.

========== ======== ====================================== ================================
direction  A        word                                   B and block position
========== ======== ====================================== ================================
fold x-y   xp, xn   x-add result at cy 15 or 0             yp (cy 15) or yn (cy 0)
fold y-z   yp, yn   y-add result at cz 15 or 0             zp (cz 15) or zn (cz 0)
unfold z-y zp, zn   received copy at cy 14 or 1            yp (cy 14) or yn (cy 1)
unfold y-x yp, yn   received copy at cx 14 or 1            xp (cx 14) or xn (cx 1)
========== ======== ====================================== ================================

A block word comes from A's + face when its coordinate on A's axis is 14 or
15, and from A's - face when it is 1 or 0 (in yp's fold block, cx 14 comes from
xp and cx 1 from xn). A reads it at the word's position in A's receive order. A forwarded fold result is not written to
the grid. A received unfold copy is written to the grid on arrival, and the
forward is a second read of A's receive half.

The release rule binds the timing. When B's transmit port reaches the first
position of its block it reserves its credits one at a time, up to the block's
length, and reports each reservation to the sequencer (``ctl_grant``). For each
grant the sequencer releases the next word of B's block in block order, once A
has reported that word's receive position received (B reaches its block after
its staged words, while A's block words are the last of A's receive stream): in the
fold it issues the grid read for A's add of that cube, in the unfold it issues
the second read of A's receive half. The word then moves one stage a cycle with
no stall:

===== ==========================================
cycle stage
===== ==========================================
0     A's adder output register
1     A's ``sum_`` output register
2     spine tap register, A's column
3     corner queue register
4     spine tap register, B's column
5     B's ``fwd_`` input register
6     B's transmit mux register
7     B's ``tx_data`` output register
===== ==========================================

The requirement is 9 cycles; an assertion in the top checks 7 on every
forwarded word, and that no flit leaves a transmit port without a credit. The
corner queue therefore never holds a word for longer than its register stage.

Writes, reads and the interlock
-------------------------------

A pass's reads of a region start only when every earlier write to that region
has been accepted by the grid port. The sequencer applies this per pass: a
stream that reads cubes written by an earlier pass waits until that pass has
issued all its writes and the grid port has accepted them.

========== ===================== =========================================
exchange   stream                waits for
========== ===================== =========================================
fold       send x, add x, send y nothing
fold       add y, send z         every write of add x
fold       add z                 every write of add x and add y
unfold     send z, send y        nothing
unfold     copy z, y, x          nothing
unfold     send x                every write of copy z
========== ===================== =========================================

Within the fold, add x writes its results for cy 1-14, add y for cz 1-14 and
add z for all its targets. After the fold the owned cubes hold the folded sums,
and halo cubes hold what was written to them (cx 1 and 14 at cz 0 and 15 hold
the x-add sums) or their old contents. The unfold writes every received copy.

Streams and the sequencer
-------------------------

The sequencer issues at most one grid read and one copy a cycle. Each read
carries a tag in an in-order queue that says where its data goes: a **stage**
(the word is a send and is written into the face's transmit half at its send
position) or an **add** (the word is the target's old value, added to the
received word at a receive position). A **copy** (unfold) reads the receive half
at a position and writes the word to the grid. A forwarded word is an add or a
copy whose tag says forward.

The streams of one exchange, for each face in its pass:

- send: the face's send region in its send order, without the block, as stages;
- add (fold): the target cubes in receive order, without the forwarded tail,
  each only after the face has reported that position received, and written
  in that order;
- copy (unfold): every received position in arrival order, and written in
  that order;
- release: one word of B's block for each grant, as above.

The order holds because a face's results all take the same path and latency
into the write buffer, which is first in, first out. Writes of different faces
interleave.

Releases have priority, then adds and copies, then sends, and faces of one
stream class are served in turn. A data word entering the result path (add or
copy to the grid) needs a free entry in the write buffer, reserved when the
grid read data is accepted (add) or when the copy is issued, so nothing
downstream of the grid read data port ever stalls. Results of the three
columns reach the write buffer after different latencies; the sequencer holds a
word whose arrival slot is taken.

An exchange is done when every face has sent all its words, every add or copy
has been written, the grid port has accepted every write, and every read of
the exchange has been answered. The exchange controller then sets FOLD_DONE or
UNFOLD_DONE and drops ``ctl_active`` on one edge, and lowers STATUS.BUSY one
cycle later.

Budget
------

The grid port moves one word a cycle each way. The fold reads 2,584 words
(x: 512 sends and 512 adds; y: 384 sends and 448 adds; z: 336 sends and 392
adds) and writes 1,232, so it is read-bound at 2,584 cycles. The unfold reads
1,232 and writes 1,352, and is write-bound at 1,352 cycles. Note that the copy
slot also carries the unfold's 120 forwarding reads of receive halves, so the
copy slot's own floor is 1,472 cycles; the unfold's copies of one pass overlap
the sends of the next, so this costs at most 120 cycles. The floor is 3,936
cycles, which leaves 1,064 of the 5,000-cycle budget for pipeline fill, pass
turnarounds, forwarding round trips and grid latency G. The budget is shown at
G = 20 and G = 40; flight time is measured apart.

Face partition
--------------

The face has a receive port, an elastic FIFO, four ``hxe_sram_256x128``
wrappers of ``fakeram_256x128`` as two halves of 256 words x 256 bits (the
receive half and the transmit half), an adder, a transmit port, a plane address
generator and a March C- BIST. Per-face values (axis, sign) come in on ports.

Receive. ``rx_data`` and ``rx_valid`` are registered at the pins and written
into the FIFO (``RX_FIFO_DEPTH`` entries, 7). A FIFO word is popped into the
receive half at the next receive position, and each pop returns one credit on
``rx_credit`` and pulses ``ctl_received``. The receive position counts 0 to
N-1 for the face's pass length N (256, 224, 196 for axes x, y, z) and wraps.
A dispatch read of the receive half wins over a pop in the same cycle.

Transmit. The credit counter starts at ``RX_FIFO_DEPTH``, counts up on
``tx_credit`` and down for each flit sent or reserved. The port sends positions
0 to N-1 of its pass in order: a staged word once it is written, a block word
when it arrives on ``fwd_`` (its credit already reserved). A stage write wins
over a transmit read of the transmit half in the same cycle.

Add. Eight 32-bit lanes with wrapping add; in the unfold, or on a copy, the
received word passes through unchanged. A disabled face (``ctl_enable`` low)
takes its received words as zero, reports every position received without
waiting for the link, sends nothing and grants its block at once. The
sequencer does not see the enables, so the send stream of a disabled face
still reads the grid. The face stages those words and never sends them.

Face pipelines, counted from the cycle in which a signal is at the face pin:

========================================= ==============
path                                      cycles
========================================= ==============
``dsp_`` add or copy to ``sum_``          5
``fwd_`` to ``tx_data``                   3
``rx_valid`` to ``rx_credit`` (FIFO empty , gate open) 3
``tx_credit`` to a ``tx_valid`` using it  4
``dsp_`` stage to a transmit read of it   2
========================================= ==============

Clocks. The link-facing logic (receive pin registers, FIFO write side, credit
return, transmit credit counter and the link output registers) runs on the
ungated clock, because a neighbor can send or return credits at any time. The
compute side (halves, adder, address generator, BIST, FIFO read side) runs
behind the partition clock gate, which opens for ``ctl_active``, a running
BIST and while the partition is in reset, so that synchronous reset clears the
gated flops. Each slab half has its own clock gate, open when the half is
accessed. ``tx_valid`` and ``rx_credit`` are low before the partition gate
closes, because ``ctl_active`` falls only after every face reports
``ctl_tx_done``.

Top
---

- Grid port: read request, read data and write channels. Inputs go straight into
  flops and our ready outputs come from flops. ``grid_rd_req_ready`` and
  ``grid_wr_ready`` drive the hold enables of their output registers in the same
  cycle (the one exception to no logic before the first flop, 200 ps of the
  320 ps inside). The read data enters a skid buffer.
- Sequencer: streams above, the in-order tag queue for outstanding reads (64
  entries), the write-buffer reservation, the arrival-slot table and the
  interlock.
- Dispatch and merge: a west-to-east dispatch bus with a data slot and a copy
  slot, and an east-to-west result bus, each with a tap register at each column.
- Corner queues: one register stage between adjacent columns in each
  direction.
- APB registers in the pclk domain, with a request and acknowledge handshake to
  the core and two-flop synchronizers for status.
- Reset synchronizers, clock gates and synchronizers behind the wrappers
  ``hxe_reset_sync``, ``hxe_clock_gate`` and ``hxe_sync``.

Clocks, resets and modes
------------------------

``clk`` is 1.000 ns and ``pclk`` 10.000 ns, asynchronous to ``clk``. The modes
are ``func`` and ``shift``; in ``shift`` both clock ports run at 5.000 ns with
``scan_en`` high. Uncertainty is 30 ps for setup and 8 ps for hold in both
modes, with 5% OCV early and late.

``rst_n`` (core) and ``presetn`` (APB) are each asserted asynchronously at their
pin and released through a two-flop synchronizer in their own domain. The
functional logic uses synchronous reset from the synchronizer, because no ASAP7
scan flop has an asynchronous reset. ``scan_mode`` bypasses the synchronizers.

A core reset alone aborts any exchange and BIST, clears FIFOs, queues and the
sequencer, and leaves the APB registers alone. No port accepts a transfer while
in reset: ``grid_rd_ready`` is low, link flits are dropped, no credit is
returned, and APB writes of commands return ``pslverr``. The transmit credit
count resets to ``RX_FIFO_DEPTH``; no credits are exchanged at start-up. The
grid memory shares the core reset, so reads outstanding at a reset are dropped
on its side too. The minimum core reset length is ``100 + F + S`` clk cycles,
where F is the link flight time and S the largest reset skew between two linked
nodes, both in clk cycles. It covers the synchronizer, the partitions' reset
pipeline and gate, the APB side seeing the reset, and any flit or credit in
flight from a neighbor whose reset started later. The core reset must reach both
ends of every link, within S of each other: a node reset alone loses the credits
of the flits cleared from its FIFO, and its neighbors' counts stay short.

An APB reset alone returns the registers to their defaults and leaves a running
exchange alone: the core copied the face enables at the start command. Its
minimum length is 4 pclk cycles.

Status bits and the command acknowledge cross from clk to pclk bit by bit.
Where the interface promises that a read sees two of them in order, the core
changes them one clk cycle (1,000 ps) apart. Every path from the core into
these synchronizers is bounded at 500 ps from its source clock pin, so the
order holds while the clock arrivals at the source registers and the first
synchronizer stages differ by less than 500 ps.

Full scan: every flop but the synchronizers' stages is a scan flop (``SDFHx*``,
so chains invert), and a chain holds the flops of one clock, so no chain needs a
lockup. Clock gates are ``ICGx*`` with SE on ``scan_en``. The scan ports are in
the RTL and the flops are swapped and stitched by location in each level's
flow.

============ ======== ===================================================
chains       clock    flops
============ ======== ===================================================
0 to 35      clk      six per partition, 777 to 781 each, through its pins
36           pclk     the APB registers (47)
37 to 43     clk      the top's own, 1,549 to 1,555 each
============ ======== ===================================================

The top's seven ``clk`` chains are longer than the 1,000 flops planned, because
its 10,879 ``clk`` flops have only those seven ports.

Physical targets
----------------

These limits bind both levels. Their derivations, the outlines and the grid
are in the floorplan and power grid notes (Face partition floorplan;
Dovecote-HXE power grid).

- Clocks and modes as above, at the SS, TT and FF corners with 5% OCV.
- SLVT cells at most 32% of the cells at each level. LVT is unrestricted, and
  flops are LVT. The partition's clock tree is LVT (``BUFx12_ASAP7_75t_L``).
  The top's tree and the trunk to the partitions are SLVT
  (``BUFx12_ASAP7_75t_SL`` and ``BUFx16f_ASAP7_75t_SL``), and its port
  buffer, the branch buffer before each partition's pin and its delay stages
  are LVT (``BUFx12_ASAP7_75t_L``). The top's ``pclk`` tree is SLVT
  (``BUFx12_ASAP7_75t_SL``). The 5% OCV derate of a path grows with
  the insertion delay of its clocks, and SLVT buffers give the top's long
  tree less insertion delay. The SLVT share stays well within the limit.
- The partition outline is a rectangle at 53% utilization (standard cells,
  taps and macros over the core, on the final placement). The link port lies
  on its outer edge and the spine stream on the edge facing the spine.
- The top places the partitions in two rows of three around the spine, with
  plain channels of at most 12 um. Each face's links leave on its partition's
  die edge; the grid port enters at the spine's west end.
- Partition signals use M1 to M6 and top signals up to M7. M8 and M9 carry
  power only.
- Static IR drop at most 3% per rail at 1.25 times peak power through the whole
  hierarchy. At peak power this is 2.4%, shared as 1.6% for the top and 0.8%
  for the partition.
- ``FIGURE exchange_cycles`` (fold plus unfold, zero flight) at most 5,000.

RTL freeze
----------

The RTL is frozen at commit 50dd8a4. The first full layout pass of both
levels settled most of its misses in the flows, the constraints and the
testbench. A later change to ``rtl/`` needs a reason from a report, a review
finding or a failing test, and is listed here with that reason and its commit.

============= ================================ =================================
commit        change                           reason
============= ================================ =================================
950c5f4       The partition's assertions also  Sign-off's gate simulation of
              stand down while ``rst_n`` is    the top stopped every run from a
              low (``checks_off``), not only   random start at the first clock
              on the reset register. No logic  edges on ``forward_in_block``:
              reads the new signal.            the partition runs as RTL there,
                                               and its reset register still
                                               held its start state. With the
                                               change all 24 items pass on
                                               top-9's netlists.
62c3698       The partition's checks take      The elaborated ``checks_off``
              ``rst_n`` through plain ports    logic was removed in synthesis
              and stand down on ``reset ||     but renumbered the cells around
              !rst_n`` inside each assertion.  it, which moved later
              ``checks_off`` goes.             optimizations: 17,862 cells
                                               against 17,642. A guard around it
                                               for synthesis is refused by
                                               sign-off's design check.
b4b81e1       Top registers that always equal  Sign-off's rtl check, run with
              another or hold a constant are   no [[retimed]] entry on a trial
              removed, each replaced by the    synthesis of 62c3698, found 194
              register it equals or by its     RTL registers without a partner
              constant: the read data bits     in the netlist, which had merged
              that only the ID register sets   them or found them constant,
              (one flop, ``read_id_held``),    and 580 next states and five
              ``request_addr`` (the low bits   read data bits that differed
              of ``request_entry``), the       through them. With the change
              stream generators' own-axis      it proves every output and next
              cube bits and, on y and z, their state with no [[retimed]]
              loop coordinates, and the fixed  entry.
              bits of each block source
              position. ``grants`` moves into
              ``g_candidate`` and the
              dispatch targets are packed, so
              synthesis keeps their bit names.
7efdad5       ``hxe_apb_regs`` raises          The first access after an APB
              ``apb_pready`` through a second  reset was answered from a decode
              ready register                   made while the status
              (``ready_first``), 4 pclk cycles synchronizers' second stage was
              after ``presetn`` rises instead  still clear. CORE_IN_RESET then
              of 3.                            read 0 while the core was in
                                               reset, and a command was accepted
                                               on APB and lost in the core.
7efdad5,      ``hxe_exchange_ctrl`` drives     BUSY falling and DONE rising on
b41bde1       STATUS.BUSY and BIST_STATUS.BUSY one edge crossed on separate
              from flags of their own          synchronizers, so one read could
              (``exchange_busy``,              show BUSY low and DONE low.
              ``bist_busy``). They rise with
              the running flags and fall one
              clk cycle after the DONE bit
              rises. The core takes a command
              only when both are low.
============= ================================ =================================

With 62c3698 the partition synthesizes to the same netlist as the RTL before
950c5f4, 17,642 cells, identical but for source-line attributes (trial
synthesis of both, build/synA3 and build/synB2). An edit to the checks alone
therefore leaves the netlist unchanged. The front end drops every assertion
(``--ignore-assertions``) and no other code reads ``rst_n`` in the three
submodules.

The top's register removals change no function, and synthesis had already
merged or tied off nearly all of them, so the netlist changes little. The
elaborated RTL holds 10,927 flop bits where it held 11,137.

================= ================ ================ ==============
trial synthesis   cells            area (um2)       flops
================= ================ ================ ==============
62c3698           38,350           5,469.4          10,927
with the change   38,169           5,446.5          10,924
================= ================ ================ ==============

Both are synthesized with the partitions as black boxes (build/rtlA0 and
build/rtlA). The rtl check on build/rtlA proves all 1,865 outputs and
10,927 next states with no [[retimed]] entry.
