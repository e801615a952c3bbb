Dovecote-HXE interface
======================

This document gives what is seen at the ports of ``hxe_top`` and ``hxe_face``
and in the APB registers, fully enough to verify the engine from. The exchange
schedule, send orders and pipelines are in the specification (Dovecote-HXE
specification, sections Send orders, Corner forwarding and Face partition).

Top ports
---------

=========================== ====== ======== ===========================================
port                        dir    width    meaning
=========================== ====== ======== ===========================================
``clk``                     in     1        core clock, 1.0 GHz
``rst_n``                   in     1        core reset, active low, asynchronous assert
``pclk``                    in     1        APB clock, 100 MHz, asynchronous to ``clk``
``presetn``                 in     1        APB reset, active low, asynchronous assert
``link_F_rx_data``          in     256      flit from the neighbor on face F
``link_F_rx_valid``         in     1        flit valid
``link_F_rx_credit``        out    1        one credit returned per cycle high
``link_F_tx_data``          out    256      flit to the neighbor on face F
``link_F_tx_valid``         out    1        flit valid
``link_F_tx_credit``        in     1        one credit returned per cycle high
``grid_rd_req_addr``        out    12       cube address ``{cz, cy, cx}``
``grid_rd_req_valid``       out    1        read request valid
``grid_rd_req_ready``       in     1        read request accepted when both high
``grid_rd_data``            in     256      read data, in request order
``grid_rd_valid``           in     1        read data valid
``grid_rd_ready``           out    1        read data accepted when both high
``grid_wr_addr``            out    12       cube address
``grid_wr_data``            out    256      cube word
``grid_wr_valid``           out    1        write valid
``grid_wr_ready``           in     1        write accepted when both high
``apb_psel`` ...            in              APB3 slave, 12-bit address, 32-bit data
``apb_prdata``              out    32       read data
``apb_pready``              out    1        low in the APB reset and 4 pclk after it
``apb_pslverr``             out    1        error response, see the register map
``scan_en``                 in     1        scan shift enable
``scan_mode``               in     1        test mode: bypasses reset synchronizers
``scan_in``, ``scan_out``   in/out 44       chains 0-35 are the faces' (six each, xp
                                            first), 36-43 the top's own
=========================== ====== ======== ===========================================

F is one of ``xp``, ``xn``, ``yp``, ``yn``, ``zp``, ``zn``. The link ports of
the x faces leave on the west columns of the die, y in the middle and z in the
east; + faces on the north edge, - faces on the south edge.

Link protocol
-------------

A flit is one cycle with ``tx_valid`` high; ``tx_data`` is one cube word. There
is no framing: the i-th flit of an exchange on a face is position i of that
face's pass, in the send order of the specification. A sender may send only
while it holds a credit. Its count resets to ``RX_FIFO_DEPTH`` (7), falls by one
for each flit and rises by one for each cycle with the credit input high. A
receiver returns a credit only for a flit that it has taken out of its FIFO. No
credits are exchanged at start-up, since every node has the same design.

The credit that our transmit port uses is returned by the PHY that sits beside
the port. The PHY's transmit buffer must hold at least ``RX_FIFO_DEPTH`` flits,
the PHYs provide flow control between nodes, and the core reset clears them.
Flight time lies beyond the PHY.

The credit loop, in clk cycles:

=================================================== ======
share                                               cycles
=================================================== ======
our receive port: ``rx_valid`` to ``rx_credit``      3
our transmit port: ``tx_credit`` to ``tx_valid``     4
the PHY in our transmit loop, at most               10
the PHY in our receive loop, at most                11
=================================================== ======

A face needs at most half a flit a cycle on average, so the 7 credits cover a
loop of 14 cycles with no loss of throughput: our transmit share (4) plus up to
10 in the PHY, or our receive share (3) plus up to 11. A longer loop slows the
exchange.

A flit that arrives while the engine is in reset is dropped. The link ports
leave the core reset 4 clk cycles after ``rst_n`` rises: the fourth clk edge
that samples ``rst_n`` high is the first at which a port takes a flit on
``rx_valid`` or a credit on ``tx_credit`` (two synchronizer stages at the top,
the partition's reset register, then the pin registers). A flit or credit
before then is dropped, so the PHYs send none. Flits taken before the exchange
starts wait in the FIFO, and their credits are returned once the exchange
runs.

Grid-memory contract
--------------------

- A read request is accepted in a cycle with ``grid_rd_req_valid`` and
  ``grid_rd_req_ready`` high. The memory answers reads in request order, at any
  latency, and an answer comes at the earliest in the cycle after its request
  is accepted. Only a cycle with ``grid_rd_valid`` and ``grid_rd_ready`` both
  high is an answer. The memory need not hold ``grid_rd_valid`` until
  ``grid_rd_ready`` rises, and may lower it before then.
- A write is accepted in a cycle with ``grid_wr_valid`` and ``grid_wr_ready``
  high. A read accepted after a write to the same word was accepted returns the
  written data.
- The memory shares the core reset: reads outstanding at a reset are dropped and
  never answer a later request.
- The engine issues at most one request of each kind a cycle. It holds
  ``grid_rd_ready`` low when the word at the head of its skid buffer is an add
  whose result has no write-buffer entry or no free arrival slot yet.

Face ports
----------

================== ====== ===== =====================================================
port               dir    width meaning
================== ====== ===== =====================================================
``clk``, ``rst_n`` in     1     clock, and core reset already synchronized at the top
``rx_*``, ``tx_*`` in/out       the face's link, as the top's ``link_F_*``
``ctl_axis``       in     2     0 x, 1 y, 2 z (tied at the top)
``ctl_minus``      in     1     1 for the - face (tied at the top)
``ctl_enable``     in     1     face enabled for this exchange (copy taken at start)
``ctl_start``      in     1     one-cycle pulse: an exchange starts
``ctl_unfold``     in     1     0 fold, 1 unfold; held while ``ctl_active``
``ctl_active``     in     1     exchange running; opens the compute clock
``ctl_received``   out    1     one pulse per word stored in the receive half
``ctl_grant``      out    1     one pulse per credit reserved for the block
``ctl_tx_done``    out    1     every word of this exchange has left ``tx_data``
``dsp_valid``      in     1     data slot: a stage or an add
``dsp_add``        in     1     0 stage at ``dsp_index``, 1 add to receive word
``dsp_index``      in     8     send position (stage) or receive position (add)
``dsp_tag``        in     14    result tag, returned on ``sum_tag``
``dsp_data``       in     256   grid word
``dsp_copy_valid`` in     1     copy slot: read the receive half
``dsp_copy_index`` in     8     receive position
``dsp_copy_tag``   in     14    result tag
``sum_valid``      out    1     result of an add or copy
``sum_tag``        out    14    ``{forward, to_minus_face, cube address}``
``sum_data``       out    256   sum or copied word
``fwd_valid``      in     1     forwarded block word, credit already reserved
``fwd_data``       in     256   forwarded word
``bist_start``     in     1     one-cycle pulse: run March C- on the four macros
``bist_busy``      out    1     BIST running
``bist_done``      out    1     BIST finished; held until the next start or reset
``bist_fail``      out    1     a mismatch was seen; held with ``bist_done``
``scan_*``         in/out       ``scan_en``, ``scan_mode``, six chains
================== ====== ===== =====================================================

Every face input and output is registered inside the partition near its pin.
Latencies between these pins are given in the specification (Face partition).

APB registers
-------------

The registers are in the pclk domain. ``apb_pready`` is low during the APB
reset and for 4 pclk cycles after ``presetn`` rises: two synchronizer stages,
then two ready registers. The status synchronizers are cleared in the APB reset
and refill at the first edge after it, and the second ready register makes sure
that every access is answered from a decode of the refilled status. An access in
that time is served with wait states. After that every access completes without
wait states, with its response from flops. An access to an address not listed, a
write to a read-only register, or a command refused as below, ends with
``apb_pslverr`` high and changes nothing. A read of CTRL or BIST_CTRL returns 0.
Bits outside the fields below read as 0 and are ignored on a write.

======= ============= ====== ============ ==============================================
offset  name          access reset        fields
======= ============= ====== ============ ==============================================
0x000   CTRL          W      0            bit 0 START_FOLD, bit 1 START_UNFOLD
0x004   STATUS        R      0            bit 0 BUSY, bit 1 FOLD_DONE, bit 2
                                          UNFOLD_DONE, bit 3 REJECTED, bit 4
                                          CORE_IN_RESET, bit 5 CMD_PENDING
0x008   FACE_ENABLE   RW     0x3F         bits 5:0, one a face: xp, xn, yp, yn, zp, zn
0x00C   BIST_CTRL     W      0            bit 0 START
0x010   BIST_STATUS   R      0            bit 0 BUSY, bit 1 DONE, bits 13:8 FAIL, one a
                                          face as in FACE_ENABLE
0x014   ID            R      0x48584501   constant
======= ============= ====== ============ ==============================================

Commands. A write to CTRL or BIST_CTRL with one command bit set sends that
command to the core through a request and acknowledge handshake; the write
itself completes at once. A command write is refused with ``pslverr`` when no
bit or more than one bit is set, while a previous command is still in the
handshake (CMD_PENDING), or while the core is in reset (CORE_IN_RESET). The
handshake takes about 2 pclk and 4 clk cycles. Once ``apb_pready`` is high,
CORE_IN_RESET reads 1 in every STATUS read while the core is in reset, except
just after ``rst_n`` falls, while the flag crosses (Requests that meet, below).

The command carries the value of FACE_ENABLE at the time of the CTRL write.

In the core, START_FOLD or START_UNFOLD starts an exchange, and BIST START
starts all six face BISTs, only when the core flags behind STATUS.BUSY and
BIST_STATUS.BUSY are both low. Otherwise the command is dropped and REJECTED is
set. Each BUSY falls one clk cycle after its DONE rises, so a command that
reaches the core in that cycle is refused although the exchange or BIST has
ended. Software cannot see BUSY low any earlier. The core keeps the command's
face enables until the exchange is done or the core is reset, so a later
FACE_ENABLE write or an APB reset does not change a running exchange. Every
command that is taken, BIST included, clears REJECTED, FOLD_DONE and
UNFOLD_DONE; BIST START also clears BIST DONE and FAIL. STATUS.BUSY covers
exchanges only.

Status bits are synchronized into the pclk domain bit by bit, so STATUS and
BIST_STATUS show core values 2 to 3 pclk cycles late. Where software reads one
bit as a sign of another, the core changes the two a clk cycle apart, so a read
sees them in order:

- a STATUS read that shows BUSY low after an exchange also shows its FOLD_DONE
  or UNFOLD_DONE;
- a BIST_STATUS read that shows DONE also shows every FAIL bit of that BIST,
  and one that shows BUSY low after a BIST also shows DONE;
- the BUSY bit that a started command sets, or REJECTED for a refused one,
  reads high no later than CMD_PENDING reads low.

Bits that change on the same clk edge can be seen apart for one read. For
example, at a start BUSY rises on the edge that clears FOLD_DONE, so one read
can show both high or both low.

Requests that meet
------------------

======================================== =============================================
case                                     outcome
======================================== =============================================
CTRL write while an exchange runs        the write completes; the core drops the command
                                         and sets REJECTED; the exchange goes on
BIST START while an exchange runs        as above, REJECTED set, no BIST
START while a BIST runs                  as above
any command while CMD_PENDING            ``pslverr``, dropped
FACE_ENABLE write during an exchange     kept for the next start; the running exchange
                                         uses its copy
APB reset during an exchange             registers return to defaults; the exchange goes
                                         on and ends normally
APB reset while a command is pending     the command may be taken or dropped (order free);
                                         a command cut short may arrive with no bit set
                                         and does nothing; software reads STATUS after
                                         the reset
core reset while a command is pending    the command is dropped and acknowledged
command written just after ``rst_n``     CORE_IN_RESET reads 1 only 2 to 3 pclk cycles
falls                                    after ``rst_n`` falls. A command written before
                                         then completes on APB without ``pslverr``, and
                                         the core drops it as a command pending at a core
                                         reset, without setting REJECTED
core reset during an exchange            exchange aborted; STATUS reads 0 but
                                         CORE_IN_RESET while it lasts
APB access in the first cycle after      served with wait states until ``apb_pready`` rises
``presetn`` rises                        (4 pclk cycles), then answered from the refilled
                                         status synchronizers. If the core is in reset,
                                         CORE_IN_RESET reads 1 and a command gets
                                         ``pslverr``
APB access in the first cycle after      CORE_IN_RESET still reads 1 for up to 3 pclk
the core reset ends                      cycles, and a command then gets ``pslverr``
command in the clk cycle after DONE      refused and REJECTED set, because BUSY falls one
rises                                    cycle after DONE
start in the first cycle after the       runs normally; reads outstanding before the
core reset is seen to end                reset never answer
two forwarded words for one port         cannot occur: one release a cycle, each with a
                                         reserved credit
grid write and read of one cube          the interlock issues the read after the write is
                                         accepted; the read returns the written data
stage write and transmit read, one half  the stage writes; the transmit read waits a cycle
receive pop and dispatch read, one half  the dispatch reads; the pop waits a cycle
neighbor flit before our start           held in the FIFO; credit returned after start
face disabled at one end of a link only  the neighbor's flits stay in our FIFO and are taken
                                         by the next exchange; software disables both ends
                                         of a link together
======================================== =============================================

BIST
----

BIST START runs March C- on the four macros of every face at once: w0 up;
r0 w1 up; r1 w0 up; r0 w1 down; r1 w0 down; r0 down, with all-zero and all-one
words, about 2,600 clk cycles. BIST_STATUS.DONE rises when all six faces are
done, and FAIL shows which faces saw a mismatch. The BIST leaves the macros'
contents undefined, so run it outside an exchange.
