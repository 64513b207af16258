Tile, first pass past placement
===============================

The top was taken from synthesis through placement, scan stitching, the clock
tree and global route with the bank's routed views (the run record "Bank, placement to GDS"),
on the outline of the first pass (516 x 388.5 um, band y 212 to 268). Detailed
routing was started twice and stopped both times. The tile has no routed
database, GDS or full sign-off run from this pass.

Stages
------

Setup at SS and hold at FF, from the flow's own reports (six threads).

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cells, SLVT
     - wall
   * - placement, ideal clocks
     - -242.9
     - -921
     -
     - 30,126, 12.2%
     - 874 s
   * - clock tree, repaired
     - -294.9
     - -2,560
     - +10.8
     - 41,371, 9.0%
     - 267 s
   * - global route, placement RC
     - -265.5
     - -1,258
     - -11.9
     - 41,371, 9.0%
     - 398 s

The cell area is 102,071 um2 with the banks (51% of the L's core). The tree
has 1,224 cells, and hold repair added 9,936 buffers. At SS the top's
registers see 683 to 819 ps of clock latency, the bank clock pins 411 to
501 ps, plus 266 to 296 ps inside the bank. Bank 3's clock pin has a slew of
587 ps. The worst setup paths are scan ports wired straight to far banks
(``scan_in[13]``, ``scan_in[14]``, ``scan_out[12]``, ``scan_out[13]``) and
``req_valid`` into the code stores' clock-gate enables.

Scan chains
-----------

Chains 0 to 12 hold 2,399 or 2,400 flops and two bank chains each, chains 13
and 14 hold 2,652 and three bank chains, and chain 15 holds the 93 ``hclk``
flops. No chain changes clock, so there is no lock-up latch. The scan shift
simulation passes all 16 chains on the netlist written after the clock tree
(``make scan-sim`` with that netlist, 21 minutes in Icarus).

Global route and the band (R8)
------------------------------

FastRoute put the wires that cross the banks on M3, where the banks block
every track. A two-iteration probe gave this overflow by layer:

.. code-block:: text

   M2 2   M3 268,626   M4 5   M5 78,925   M6 3   M7 175

The global router was switched to CUGR:

.. code-block:: text

   Stage 3: Maze routing on sparsified graph.
   Nets with overflow: 16125.
   Total wire overflow:   22547
   Bottleneck:            (3, 202, 372)

A second run, with the rows under the request pins cleared, gave 24,788. The
overflow sits at the notch corner and along the west end of the band
(``tile_grt_congestion.png``, guide demand against tracks by 4 um bin).

We counted the global-route guides that cross a vertical cut through the band
(y 212 to 268) on the horizontal layers. With the single return bus the cut
at x = 110 um, just east of the corner, is crossed by 1,838 nets, of which 244
are the generator's request data from the west arm, about 250 are the return
bus and its buffered pieces, and 666 are nets made by buffering. The cut
falls to 1,152 nets at x = 200 um and 416 at x = 450 um. The band's 56 um
offer 2,041 tracks on M4 and M6 before the 25% adjustment and the grid's via
stacks, about 1,510 at the 27 usable tracks per um that the design review
used for R8. The corner is therefore about 20% over, where R8 estimated 600
wires; the generator bus and the buffering were not in that estimate.

The frozen outline (specification, RTL freeze and outline) gives the band
75 um after revision B's strip, which holds the measured 1,838 nets with 10%
to spare at 27 tracks per um.

Detailed route
--------------

Both attempts stopped after about 23 minutes:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net req_row[4] in worker of routeBox
                    ( 103740 267330 ) ( 107730 271320 ).
   [ERROR DRT-0255] Maze Route cannot find path of net req_data[254] in worker of routeBox
                    ( 159600 267330 ) ( 163590 271320 ).

The router also warned of 726 top-level pins off its grid (DRT-0421 and
DRT-0422). The request pins step 0.192 um from x = 102 um on M5 and M7, and
102 um is on the M5 grid (0.048 um) but half a pitch off the M7 grid
(0.064 um). Clearing the rows under the pins did not help. The likely cause is
the pins off the track grid, which is not yet proven.

Fixes for the next pass
-----------------------

- The frozen outline with the deeper band.
- Request, return and west-edge pins on their layers' track grids. Revision B
  keeps the order, layer and spacing, so the spacing must suit both layers.
- A tile flop at the start and end of each chain near the west edge, so that
  no scan port drives a far bank directly.
- A buffer for each bank clock pin, and port registers nearer the mean clock
  arrival to cut the hold buffers on the request inputs.
- The bank columns are already on the M3 and M5 grid (131.904 um pitch).

Not checked
-----------

No routed database, so no extraction, sign-off timing, power, IR drop, DRC or
LVS of the tile. The flow's final, GDS and view stages were tried only on the
unrouted global-route database (fill, DEF, netlist, the slow Liberty view and
a merged GDS of 132 MB were written).
