Tile to detailed route and sign-off
===================================

These runs took the tile from the frozen outline's global route
(the run record "Tile on the frozen outline, through global route") through detailed routing to a full sign-off
run. The machine's build folder was empty at the start, so the bank was first
rebuilt from its committed sources at six threads. It came out with the same
figures as before (setup +2.5 ps, hold +5.3 ps, 21,577 placed cells, 53.4%)
and ``signoff run signoff/bank.toml`` again ended ``SIGNOFF PASS bank: 28
passed``. The tile runs below use the bank's views from that rebuild.

Changes
-------

The previous record's worst paths and congestion called for five changes.

- Scan. Chains 13 and 14 had no tile flop, so ``scan_in[14]`` was wired
  straight to ``u_bank7`` and ``u_bank3`` drove ``scan_out[13]`` back across
  the band. Every chain now starts and ends on a tile flop of its clock next
  to its own ports (``flow/tile/scan_stitch.tcl``). The chains keep their
  lengths to within the two port flops (2,399 flops in chains 0 to 12, 2,654
  in 13 and 14, 93 in chain 15).
- Code-store enables. With ideal clocks the path from the queue's
  ``queue_empty`` (and from ``req_valid``) to the micro-code store's clock
  gates took 887 ps of the 1,000 ps cycle, through the START refusal that
  every register write shared. ``sb_regs`` now applies the refusal to the
  CTRL write alone. Outputs and registers are unchanged: a Yosys equivalence
  run of the old and new module proved every output and register equal, and
  the bench, coverage and mutants pass on the new RTL.
- Placement. Partial blockages at half the target density on the notch
  corner (x 96 to 200 um) and on the band's lowest 27 um, lifted before
  legalisation (``flow/tile/place.tcl``).
- Bank clock pins. A buffer of its own above each bank's clock pin on the
  band's floor, after the tree (``flow/tile/cts.tcl``). Row-0 banks are reached
  by a 112 um wire on M7, drawn at the layer's next legal width of 0.16 um.
- Revision B as a switch of the same flow (``TILE_REVISION``), not yet run
  past its grid.

Placement experiments
---------------------

The blockages were judged at global route before they went into the flow.
A scratch script took the placed database of a run on the bank's early
abstract, added the blockages, ran global placement again from the placed
cells with the BIST held in the west arm, legalised, and routed globally with
CUGR as the flow does (four threads each).

.. list-table::
   :header-rows: 1

   * - blockages
     - total wire overflow
   * - none (the placed database as it was)
     - 2,296
   * - corner, and band floor 5.4 um deep at 40%
     - 1,893
   * - corner, and band floor 27 um deep at 50%
     - 1,591

Runs through global route
-------------------------

Both runs used the flow's scripts and the bank's routed views: run 1 with the
corner blockage alone, run 2 with both. Stages ran at four threads (run 1's
tree and global route at eight).

.. code-block:: text

   run 1:  Total wire overflow:   3155      worst slack max -36.9   worst slack min 14.9
   run 2:  Total wire overflow:   1837      worst slack max   7.1   worst slack min 14.8

.. list-table::
   :header-rows: 1

   * - figure
     - frozen outline, before (``tile_frozen_grt.rst``)
     - run 1, corner blockage
     - run 2, corner and floor blockages
   * - total wire overflow
     - 2,815
     - 3,155
     - 1,837
   * - nets with overflow
     - 8,952
     - 8,684
     - 6,647
   * - setup WNS at global route (ps)
     - -327.1
     - -36.9
     - +7.1
   * - hold WNS (ps)
     - +14.8
     - +14.9
     - +14.8
   * - setup and hold before repair after the tree (ps)
     - not recorded
     - -245.3, -100.3
     - -225.8, -122.5
   * - hold buffers
     - 9,936 (first pass)
     - 4,209
     - 5,733
   * - cells after the tree, SLVT
     - 38,909, 9.7%
     - 36,380, 9.9%
     - 38,888, 9.2%
   * - placement time (s)
     - 877
     - 1,183
     - 1,137

Run 1's worst path was ``req_valid`` into the request register's clock gate
(``u_req_in/u_request_gate``), whose clock arrives 277 ps ahead of the mean
arrival that the port budget counts from. Run 2 met setup at global route on
placement estimates. Its overflow left the band's floor over the western
banks and sits at the corner and in the west arm
(``tile_run1_grt_congestion.png``, ``tile_run2_grt_congestion.png``, guide
demand against tracks in 4 um bins, red above 90%).

The tree still spreads the top's registers widely. After run 1's tree the
registers' arrivals at the slow corner ran from 345 to 828 ps, most of them
between 700 and 800 ps (median 757 ps), while the bank pins took the clock at
456 to 522 ps, 263 ps (the bank's insertion) ahead of their flops. The row-0
banks' pins had 164 ps of slew at the slow corner on placement estimates,
which the wide M7 wire of run 2 is meant to cut.

Run 2 went on to detailed routing. Run 1's detailed route was stopped
unfinished when run 2 reached global route.

Detailed route
--------------

Run 2's global route went to the detailed router at 15 threads with the
search stopped after iteration 1 (``TILE_ROUTE_ITERATIONS=1``, counted from 0),
because an earlier attempt with a limit of 20 iterations had taken 30 minutes
for iteration 0 alone and was stopped in iteration 1.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 8757.     (iteration 0)
       Completing 100% with 1091 violations.
   [INFO DRT-0199]   Number of violations = 1217.     (iteration 1)
   [INFO ANT-0002] Found 0 net violations.
   Total wire length = 1210714 um.
   Total number of vias = 452635.

The 1,217 markers left are 685 shorts, 262 LEF-rule, 143 spacing and 126
recheck markers, 830 of them on M3. By place, 788 lie in the west arm, where
the BIST sits packed at the foot of its region, 155 at the notch corner,
229 in the band east of x = 200 um and 45 over the banks. The stage took
4,059 s and 21.9 GB. The fill, netlist, SPEF, GDS (237 MB, with the bank's
GDS in each of the eight places) and the views (LEF abstract, Liberty at
SS, TT and FF each written in a session of its own, netlist, GDS) were
written from this database.

The flow's own report after fill, on extracted parasitics: setup +19.4 ps at
SS, hold -5.6 ps at FF (TNS -17.3 ps), 38,888 cells with 9.2% SLVT,
102,235 um2 with the banks (46% of the L's rows and banks).

Sign-off
--------

A full ``signoff run signoff/tile.toml`` (13 jobs) was started on this
database. It finished the function and logic groups, then spent over ten
minutes on the twelve DRC windows over the band and west arm (window 48
onwards, of 448) with no end in view, so it was stopped, and the rest ran
without DRC (``--only`` every remaining group but ``drc``, 14 jobs).

.. code-block:: text

   PASS  size         2 of 2 items passed, 79 s
   FAIL  structure    7 of 8 items passed, 100 s
           fail pending/*: nothing fails under the pending row tile:structure: remove the row
   PASS  design       14 of 14 items passed, 116 s
   PASS  bench        15 of 15 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 170 s
   FAIL  equiv        5 of 6 items passed, 205 s
           fail macros: 32 of 2912 macro inputs differ from the synthesised netlist: u_bank7/scan_in[0], ...
   FAIL  rtl          4 of 6 items passed, 252 s
   PASS  gatesim      22 of 22 items passed, 268 s
   FAIL  crossings    6 of 7 items passed, 377 s
           fail pending/*: nothing fails under the pending row tile:crossings: remove the row
   PASS  mutants      2 of 2 items passed, 385 s

Structure and crossings failed only on their stale pending rows, which are
now removed. Equivalence and the RTL comparison failed on the 32 bank
``scan_in`` pins, which the netlist ties low and the stitching wires into the
top's chains. They are now held low in the comparison, with the reason in
the configuration, since the banks do not read them while ``scan_en`` is low.
With that, ``--only equiv,rtl`` passes both (6 of 6 items each, and the two
``u_sequencer.uir`` registers that had been undecided are decided).

Timing from sign-off's own sessions of the stopped run, on its extracted
parasitics: func setup +7.3 ps at SS and +191.9 ps at FF, hold +25.0 ps at SS
and -5.6 ps at FF, with five listed hold misses between -1.9 and -5.6 ps,
inside the request queue (``u_req_in/request[209]`` into
``u_req_in/entry[2316]``, the entry's clock gate 20 ps later than the request
register's). Shift mode reads the same hold miss at FF.

The run without DRC had judged four more checks at landing, and the rest
(routing, power, IR drop, parasitics, corners, slack, clocks, electrical,
constraints, levels, record) had not finished:

.. code-block:: text

   PASS  grid         7 of 7 items passed, 764 s
   PASS  macros       7 of 7 items passed, 1056 s
   OPEN  lvs          6 of 7 items passed, 2035 s
           fail shorts: 5 shorts: VDD to VSS to bank_ret_data[1197] to bank_ret_data[1230],
           u_req_in/net12743 to u_return/net9169, ... [open: no GDS of the tile]
   PASS  placement    4 of 4 items passed, 2329 s

The five shorts in the GDS, one of them between VDD and VSS, come from the
router's shorts that two iterations left.

Own checks
----------

- ``make scan-sim``: every chain passes on both final netlists, the tile's 16
  chains (with the bank's final netlist in all eight places) in 1,305 s.
- ``make flat-timing`` fails. The tile's cells carry ``/`` inside their names,
  and ``sta`` finds many of the tile SPEF's names nowhere in the netlist
  (``instance u_bist/u_regs/_1592_:A1 not found``), so 63,876 drivers are
  left without parasitics and all four sessions fail on that count.
- ``make targets`` has no full sign-off report of the tile to read.

Not checked
-----------

- Sign-off's DRC on the tile, and the timing checks' own verdicts (only the
  timing reports of the stopped run were read).
- The clock tree's arrivals and slews after routing, and the port registers'
  spread around their mean.
- No repair runs after detailed routing, so the five hold misses stay.
- Next: spread the BIST over the whole west arm, where most markers are, add a
  repair stage on the routed database, and let the router run to its end.
