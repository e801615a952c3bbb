Top cells by origin (top-9, top-11)
===================================

The counts and areas below are the ``ORIGIN`` lines of ``scripts/cell_origin.tcl``, run as
``CELL_ORIGIN_ODB=<database> openroad -no_init -exit scripts/cell_origin.tcl`` on the top-11
databases in ``build/top11`` and on top-9's ``build/hxe_top/final/final.odb``. It ran from the
working tree at 62c3698, before it was committed, and the tables were typed from its output.

The top-11 netlist (``build/top11/synth/1_synth.v``, top-10's synthesis) holds 38,344 cells. The figure
of 38,491 in ``signoff.csv`` and in the whole sign-off run is top-9's synthesis. After the hold
stage top-11 holds 71,870 cells, and routing adds only fillers. Of the 35,889 cells that the flow
added, 26,309 are hold cells, and 20,873 of those sit on scan-in pins only.

How a cell is classed
---------------------

The script reads only the database. Taps, fillers, ties and partitions are known by their master.
Every other instance is classed by its name, which each stage of the flow gives in its own form:

=============== ===================================================== ==================================
class           stage                                                 names
=============== ===================================================== ==================================
synthesis       Yosys, then the scan swap, which keeps the names      ``_123_``, ``u_merge.q...``
port buffer     ``buffer_ports`` and ``insert_buffer`` in place.tcl   ``input12``, ``output34``,
                                                                      ``scan_en_port_buffer1``
repair buffer   timing-driven global placement, ``repair_design``,    ``place12``, ``wire12``,
                ``repair_timing``                                     ``load_slew12``, ``rebuffer12``,
                                                                      ``clone12``
clock tree      ``clock_tree_synthesis``, and the trunk, register     ``clkbuf_*``, ``delaybuf_*``,
                delay and partition branches of cts.tcl               ``partition_trunk_3``,
                                                                      ``u_face_xp_clock_2``
hold cell       ``repair_timing -hold`` in cts_repair.tcl, hold.tcl,  ``hold123``, ``hold_cell_12``,
                shift_hold.tcl, eco.tcl                               ``shift_hold_12``, ``eco_hold_12``
=============== ===================================================== ==================================

A name must match exactly one class, or the script stops with the name. Hold cells are then
split by their loads. The output of each hold cell is followed through every buffer after it to
the final pins. A cell whose final pins are all scan pins (a flop's SI, a partition's ``scan_in``,
a ``scan_out`` port) counts as an SI hold cell. A cell with no scan pin among them counts as a
functional one, and a cell that reaches both counts as mixed. Synthesis cells that repair later
resized stay in synthesis. The placer's timing-driven repair also removed 2,361 of the netlist's
buffers, and the tie repair replaced its two ties, so 35,981 of the 38,344 synthesized cells remain.

Both failures were seen once. In its first version the synthesis pattern took any name with a dot,
so ``clkbuf_leaf_15_u_grid_port.g_buffer\[1\].entry_clk`` matched two classes and the script
stopped on it. A copy of ``5_1_hold.odb`` with one extra buffer named ``spare_buffer_1`` stops it
with ``matches 0 classes``.

Results
-------

Shares count cells, which excludes taps, fillers and the six partitions. Areas are in um2.

================== ================ ========== ================ ==========
class              top-11 hold,     area       top-9 final      area
                   top-11 routed
================== ================ ========== ================ ==========
synthesis          35,981 (50.1%)   6,107.6    36,111 (48.0%)   6,119.1
port buffers       3,755 (5.2%)     274.1      3,753 (5.0%)     274.0
repair buffers     4,288 (6.0%)     485.4      4,194 (5.6%)     488.9
clock tree         1,499 (2.1%)     350.6      1,514 (2.0%)     354.1
hold, functional   2,827 (3.9%)     204.8      6,822 (9.1%)     487.3
hold, mixed        2,609 (3.6%)     190.2      1,609 (2.1%)     117.3
hold, SI           20,873 (29.0%)   1,406.3    21,245 (28.2%)   1,415.2
ties               38 (0.1%)        1.7        38 (0.1%)        1.7
**cells**          **71,870**       9,020.7    **75,286**       9,257.6
taps               2,566            74.8       2,566            74.8
fillers            0 / 660,325      18,902.1   653,053          18,665.3
partitions         6                108,458.4  6                108,458.4
================== ================ ========== ================ ==========

The top-11 hold database (``5_1_hold.odb``) and the routed one (``6_route.odb``) give the same
figures apart from the fillers, which the route stage places (the filler area is the routed one's).

Through the top-11 stages the cells grow as follows:

================== ========== ========== ========== ============== ==========
class              2_3_scan   3_1_global 4_cts      4_2_shift_hold 5_1_hold
================== ========== ========== ========== ============== ==========
synthesis          38,342     35,981     35,981     35,981         35,981
port buffers       0          3,755      3,755      3,755          3,755
repair buffers     0          3,917      4,275      4,275          4,288
clock tree         0          0          1,499      1,499          1,499
hold, functional   0          0          1,993      1,993          2,827
hold, mixed        0          0          2,609      2,609          2,609
hold, SI           0          0          9,011      19,902         20,873
ties               2          2          38         38             38
**cells**          38,344     43,655     59,161     70,052         71,870
================== ========== ========== ========== ============== ==========

By stage, top-11's SI hold cells are 9,011 from the hold repair after the tree, 10,891 from
shift_hold.tcl and 971 from hold.tcl. Its mixed cells all come from the repair after the tree. The
functional ones are 1,993 from that repair and 834 from hold.tcl. For top-9 the SI cells are 9,075,
11,738 and 432, and hold.tcl put 2,651 cells on functional pins.

What no function needs
----------------------

The SI hold cells serve only the shift path. Top-11 has 20,873 of them for its 10,908 scan flops,
29% of its cells and 1,406 um2 (15.6% of the standard-cell area). They are needed because every
chain links a flop's QN straight to the next SI, across clock-gate branches that arrive up to 75 ps
apart at FF. Each SI is then padded to 20 ps of hold. A chain order that followed the clock tree,
or a lockup latch where a chain changes branch, could remove many of them. Neither has been tried.
The 2,609 mixed cells delay shift and function paths alike, so this record cannot say which path
needed them. Taps and fillers carry no signal. Of the port buffers, 2,576 drive a partition pin
from a die pin, or a die pin from a partition pin, with nothing between. They have no logic
function, but they do isolate the pin electrically, and no run without them exists.

Not checked
-----------

- The classes rest on names. If a later stage reused one of these name forms, its cells would be
  counted in the wrong class without an error.
- The split of the hold cells follows connections only. It was not compared with the timing
  reports of either mode.
- The partitions' own cells (25,130 each in face-7) lie inside the six partition instances and
  are not counted here.
