Tile: M3 supply straps, repeater rows, the clock tree's structure and the layer reserves, through global route
================================================================================================================

The second pass of the run record "Tile: a supply grid sized for its current,
pins clear of the straps" left global route overflowing on both revisions (974
on A, 2,871 on B), with M4 the crowded layer, M3 shorts at the supply stacks in
the first detailed-route iteration, slew misses on the row-0 banks' return
nets, and a clock tree whose registers took the clock from 345 to 828 ps at SS
with up to 6,262 hold buffers. This run changes the standard cells' grid, adds
repeater rows between the bank rows, frees two BIST units from the west arm,
gives the clock tree leaf clusters and a bank-lead step, and sets a reserve for
each routing layer. It judges the result on both revisions at global route, in two steps: the
first with the flow of commit ``749e9b8``, the second with two more changes to
the tree stage (pin clearing before repair, and slew repair after the tree),
run on the first step's placed databases.

What ran
--------

- The bank was rebuilt from the committed scripts (``make bank-views``, six
  threads, 88 minutes) and ``signoff run signoff/bank.toml`` on it ended
  ``SIGNOFF PASS bank: 29 passed``, with the figures of the run record "Bank,
  placement to GDS": setup +2.5 ps, hold +5.3 ps, 34.445 mW, 17,236 cells
  synthesised.
- Both revisions ran from synthesis to global route with the flow of the commit
  that adds this record, each with ``make -f flow/Makefile NUM_CORES=5
  build/tile/5_1_grt.odb`` (``TILE_REVISION=B`` and ``build/tile_b`` for B),
  side by side, on the bank's rebuilt views. Stage times at five threads, A
  and B: floorplan 30 and 31 s, grid 548 and 477 s, placement 1,524 and
  1,689 s, tree 538 and 693 s, global route 189 and 249 s.
- ``make build/tile/pictures/5_1_grt_congestion.png`` drew the maps below, and
  ``flow/tile/congestion.py`` printed the layer lines.
- Figures marked *measured here* came from short OpenROAD scripts read on the
  databases of this run and are not part of the flow: register arrivals (from
  ``::clock_arrival::latencies`` of the sign-off SDC helper), hold buffers by
  the modules at both ends of their chain, and slew at the repeaters' loads.
  ``flow/tile/supply_shapes.tcl`` counted the supply shapes.

Changes
-------

Grid (``flow/tile/pdn.tcl``). The cells' M1 and M2 rails reach 0.09 um M3
straps, a VDD and VSS pair every 10.8 um, in place of the 0.12 um M5 straps.
Single-cut stacks join the M3 straps to the M6 straps where they cross. Each
M2-to-M5 stack of the earlier grid put a pad on M3 and M4 at every crossing of
a rail and a strap. On the same floorplan the grid stage of the earlier commit
and of this one left these supply shapes:

.. list-table::
   :header-rows: 1

   * - place and layer
     - M5 straps (earlier)
     - M3 straps (this run)
   * - band, M4 via pads
     - 33,716 (0.16% of the band's area)
     - 1,728 pads and 864 short wires (0.06%)
   * - band, M5
     - 17,722 pads and 96 straps (2.47%)
     - 1,728 pads (0.05%)
   * - band, M3
     - 33,716 pads (0.29%)
     - 17,722 pads and 96 straps (1.80%)
   * - 22 um square at x 150, y 250 um, M4 via pads
     - 328
     - 16 pads and 8 short wires

With no supply shape on M5 beyond those pads, the request pins on M5 move past
no strap (the grid stage prints ``303 pins to 217.980 um, 0 moved past supply
shapes`` on both revisions, 10 return pins and 6 west pins still move past M4
and M6 shapes). The grid checker finds both rails connected on both
revisions. The farms are unchanged (134, alike in both revisions), since the
farm positions and the M8 and M9 mesh did not change.

Repeater rows (``flow/tile/floorplan.tcl``, ``place.tcl``, ``cts.tcl``).
Twelve rows (y = 101.52 to 104.76 um) stay in the 12 um gap between the bank
rows. A full blockage keeps them empty through the first global placement.
After scan stitching, each loaded output of the row-0 banks gets a BUFx6f
straight above its pin, on the first three rows in turn: 1,216 repeaters on
each revision. The tree stage blocks the rows and holds their cells until the
tree is legalised, since the tree builder otherwise puts the row-0 banks'
subtree there. The floorplan stage stops (FLW-0007) unless there are exactly
twelve such rows, and the grid stage (FLW-0014) if a rail of theirs has no
via from M2.

Placement (``flow/tile/place.tcl``). The pattern generator and the signature
register are no longer placed into the west arm, the arm's cells spread at a
target density of 0.15 in place of 0.35, and the blockage on the band's
western half holds 50% in place of 35%.

Clock tree (``flow/tile/cts.tcl``). The leaf clusters take at most 30 sinks
within 60 um. After the tree, the bank-lead step measures each bank's lead at
the fast corner (the mean arrival at its column's registers less the arrival
at its pin) and puts BUFx4 delay buffers ahead of the bank's clock buffer until
the lead is at most 105 ps, inside the window that the specification derives
(Clock tree).

Global route (``flow/tile/global_route.tcl``). The layers keep 25% on M2 and
M3, 40% on M4 and 10% on M5 to M7, in place of 25% on every layer.

Results
-------

"Earlier" is the second pass of the run record "Tile: a supply grid sized for
its current, pins clear of the straps". Setup and hold are the flow's own
figures at the global-route stage, on placement estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - earlier, A
     - this run, A
     - earlier, B
     - this run, B
   * - cells after global route
     - 40,479
     - 36,545
     - 39,221
     - 38,014
   * - setup WNS at placement (ps)
     - not recorded
     - -2.8
     - not recorded
     - -2.1
   * - setup WNS at global route (ps)
     - -3.2
     - -50.0
     - -43.0
     - -16.8
   * - hold WNS at global route (ps)
     - +9.4
     - +14.9
     - +7.8
     - +14.8
   * - clock tree cells (the builder's)
     - not recorded
     - 553
     - not recorded
     - 556
   * - hold buffers
     - 2,019
     - 3,615
     - 6,262
     - 5,045
   * - global-route overflow (CUGR, against each layer's reserve)
     - 974
     - 982
     - 2,871
     - 1,463
   * - busiest 4 um bin against M4's real tracks
     - 178%
     - 118%
     - not recorded
     - 125%
   * - busiest bin on any layer
     - 178% (M4)
     - 126% (M6)
     - not recorded
     - 134% (M6)

The overflows are counted against different reserves (25% everywhere before,
40% on M4 and 10% on M5 to M7 now), so they compare only roughly. Against each
layer's real tracks, ``congestion.py`` gives for revision A::

    congestion.py: 145528 guides, busiest bin at 126% of its busiest layer's tracks
    congestion.py: M3 25 bins at 90% or more, busiest 106%
    congestion.py: M4 117 bins at 90% or more, busiest 118%
    congestion.py: M5 0 bins at 90% or more, busiest 88%
    congestion.py: M6 319 bins at 90% or more, busiest 126%
    congestion.py: M7 0 bins at 90% or more, busiest 50%

and for revision B::

    congestion.py: 148935 guides, busiest bin at 134% of its busiest layer's tracks
    congestion.py: M3 49 bins at 90% or more, busiest 107%
    congestion.py: M4 309 bins at 90% or more, busiest 125%
    congestion.py: M5 0 bins at 90% or more, busiest 88%
    congestion.py: M6 486 bins at 90% or more, busiest 134%
    congestion.py: M7 0 bins at 90% or more, busiest 59%

against the earlier A's M3 338 bins (133%), M4 1,049 bins (178%) and M6 10
bins (99%). The demand moved from M4 to M6, and the peak fell from 178% to
126%; M6 now carries most of the bins over 90%.

.. image:: tile_closure_grt_congestion.png

.. image:: tile_closure_b_grt_congestion.png

The maps below are of the second step (next section); the first step's looked
alike. Both show the same place left: the band's western half, from the notch
corner to about x = 260 um, over the band's whole depth, and a strip along
the band's floor as far as bank column 3. The band's eastern half and the arm
stay below 75%. The placement picture (``tile_closure_place.png``) shows the
densest cells at the arm's eastern edge (x 70 to 100 um, y 250 to 280 um), just
west of the blockage on the band's western half, where the request queue
gathers.

.. image:: tile_closure_place.png

Clock
-----

Bank leads at the fast corner, from the tree stage's log (ps):

.. list-table::
   :header-rows: 1

   * - bank
     - A, from the tree
     - A, after the step (delay buffers)
     - B, from the tree
     - B, after the step (delay buffers)
   * - 0
     - 86.0
     - 86.0 (0)
     - 130.2
     - 95.9 (2)
   * - 1
     - 110.2
     - 90.3 (1)
     - 146.5
     - 94.0 (3)
   * - 2
     - 84.2
     - 84.2 (0)
     - 121.4
     - 103.5 (1)
   * - 3
     - 86.3
     - 86.3 (0)
     - 140.3
     - 90.6 (3)
   * - 4
     - 126.7
     - 92.6 (2)
     - 134.4
     - 99.8 (2)
   * - 5
     - 150.9
     - 100.7 (3)
     - 128.8
     - 95.2 (2)
   * - 6
     - 145.2
     - 94.3 (3)
     - 135.8
     - 100.4 (2)
   * - 7
     - 137.9
     - 103.8 (2)
     - 142.7
     - 91.1 (3)

Three row-0 banks of revision A lead by 84 to 86 ps, just under the window's
lower bound of about 87 ps, and the step does not raise a lead. The register
arrivals after the tree, *measured here* on the tree-stage databases:

.. list-table::
   :header-rows: 1

   * - figure
     - A
     - B
   * - registers (the top's, banks left out)
     - 8,211
     - 8,211
   * - arrival at SS: mean, least, most (ps)
     - 769.0, 652.7, 837.2
     - 867.7, 766.3, 941.3
   * - arrival at FF: mean, least, most (ps)
     - 431.9, 369.7, 469.2
     - 488.6, 444.8, 538.8
   * - bank pins at SS (ps)
     - 479.8 to 579.4
     - 547.7 to 693.7

The spread at SS fell from 483 ps (345 to 828 ps after run 1's tree in the run
record "Tile to detailed route and sign-off") to 185 ps on A and 175 ps on B,
but the mean insertion is 769 and 868 ps against the specification's
target of about 500 ps. The tree builder balances the clock gates' subtrees
against the free registers with chains of delay buffers (103 on A, 102 on B):
``u_req_in``'s request gate takes its clock through eight BUFx12f delay
buffers, a leaf buffer and three more delay buffers.

Hold buffers by the modules at the ends of their chains, *measured here* on
the tree-stage databases (the largest groups):

.. list-table::
   :header-rows: 1

   * - chain
     - A
     - B
   * - inside ``u_req_in``
     - 1,048
     - 918
   * - request input ports into ``u_req_in``
     - 319
     - 899
   * - inside the column register groups
     - 295
     - 537
   * - input ports into ``u_bist``
     - 147
     - 114
   * - inside ``u_bist``
     - 112
     - 190

No large group starts at a bank's return output; the earlier records did not
count hold buffers by chain, so there is no figure before.

The setup miss on A (-50.0 ps) and B (-16.8 ps) is the path of the earlier
records, ``req_valid`` into the request gate's clock gate
(``u_req_in/u_request_gate/u_icg``). On A::

    852.3  852.3   clock network delay (propagated)
    400.0 1252.3 ^ input external delay
    ...
                      497.3 1497.3   clock network delay (propagated)
                      -82.1 1385.2   library setup time
                             -50.0   slack (VIOLATED)

The gate takes its clock 355 ps before the mean arrival, which counts against
a path from an input port that starts at the mean arrival plus its 400 ps
budget. The path holds one hold buffer, an AND3, an AO21 and a BUFx24; the
tree's insertion, not the logic, sets the miss.

Return-net slew
---------------

With the repeaters, slew at SS on placement estimates of the global-route
database, *measured here*: at the repeaters' inputs (the bank's pins) at most
41.8 ps on both revisions; at the repeaters' loads at most 374.2 ps on A (33
loads over 320 ps, all repair buffers of ``u_column0`` about 110 um up the
channel) and 309.7 ps on B (none over 320 ps). The routed tile of the run
record "Tile: post-route repair with four detailed-route iterations, and
sign-off on it" had 111 pins over 320 ps, worst 685 ps, on extracted wires;
the two figures are of different kinds and are given side by side only as
the state of each run.

Second step: pin clearing before repair, slew repair after the tree
--------------------------------------------------------------------

Two causes showed in the first step. The global-route stage cleared the two
rows under the request pins and the strip beside the return pins with a
detailed placement after the tree's repair, so the request inputs' buffers
moved after repair had sized them; and nothing repaired slew between the
tree's legalisation and routing, where the repeaters' loads in ``u_column0``
broke the limit. The clearing now happens in the tree stage before repair,
with its blockages kept until the stage's last legalisation, and
``repair_design`` runs after the bank-lead step (``flow/tile/cts.tcl``,
``global_route.tcl``). The tree and global-route stages ran again from the
first step's placed databases, at seven threads in scratch folders, with the
scripts of the commit that adds this section. The bank leads came out the same
to the tenth of a picosecond on both revisions.

.. list-table::
   :header-rows: 1

   * - figure
     - first step, A
     - second step, A
     - first step, B
     - second step, B
   * - setup WNS at the tree stage's end (ps)
     - -24.9
     - -25.3
     - -2.1
     - -2.3
   * - setup WNS at global route (ps)
     - -50.0
     - -41.0
     - -16.8
     - -18.0
   * - setup TNS at global route (ps)
     - -98.7
     - -82.4
     - -16.8
     - -20.3
   * - hold WNS at global route (ps)
     - +14.9
     - +7.5
     - +14.8
     - +9.1
   * - hold buffers
     - 3,615
     - 3,614
     - 5,045
     - 5,046
   * - global-route overflow
     - 982
     - 834
     - 1,463
     - 1,204
   * - busiest bin (layer)
     - 126% (M6)
     - 122% (M6)
     - 134% (M6)
     - 138% (M4, M6)
   * - bins at 90% or more on M4, M6
     - 117, 319
     - 114, 260
     - 309, 486
     - 255, 430
   * - worst slew at the repeaters' loads, SS (ps)
     - 374.2 (33 over 320)
     - 318.0 (none over 320)
     - 309.7
     - 309.0

Setup reads 15 to 16 ps worse at global route than at the tree stage's end on
both revisions in the second step, although no cell moves between them now; the
global-route stage reads the SDC again, which takes the port budgets from the
register nearest the mean arrival of the final tree. The flow keeps both
changes.

Checks seen to fail
-------------------

Each new stop was run once on a bad input, in a scratch folder:

- The floorplan script with the repeater rows ending at 104.49 um (eleven
  rows) stopped with ``[ERROR FLW-0007] expected 12 repeater rows between the
  bank rows, found 11``.
- The grid script without the M2-to-M3 connection (and without the grid
  checker, which would have stopped first) stopped with ``[ERROR FLW-0014]
  the repeater row rail at y 101.52 has no via from M2``.

Attempt not adopted: a trunk for the bank clocks
------------------------------------------------

A copy of the tree stage built the banks' clock buffers before the tree and
drove all eight from one BUFx16f beside the clock pin, so that the tree builder
built the registers' tree alone; the bank-lead step then delayed each bank.
It ran on this run's placed databases:

.. list-table::
   :header-rows: 1

   * - figure
     - trunk, A
     - trunk, B
   * - bank leads from the tree (ps)
     - 100.4 to 181.8
     - 128.9 to 218.7
   * - delay buffers of the lead step
     - 25
     - 39
   * - register arrival at SS, mean (ps)
     - 794.0
     - not measured
   * - hold buffers
     - 3,681
     - 6,422
   * - setup WNS at global route (ps)
     - -27.6
     - -62.2
   * - hold WNS at global route (ps)
     - +10.4
     - -14.9
   * - global-route overflow
     - 913
     - 1,359

The tree builder still put delay-buffer chains at the registers' root (133 on
A, 162 on B), to balance the clock gates' subtrees, so the registers' mean
insertion did not fall, and the banks, now early, each took two to seven delay
buffers. Revision B lost 45 ps of setup and gained 1,377 hold buffers. The
flow keeps the bank pins on the tree.

Attempt not adopted: the band's blockage reaching into the arm
--------------------------------------------------------------

The densest cells of the first step sat at the arm's eastern edge, just west
of the blockage's edge at x = 96 um. A copy of the placement stage started
that blockage at x = 60 um, and placement, tree and global route ran again on
both revisions from the grid-stage databases, with the tree stage of the
second step, at seven threads in scratch folders.

.. list-table::
   :header-rows: 1

   * - figure
     - second step, A
     - blockage from 60 um, A
     - second step, B
     - blockage from 60 um, B
   * - setup WNS at placement (ps)
     - -2.8
     - +3.4
     - -2.1
     - -1.2
   * - hold buffers
     - 3,614
     - 111
     - 5,046
     - 4,565
   * - setup WNS at global route (ps)
     - -41.0
     - +1.9
     - -18.0
     - -31.2
   * - hold WNS at global route (ps)
     - +7.5
     - -28.6
     - +9.1
     - +9.9
   * - global-route overflow
     - 834
     - 675
     - 1,204
     - 1,120
   * - busiest bin (layer)
     - 122% (M6)
     - 138% (M6)
     - 138% (M4, M6)
     - 144% (M6)

On A the hold repair stopped early: after 1,830 iterations it left 111
buffers and the warning ``Unable to repair all hold checks within margin``
(RSZ-0064), with a scan shift path into ``u_bist/u_collector/diag_window[18]``
at -38.3 ps holding its worst endpoint from the start. The lower overflow and
the met setup on A therefore rest on a tree stage that did not repair hold,
and B lost 13 ps of setup for 84 fewer overflow. The flow keeps the blockage
at x = 96 um. The stuck shift path is a fault of its own, not yet looked at.

Not done
--------

- Global route still overflows (834 on A, 1,204 on B after the second
  step), and setup misses by 41.0 ps on A and 18.0 ps on B, so neither
  revision went to detailed routing.
  No detailed route of a window around the new stacks was run.
- The tree's insertion (769 ps at SS on A) is over the specification's target
  of about 500 ps, set by the clock gates' balancing chains.
- The own IR check (``make tile-ir``) needs the powers of a tile sign-off
  report, which this machine does not have for any database of this grid, so
  the M3 straps' effect on the drop was not computed. The banks' current does
  not pass through them.
- Revision B's strip, pins and farms were not compared (``make
  pin-compare``) on this run's databases.
