March C- BIST on the final netlists
===================================

On face-9b and top-14n
----------------------

The same target ran on the current final databases, ``make check-bist
CHECKS=build/checks_final14n BIST_FACE=build/face9/final/final.odb
BIST_TOP=build/top14n/final/final.odb`` with the scripts at e6f9609: face-9b,
the signed-off partition, and top-14n, top-14's routed database through the
ECO stage unchanged (top-14's own ECO adds only buffers and hold cells). Both
runs pass (``build/checks_final14n/bist.log``)::

    BIST fault: none
    BIST DONE seen 2610 clk cycles after the command, BIST_STATUS 00000002
    PASS pass: 24 macros ran March C-
    BIST fault: yn.transmit_high (slot 15) word 90 bit 77 stuck at 1
    BIST DONE seen 2610 clk cycles after the command, BIST_STATUS 00000802
    PASS fault: 24 macros ran March C-

The sections below describe the first run, on top-9 with face-7.

The slab BIST was run through APB on the final netlists: top-9's netlist with
its six ``hxe_face`` instances, each one face-7's partition netlist. Every one of
the 24 macros ran March C-, and ``BIST_STATUS`` read exactly DONE. A second
run with one stuck-at cell planted in a macro of face yn read DONE with the
yn FAIL bit (bit 11) and nothing else.

The run is ``make check-bist CHECKS=build/bistD``, which writes both netlists
from ``build/hxe_face/final/final.odb`` (face-7) and
``build/hxe_top/final/final.odb`` (top-9) with ``scripts/write_netlist.tcl``
and simulates them in Icarus 13.0 with the kit's cell models
(``scripts/cell_models.tcl``) and our SRAM model ``tb/fakeram_256x128.v``.
The scripts were those of this change, uncommitted, in the working tree on
eee75f7. Outputs are in ``build/bistD/bist``. The target takes about 6.5
minutes, with the two simulations side by side.

Testbench
---------

``tests/cases/bist_netlist_tb.sv`` drives the top's ports only. The links and the grid
port stay idle and scan is off. The sequence follows the BIST and APB
registers sections of the Dovecote-HXE interface:

- Both resets are held (100 clk and 4 pclk cycles), then STATUS is polled
  until it reads 0 (CORE_IN_RESET clear).
- ID must read 0x48584501 and BIST_STATUS 0.
- BIST_CTRL is written with START, which must not answer ``pslverr``.
- BIST_STATUS is polled until DONE, with a limit of 20,000 clk cycles, and
  BUSY must have been seen.
- BIST_STATUS is read again 4 pclk cycles later and must equal the expected
  value exactly, because FAIL and DONE cross into the APB domain bit by bit.

Each macro model counts its own writes, reads and accesses with an unknown
enable, write or address. March C- gives 1,280 writes and 1,280 reads a
macro (five elements of 256 words each way), and every macro must show exactly
that between the command and the end, with no unknown access. In the
faulted run the faulted macro must also have returned at least one read that
the fault changed.

Stuck-at option in the SRAM model
---------------------------------

``tb/fakeram_256x128.v`` holds ``stuck_enable``, ``stuck_word``,
``stuck_bit`` and ``stuck_value``, which are off by default. The testbench sets
them through the hierarchy for the macro named by ``BIST_FAULT``
(FACE.HALF:WORD:BIT:VALUE, default ``yn.transmit_high:90:77:1``), and every
read of that word then returns that bit at the stuck value. The expected
status of the faulted run is DONE plus the FAIL bit of that face, unless
``BIST_FAULT_STATUS`` gives another value. The model's outputs do not change
when no fault is set. The RTL bench built with Verilator 5.046 on the edited model
still gives ``BENCH PASS`` for ``+test=bist`` (2,620 cycles, BIST_STATUS
00000002) and ``+test=workload``.

Results
-------

========= ================================================ ============ ============ ======
run       fault                                            BIST_STATUS  expected     result
========= ================================================ ============ ============ ======
pass      none                                             00000002     00000002     PASS
fault     ``u_face_yn`` ``u_slab.u_transmit_high.u_macro`` 00000802     00000802     PASS
          word 90, bit 77, stuck at 1
========= ================================================ ============ ============ ======

The make target's lines::

    face netlist: build/bistD/bist/hxe_face.v (build/hxe_face/final/final.odb)
    top netlist: build/bistD/bist/hxe_top.v (build/hxe_top/final/final.odb)
    cell models: 630 modules, 14 primitives in build/bistD/bist/cells.v
    BIST fault: none
    BIST DONE seen 2610 clk cycles after the command, BIST_STATUS 00000002
    BIST_STATUS 00000002, expected 00000002
    PASS pass: 24 macros ran March C-
    BIST fault: yn.transmit_high (slot 15) word 90 bit 77 stuck at 1
    BIST DONE seen 2610 clk cycles after the command, BIST_STATUS 00000802
    BIST_STATUS 00000802, expected 00000802
    PASS fault: 24 macros ran March C-

From the faulted run's log (``build/bistD/bist/fault.log``), face yn's four
macros::

    BIST macro yn.receive_low    1280 writes, 1280 reads, 0 unknown accesses, 0 reads changed by the fault
    BIST macro yn.receive_high   1280 writes, 1280 reads, 0 unknown accesses, 0 reads changed by the fault
    BIST macro yn.transmit_low   1280 writes, 1280 reads, 0 unknown accesses, 0 reads changed by the fault
    BIST macro yn.transmit_high  1280 writes, 1280 reads, 0 unknown accesses, 3 reads changed by the fault
    BIST PASS

The three changed reads are the r0 reads of word 90 in elements 1, 3 and 5.
The other 20 macros show the same 1,280 writes and reads with nothing
changed, in both runs. DONE is seen 2,610 cycles after the command, to within
one status poll (about 30 clk cycles).

Seen to fail
------------

We ran the target on bad inputs, each into its own folder under
``build/bistD``. The partition netlist of ``dead`` is a copy with ``ce_in``
of ``u_slab.u_transmit_high.u_macro`` tied to 0.

======= ============================================ ===========================================================
folder  input                                        outcome
======= ============================================ ===========================================================
bad     ``BIST_FAULT_STATUS=00000002``               ``BIST ERROR BIST_STATUS 00000802 is not 00000002``,
                                                     ``FAIL fault``, make exits 2
dead    the netlist copy                             both runs FAIL with ``BIST_STATUS 0000Xx02``, and each
                                                     transmit_high macro has 0 writes and 0 reads
                                                     (``did not run March C- exactly once``)
missing ``BIST_FACE=build/bistD/none.odb``           ``FAIL no file at build/bistD/none.odb``
short   ``BIST_SECONDS=150``,                        pass run ``BIST FAIL stopped after 150 s of run time``,
        ``BIST_FAULT=yn.transmit_middle:90:77:1``    fault run ``BIST FAIL bad fault`` on the unknown macro
======= ============================================ ===========================================================

Weaknesses and what was not checked
-----------------------------------

- BIST_STATUS names the face, not the macro. FAIL has one bit a face, so a
  fault in any of yn's four macros reads 00000802. The macro is known here only
  from the model's counts, which APB cannot see.
- One fault was run, a stuck-at-1 in one macro. Stuck-at-0, other macros and
  faces, coupling faults and faults in the BIST logic itself were not run.
- The simulation has zero wire and cell delay except 10 ps from clock to output
  in each flop, and no SDF was read, so it shows the netlists' function and
  not their timing.
- The SRAM model is our own behavioural one, not the kit's, and its read data
  goes unknown while the macro is not enabled. The macro's own timing and
  contents at power-up are not modelled.
- One start from reset with idle inputs was run. Random start states, a reset
  during the BIST and a START refused during an exchange are left to the RTL
  bench.
- The 20,000-cycle limit and the 40 us watchdog in the testbench were not
  seen to fire. The run-time limit was.
- The verification document's Verilator command stops on 175 warnings with
  Verilator 5.046, the same count with the committed SRAM model. The RTL
  bench above was therefore built with ``-Wno-fatal``.
