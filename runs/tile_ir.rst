Tile: static IR drop with the banks' current at their M6 pins
============================================================

The sign-off command's IR check loads each bank as one node, so its tile
figure (VDD 5.77%, VSS 7.18%) stands for no place on the grid. ``make
tile-ir`` stands in for it. We ran it on the routed database of run 2
(``build/tile/6_final.odb``, the first route) with the bank's and the tile's
sign-off reports of the run record "Tile: post-route repair, the BIST over the whole arm, and the full sign-off run".

How the check works
-------------------

- OpenROAD reads the database, the tile's SPEF and the typical Liberty views,
  and PSM writes each rail's grid as a SPICE deck (``write_pg_spice``). The
  supplies are the 512 VDD and 496 VSS farm points that ``pdn.tcl`` records,
  each a 1.6 um square on the M9 strap under it.
- PSM's standard-cell loads come from OpenSTA with its default activity
  (29.68 mW). They are scaled to the tile's own cells on the march run, which
  is the tile report's ``power_mw`` less its ``macro_power_mw`` (7.76 mW).
- Each bank draws its report's ``power_mw`` (34.44 mW) at 0.7 V, split evenly
  over the M7-to-M6 via landings on its stripes: 95 on a rail where five of
  the top's M7 straps cross the bank, 76 where four do.
- ngspice (KLU) solves both rails. Every node is checked for a path to a
  supply, and every node's current must balance within 1 nA.
- The standard cells alone are held against PSM's own solution of the same
  grid. They agree within 0.2% (VDD 20.66 mV against 20.7 mV, VSS 18.61 mV
  against 18.6 mV, before scaling).

Result
------

From ``make tile-ir`` (905 s; two OpenROAD sessions of 6.8 GB side by side,
then ngspice at 5.5 GB for one rail at a time)::

    worst            28.07 mV  4.011 %  Node_M6_492500_1167 M6 (492.500, 1.167) u_bank3
    worst cell       12.70 mV  1.814 %  ITermNode_M1_514809_213300 M1 (514.809, 213.300) top, scan_repeater_127/VDD
    worst           107.42 mV 15.346 %  Node_M6_230000_783 M6 (230.000, 0.783) u_bank1
    worst cell       11.46 mV  1.637 %  ITermNode_M1_2160_213570 M1 (2.160, 213.570) top, u_column0/wire15264/VSS
    VDD       4.011      0.367      4.378  FAIL (tile at most 2.25 %, sum at most 3.0 %)
    VSS      15.346      0.374     15.721  FAIL (tile at most 2.25 %, sum at most 3.0 %)

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off ``ir``
     - ``make tile-ir``
   * - VDD, worst node
     - 5.77% (u_bank3's own node)
     - 4.01% (u_bank3, lowest stripe)
   * - VSS, worst node
     - 7.18% (u_bank1's own node)
     - 15.35% (u_bank1, lowest stripe)
   * - VDD, worst standard cell
     - 2.29%
     - 1.81%
   * - VSS, worst standard cell
     - 1.82%
     - 1.64%
   * - sum with the bank (0.367%, 0.374%)
     - 6.14%, 7.56%
     - 4.38%, 15.72%

The tile fails by a wide margin on both rails, and the worst nodes are the
via landings on the lowest stripes of the row-0 banks. Each of the top's M7
straps (0.544 um, 0.74 ohm/um) carries the current of the stripes it crosses
up to the first M8 strap of its rail. Over row 0 that is y = 21 um for VDD
and y = 46 um for VSS, so the VSS current of the lowest nine stripes runs up
to 45 um on M7 (33 ohm), which alone accounts for about 80 mV. The standard
cells lie in the band and the arm, away from those runs.

The sign-off command's bank node is tied by 1 mohm to the middle of each of
the bank's 19 or 20 stripes, which lets the bank's current move to the stripes
nearest an M8 strap. That is why its figure is lower on VSS than ours.

With M8 and M9 at the sign-off command's 0.401 ohm per square in place of
0.336 and 0.356, the worst standard cells read 1.90% (VDD) and 1.83% (VSS).
So the VSS cell figure matches the sign-off run, and most of the VDD gap
(1.90% against 2.29%) remains. The rest comes from the bank current's
different path and from the cells' loads, which here are scaled from default
activity rather than taken per instance from the march run.

A denser M8 and M9 mesh
-----------------------

M8 and M9 carry no signal, so straps can be added to the routed database
without moving a wire below them. Three trials on the repaired database
(the run record "Tile: post-route repair with four detailed-route iterations, and sign-off on it") each added straps with ``pdngen`` between the old
pairs, so that every rail meets M8 (and in the last two M9) at most 12.5 um
apart: VDD at 8.5, 37.5 and 50 um and VSS at 4, 14.75, 25 and 33.5 um in each
50 um period, next to the old pairs at 21 and 29 um (VDD) and 46 and 54 um
(VSS). Each was judged with this check (the tile's own-cell power taken as
7.76 mW, as above).

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst
     - VSS worst
     - VSS sum with the bank
   * - first grid (run 2, above)
     - 4.011%
     - 15.346%
     - 15.721%
   * - M8 straps added, 1.6 um
     - 1.707%
     - 4.545%
     - 4.919%
   * - M8 and M9 straps added, 1.6 um
     - 1.438%
     - 2.760%
     - 3.134%
   * - M8 and M9 straps added, 2.0 um (the layers' widest)
     - 1.326%
     - 2.873%
     - 3.247%

VDD then passes at both levels. VSS is worst in every trial at the same node,
the lowest stripe of ``u_bank0`` at (5.0, 0.8) um, in the die's south-west
corner: the first VSS farm lies at (50, 50) um, because a farm is kept only
where it lies wholly in the L, so that corner's current crosses about 45 um
of M8 and 45 um of M9. The wider straps did not help there. The grid stage
``flow/tile/grid.tcl`` (``make -f flow/Makefile tile-grid``) adds the 1.6 um
straps to the repaired database. Fill, the views and sign-off have not been
run on it, so the final database still has the first grid.

Found on the way
----------------

- ``pdn.tcl`` sets the M8 and M9 resistance before any Liberty has fixed the
  units, so the database holds 3.4e-10 ohm per square for both. The check
  sets 8.4e-3 and 8.9e-3 kohm/um again after the Liberty.
- PSM's ``write_pg_spice`` stops with ``map::at`` on taps and fillers, which
  have no Liberty cell. The check gives those 1.9 million instances zero
  power.
- ngspice's default sparse solver did not finish the 2.4 million-node deck in
  16 minutes. With ``.options klu`` it takes about 95 s.
- A Jacobi-preconditioned conjugate gradient in numpy made no progress in
  2,250 iterations. The grid's resistors range from 0.3 mohm to 33 ohm.

Bad inputs
----------

``tests/cases/tile_ir_bad_inputs.sh`` runs the check on copies of this run's
grid (99 s), and each fails for its own reason::

    tile-ir: tests/cases/tile_ir_bank_without_ir.json gives ir drops for no rail
    tile-ir: VDD: no M7-to-M6 via lands on u_bank3
    tile-ir: VDD: 5 grid nodes reach no source

Not checked
-----------

- The even split over the landings is a model. The SRAMs along each bank's
  south edge draw 32.1 mW of its 34.44 mW, so the real current is likely
  heavier on the lowest stripes. The bank's own M5 straps spread it further,
  which neither level's figure counts.
- The drop along a bank's M6 stripe between two landings is in neither
  figure. The bank's check holds the whole stripe ideal, and this one loads it
  only at the vias.
- The bank power is the bank report's 34.44 mW, whose SRAM share comes from
  the macros' Liberty. At the requirement's 18 mW of SRAMs a bank, the bank
  part of each drop would scale by about 0.59, which still leaves VSS near 9%.
- Only the first route's database was checked. The grid does not change with
  the repair route, so the figures should stand for it.
