Tile on the frozen outline, through global route
================================================

This run tested the frozen outline (specification, RTL freeze and outline):
box 516 x 428.62 um, notch y 308.12 to 428.62, band 96.12 um deep, the BIST
region and the return pins moved up by 40.12 um with it. Everything else was
as in the first pass (the run record "Tile, first pass past placement"): the same synthesised netlist,
the bank's routed views, floorplan, grid, placement, scan stitching, clock
tree and global route on four threads. The scripts were the flow's, changed
only in the outline figures, and those changes are now in ``flow/tile/``
(``floorplan.tcl``, ``pdn.tcl``, ``place.tcl``, ``scan_stitch.tcl``).
Detailed routing was not started.

Result
------

.. code-block:: text

   Nets with overflow: 11860.
   Total wire overflow:   3992
   worst slack max -306.9
   worst slack min 15.0

.. list-table::
   :header-rows: 1

   * - figure
     - first pass, 56 um band
     - frozen outline, 96.12 um band
   * - total wire overflow
     - 24,788
     - 3,992 (the same in a second global route)
   * - nets with overflow
     - 18,001
     - 11,860
   * - worst global-route cell
     - M4 at (116, 212), -7.96
     - M4 at (117, 214), -4.81
   * - wire length, vias
     - 1,240,551 um, 430,916
     - 1,177,755 um, 409,705
   * - cells, utilization
     - 41,371, 51%
     - 38,568, 46%
   * - setup WNS, TNS (ps)
     - -265.5, -1,258
     - -306.9, -3,475
   * - hold WNS (ps)
     - -11.9
     - +15.0
   * - nets across x = 110 um in the band, M4 and M6
     - 1,108 and 759, of 1,166 and 875 tracks
     - 1,154 and 769, of 2,002 and 1,501 tracks
   * - stage times (s): floorplan, grid, placement, tree, global route
     - 33, 206, 874, 267, 398 (six threads)
     - 27, 278, 877, 259, 495 (four threads)

Diagnosis
---------

The cut across the band near the corner is no longer the limit: the same
1,900 nets now use about 55% of the raw tracks. The overflow that is left is
local (``tile_frozen_grt_congestion.png``, guide demand by 4 um bin):

- in the west arm at x 17 to 98 um, y 282 to 334 um, where the BIST is placed
  at a density target of 0.6 at the foot of its region (12 to 13.5 signal pins
  per um2 in the busiest bins, while the arm's cells cover about 11% of it);
- at the notch corner, x 100 to 168 um over the band's full depth, where
  placement put 14,015 cells with 40,643 pins (12,002 cells in the first pass),
  and about 690 request nets drop through on M3 and M5;
- along the band's floor over the bank pins, where the worst cell lies.

By a count of guides against tracks in regions, about 45% of the overflow is in
the arm, 49% at the corner and 4% on the band's floor. The standard cells
cover about 8% of the 75,000 um2 outside the banks, so the cause is the
placement density in the two clusters, not the outline. The next runs spread
them (a lower density target for the BIST, padding on the corner logic).

The worst setup path is the same as in the first pass, ``scan_in[14]`` into
``u_bank7`` (and ``u_bank3`` to ``scan_out[13]`` at -234 ps), so the outline
does not cause it.

Second run: pins on tracks, lower density
------------------------------------------

Two fixes went into the next run on the same outline. Every pin now sits on
the nearest track of its layer: the first pass's 726 pins were all off the
router's grid, and a script that reads the floorplan database now finds none
off it. And global placement works to a target density of 0.4, and 0.35 for
the BIST in the west arm, in place of 0.6, to spread the two clusters.

.. code-block:: text

   Nets with overflow: 8952.
   Total wire overflow:   2815
   Bottleneck:            (5, 205, 378)
   worst slack max -327.1
   worst slack min 14.8

.. list-table::
   :header-rows: 1

   * - figure
     - density 0.6, pins off the grid
     - density 0.4 and 0.35, pins on tracks
   * - total wire overflow
     - 3,992
     - 2,815
   * - nets with overflow
     - 11,860
     - 8,952
   * - worst global-route cell
     - M4 at (117, 214)
     - M5 at (117, 216)
   * - setup WNS, TNS (ps)
     - -306.9, -3,475
     - -327.1, -3,351
   * - hold WNS (ps)
     - +15.0
     - +14.8
   * - cells, SLVT
     - 38,568
     - 38,909, 9.7%

The overflow fell by 30%, and the worst cell is still at the notch corner on
the band's floor, where the request inputs drop towards the column
registers (``tile_frozen_grt2_congestion.png``). The corner's logic, the
request queue and its 2,400 flops, is placed by timing next to the request
pins, so a lower density target moves the BIST more than the queue. The next
step is to spread the queue along the band and to give the corner's pins room
(padding or a partial blockage at the corner), judged again at global route.
Setup is 20 ps worse, from the spread; the worst paths are still the scan
ports at the far banks.

Not checked
-----------

CUGR printed no overflow by layer, and the congestion report file came out
empty. No shorts or DRC were checked at this stage, and the via farms of the
taller grid (126 against 108) were not checked against sign-off's IR drop.
The west-edge pins (AHB, scan, diagnostics) still start at y = 270 um.
