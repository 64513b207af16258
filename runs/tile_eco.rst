Tile: post-route repair with four detailed-route iterations, and sign-off on it
==============================================================================

This run starts from run 2's routed database (the run record "Tile to detailed route and sign-off",
flow of commit ``adf8d58``), which the build folder still held. The BIST
spread of the run record "Tile: post-route repair, the BIST over the whole arm, and the full sign-off run" is taken out of the placement stage again:
through two detailed-route iterations it left 1,202 violations against run
2's 1,217, so no gain was shown, and every routed figure comes from run 2's
placement. The flow now reproduces that placement.

Repair and second route
-----------------------

``make -f flow/Makefile tile-eco`` with ``TILE_ECO_ITERATIONS=3`` (four
iterations) on 12 threads, 7,617 s wall and 24.3 GB at peak. The repair came
out as in the trial: 72 slew buffers in 95 nets and 29 cells resized, no
setup repair, 232 hold buffers for 201 endpoints (``post-route repair: 304
new cells, 655 nets changed``). Every signal net was then routed again from
its guides.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - minutes
     - run 2's first route
   * - 0
     - 8,870
     - 41.7
     - 8,757
   * - 1
     - 1,244
     - 53.4
     - 1,217 (stopped here)
   * - 2
     - 804
     - 13.9
     - not run
   * - 3
     - 57
     - 10.5
     - not run

Iterations 2 and 3 took a quarter of the first two, so the route was stopped
far too early in run 2. The 57 markers left are 15 shorts and 11 spacing
markers on M3, 6 on M5, 4 on M6, 4 on M7 and 17 cut and end-of-line markers;
52 of them involve VDD or VSS, and 26 lie at the notch corner (x 100 to
150 um, y 300 to 325 um), where the request pins enter.

The stage's own report after the route (extracted, three corners)::

    5_2_eco: setup
    worst slack max 15.7
    5_2_eco: hold
    worst slack min 4.1
    5_2_eco: Vt mix of 39192 cells: RVT 29222, LVT 6376, SLVT 3594 (9.2%)

Slew still breaks the 320 ps limit, at 111 pins against 186 before. The worst
are the buffers that the repair put on the band's floor for the row-0 banks'
return outputs, for example::

    u_column1/wire21464/A                 320.00  684.82 -364.82 (VIOLATED)

Its net ``bank_ret_data[401]`` runs from ``u_bank1/ret_data[145]`` on the
row-0 bank's north edge (y 100 um) up the channel between the row-1 banks to
the buffer at (193.6, 213.3) um. The channels hold no rows, so the repair can
only buffer where the wire leaves the channel, and about 110 um of wire stays
behind the bank's output. A repeater row in the channels or a stronger port
buffer in the bank is needed.

The shorts of run 2
-------------------

Every one of run 2's 676 M3 shorts is against a supply via stack: the M2 to M7
stacks that ``pdn.tcl`` puts at each rail under each M7 strap, whose M3 pads
cover the strap's width at every row (``VIA23_1_7_78_78`` and
``VIA34_1_7_78_78``, 0.50 um wide). The markers sit at y = rail and at x
within 0.2 um of a strap. Of 150 of them, 120 have a cell under the strap
within one row, against 92 of the same points moved 5.4 um north. The
pads take about 4% of M3's tracks, and the router crosses them where it has
no other way out of a crowded pin. After four iterations 15 of them are left.

Sign-off
--------

Fill, GDS and views (LEF, Liberty at SS, TT and FF each in its own session,
netlist) were built from the repaired database
(``TILE_FINAL_SOURCE=5_2_eco``), and ``signoff run signoff/tile.toml -j 13
--record`` ran every check in both modes (7,976 s)::

    PASS  slack        36 of 36 items passed, 4256 s
    OPEN  lvs          6 of 7 items passed, 3625 s
    OPEN  electrical   7 of 13 items passed, 4250 s
    OPEN  ir           0 of 2 items passed, 6069 s
    OPEN  drc          3 of 9 items passed, 7106 s
    OPEN  routing      4 of 17 items passed, 7976 s
    figures: ... power_mw=283.32 period_ns=1 setup_slack_ns=0.015682 hold_slack_ns=0.004088
    SIGNOFF OPEN tile (not signed off): 24 passed; open: routing, ir, drc, lvs, electrical;
      not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - run 2 (the run record "Tile: post-route repair, the BIST over the whole arm, and the full sign-off run")
     - this run
   * - slack
     - hold -5.6 ps at FF, 6 endpoints
     - passes, setup +15.7 ps, hold +4.1 ps
   * - electrical (slew at SS, TT, FF)
     - 186, 73, 71 pins, worst 725 ps
     - 111, 45, 47 pins, worst 685 ps
   * - routing
     - 1,080 markers, 380 net shorts
     - 52 markers, 15 net shorts
   * - DRC (448 windows)
     - 150 markers in 13 rules
     - 34 markers in 6 rules
   * - LVS
     - 5 shorts, one VDD to VSS
     - 2 shorts, each one rail to signal nets
   * - IR (sign-off's bank node)
     - VDD 5.77%, VSS 7.18%
     - unchanged, the grid is the same

Every other check passes: lock, size, design, structure, equivalence, bench,
coverage, RTL, gate simulation, mutants, placement, grid, power (283.3 mW),
parasitics, corners, macros, crossings, exceptions, constrained, clocks, SDC,
levels and goals. The west arm's DRC markers of run 2 are gone. Every deck
marker and 26 of the router's lie at two request pins, ``req_data[32]`` to
``[35]`` at x 117.2 to 117.8 um and ``req_data[162]`` to ``[165]`` at x 142.2
to 142.7 um, on the notch's south edge (y 307.8 um). Those are the x of two M7
straps (VDD at 117.5 and 142.5 um), whose ends at the notch edge meet the pins
on M5 and M7. The pin rows must leave the strap columns free, which moves
pins and so needs a new floorplan and route. The 15 net shorts are all signal
to supply on M3, at the via stacks described above.

IR drop with the banks' current at their supply pins
----------------------------------------------------

``make tile-ir`` on this final database gives the same figures as on run 2's
(VDD 4.011%, VSS 15.346% at the row-0 banks' lowest stripes), since the grid
is the same. The grid stage (``make -f flow/Makefile tile-grid``) adds M8 and
M9 straps to this routed database, and the check then reads VDD 1.44% and VSS
2.76%; its trials are in the run record "Tile: static IR drop with the banks' current at their M6 pins". Fill, views and sign-off have
not been run on the grid stage's database.

Own checks on this run
----------------------

``make flat-timing`` on this sign-off run's netlists and SPEF::

    mode   corner check    worst_ns     tns_ns  verdict
    func   SS     setup     -0.0227    -0.0227  FAIL
    shift  SS     setup      0.4273     0.0000  PASS
    func   FF     hold      -0.0038    -0.0202  FAIL
    shift  FF     hold      -0.0006    -0.0006  FAIL

Every failing path starts or ends at a tile port, whose budget counts here
from a bank register's clock arrival. Across a bank boundary every path
passes now, the worst hold being +5.5 ps (``u_bank5/ret_data[15]`` into
``u_column1``), where run 2 read -4.3 ps; the repair's 10 ps hold margin
covered them. Run 2 read func setup -38.6 ps and func hold -5.6 ps.

``make targets``: 13 of 14 lines pass or report (tile skew 104.9 ps and
insertion 679.7 ps at SS, SLVT 9.2% of 39,192 cells), and the IR sum fails on
sign-off's own figure as before (VDD 6.139%, VSS 7.558%).

``make scan-sim`` on the final netlists passes: the bank's 4 chains (55 s)
and the tile's 16 with the eight bank netlists inside (1,345 s), so the
repair's buffers left every chain intact.

Not done, and next
------------------

- The detailed route stopped after four iterations, with the last two taking
  24 minutes together; more iterations should clear most of the 52 markers
  that are not at the request pins.
- The request pin rows must skip the M7 strap columns (x 117.5 and 142.5 um)
  at the notch edge.
- Slew on the row-0 banks' return nets needs repeaters in the channels or a
  stronger port buffer in the bank.
- VSS at the south-west corner still reads 2.76% with the denser mesh.
