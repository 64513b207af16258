Tile: post-route repair, the BIST over the whole arm, and the full sign-off run
==============================================================================

These runs start from run 2 of the previous record (the run record "Tile to detailed route and sign-off"):
its routed database (two detailed-route iterations, 1,217 router violations)
and its views, built by the flow of commit ``adf8d58``. The machine kept its
build folder this time, so nothing was rebuilt.

Post-route repair on the routed database
----------------------------------------

A stage of its own (``flow/tile/eco.tcl``, ``make tile-eco``) reads
``5_route.odb``, extracts it with the kit's rules, reads the SPEF at each
corner, and repairs slew, then setup, then hold with 10 ps of margin at the
fast corner (scan enable and test mode free, as in the tree stage). Cells that
kept their master are locked while the new and resized ones are legalised.
Global routing runs incrementally for the changed nets, and the detailed
router follows.

Trial on run 2's routed database (11 threads):

- The extraction read back the flow's own figures: setup met, hold -5.6 ps
  (TNS -17.3 ps) at FF.
- ``repair_design`` found 118 slew violations and inserted 72 buffers in 95
  nets, resizing 29 cells. ``repair_timing -setup`` found none.
  ``repair_timing -hold`` found 201 endpoints under the margin and inserted
  232 buffers; its last line read +10.0 ps. The nets that the repair creates
  have no parasitics until they are routed (``EST-0027 no estimated
  parasitics. Using wire load models.``), so these are estimates.
- The first attempt locked every old cell, resized ones too, and the
  legaliser failed on four overlaps (``DPL-0033``); the stage now locks only
  cells whose master is unchanged. The second attempt legalised 333 cells
  (304 new), with 655 nets changed.
- With only the changed nets' wires removed, the detailed router assigned
  tracks to every guide in the design (``Done with 244362 vertical wires``)
  and took the wires already there as obstacles: iteration 0 stood at
  ``Completing 70% with 1386817 violations`` after 35 minutes at 22 GB, and
  was stopped. OpenROAD 26Q2's detailed router has no incremental mode for a
  routed database. The stage therefore now removes every signal net's wires
  after the repair and routes all nets again from their guides, which costs
  one full detailed route (67 minutes for two iterations at 15 threads in
  run 2). ``TILE_FINAL_SOURCE`` stays at ``5_route``, so fill and the views
  are still taken from the first route.
- That version was started on run 2's routed database at nine threads with
  two iterations (``TILE_ECO_ITERATIONS=1``), beside another detailed route.
  The repair came out the same (304 new cells, 655 nets changed), and the
  router's iteration 0 ended at 8,870 violations, against 8,757 for run 2's
  first route, so routing every net again from the kept guides behaves as a
  first route does. Iteration 0 took about 40 minutes. Iteration 1 had not
  ended at landing, so this record has no figure of the repaired database.

Repair at global route instead
------------------------------

Repair before the detailed route would save the second route. A copy of the
global-route stage on the placement below ran ``estimate_parasitics
-global_routing`` after CUGR and then the same repair (four threads). On
global-route parasitics the tile read setup -58.9 ps (TNS -679 ps) and hold
-14.1 ps, and ``repair_design`` stopped at once::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_bist/u_generator/u_pattern/_567_/Y' and net
    'u_bist/u_generator/pattern\[31\]' at grid (76665, 290985): found route
    to 1 pins, expected 2

This is the fault that the global-route stage's comment already records:
CUGR leaves some nets with a pin off their route. So the repair stays after
detailed routing, where the parasitics are the extracted ones.

BIST over the whole west arm
----------------------------

In run 2 the BIST's second global placement, at a target density of 0.35,
packed its 10,566 cells (1,650 um2, about 1,960 um2 with the placement
padding) into the lower 70 um of the arm's 148.5, and 788 of the 1,217 router
violations lay there. The arm is 92 x 148.5 um (13,662 um2). The placement
stage now sets the BIST's target density to its own share of the arm plus a
tenth, 0.155.

Judged at global route on the flow's scripts (four threads; placement
1,642 s):

.. list-table::
   :header-rows: 1

   * - run
     - BIST cells by arm height (y 280 to 428.6 um, 20 um bins)
     - overflow
     - wirelength
     - setup, hold (placement estimates)
     - hold buffers
   * - run 2 (density 0.35)
     - 3,018 / 3,306 / 2,806 / 1,387 / 0 / 0 / 0 / 0
     - 1,837
     - 1,292,872 um
     - +7.1 ps, +14.8 ps
     - 5,733
   * - spread (density 0.155)
     - 1,394 / 1,567 / 1,535 / 1,519 / 1,376 / 1,359 / 1,291 / 517
     - 1,879
     - 1,347,680 um
     - -12.4 ps, +15.0 ps
     - 5,895

The spread placement's global route went on to the detailed router at five
threads, with no iteration limit, beside the runs above. Its iteration 0
ended at 9,123 violations, against 8,757 for run 2 at the same stage, and
iteration 1 at 1,202, against 1,217 (1 h 47 min for iteration 1 at five
threads). The router's table after iteration 1::

    Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0     64      0     78      0     17      0      7      0
    EOL                  0      1      5      0     12      0      2      0      3      0      2
    Metal Spacing        5      2     82      0      5      0     20      0     12      0      4
    Recheck              4     52     31      0      4      0      0      0      0      0      0
    Short                0      2    663      0      3      0      1      0      2      0      0
    eolKeepOut           0     48      7      0     40      0      8      0     16      0      0

The shorts on M3 (663, against 685 in run 2) did not fall with the BIST
spread. Where they lie is not known yet, because the router writes its
marker report only at its end, and the run was still in iteration 2 at
landing. So the spread has not been shown to help the detailed route.

The congestion map (``runs/tile_spread_grt_congestion.png``, same scale as
run 2's: light green under 50%, yellow to 75%, orange to 90%, red above, of
each 4 um bin's busiest layer) shows the arm mostly yellow and orange with
scattered red bins, where run 2's lower arm was red throughout. The total
overflow did not fall: it sits in the band, over the western half and along
its floor, as before. The worst setup path is again ``req_valid`` into the
request register's clock gate (``u_req_in/u_request_gate/u_icg`` ENA), a
port path whose budget counts from the mean register arrival while the gate's
clock pin takes the clock about 290 ps earlier; it is not a BIST path. This
change went into ``flow/tile/place.tcl``; it has not been routed in detail.

Flat timing reads the tile's SPEF
---------------------------------

``make flat-timing`` had set ``sta``'s path divider to each SPEF's own
divider while reading it. The tile's SPEF uses ``|``, because its flat names
hold slashes; with the session's divider at ``|``, ``read_spef`` looked those
names up unescaped and found none (63,876 drivers without parasitics).
``read_spef`` takes the file's divider from its header and escapes the other
slashes against the session's divider, so the check now leaves that at ``/``.

Run on the sign-off outputs of run 2 (func at FF only, one session): 0
warnings from ``read_spef``, 17 unannotated drivers, each without a load,
211,544 cells, and hold -5.6 ps (TNS -40.6 ps), the request-queue path that
sign-off reports. Across a bank boundary the worst hold paths are
``u_bank4/ret_data[2]`` into ``u_column0/column_ret_data[2]`` (-4.3 ps),
``ret_data[140]`` (-3.5 ps), ``ret_data[163]`` (-2.9 ps), and
``u_bank4/test_background[30]`` into
``u_bist/u_collector/diag_window[18]`` SI (-2.7 ps). The tile's own
sign-off timing, which reads the bank's Liberty view, listed only the five
request-queue paths. The check fails on these misses.

After the change, the bad input of ``tests/cases/flat_timing_bad_inputs.sh``
that reads the bank's SPEF twice under ``u_bank6`` and never under
``u_bank7`` was run again on this session's sign-off outputs (func at SS): it
fails on ``22892 loaded drivers without parasitics (parasitics.rpt):
u_bank7/_15831_/Y ...``, so the annotation count still catches a SPEF read
under the wrong instance.

Revision B through global route
-------------------------------

Revision B (``make tile-b-*``, ``TILE_REVISION=B``) was built through global
route for the first time, with the placement stage above (its BIST target
came out at 0.156). Its synthesis is revision A's: the netlist does not depend
on the outline, so ``build/tile/synth`` was copied into ``build/tile_b``
rather than run again. Four threads: placement 1,518 s, tree 272 s, global
route 269 s.

.. list-table::
   :header-rows: 1

   * - revision
     - overflow
     - wirelength
     - setup, hold (placement estimates)
     - hold buffers
     - cells (SLVT)
   * - A (BIST spread, above)
     - 1,879
     - 1,347,680 um
     - -12.4 ps, +15.0 ps
     - 5,895
     - 39,371 (9.3%)
   * - B
     - 3,624
     - 1,318,397 um
     - -7.2 ps, +7.7 ps
     - 5,592
     - 38,772 (9.4%)

Revision B's band is 20.79 um shallower under the notch, and its overflow is
almost twice revision A's. The map (``runs/tile_b_grt_congestion.png``) has
the band's western half above 90% from the arm's foot to x = 230 um, and the
floor strip eastward as in revision A. The worst setup path is the same
``req_valid`` port path into the request register's clock gate.

Where the band's cells are
--------------------------

Counting the placed cells of revision A (BIST spread) in the band (y 213 to
282 um) by 60 um of x and by top-level module shows why the western half is
crowded: the request queue (``u_req_in``, 3,745 cells there) lies between
x = 60 and 240 um beside the request pins, with the return merge
(``u_return``, 1,100) and columns 0 and 1, while from x = 240 um eastward
only columns 2 and 3 stand (about 1,000 cells per 60 um). The queue's output
feeds all four columns, so its placement next to the pins puts its wide
output bus across the whole crowded half. Moving the queue towards the
band's middle, or holding its density lower there, is the next placement
change to judge at global route; it has not been tried.

Full sign-off run of the routed tile
------------------------------------

``signoff run signoff/tile.toml -j 10 --record`` on run 2's database, every
check in both modes, took 8,142 s to its last check; DRC ran on 448 of the die's 2,236 windows of 10 um (the fifth
that the command draws), ten at a time, in 7,624 s. Its last lines::

    OPEN  drc          3 of 16 items passed, 7624 s
    OPEN  routing      4 of 31 items passed, 8142 s
    FAIL  levels       1 of 2 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... die_area_um2=2.2117e+05 core_area_um2=2.2095e+05 cell_area_um2=6059.4
      wire_length_um=1.2107e+06 power_mw=283.32 period_ns=1 setup_slack_ns=0.007319
      hold_slack_ns=-0.005644 timed_endpoints=39795 exceptions=10 excepted_endpoints=1672
    SIGNOFF FAIL tile (not signed off): 15 passed; failed: power, corners, parasitics,
      clocks, sdc, constrained, exceptions, levels, record; open: routing, ir, drc, lvs,
      slack, electrical; not applicable: frozen, antenna, rebuilt, faults

Every failed check failed only on its pending row, which had gone stale
(``nothing fails under the pending row tile:power: remove the row``); those
rows are removed. The run has not been repeated since, so its verdict stays
FAIL. Passing checks: lock, size, structure, design, equiv, bench, coverage,
rtl, crossings, gatesim, mutants, grid (7 of 7), macros (7 of 7), placement
(4 of 4), goals, and under their stale rows power (283.3 mW), corners,
parasitics, clocks, SDC, constrained, exceptions, levels and record.

The open checks, with their figures:

- routing: 1,080 router markers (676 ``Short`` on M3, 95 M3 spacing, 66 V4
  and 56 V3 cut spacing, 51 M4 end-of-line keep-out and 21 more rules) and
  380 net shorts traced, left by the stopped detailed route.
- drc: 150 markers in 13 rules (V4.S.1-2-3 55, M4.S.2 26, V5.S.1-2-3 14,
  M5.S.2 12, V6.S.1-2-3 11, M6.S.1 10, M5.AUX.3 6, M4.S.1 4, M7.S.2 4,
  M4.AUX.3 2, M7.S.1 2, V3.S.2 2, V3.W.1 2), in the west arm (x 15 to 55 um,
  y 296 to 347 um) and at two request pins where they meet the notch's south
  edge (x 117 and 142 um, y 307.8 um). 192,961 markers lie in the 19 rules
  that stock blocks break too and are not judged.
- lvs: 5 shorts, one joining VDD, VSS and ``bank_ret_data[1197]`` and
  ``[1230]``.
- slack: hold -5.644 ps at FF in func and shift, 6 of 19,542 endpoints, 17.3
  ps in all (``u_req_in/request[209]`` into ``u_req_in/entry[2316]``); setup
  +7.3 ps at SS.
- electrical: slew over the 320 ps limit on 186 pins at SS, 73 at TT and 71
  at FF, in both modes; worst 725 ps at ``u_column1/place13730/A``.
- ir: VDD 5.77% (40.4 mV), VSS 7.18% (50.3 mV) against 2.25%.

IR drop. The solver's node list (``ir/VDD.voltage.csv``) has one entry per
bank, on M1 at the bank's centre, and the eight lowest VDD nodes are exactly
these (0.6596 V at ``u_bank3``, 455.706, 49.767 um, to 0.6752 V at
``u_bank5``). The check gives each bank its own run's 34.44 mW as one
instance load. The bank's supply reaches the top only through its 20 M6
stripes, which the top's M7 straps cross, and nothing of the bank lies on M1
at its centre. The standard-cell nodes below 0.69 V sit in the band's lowest
20 um straight above the bank centres (x bins 40 to 60, 180 to 200, 300 to
320 and 440 to 460 um), and only 12 of 1,930,414 VDD nodes (fillers at
x = 192.3 to 193.1 um on the band's floor, above ``u_bank5``) are over 2.25%,
at 2.29%; on VSS the worst standard-cell node is 1.82%. The bank's current
seems to be drawn into the grid through the nearest standard-cell rail, not
through the bank's supply pins. This is marked ``tool:`` in the pending list.
No own check with each bank's current spread over its supply stripes has
been written yet; until one is, the tile's drop has no figure that stands.

``make targets`` on this report: 13 of 14 lines pass or report (notch kept
out, channels 12.000 um, signal layers M7 at most, straps on M8 and M9, SLVT
9.2%, read latency 8 cycles, clock skew 103.7 ps and insertion 679.8 ps at
SS), and the IR sum fails on the figure above (VDD 6.139%, VSS 7.558%).

``make flat-timing`` on this report (four sessions side by side, about ten
minutes): func setup -38.6 ps at SS (TNS -60.7 ps), on the output port
``ret_data[250]`` from ``u_return``, whose budget counts here from a bank
register's clock arrival (``u_bank5/read_data[222]``); shift setup +424.6
ps; func hold -5.6 ps at FF (TNS -40.6 ps) and shift hold -4.3 ps (TNS -18.9
ps). Across a bank boundary the worst setup is +42.0 ps and the worst hold
-4.3 ps (the four paths listed above).

Not done, and next
------------------

- The repair stage's second detailed route has not been run to its end
  (it was in iteration 1 at landing), so no routed database
  with the repair exists; fill and the views still come
  from the first route (``TILE_FINAL_SOURCE=5_route``).
- The committed flow (BIST spread) has been judged at global route and
  through two detailed-route iterations, with no fall in violations.
- The band's overflow (request queue in its western half) has no fix yet.
- No own check of the tile's IR drop with each bank's current spread over its
  M6 supply stripes.
- Hold across the bank boundary (-4.3 ps in flat timing) is not covered by
  the tile's hold margin, which sign-off's bank view hides.
- Revision B has not been routed in detail.
