Top flow rework on face-7's views (top-12)
==========================================

Top-12 is the top's flow with the link strips removed, the partitions'
columns on the spine strap pitch, early clock leaves delayed to the register
mean, the chains ordered by clock leaf and hold repaired in both modes. It
runs on top-11's synthesis (the RTL before b4b81e1) and face-7's views, with
the grid as at 3d9fadc, so its figures judge the flow and not a layout for
sign-off. Top-13 carries the same flow on face-8's views, the new grid and
the current RTL.

Link strips
-----------

The 3,096 link nets now run straight from their die pins to the partitions'
pins and are kept from buffering (``set_dont_touch``). The strip rows, their
grids and the edge-row stage are gone, and the die edge stands four rows from
the partitions. Top-12 holds 659 port buffers where top-11 held 3,755.

Clock tree
----------

The builder left the leaves nearest the root well ahead of the rest. Every
leaf more than 15 ps ahead of the register mean at SS now gets BUFx12 stages
(441 buffers in three rounds):

================================== ============== ==============
figure at SS, after the tree       top-11         top-12
================================== ============== ==============
register clock pins                662.2-777.4    670.4-730.4
register spread                    115 ps         60 ps
grid port registers to the mean    -122 ps        -9 ps
register tree delay stages         7              6
setup after the tree stage         -21.7 ps       +2.8 ps
================================== ============== ==============

Scan chains by clock leaf
-------------------------

The first version regrouped each whole chain by leaf. A gated leaf's flops
then lay along the whole band, the SI wires grew from 22 mm to 195 mm, and
global routing ran 40 extra iterations without removing its overflow::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_grid_port.g_buffer\[0\].entry_clk

We stopped it. Grouping within windows of 24 flops along the chain leaves
5,522 SI pins on another leaf (9,347 by location alone, on top-11's tree) at
38 mm of SI wire, and global routing then had no overflow. The shift hold
stage still placed 8,210 cells on SI pins (10,891 in top-11), because at its
20 ps margin a neighbour on the same leaf is also short. The margin is now
10 ps, and the tree stage's hold repair holds ``scan_en`` at 0 so as to leave
the SI pins alone, since in top-12 it had put 8,088 cells on them before the
shift hold stage added its own. (Correction, from top-14: the SI hold checks
stay timed under that case analysis, and top-14's tree stage put 15,618 cells
on SI pins; see ``top14_route.rst``.)

Global route and hold
---------------------

================================== ============== ==============
figure                             top-11         top-12
================================== ============== ==============
overflow at global route           0              0
setup at global route, SS          -2.1 ps        -20.3 ps
hold cells of the hold stage       1,805          1,568
setup after the hold stage         -2.1 ps        -0.6 ps
hold after the hold stage          +7.6 ps        -17.4 ps
cells after the hold stage         71,870         63,490
================================== ============== ==============

The hold stage now collects short pins of both modes at SS, TT and FF. It
left 1,680 pins:

- 1,548 partition link pins (``u_face_*/rx_data``), worst -26.8 ps at FF.
  The partition met hold there against its own clock, but at the top its
  registers are clocked through about 690 ps of tree, whose 5% late derate
  the partition's own 270 ps does not carry. A link net has no rows beside
  it for a cell. The fix belongs in the partition's hold margin on the link
  inputs or in a shorter top tree, and neither is built yet.
- 132 grid port registers whose setup slack cannot pay for a cell.

The worst setup path after global route is the grid port's R8 path
(``grid_wr_ready`` to the write data registers): 197 ps of logic against the
350 ps budget, of which the 5% derate on the 690 ps tree takes about 65 ps,
since a port's reference clock and its register share no path for
reconvergence credit. Both misses come from the tree's insertion delay, which
the register tree has because it waits for the far partitions' trunk.

Top-13 stopped in placement repair
----------------------------------

Top-13 (the RTL at b4b81e1, 38,163 cells; face-8's views; the new grid;
die 463.104 x 313.200 um with columns 156.6 um apart) reached placement repair
with setup at -575.8 ps over 1,553 endpoints, and we stopped it. With ideal
clocks its global placement reads -1,042.5 ps at the grid port's write data
registers, against -50.8 ps for top-12 at the same stage::

    u_grid_port.buffer_read_pointer[1] -> place10892 (324.6 ps) -> place10863 (504.3 ps) -> place10852 (393.3 ps)
        -> ... -> u_grid_port.grid_wr_data[47]/D   slack -1042.49

The placer spread the write buffer's 4,320 entry registers from x 25 to
367 um (mean 170 um), where top-12 had them within 26 to 253 um (mean 128 um),
so the 16-to-1 read mux behind the write data registers at x 7 to 21 um spans
most of the spine. A region for the write buffer beside the grid port
cluster is the next change; it was not tried. Top-13's databases stop at
``3_1_global.odb``.

Not done
--------

- top-12's detailed route (8 threads, the router's own iterations) ended its
  first pass with 27,326 violations, against 29,941 for top-9's first pass
  on 13 threads, and was stopped at the start of the second pass for the
  session's end. Where the violations lie was not read. It is not extracted
  or signed off.
- The tree's insertion delay is not yet reduced.
