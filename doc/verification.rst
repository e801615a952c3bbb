Dovecote-HXE verification
=========================

The top-level testbench ``hxe_top_tb`` drives one ``hxe_top`` (instance
``dut``) with models of everything around it: the grid memory, the six
neighbor links with the PHY beside each port, and an APB master. It was written
from the specification and the interface document (Dovecote-HXE
specification, Dovecote-HXE interface) apart from the RTL, and it sees the
design only at its ports. Expected data comes from the reference model's
vectors in ``tests/cases/seed1`` to ``seed3`` (Dovecote-HXE models, section
Reference model). A run picks its vector set with ``+seed=N``.

Every run ends with ``BENCH PASS`` or ``BENCH FAIL``. It fails on any error
line, and a watchdog ends it at 150 us of simulated time. All twelve runs take
about 4 seconds together.

Files
-----

=============================== ==============================================
file                            contents
=============================== ==============================================
``tb/hxe_top_tb.sv``            top, clocks and resets, port checks, runs
``tb/grid_memory_model.sv``     4,096 x 256-bit grid memory
``tb/link_model.sv``            one neighbor link with its PHY
``tb/apb_driver.sv``            APB3 master on ``pclk``
``tb/fakeram_256x128.v``        behavioural SRAM for our own RTL runs
``tb/ICGx2_ASAP7_75t_L.v``      clock-gate cell for our own RTL runs
=============================== ==============================================

The two cell models stand in for the kit's models in our own Verilator runs.
The kit's ``fakeram_256x128`` ORs every write into the word, which fails March
C-, so our model replaces the word and returns the old word on a read in the
same cycle. Sign-off brings its own models and does not use these two files.

A run outside sign-off, from the project root::

    verilator --binary --timing -j 4 --top-module hxe_top_tb -Mdir build/tb/obj \
        rtl/hxe_pkg.sv rtl/*.sv tb/*.v tb/grid_memory_model.sv tb/link_model.sv \
        tb/apb_driver.sv tb/hxe_top_tb.sv
    build/tb/obj/Vhxe_top_tb +test=workload +seed=1

``+apb_trace`` prints every APB transfer.

Models
------

**Grid memory.** Reads are answered in request order, each first presented G
cycles after the request was accepted (``grid_latency``, with optional jitter).
A read returns the memory word at the edge that accepts it, so it sees every
write accepted at an earlier edge and not one accepted at the same edge. The
memory shares ``rst_n``: reads outstanding at a reset are dropped. In stall
mode the two readies follow patterns that change every 64 to 320 cycles (held
high, toggling every cycle in phase or in opposite phase, random, short low
bursts, mostly low), and read data is held back at random.

**Link.** Each model holds the neighbor and the PHY pair beside our port, and
has its own reset.

- Receive side. The PHY's credit count starts at ``RX_FIFO_DEPTH`` and counts
  our ``rx_credit`` pulses. A credit seen at edge t lets the next flit reach
  our pin at edge t + ``rx_delay``. The neighbor's flit i reaches the PHY
  F cycles (flight) after our opposite face sent its own flit i, so the
  neighbor behaves like an identical node. An early neighbor ignores that
  pacing and starts its stream before our start command.
- Transmit side. The PHY returns the credit of a flit seen at edge t so that
  our port samples it at edge t + ``tx_delay`` (plus jitter). From a chosen flit
  on, credits can be held back for a number of cycles. Every flit is compared
  with the expected stream in order.
- Reset. When the bench asks for it, a link in reset sends random flits and
  credit pulses into our port while the engine is deep in its own reset.

**APB.** The driver runs transfers back to back, with no wait states
expected. The first access after an APB reset drives its setup phase in the
cycle in which ``presetn`` rises and waits for ``apb_pready``.

Every model samples the design's outputs on the rising edge and drives its
inputs on the falling edge. Inputs that changed on the sampling edge itself
would reach flops behind clock gates or a clock tree a delta later, and the
result would depend on the simulator's ordering.

Clocks and resets. ``clk`` runs at ``+period_ns`` (1.0 ns) and ``pclk`` at
10.0 ns with a phase drawn from the seed, or 10.03 ns in the register run so
that the phase sweeps. The largest reset skew between linked nodes is taken as
S = 8 cycles. A core reset is asserted between clock edges and released on a
falling edge. Each link model asserts within S cycles of the engine and
releases from S cycles before to a chosen spread after it.

Checks
------

Every exchange that completes is checked in full:

- every flit on every link, word by word against the tx stream, and the flit
  count of each face;
- the neighbor's stream fully taken, and all ``RX_FIFO_DEPTH`` credits back;
- the whole grid memory against ``grid_fold.hex`` or ``grid_unfold.hex``;
- STATUS at done exactly the done bit (REJECTED only where a run expects it),
  and BUSY up by the time CMD_PENDING falls;
- in runs without resets, exactly 2,584 reads and 1,232 writes in the fold and
  1,232 reads and 1,352 writes in the unfold (specification, section Budget),
  so no grid word is lost or repeated.

At the ports, in every run:

- no flit leaves a transmit port without a credit: the PHY never holds more
  than ``RX_FIFO_DEPTH`` flits (the strict order counts a flit before a credit
  of the same edge);
- no credit is returned for a flit that was not sent, so the receive FIFO never
  overflows;
- the port shares of the credit loop (interface, section Link protocol) as
  lower bounds: a credit comes back at least 3 cycles after its flit, and a
  credit that ends a starved count is used at least 4 cycles after it arrives.
  The present RTL meets both exactly;
- grid read requests and writes keep address and data while valid and not
  ready;
- from the third clk edge of a core reset, no flit, credit or grid request, and
  ``grid_rd_ready`` low. A partition registers its ``rst_n`` pin like its other
  inputs, so its link output registers clear at the second edge;
- ``grid_rd_ready`` low at the first three clk edges after ``rst_n`` rises (two
  synchronizer stages and the ready's own register);
- between the done status and the next start command, no flit, credit or grid
  request, although early neighbors fill the receive FIFOs;
- ``apb_pready`` high from the fifth pclk edge after ``presetn`` rises (two
  synchronizer stages and two ready registers), and ``pslverr`` exactly where
  the register map asks for it.

Figures
-------

``FIGURE exchange_cycles N`` is printed by the workload run. N is the fold's
duration plus the unfold's. Each duration is counted in clk cycles from the
pclk edge that completes the APB write of the start command to the pclk edge
that completes the first STATUS read showing the done bit with BUSY low. It
includes the command handshake, the status synchronizers and the polling step
of 2 pclk cycles, about 50 to 70 cycles per exchange. ``fold_cycles`` and
``unfold_cycles`` give the two parts.

``FIGURE peak_start_ns`` and ``peak_end_ns`` bound a window in the workload's
fold from the time both x faces have sent 32 flits to the time one of them has
sent 224. Both x faces stream in and out through it, and their adds run.

The flight and loop runs compare the span at the ports instead: from the
first grid read request accepted to the last grid write accepted or flit sent.
The span has no polling step, so a rise of a few tens of cycles shows.

Runs
----

The bench's plusargs in ``designs/hxe_top.json`` are the entries of this table.
A ``+test`` value can name several runs, separated by commas, which then follow
one another after one power-on reset. Sign-off takes at most twelve runs, so
the two first-access runs share an entry with reset_apb
(``+test=reset_apb,first_access_core_reset,first_access_core_running +seed=2``).

====================================== ======== ==========================================================
plusargs                               covers   what the run does
====================================== ======== ==========================================================
``+test=workload +seed=1``             R5, R9   Fold and unfold at G = 20, PHY delays 2, no flight.
                                                Prints the figures and fails above 5,000 cycles.
``+test=g40 +seed=2``                  R5, R9   The same at G = 40, within 5,000 cycles, then a pair
                                                at G = 100, past the 64-entry tag queue.
``+test=flight +seed=3``               R10      Baseline span, then flight F = 100 on every link. The
                                                rise must lie between F and 6F plus 60 cycles.
``+test=loop +seed=1``                 R10      Baseline span, then the longest loops that the depth
                                                covers, 2 x ``RX_FIFO_DEPTH`` cycles on both sides.
                                                Rise at most 60 cycles.
``+test=stalls +seed=2``               R3, R4,  Grid readies in stall patterns, read data held back,
                                       R8, S4   jittered latency, neighbor gaps of 30%, credits delayed
                                                1 to 31 cycles. yp's credits held 800 cycles in
                                                unfold y. Then a pair at G = 1 with credits held 60
                                                cycles at every pass end.
``+test=neighbors +seed=3``            R2       Each neighbor starts up to 1,000 cycles early or late,
                                                drawn per face and exchange. Credits of the last
                                                ``RX_FIFO_DEPTH`` flits of every pass held 200 cycles.
``+test=reset_core +seed=1``           R7       Core reset during add x with at least 4 grid reads
                                                outstanding, then during the unfold. In the reset:
                                                STATUS reads CORE_IN_RESET alone, a command gets
                                                ``pslverr``, FACE_ENABLE keeps its value. The start is
                                                written until taken from the first cycle after the
                                                reset, within 3 tries, and the exchange is checked.
``+test=reset_apb +seed=2``            S5       APB reset in mid-fold and in an unfold with yp
                                                disabled. The access in the first cycle after the reset
                                                reads FACE_ENABLE 0x3F, the exchange keeps its copy.
``+test=first_access_core_reset``               With ``rst_n`` held low, an APB reset of 4 pclk cycles,
                                                and in the cycle in which ``presetn`` rises a write of
                                                0x1 to CTRL, a write of 0x1 to BIST_CTRL, or STATUS
                                                reads for 10 pclk cycles. Each write must end with
                                                ``pslverr`` and every read show CORE_IN_RESET alone.
                                                ``rst_n`` rises 10 pclk cycles after the access, and
                                                STATUS and BIST_STATUS must then read 0 with the ports
                                                quiet. The core reset starts 4 pclk cycles ahead of
                                                the APB reset, then together with it.
``+test=first_access_core_running``             The core running, an APB reset alone, then START_FOLD
                                                as the first access after it: no ``pslverr``, and the
                                                fold is checked in full. The same for BIST START,
                                                which must end with DONE and no FAIL.
``+test=resets +seed=3``               R1, S1,  Resets at their minimum length (core 100 + F + S =
                                       S2       128 cycles with F = 20, APB 4 pclk): core, APB and both,
                                                at a random point of a fold, with links released up to
                                                the minimum length apart and stale flits and credits
                                                sent into the reset. Then each kind in each of the 30
                                                clk cycles after a start command. Ends with a full
                                                exchange whose first credits are held 100 cycles, so a
                                                credit kept through a reset would show.
``+test=bist +seed=1``                          Core reset during BIST clears BIST_STATUS. A full BIST
                                                on all 24 macros: BUSY seen, then DONE with no FAIL
                                                within 10% of the stated 2,600 cycles, and a start
                                                command during it sets REJECTED. A fold follows.
``+test=registers +seed=1``                     Reset values, unlisted addresses, writes to read-only
                                                registers, refused commands, a command behind a command
                                                (CMD_PENDING), FACE_ENABLE cleared and commands refused
                                                (REJECTED) during a checked fold, STATUS at done.
``+test=disabled +seed=2``                      Fold with xp disabled, then unfold with yp disabled;
                                                fold with zn disabled, then a full unfold. The
                                                neighbor on a disabled face sends nothing, and no flit
                                                may leave that face.
====================================== ======== ==========================================================

In the sweep of ``resets``, either outcome of a command caught by a reset is
accepted, since the interface leaves it open for the APB reset and does not
state it for the core reset. A command that still runs is aborted by another
core reset.

The disabled-face run derives its expectations from the vectors. Sums wrap, so
with xp off the fold result is the vectors' result less xp's received word in
every cx 14 cube that the x add writes and in every later send of such a cube.
With yp off the unfold writes zeros into the cy 15 halo (cx 1 to 14), and every
unfold send equals the final grid word of its cube. With zn off, z is the last
fold pass, so only the cz 1 targets lack zn's words, in the grid and in the
next unfold's sends. The bench first checks its
own send-order tables against the vectors before it relies on them.

Results
-------

Every run passes on the current RTL and bench. The figures below are those
of the bench check in top-20b's whole sign-off run (clone at f4c0538, whose
RTL and bench are those of HEAD).

========================== ====================================================================
run                        figures and notes
========================== ====================================================================
workload                   exchange 4,320 cycles (fold 2,720, unfold 1,600); peak window 442 to
                           1,521 ns
g40                        exchange 4,520 cycles (fold 2,900, unfold 1,620); at G = 100 7,220
flight                     baseline span 4,268 cycles, rise 248 at F = 100 (2.5F)
loop                       14-cycle loops on both sides: rise 43 cycles
stalls                     fold 4,520 and unfold 2,580 cycles in the first pair
neighbors                  fold 3,960, unfold 2,420 cycles
reset_core                 start taken on the second write after each reset
reset_apb                  fold 2,710, unfold with yp disabled 1,550 cycles
first_access_core_reset    every START and BIST START gets ``pslverr``, every STATUS read 0x10,
                           nothing runs
first_access_core_running  fold 2,720 cycles, BIST DONE with no FAIL after 2,620 cycles
resets                     every command survives an APB reset alone, none a core reset
bist                       DONE with no FAIL 2,620 cycles after the command
registers                  fold with FACE_ENABLE cleared mid-exchange: 2,718 cycles
disabled                   fold without xp or zn 2,660, unfold without yp 1,560 cycles
========================== ====================================================================

Sign-off's coverage and mutant checks of the bench, at the top and for the
face (instance ``dut.u_face_xp``), on top-20b's whole sign-off run and
face-10's release run (both on the clone at f4c0538):

========== ============================= =============================
check      hxe_top (top-20b)             hxe_face (face-10)
========== ============================= =============================
coverage   99.1% of lines (843 of 851),  99.2% of lines (249 of 251),
           98.8% of branches (409 of     99.2% of branches (132 of
           414)                          133)
mutants    28 of 30, control 19 of 20    28 of 30, control 18 of 20
========== ============================= =============================

Coverage runs in CI at both levels. The partition's two missed lines and one
missed branch are in ``rtl/hxe_bist.sv``. The surviving mutants of these runs
(top 22, 24 and 96; face 7, 17, 95 and 109) are discussed under Mutants.

Gate simulation in the same two runs passes all 24 items at each level (12
bench runs on the synthesized netlist and 12 on the final one), each from
three random starts and from all ones: at the partition, face-10's netlists
inside the top's RTL; at the top, top-20b's netlists with the partitions as
RTL. The bench gives the resets a falling edge 50 ps after time 0, and the
partition's assertions stand down while ``rst_n`` is low. Run bist on the
final netlists ends with BIST_STATUS 0x2 (done, no fail) 2,620 cycles after
its command.

Observations that no rule decides:

- The first fold after a reset takes 58 cycles less at the ports than later
  folds with the same inputs (2,657 against 2,715 cycles). The flight and loop
  runs therefore take their baseline from the second exchange.
- The flight rise is 2.5F, well under the plan's 6F, because the next pass's
  sends fill the wait for the received halo.
- The bench takes the FIFO depth from the package (``RX_FIFO_DEPTH`` = 7), so
  the loop run uses the 14-cycle loop that the interface gives for depth 7.

Mutants
~~~~~~~

Sign-off's default draw left the survivors below at the two levels. The draw
depends only on the RTL, so the same mutants come back until a test catches
them. Two are caught by the port checks on the reset edges, and the rest
change nothing at the top's ports.

====== ======= ================================================ =====================
level  number  change                                           outcome
====== ======= ================================================ =====================
top    18      ``u_core_reset_sync.meta`` stuck at 1            caught in every run
top    22      ``!position_in_block`` stuck at 1 in zn's        equivalent
               ``send``
top    24      zp's compute gate enable held open               equivalent, power only
top    96      yp's compute gate enable held open               equivalent, power only
face   7       receive half gate enable held open               equivalent, power only
face   17      BIST ``access`` stuck at 0                       not observable with
                                                                fault-free macros
face   91      ``rx_credit`` register without its reset         caught by reset_core
                                                                and resets
face   95      BIST ``done`` stuck at 1                         equivalent
face   109     ``received`` register without its reset          equivalent
====== ======= ================================================ =====================

Mutant 18 lets the core synchronizer release one edge early, so
``grid_rd_ready`` is already high at the third edge after ``rst_n`` rises. The
check on the first three edges catches it at the power-on reset of every run.
Mutant 91 returns a credit at the second edge of a core reset for a pop that
the reset cancels, while the flit itself is lost with the FIFO contents. The
quiet check in reset therefore starts at the third edge, and the core resets in
mid-traffic of reset_core and resets catch the credit.

The others change nothing at the top's ports, for these reasons:

- Mutant 22 only matters where a face reaches a block position that is already
  staged. zn's fold block (168 to 195) is the tail of its pass and its stages are
  positions 0 to 167, so the staged pointer never passes 168 before the block.
  Its unfold has no block. The same term on a y face would send a stale word,
  because the y orders stage positions after the block.
- Mutants 24 and 96 hold a partition's compute clock open. The gate closes only
  after the sequencer drops ``ctl_active``, when the dispatch, forward and
  pipeline valid bits are low, the positions are at rest and the adder has
  drained. The gated registers that still change are data registers that no
  output reads without their valid bit, and the adder's ``sum_data``, which the
  merge bus takes only with ``sum_valid``.
- Mutant 7 clocks the receive macros while their enable is low, so they only
  drive unknown read data. Every read is used at the next edge, before such a
  cycle.
- Mutant 17 stops the BIST from touching the macros, which shows only when a
  macro fails. The macro model that sign-off supplies never fails and the bench
  cannot reach inside ``dut`` to plant a fault, so no run sees it. An exchange
  writes every position before it reads it, so the contents that the BIST
  leaves are never seen either.
- Mutant 95 holds a face's ``bist_done`` high. The top ends a BIST only after
  every face has shown busy and none is busy, and a face's busy falls at the
  edge at which its done rises, so the done term adds nothing.
- Mutant 109 sends a ``ctl_received`` pulse at the second edge of a core reset,
  into a sequencer that the same reset clears for at least the minimum length.

Status order bench
------------------

``tests/cases/status_order_tb.sv`` holds ``hxe_apb_regs``, ``hxe_cmd_sync``
and ``hxe_exchange_ctrl`` (with ``hxe_sync`` and ``hxe_pkg``), connected as in
the top. It checks the orders that software relies on when it reads status
bits that cross from clk to pclk one by one (interface, section APB
registers). ``make check-status-order`` builds it in Verilator and runs it, and
CI runs that target. The script reads both core-to-APB bounds from
``flow/hxe_top/func.sdc``, the ``set_max_delay`` into
``u_apb_regs.u_status_sync.meta*`` and the one into
``u_cmd_sync.u_acknowledge_sync.meta*``. It fails when either is missing or
given twice, or when the SDC's time unit is not ps. ``STATUS_ORDER_SDC`` names
another SDC.

Each of the 13 status bits and the acknowledge reaches its first synchronizer
stage after a transport delay of its own, from 0 to the bound plus 200 ps of
clock arrival spread. The acknowledge stage is inside ``hxe_cmd_sync``, so the
bench forces its input from a delayed copy of the acknowledge register. In
each trial one profile puts the leading bit of each ordered pair at the
largest delay and the lagging bit at 0. The other bits take random delays.

======= =========================================== ==============================
profile at the bound plus 200 ps                     at 0
======= =========================================== ==============================
start   STATUS.BUSY, REJECTED, BIST_STATUS.BUSY     acknowledge
end     FOLD_DONE, UNFOLD_DONE, BIST_STATUS.DONE    STATUS.BUSY, BIST_STATUS.BUSY
fail    every BIST_STATUS.FAIL bit                  BIST_STATUS.DONE
======= =========================================== ==============================

The bench drives ``exchange_done`` and the faces' BIST busy, done and fail
inputs, and sends every command through APB. A trial is a fold or an unfold
(start and end profiles) or a BIST (all three). In the start profile a second
START follows and is refused. pclk runs at a tenth of clk, with a phase that
is set anew for each trial. The clk edge at which the bench's end input is first
sampled is placed from 0.0125 to 4.9625 ns, in 50 ps steps, ahead of a pclk
edge, so pclk edges fall between every two arrivals that can be reversed.
Each placement runs twice, one pclk cycle apart, because back-to-back reads
answer from every second pclk cycle only. That makes 1,400 trials and 280 us
of simulated time.

Every read is checked:

- a STATUS read that shows BUSY low after the exchange was seen busy also
  shows its FOLD_DONE or UNFOLD_DONE;
- a BIST_STATUS read that shows DONE shows exactly the FAIL bits that the faces
  reported, and one that shows BUSY low shows DONE;
- after a START, the first STATUS read with CMD_PENDING low shows BUSY, or
  REJECTED for a refused START. After BIST START, the BIST_STATUS read that
  follows that STATUS read shows BUSY.

The run also counts the pclk edges at which the first stages held a pair out
of order, whether or not a read saw it.

Results on the RTL of d86aa35, with the bound of ``func.sdc`` and with a copy
of it bounded at 1,000 ps, which shows what the check catches:

======= ====== ============================================= ===========
bound   result reads out of order                             pclk edges
======= ====== ============================================= ===========
500 ps  PASS   none                                          0
1000 ps FAIL   12 BUSY low without DONE, 4 DONE without FAIL 32
======= ====== ============================================= ===========

At a 1,000 ps bound the reversed reads lie where the lead of
one cycle is less than the 1,200 ps that the bound and the spread allow (end
placed 1.0125 to 1.1625 ns ahead of the pclk edge for the exchanges). A run
takes about 10 s, of which the simulation takes under 1 s.

The CMD_PENDING order cannot break at pclk 10 ns. The acknowledge reaches its
first stage 4 to 5.2 ns after the pclk edge that toggled the request, and the
next pclk edge comes 10 ns after that one. To see the check fail once, it
was run with ``STATUS_ORDER_PLUSARGS=+pclk_ratio=5`` (pclk 5 ns, outside the
specification; at d86aa35): 200 reads showed CMD_PENDING low first at
1,000 ps, and none at 500 ps. The check that the forced acknowledge
follows its delayed copy failed on every pclk edge while the force was applied
only once, at time 0, because Verilator reads the right-hand side of a force
only when the force is applied. Copies of ``func.sdc`` without the status
line's ``-to`` and with ``set_units -time ns`` both ended with FAIL and exit
status 1.

Crossing arrivals on the layout
-------------------------------

``make check-crossing-order`` (``scripts/check_crossing_order.tcl``) carries
the bench's assumption to a routed top. At each corner, with the top's
``func`` SDC and its parasitics, it takes every status bit's and the
acknowledge's latest and earliest arrival at its first stage, less that
stage's rising-edge clock arrival, and for each ordered pair (DONE before
BUSY, each FAIL before DONE, BUSY, REJECTED and BIST_STATUS.BUSY before the
acknowledge) the lead's latest less the lag's earliest. That difference must
not exceed the bound that it reads from ``func.sdc`` plus ``CHECK_SPREAD``
(200 ps), the 700 ps over which the bench proves the orders. It fails when a
first stage is missing, is not a rising-edge flop, or has no arrival.

On top-20b's final database (clone at f4c0538) it passes at every corner,
with pairs at most 135.8 ps (SS, ``bist_fail[1]`` before ``bist_done``),
100.8 ps (TT) and 81.8 ps (FF) apart. With ``CHECK_SPREAD=-400`` (a limit of
100 ps) it ends with FAIL and exit status 1 at SS (run at d86aa35 on the same
database).

Not checked
-----------

- Timing of the 7-cycle forwarding path and the 9-cycle bound: the RTL's own
  assertion checks them; the bench sees only the resulting flits.
- ``grid_rd_ready`` low only when the write buffer is full: the buffer is not
  visible at the ports.
- The CMD_PENDING order of the status order bench at pclk 10 ns (see above),
  and different rise and fall delays of one bit. The APB-to-core crossings
  have no delay there, since they only move the clk edge that takes a
  command, which the phase sweep covers.
- In first_access_core_reset, a core reset that starts just before the APB
  reset ends, while CORE_IN_RESET is still crossing (the interface leaves
  that case to the command's outcome), and pclk phases other than seed 2's.
- Scan: ``scan_en`` and ``scan_mode`` are held low. The scan shift simulation
  is a separate script.
- Disabled faces other than xp and zn in the fold and yp in the unfold, and
  more than one disabled face.
- A BIST that finds a fault: the macro models never fail, so FAIL is seen only
  at zero.
- Link flight in the reset runs is 20 cycles; longer flights are run only
  without resets.
