Top placement, clock balance and hold (top-9)
=============================================

Top-9 starts from top-8's scan database (face-7's views, RTL at 50dd8a4) and
changes four stages: placement density, the register tree's delay, repair
after the tree and hold after global route.

Placement density
-----------------

Top-8's global placement at a target density of 0.55 diverged and fell back
to a snapshot at 13% overflow. Its densest 20 x 5 um bins held 49% of their
area in cells before the tree, and 65 to 69% once the hold and SI cells had
been added. We placed the same database three ways on 4 threads each:

============================== =========== ================== ==============
global placement               densest bin setup after repair   result
============================== =========== ================== ==============
density 0.55 (top-8)           49%         log not kept       diverged
density 0.45, routability      42%         +27.6 ps           diverged
density 0.40                   38%         +23.7 ps           diverged
density 0.45, padding 2 sites  not read    not read           stopped
============================== =========== ================== ==============

The placer reports a minimum feasible density of 0.21 for the spine. The
0.40 run was kept (``place.tcl``). Its picture (``hxe_top_placed.png``)
shows the spine evenly filled from the grid port cluster at the west end to
the APB and scan pins at the east end.

Register tree and partition clocks
----------------------------------

Top-8 capped the register tree's delay at three stages. The trunk reaches the
z column (370 um from the clock pin) 372 ps after the edge at SS, so the z
partitions' pins were 134 ps late against their target. At FF that put 528
``rx_data`` pins of the z partitions 97 ps short of hold after global route,
with a library hold time of 129 ps at each pin from the partition's fast
view:

::

    u_face_zp/clk (hxe_face)         248.8  clock network delay
    library hold time                129.3
    u_face_zp/rx_data[133]           314.1  data arrival time
    slack (VIOLATED)                 -72.0

The cap is now twelve stages, which only guards against a trunk that never
arrives. The spread placement made the register tree itself about 90 ps
deeper, and seven stages were needed:

==================== ========== ==========
figure, SS           top-8      top-9
==================== ========== ==========
register delay       3 stages   7 stages
register mean        506.4 ps   692.6 ps
partition target     237.9 ps   424.1 ps
x partitions' pins   251 ps     440.6 ps
y partitions' pins   256 ps     421.1 ps
z partitions' pins   373 ps     419.1 ps
==================== ========== ==========

Each stage adds about 1 ps of derate to every port path.

Repair after the tree
---------------------

Two nets stood far over the 320 ps slew limit in top-8: a TIEHI that held the
core reset synchronizer's D and SETN pins and 12 more loads (369 ps), and the
``scan_mode`` port buffer driving eight loads over 90 um (581 ps), which
``repair_design`` had left while case analysis held the port. The tree stage
now gives each tie load its own tie cell and repairs the design with
``scan_mode`` free. After global route one inverter was left at 335 ps; the
hold stage repairs slew again first, and no pin is over the limit after it.

Hold
----

After the tree and the SI stage (11,738 SI hold cells), hold in the flow's
placement view failed at 177 pins, all in the grid port: the ``grid_rd_data``
input registers sit up to 97 ps after the mean register arrival that the
input budget counts from. Global route took that to 1,672 endpoints at
-73.8 ps. ``repair_timing -hold`` under incremental routing had not ended its
first pass after 15 minutes and was stopped.

``hold.tcl`` is a stage of its own. It puts a cell beside each pin that is
short of 10 ps at either corner (BUFx2, HB1xp67 or HB4xp67 by the delay asked
for), only where the pin's setup slack covers the cell's delay at SS with 5 ps
to spare, and routes each round's new nets together. Its first version sized
the cells by the hold asked for at FF and took the grid port's write
registers to -15.2 ps of setup; the second counts each cell's SS delay:

::

    HOLD round 1: 2283 pins under 10 ps
    HOLD round 1: 2253 cells placed, 30 pins left for lack of setup
    HOLD round 2: 796 pins under 10 ps
    HOLD round 3: 94 pins under 10 ps
    HOLD round 4: 30 pins under 10 ps
    HOLD 3083 hold cells
    HOLD STAGE func setup -2.5 ps, hold -1.3 ps

On top-8's global-route database the same stage took hold from -97.2 ps to
+10.0 ps with 2,475 cells and left setup at +3.3 ps. The 30 pins left are in
the grid port (grid_wr_data, grid_rd_req_addr and the write and read
pointers), with hold between -1.3 and +10 ps and too little setup for a cell.

============================= ============ ============
flow view, func               top-8        top-9
============================= ============ ============
setup after the tree (SS)     +7.5 ps      +0.4 ps
hold after the tree (FF)      -88.2 ps     -72.4 ps
hold after the SI stage       not read     -52.3 ps
setup after global route      +3.3 ps      -2.5 ps
hold after global route       -97.2 ps     -73.8 ps
hold after the hold stage     none         -1.3 ps
shift setup / hold            +796.6/-83.9 +760.8/+10.0
============================= ============ ============

The setup miss after global route is on the write address and column
registers of the grid port, behind ``grid_wr_ready`` (design-review finding
R8), at -2.5 ps.

Detailed route
--------------

Detailed routing ran on 13 threads from the hold stage's database. Its first
pass took 40 minutes and left about as many violations as top-8's (29,941
against 32,444), so the lower density did not ease the router's first pass.
The second pass took 51 minutes and the third 36 minutes:

::

    [INFO DRT-0199]   Number of violations = 29941.
    [INFO DRT-0199]   Number of violations = 5195.
    [INFO DRT-0199]   Number of violations = 4,088.

The third pass left these, by rule and layer:

::

    Viol/Layer      M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     M7
    CutSpcTbl        0      0      0      0     41      0    144      0     10      0      0
    EOL              0    137      0     26      0     31      0      2      0     10      0
    Metal Spacing    5     23      0    338      0     73      0     13      0     19      0
    Recheck         10    313      0    224      0     26      0      0      0      0      0
    Short            0     70      1   1758      0     36      0      0      0     10      2
    eolKeepOut       0    531      0     71      0    151      0      4      0      8      0

Of the 1,758 shorts on M3, 1,222 lie within 7 um of the north and south die
edges, where the link strips hold the link ports' buffers under their
pins, and 200 more along the spine's north edge at the partitions' pins.

The route stops after these three passes (``route.tcl``) so that the top reaches its
final views and GDS in this pass of the flow; the ECO stage leaves a routed
database with violations as it is, since its detailed_route would run the
whole route again.

Final views and first sign-off runs
-----------------------------------

Extraction of the routed database read setup -51.5 ps at SS (at
``u_face_xp/rx_data[20]``), hold -3.1 ps at FF (grid port buffer registers)
and 214 pins over their slew limit, in the flow's own view:

::

    ECO 4088 routing violations left
    ECO setup -51.5 ps, hold -3.1 ps, 214 slew and 0 capacitance violations

The ECO stage left the database unchanged, and the final database, netlist,
SPEF and GDS were written from it (GDS stream without via warnings). We then
started sign-off on the top in parallel groups, each with its own output
folder, since a whole run would not have ended in this pass:

===================== ========================================================
group or check        result on top-9 (runs stopped at the end of this pass)
===================== ========================================================
placement, grid       PASS (4 and 7 items)
size, equiv           PASS; 38,491 cells after synthesis
crossings             PASS (7 items)
structure             FAIL on unused APB bits, then PASS once they were listed
rtl                   FAIL: 5 outputs, 1,122 registers differ over random cycles
parasitics, corners   PASS
slack                 FAIL: setup -51.4 ps (270 endpoints), output setup
                      -41.0 ps (27), hold -3.1 ps at FF (4)
electrical            FAIL: 194 pins over the slew limit at SS, 58 at TT, FF
clocks, sdc, others   not ended when this pass stopped
routing, power, ir,   not ended when this pass stopped
macros
gatesim, levels       not ended when this pass stopped
drc, lvs              not ended when this pass stopped
===================== ========================================================

The structure check found 14 read data bits of ``apb_prdata`` constant and 26
bits of ``apb_pwdata`` unread. The register map leaves them unused, so they
are now listed in the configuration with that reason. The rtl check is a new
miss, listed in ``signoff/pending``: the five output bits that differ are
exactly the bits at or above 14 that the ID register sets, and 198 registers
of the RTL have no partner in the netlist. The cause (state machines recoded
and registers merged by synthesis) is in ``top_signoff_whole.rst``, with the
whole sign-off run that followed.
