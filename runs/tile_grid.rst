Tile: a supply grid sized for its current, pins clear of the straps
===================================================================

The repaired tile of the run record "Tile: post-route repair with four detailed-route iterations, and sign-off on it" left four misses whose cause lay in
the floorplan rather than in routing effort: the grid's drop (VDD 4.01%, VSS
15.35% in ``make tile-ir``), M3 shorts at the supply via stacks, DRC markers
where two request pins met the ends of M7 straps, and slew on the row-0 banks'
return nets. This run changes the grid, the pins and the
placement, and judges the result on both revisions at placement and global
route, and on revision A at the first detailed-route iteration. The stages
ran by hand in scratch folders from the committed scripts, four to six
threads a stage, with the bank's signed-off views (the run record "Bank, placement to GDS").
The first pass ran the grid and pins of commit ``f4348ae``, the second the
flow of the commit that adds this record. The bank's own attempt on the
return nets' slew is in the run record "Bank: outputs built for the top's route (not adopted)".

Grid
----

Cause. Each bank draws about 49 mA a rail (spec, Power), which enters at the
vias where the top's M7 straps cross its M6 stripes. The first grid had two
1.6 um M8 and M9 straps per rail every 50 um, placed only through the farms,
so the row-0 banks' current ran up to 45 um along 0.544 um M7 straps. In the
band and the arm, the rails climbed from M2 straight to the 0.544 um M7 straps
through stacks whose M3 and M4 pads were 0.5 um wide, one at every rail under
every strap.

Fix (``flow/tile/pdn.tcl``):

- M8 and M9 carry supply only, so each rail has a 1.6 um strap every 10 um on
  both layers. An M7 strap over a bank reaches an M8 strap of its rail within
  5 um. Two M9 straps of a rail run through each of its farms.
- In the band and the arm the rails reach narrow M5 straps (0.12 um, a pair
  every 10.8 um) through single-cut stacks. M6 straps (0.288 um, a pair every
  10.8 um) join those to the M7 straps, which stay at one per rail every 25 um.
- The farm lattice puts both rails on the same rows, VSS half a pitch east of
  VDD, with a row at y = 279 um, just below revision B's strip. Both revisions
  keep the same 134 farms, and the stage stops if they differ or if a feed
  point lands on no M9 strap of its rail.

The own IR check ran on the placed database (3_place, SPEF written from
placement estimates), with the bank and tile powers of the earlier sign-off
runs. The first lattice of this run kept VSS half a pitch north of VDD as
well, and the south-west corner of ``u_bank0`` was then 80 um of mesh from a
VSS farm.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst
     - VSS worst bank landing
     - VSS worst cell
   * - first grid (the run record "Tile: static IR drop with the banks' current at their M6 pins", routed database)
     - 4.011%
     - 15.346%
     - 1.637%
   * - dense mesh, VSS farms half a pitch north and east
     - 0.915%
     - 2.716%
     - 3.523%
   * - dense mesh, VSS farms half a pitch east
     - 0.915%
     - 1.600%
     - 3.523%

The check's lines for the last grid::

    VDD  worst landing    6.41 mV  0.915 %  Node_M6_442500_6567 M6 (442.500, 6.567) u_bank3
    VSS  worst cell      24.66 mV  3.523 %  ITermNode_M1_505926_308070 M1 (505.926, 308.070) top, u_column3/place13394/VSS
    VSS  worst landing   11.20 mV  1.600 %  Node_M6_5000_783 M6 (5.000, 0.783) u_bank0
    VSS  standard cells alone, unscaled: 105.405 mV worst, PSM's own solution 105.000 mV  agrees

The VSS cell figure was a fault of this floorplan, not of the mesh. The band's
top row ends 0.05 um under the notch, and the notch's obstruction keeps every
M5 strap off that row's upper rail, which is VSS. The rail was fed only from
the west arm, 400 um away at the band's east end. The floorplan now removes
that row (``flow/tile/floorplan.tcl``), so its cells sit one row lower, on
rails that the straps reach. On the second pass below, without the row, the
worst VSS cell reads 0.456%.

Two faults of the check showed on the dense mesh, and were mended before the
figures above. The deck kept seven digits of each resistance, and the balance
check then found up to 2.9e-7 A unbalanced at a node. With every digit kept,
one VSS node still held 8.2e-8 A, where a cell pin hangs on 1 mohm to its
rail: the solver's rounding there is a few 1e-11 V. The check now asks that
each node's imbalance over its own conductance stay under 1 uV, and the
largest was 2.9e-9 V.

Pins
----

Cause. The request pins stepped 0.192 um from x = 102 um, and two of them lay
on the ends of M7 straps, so every DRC marker and 26 router markers sat there.

Fix. Pins are placed in the grid stage, after ``pdngen``. A pin keeps 0.1 um
from every supply shape on its layer, and a strap that ends within 1 um of
the edge blocks its span; a pin that would break this moves on past the strap
with every later pin of its row. The straps stand at the same places in both
revisions, so revision B's request pins land at the same x. Both link rows now
step 0.384 um::

    pin row from req_credit: 303 pins to 218.364 um, 6 moved past supply shapes
    pin row from clk: 266 pins to 419.472 um, 10 moved past supply shapes
    pin row from rst_n: 157 pins to 334.236 um, 6 moved past supply shapes

Revision B printed the same three lines. A first version looked only 0.1 um
past the pins, and revision B's request row then ended at 218.172 um with
three moves, because the straps stop at the last row's rail, which lies at a
different distance from the edge in each revision.

Placement, tree and global route
--------------------------------

Two passes ran, each on both revisions. The first had the grid and pins
above. The second added three fixes found in the first: the band's top row
removed, the VSS farms moved, and the partial blockage that spreads the
band's western logic widened from x = 200 to 260 um and lowered from 50% to
35%.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2 (first grid)
     - first pass, A
     - first pass, B
     - second pass, A
     - second pass, B
   * - cells after global route
     - 38,888
     - 38,632
     - 38,535
     - 40,479
     - 39,221
   * - setup WNS at global route (ps)
     - +7.1
     - +0.6
     - -9.6
     - -3.2
     - -43.0
   * - hold WNS at global route (ps)
     - +14.8
     - -1.4
     - +14.6
     - +9.4
     - +7.8
   * - hold buffers
     - 5,733
     - 5,632
     - 5,358
     - 2,019
     - 6,262
   * - global-route overflow
     - 1,837
     - 1,356
     - 3,862
     - 974
     - 2,871

The overflow fell on both revisions but is not zero. ``flow/tile/congestion.py``,
which draws the congestion map from the guides in 4 um bins, now also counts
each layer's bins at 90% of its tracks or more. First pass, revision A::

    congestion.py: M3 395 bins at 90% or more, busiest 128%
    congestion.py: M4 1156 bins at 90% or more, busiest 179%
    congestion.py: M5 0 bins at 90% or more, busiest 79%
    congestion.py: M6 23 bins at 90% or more, busiest 106%
    congestion.py: M7 0 bins at 90% or more, busiest 48%

Second pass, revision A::

    congestion.py: M3 338 bins at 90% or more, busiest 133%
    congestion.py: M4 1049 bins at 90% or more, busiest 178%
    congestion.py: M5 0 bins at 90% or more, busiest 73%
    congestion.py: M6 10 bins at 90% or more, busiest 99%
    congestion.py: M7 0 bins at 90% or more, busiest 48%

Horizontal demand sits on M4 while M6 has room. A global route of the first
pass's tree with 0.4 of M3 and M4 held back and 0.15 of M5 to M7, in place of
0.25 everywhere, moved the demand up (M4 694 bins at 90% or more, M6 519) but
raised the router's own overflow to 2,579, since that counts against the
reduced capacity, so the flow keeps 0.25.

The map of the second pass (``tile_grid_grt_congestion.png``) shows two
places left. The BIST fills the lower third of the west arm (the arm's upper
part holds no cells), and the band's logic now piles against the blockage's
edge at x = 260 um. In revision B the widened blockage costs setup: the worst
path is ``req_valid`` into the request register's clock gate
(``u_req_in/u_request_gate/u_icg``), -43.0 ps, the path that led run 1. The
hold-buffer count swings between 2,019 and 6,262 across the four trees, with
no change to the tree's script, so it is not a result of these fixes.

On the second pass's placed database ``make tile-ir`` passes::

    VDD  worst cell        2.89 mV  0.413 %  ITermNode_M1_36855_310500 M1 (36.855, 310.500) top, place13967/VDD
    VDD  worst landing     6.41 mV  0.915 %  Node_M6_442500_6567 M6 (442.500, 6.567) u_bank3
    VSS  worst cell        3.19 mV  0.456 %  ITermNode_M1_29484_310770 M1 (29.484, 310.770) top, u_bist/place13944/VSS
    VSS  worst landing    11.20 mV  1.600 %  Node_M6_5000_783 M6 (5.000, 0.783) u_bank0
    VDD       0.915      0.367      1.283  PASS (tile at most 2.25 %, sum at most 3.0 %)
    VSS       1.600      0.374      1.974  PASS (tile at most 2.25 %, sum at most 3.0 %)

The pin comparison passes on abstracts written from the second pass's grid
stage of both revisions (``make pin-compare`` with those LEF files; it still
fails for want of final GDS)::

    pins: 728 in A, 728 in B, 728 in both
    notch's south edge: 303 pins (req_credit to req_data[255]), 303 shifted south by exactly 20.790 um
    other edges: 423 signal pins, 423 with the same shapes and layers in both

First detailed-route iteration
------------------------------

Revision A went on to detailed routing. Iteration 0 took 82 minutes on
seven cores and ended at 7,933 violations, against run 2's 8,757::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Metal Spacing       96     39      0    155      0    482      0     70      0     53      0     12
    Short                0     46      3    108      0    613     10     21      0     70      1      4

.. list-table::
   :header-rows: 1

   * - iteration 0
     - run 2
     - this run
   * - M3 shorts
     - 1,092
     - 108
   * - M3 spacing
     - 328
     - 155
   * - M6 spacing
     - 671
     - 53
   * - M4 shorts
     - 357
     - 613
   * - M4 spacing
     - 285
     - 482
   * - all
     - 8,757
     - 7,933

The M3 shorts against the stacks are a tenth of run 2's. What is left
crowds M4, as the global route foretold. The second pass's placement (below)
went through iteration 0 as well and ended at 7,417 violations: M4 shorts 551,
M4 spacing 404, M3 shorts 130. The run was stopped in iteration 1
to give its cores to the next placement, so this grid has no routed database
and no DRC or LVS figure yet.

Not done
--------

- No detailed route of a window around the stacks was run. The first
  iteration of the full route stands in for it.
- The clock tree is unchanged. The top's registers still take the clock from
  about 190 to 870 ps at SS, bank pins included (``4_cts_clock_latency``).
- Global route still overflows on both revisions (974 and 2,871), so neither
  second pass was meant for a full detailed route. Revision A's second pass
  was routed through iteration 0 only, to read it (59 minutes on ten cores),
  and then stopped.
- The own IR check ran on placed databases with placement parasitics and the
  powers of the earlier sign-off runs, not on a routed tile. Sign-off's IR item
  has not run on the new grid.
- The final database in ``build/tile`` is still the one of the run record "Tile: post-route repair with four detailed-route iterations, and sign-off on it",
  built with the first grid, so every sign-off figure of the tile in the
  README comes from there.
