Release 3.0 floorplans on the compact outline
=============================================

Release 3.0 lays release 2.1's design out again in a die of at most
38,360 um2. The outline is the largest 1.6:1 core in whole row pairs whose
die stays under that bound: core 244.512 x 152.820 um, die
246.672 x 154.980 um (38,229 um2, 79.7% of the frozen outline). The
specification's outline section derives it. Cells and macros of the
synthesis take 57.8% of that core (12,780 and 8,818 um2), and after the tree,
repair and spare cells 64.6% (the flow's design area, 24,129 um2), against
45.9% and 51.3% in release 2.1.

Six floorplans were placed and globally routed with the clock tree in, each
from synthesis in a build folder of its own. All ran on commit 9e3f403 with
the outline and the constraints' clock transition limit changed in the
working tree, and all but the first also with the tree sizing after repair
(both later committed, in 09d838b and a278b5c). The pictures show each
placement at global route with the GCells that the last global route left
over the router's adjusted capacity in red.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - APP0, CN0 at (um)
     - APP1, CN1 at (um)
     - Placed WNS
     - Setup, hold at global route
     - GCell edges over
     - Tightest area
     - Wire length (um)
     - Tree pins over 60 ps
     - Cells and macros over the core
   * - compact-A
     - release 2.1's shares (column 26%, east strip 10%), stacks at the top
     - (91.06, 23.10), (107.59, 69.90)
     - (187.87, 23.10), (187.87, 69.90)
     - -32.0
     - +30.5, +8.0
     - 18
     - 106%
     - 886,553
     - 4 (62.0 ps)
     - 64.6%
   * - compact-B
     - A with the read fan-out held to 50% density
     - as A
     - as A
     - -9.9
     - +27.9, +8.0
     - 24
     - 98%
     - 917,766
     - 0
     - 64.7%
   * - compact-C
     - B with the column at 29%
     - (83.71, 23.10), (100.24, 69.90)
     - as A
     - -6.9
     - +34.8, +8.0
     - 39
     - 103%
     - 880,865
     - 0
     - 64.6%
   * - compact-D
     - column at 29%, no fan-out density
     - as C
     - as A
     - -67.1
     - +25.4, +8.0
     - 37
     - 107%
     - 887,916
     - 0
     - 64.5%
   * - compact-E
     - A with the stacks at the bottom of the core
     - (91.06, 1.27), (107.59, 48.07)
     - (187.87, 1.27), (187.87, 48.07)
     - -28.0
     - +39.7, +8.0
     - 22
     - 103%
     - 890,110
     - 0
     - 64.6%
   * - compact-A2
     - A with the tree sized after repair
     - as A
     - as A
     - -32.0
     - +30.0, +8.0
     - 18
     - 109%
     - 886,316
     - 0
     - 64.6%

The loop memory is at (1.08, 1.08) and the RE buffers at (1.08, 69.90) and
(37.80, 69.90) in every floorplan. The last column is the flow's design
area (cells and macros, after the tree and the repair at global route) over
the core of 37,366 um2. Setup is the flow's worst slack at SS in
``func`` at global route, hold its worst at FF, both in ps. "GCell edges
over" counts the edges that the last global route left over the adjusted
capacity, and the router reported free tracks on every one of them. The
tightest area is the router's own figure for the fullest 2.3 um square, as a
share of what detailed routing can fill. Release 2.1 had 2 such edges and a
tightest area of 109% at the same stage (in its rebuild, release-rebuild-3), and routed without a violation.

Where the routes crowd
----------------------

The first floorplan only scales release 2.1's, whose macros and shares the
scripts find by query. It met setup at global route by 30 ps, and the
crowded GCells lay where the 192 read registers of APP1 hand their outputs
to the QSN, at the bottom of the stack, and at the pin edges of the check-node
macros. The stack of check-node and APP macro is 130.8 um tall, so the
channel under it shrank from 40.4 um in release 2.1 to 22.0 um, and the QSN,
the decoder control and the east-west wires of the APB and the paging chain
now share it with the read windows of both APP macros.

.. image:: images/compact_A.png
   :width: 100%

Floorplan B held the cells just past each APP read slice to 50% density in
global placement, over the 12 um window of the read pins and 10 um wide.
The crowding at APP1's read window stayed, because it lies inside the slice
itself, and the wire length grew by 31 mm. Floorplan C widened the decoder
column from 26% to 29% of the core, which gives the QSN more room between
the stacks. It kept B's fan-out blockage. Its wire length was the shortest
and its setup better, but more edges crowded, at the pin edges of APP1 and
CN1. Floorplan D is C without the fan-out blockage and did no better than A.
Floorplan E put the stacks on the bottom edge of the core, so that the free
channel lies above the check-node macros and the QSN sits beside the read
windows. It had the best setup at global route, and the crowding moved to
APP1's write and address pins.

.. image:: images/compact_E.png
   :width: 100%

Routed trials
-------------

Every floorplan met setup at global route with 25 ps or more, so three were
routed to see what detailed routing made of the crowding. C routed with no
violation after five iterations (run compact-C-route). E routed with 24 M5
spacing violations between the power straps of the core grid and those over
the APP macros, which now stand 0.19 um above the core edge. A2 routed with
no violation and gave the best slack after extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Violations after routing
     - Setup at SS
     - Hold at FF
   * - compact-A2
     - 0
     - +54.1
     - +4.95
   * - compact-C
     - 0
     - not read
     - not read
   * - compact-E
     - 24 (M5 spacing, power)
     - +49.3
     - +7.1

Run compact-C-route stopped after detailed routing and filling (the
flow's stages 5_2 and 5_3). No extraction or timing report was made on its
routed database, so its slack after routing was never read, and its build
folder was not kept, so the figure cannot be added now. Its "0" is the
router's own violation count.

The differences in setup between the floorplans at global route (25 to
40 ps) are of the size that one cell's move makes, and they reversed after
routing. No floorplan removed the crowding at the APP pins, and none needed
to, since every crowded edge kept free tracks and the routed ones were clean
or, for E, failed only for a reason of its own. Release 3.0 therefore keeps
release 2.1's floorplan on the compact outline (A2), with the decoder column
and east strip as shares of the core in the flow's settings
(``PGD_COLUMN_SHARE``, ``PGD_EAST_SHARE``). The fan-out blockage and the
bottom stacks are not in the flow.

.. image:: images/compact_A2.png
   :width: 100%

Not done
--------

The routed trials were not signed off, and their hold was read only with the
router's own extraction. The floorplans were judged with one placement each,
so their spread in slack is not known beyond what the table shows.
