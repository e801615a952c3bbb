Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
read only the requirements and the plan. Each worked concrete cases through it
and reported faults with a failing case. A second set of cases came later from
another reading of the plan and the requirements. The table keeps every finding
with the fix that followed and the test or run that covers it. Run names are
the testbench's plusargs (Dovecote-HXE verification, section Runs).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The two ends of a link leave reset up to 7 cycles apart. A receiver that
       returns its whole depth at release loses those credits into a sender
       still in reset, and the first fold deadlocks.
     - high
     - No credit exchange at start-up. The sender's count resets to the
       receiver's depth, a receiver returns a credit only for a flit taken, and
       an exchange starts only on an APB command.
     - Murphi link model (independent releases, flit in flight); run
       ``test=resets``
   * - R2
     - A closed partition clock freezes the credit counter, so credits for the
       last flits of a pass are lost and unfold x deadlocks.
     - high
     - Link-facing logic runs on the ungated clock; only the compute side is
       gated; ``tx_valid`` and ``rx_credit`` are low before the gate closes.
     - run ``test=neighbors`` (neighbors 1,000 cycles early or late, pops held
       200 cycles at each pass end)
   * - R3
     - An unfold forwarded word reaches a transmit port with no credit and
       waits past 9 cycles or overflows the far FIFO.
     - high
     - Unfold forwards are second reads of the receive half, released only
       against a credit that B reserved at its block.
     - Murphi forwarding model (B starved); top assertion on the 7-cycle path
       and on credits; run ``test=stalls``
   * - R4
     - A halo cube held for forwarding was read by unfold x before its copy was
       written, so the fold-time value was sent.
     - high
     - Every received cube is written on arrival; forwarding is a second read;
       send x waits for every write of copy z.
     - run ``test=stalls`` (yp credits held in unfold y), checked word by word
   * - R5
     - One grid round trip for each forwarded word takes the exchange to about
       5,500 cycles.
     - high
     - Forwarded cubes form one block in each send order; a grant per held
       credit releases words back to back.
     - Murphi forwarding model; runs ``test=workload`` and ``test=g40``
   * - R6
     - No workload window reaches the defined peak, so IR judged at the window
       is optimistic.
     - high
     - Own IR script scales the window to P_peak and reports 1.25 times
       P_peak per rail through both levels; sign-off's locked limits stay the
       floor.
     - ``make check-ir`` (``scripts/ir_peak.sh``), which scales the peak
       window's simulated activity to one access per slab half and one add
       per cycle, macros at 3.5 mW; on the final databases of both levels
       (face-7, top-9) it reads 3.04% (VDD) and 3.20% (VSS)
       against 3%, a miss, with one scale on every data net (an upper bound)
   * - R7
     - Reads outstanding at a core reset answer a new exchange.
     - high
     - The grid memory shares the core reset (interface contract).
     - run ``test=reset_core`` (reset with reads outstanding, start right after)
   * - R8
     - Readies that end only at a flop make the write register send a word twice
       or every other cycle.
     - high
     - ``grid_rd_req_ready`` and ``grid_wr_ready`` drive their output
       registers' hold enables in the same cycle, in a cluster at the west pins.
     - SS setup on both inputs at the top; run ``test=stalls`` (readies toggling
       and held high)
   * - R9
     - The throughput floor took reads alone and missed the write-bound unfold.
     - medium
     - Floor 3,936 cycles (fold 2,584 reads, unfold 1,352 writes).
     - runs ``test=workload`` and ``test=g40`` print fold and unfold cycles
   * - R10
     - With the port's own 7-cycle loop, a 6-entry FIFO leaves no room for
       flight, and a long flight cuts throughput.
     - medium
     - The PHY returns credits beside the port; the credit loop is stated in
       cycles with each share; expected rise 6F.
     - runs ``test=flight`` (rise 6F) and ``test=loop`` (longest loop, no rise)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The partition clock gate stays closed through reset, so synchronous reset
       never clears the gated flops, and a random adder valid bit writes a false
       result after reset.
     - high
     - The partition gate is forced open while the partition is in reset, and
       the minimum reset length includes the edges that clear it.
     - every run of sign-off's gate simulation starts from random state
       (passes at both levels, at the top with the partition assertions as
       at 950c5f4); run
       ``test=resets`` starts from a random state
   * - S2
     - The minimum reset length left out the reset skew between nodes, so a
       stale flit lands after one end leaves reset.
     - high
     - Minimum core reset length is 100 + F + S clk cycles.
     - Murphi link model (short-reset configuration fails); run
       ``test=resets`` at exactly that length with releases offset by S
   * - S3
     - The plan named both the remote FIFO and the local PHY as owner of the
       transmit credits.
     - medium
     - Credits end at the local PHY, whose transmit buffer holds at least the
       initial count; the PHYs carry flow control between nodes and are cleared
       by the core reset.
     - interface document; the bench's PHY model
   * - S4
     - A stalled grid write holds a write-back result in ``sum_`` and delays a
       forwarded word behind it past 9 cycles.
     - high
     - A write-buffer entry is reserved before an add's read data is taken or a
       copy is issued, so the result path never stalls.
     - Murphi forwarding model (write path stalled); top assertion; run
       ``test=stalls``
   * - S5
     - An APB reset changes live face enables under a running exchange.
     - medium
     - The core copies FACE_ENABLE at the start command and uses only the copy.
     - run ``test=reset_apb`` (reset mid-exchange with one face disabled)
