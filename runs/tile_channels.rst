Tile: revision A signed off on the tree stage of a14c346, nets left without wires, the bank channels closed to the lower layers, and the request registers centred on the mean
=============================================================================================================================================================================

The run record "Tile: revision A routed with BUFx12f leaves, and hold
buffers taken off the entry gates' enables" routed and repaired revision A
with the tree stage of commit ``a14c346`` and left it unsigned. This record
signs that database off, finds the causes of what sign-off reads on it, and
changes the global-route, repair and tree stages at those causes.

Sign-off of the routed tile
---------------------------

The database: revision A's ``5_2_eco.odb`` of that record (tree stage of
``a14c346``, two repair rounds in the routing session), with fill, GDS and
the views written by ``make -f flow/Makefile NUM_CORES=12 tile-views`` of
the flow of commit ``e85e643`` (``-o`` on the routed stages). Then
``signoff run signoff/tile.toml -j 8 --record --out build/signoff/tile``
(signoff 1.6d) at commit ``e85e643``, beside a 12-thread routing run, 8,643 s to its last
check. It ends::

    figures: ... synth_cells=26197 ... cell_area_um2=5844.7 wire_length_um=1.134e+06 power_mw=283.06 period_ns=1 setup_slack_ns=0.019898 hold_slack_ns=0.010034 ...
    SIGNOFF FAIL tile (not signed off): 22 passed; failed: routing, lvs, parasitics, slack; open: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup +19.9 ps at SS and hold +10.0 ps at FF, on parasitics that lack
the four open nets below. The checks:

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - what it read
   * - lock, size, structure, design, equiv, bench, rtl, coverage, gatesim,
       crossings, mutants, placement, grid, corners, macros, exceptions,
       constrained, sdc, power
     - PASS
     -
   * - slack
     - FAIL, 36 of 37
     - every setup, hold and gating check passes in both modes and at every
       corner; the one failing item is ``pending/*``: "nothing fails under
       the pending row tile:slack: remove the row". The row is removed.
   * - clocks
     - OPEN, 15 of 16
     - clock slew at TT now passes (the BUFx12f leaves); port skew at SS in
       the func mode 66.0 ps against 50 ps, ``u_req_in/request[98]`` at
       661.5 ps against the mean 727.5 ps, 151 of 612 port registers over
   * - electrical
     - OPEN, 7 of 13
     - slew over 320 ps on 12 pins at SS (5 at TT and at FF) in each mode,
       worst 395.5 ps at ``u_column3/wire18286/A``: the 12 lines of the
       stage's own report
   * - lvs, routing
     - FAIL
     - four nets open: ``column_req_data[143]``, ``u_column0/_0790_``,
       ``u_req_in/_2520_``, ``u_req_in/net17558``
   * - parasitics
     - FAIL, 0 of 3
     - the same four nets have no parasitics at any corner
   * - ir
     - OPEN, 0 of 2
     - VDD 4.1323% at ``u_bank3`` (455.706, 49.767), VSS 4.1841% at
       ``u_bank1`` (191.898, 49.383): the figures and nodes of the
       ``tool:`` row, unchanged under this version of the command
   * - drc
     - PASS
     - the deck on 448 of the die's 2,236 windows; 151,848 markers in 19
       rules that stock blocks break too, not judged

Own checks on the same database:

- ``make targets``: 13 of 14 lines pass or report; the IR-drop sum fails on
  sign-off's figure (VDD 4.499%, VSS 4.559% against 3%). Tile SLVT share
  9.4% (3,576 of 38,040 cells), clock skew 146.4 ps and insertion 727.5 ps
  at SS (reported).
- ``make tile-ir``: PASS, VDD 0.915% and VSS 1.600% (sums with the bank
  1.283% and 1.974%), 1,066 s.
- ``make scan-sim`` on this database's netlist and chain report: PASS, 16
  of 16 chains, 1,308 s.
- ``make gate-tests`` on this database's netlist with the bank's in all
  eight places: PASS, 3 of 3 (build 2,309 s; march 8,561 ``clk`` cycles,
  1,484 s, ``march_cycles`` 2,567; func 13,089 cycles, 2,517 s; stream
  7,112 cycles, 1,291 s, 1,000 accesses per 1,000 cycles), two jobs beside
  the routing run.
- ``make flat-timing``: stops in both modes at SS and FF before timing, on
  six loaded drivers without parasitics, the four open nets below (one of
  them, ``column_req_data[143]``, read with the bank's net behind its
  port).

Nets left without wires
-----------------------

``5_route.odb``, written after the first detailed route, has no signal net
of two pins or more without a wire; ``5_2_eco.odb`` has four, each with no
guide either (an own count by odb on both databases). The repair rounds
took the changed nets' guides from an incremental global route
(``global_route -start_incremental`` before the repair,
``-end_incremental`` after legalisation). In round 2 the log reads::

    post-route repair, round 2: 18 new cells, 35 nets changed
    detailed route, round 2: 0 changed nets lose their wires, 40790 nets keep theirs, 9 unchanged nets without wires are routed from their guides

and the router ended with no violation: it counts no marker for a net that
it never routes. Two of the four nets meet round 2's new hold buffer
``u_req_in/hold18294``; the other two are the input and output nets of
``u_column0/_1470_``, which drives ``u_bank0`` and ``u_bank4``.

Two tries on the routed database, in scratch sessions:

1. An incremental global route with the four nets marked changed (the
   first pin of each taken off and put back): no guide for any of them,
   and the detailed router then stopped with ``DRT-0626`` (no guides).
2. A global route of the whole tile by CUGR, as the global-route stage
   runs it: 35 guides for the four nets. The detailed router then ran in
   that fresh session, slowly (its first iteration still at work after ten
   minutes on four threads), and was stopped, since a route in a session
   that read the routed database back is what the stage avoids.

First change (``flow/tile/eco.tcl``, commit ``47eb5f9``): each round took
its guides from a global route of the whole tile by CUGR, after
``pin_access``, with the layer reserves of the global-route stage (now in
``flow/tile/route_layers.tcl``, which both stages read), and the nets that
keep their wires dropped their guides as before. After each round's route,
any signal net of two pins or more without a wire was to be routed again
the same way, once, and a net still without a wire stops the stage with an
error (``FLW-31``), as does one in the final database (``FLW-32``). In the
routing run below, the whole-tile global route of round 1 (overflow 167,
guides for all 781 nets without wires) was followed by the router's
crash: signal 11 while it loaded the guides on M1, 8,211 s into the stage,
with a peak of 26.4 GB, so not for want of memory. In a fresh session the
router had loaded such guides and run for ten minutes without a fault
(try 2 above, stopped); in the routing session, after the first detailed
route, it crashed.

Second change (``flow/tile/eco.tcl``): the rounds
take their guides from the incremental global route again, and a net left
with neither wire nor guide gets guides by hand: the bounding box of its
pins, 3 um wider on each side, on M1 to M7. The same check and the same
errors follow each round's route. Tried in a fresh session on the signed-off
database (the four nets given such guides, every other net's guides
dropped, the router at 14 threads, started at 06:50 UTC): 30% of its first
iteration with 108 violations at 07:05 UTC, when this record was last
written; its end was not seen. The stage with this change has
not run.

The bank channels
-----------------

The trace of the stage's slew lines put eight of the twelve on row-0
return nets. Read from the routed DEF, each of the eight lies on M2 and M3
alone::

    bank_ret_data[613]  M2 79.5 um  M3 111.6 um   (row0_repeater_64512297 to u_column2/wire17966)
    bank_ret_data[946]  M2 100.4 um M3 111.4 um
    bank_ret_data[354]  M2 78.2 um  M3 111.4 um
    bank_ret_data[235]  M2 56.6 um  M3 111.4 um
    bank_ret_data[608]  M2 75.9 um  M3 111.6 um
    bank_ret_data[741]  M2 61.2 um  M3 111.6 um
    bank_ret_data[855]  M2 69.1 um  M3 111.7 um
    u_column3/net18286  M2 99.0 um  M3 108.7 um

The other four lines are INVx2 outputs in ``u_column3`` on request nets
to ``u_bank3`` and ``u_bank7`` (``column_req_data[856]``, ``[916]``,
``[920]``, ``[921]``), with 116.8, 108.9, 118.8 and 112.6 um of M3, the
same channels from the band's side.

``bank_ret_data[613]`` leaves its repeater at x = 303.4 um, steps west on
M2 and M3 to x = 263.8 um, the west edge of the channel between
``u_bank5`` and ``u_bank6``, runs up that channel on M3 from y = 115.7 to
211.5 um, and comes back east on M2 along the band's floor to x = 303.6 um.
In the extraction its largest resistances are 2,999 ohm (the channel's M3)
and 1,176 ohm (the floor's M2), 5.4 kohm in all, with 33.3 fF, and its
load reads 371.7 ps of slew at SS behind a driver whose own output slew
is 64.6 ps. So the earlier record's reading (a single run over the row-1
banks) was wrong: these nets run up the channels, on the highest-
resistance layers (36 to 46 ohm/um in the platform's estimate, against 19
on M5 and 13 on M7), and the repair cannot split them there.

At global route about 70 nets took M3 up the three channels between the
row-1 banks (68 on M3, 75 on M5, 2 on M7 in the guides, an own count).
Nothing crosses a channel sideways, since the banks own M1 to M6 on either
side. Change (``flow/tile/global_route.tcl``, commit ``47eb5f9``): an
obstruction on M2, M3 and M4 over each channel, from the row-1 banks'
lower to their upper edge, so that those crossings go up to M5 and M7.
Judged at global route on both revisions, from the tree-stage databases of
that record's change (scratch, three threads each):

.. list-table::
   :header-rows: 1

   * - figure at global route
     - A before
     - A, channels closed
     - B before
     - B, channels closed
   * - nets in the channels on M3; M5; M7
     - 68; 75; 2
     - 0; 127; 12
     - 82; 65; 6
     - 0; 131; 14
   * - overflow
     - 195
     - 226
     - 130
     - 171
   * - setup at SS; hold at FF (ps, placement estimates)
     - +3.6; +8.9
     - +3.6; +8.9
     - +4.9; +11.0
     - +4.9; +11.0
   * - stage time (s, threads)
     - 389 (3)
     - 313 (3)
     - 316 (3)
     - 327 (3)

The request registers and port skew
-----------------------------------

Port skew is sign-off's only clock miss. Sign-off's sink arrivals at SS
(``timing/func/SS/sta.tsv``) by group: the 301 request registers behind
the request gate at 661.5 to 692.1 ps, the 298 return registers at 687 to
725 ps, against the mean over all 8,211 registers of 727.5 ps, which the
request queue's 2,438 other registers (mean 765 ps) and the issue stage's
316 (mean 765 ps) pull late. On the same tree's placement estimates
(own count, ``clock_arrival::latencies`` of the command's SDC helper), the
request registers lie at 707.0 to 744.1 ps against a mean of 765.9 ps,
their own mean 39.1 ps early (50.5 ps once routed).

Change (``flow/tile/cts.tcl``): the request gate's delay-buffer step,
which added BUFx4 buffers ahead of the gate's clock pin while the gate's
enable missed setup, now also adds them while the mean arrival of the
registers behind the gate leads the mean at the slow corner by more than
15 ps. At global route (scratch, three threads, from the placed databases
of the earlier record, with the channels closed):

.. list-table::
   :header-rows: 1

   * - figure
     - A, channels closed
     - A, request registers centred
     - B, request registers centred
   * - request gate: delay buffers; enable setup slack after them (ps)
     - 1; +18.7
     - 2; +48.3
     - 0; +12.9
   * - request registers' mean lead on the mean at SS (ps)
     - 39.1
     - 6.8 (at the step)
     - -26.1 (at the step)
   * - request registers at SS, placement estimates (ps)
     - 707.0 to 744.1 (mean 765.9)
     - 738.5 to 775.8 (mean 767.0)
     - 878.0 to 902.4 (mean 874.5)
   * - return registers at SS (ps)
     - 729.1 to 750.2
     - 729.0 to 750.2
     - 835.3 to 871.2
   * - hold buffers (two repairs)
     - 4,241 and 370
     - 4,348 and 406
     - 5,370, 151 and 12
   * - setup at SS; hold at FF at global route (ps)
     - +3.6; +8.9
     - +3.6; +11.6
     - +4.9; +11.0
   * - overflow
     - 226
     - 241
     - 171
   * - tree stage (s, threads)
     - 1,281 (2)
     - 1,879 (3)
     - 2,129 (3)

.. image:: tile_channels_grt_congestion.png

Revision A's congestion map at global route with both changes
(``tile_channels_grt_congestion.png``): the channels between the row-1
banks now carry nothing below M5, and the remaining overflow lies along the
band's floor and at the notch's corner.

Revision B's tree already clocks its request registers after the mean
(their mean 26.1 ps late at the step), so the step adds no buffer there
and B's figures equal those with the channels closed alone. B's tree
inserts more than A's (mean 874.5 ps against 767.0 ps at SS on placement
estimates); its request registers lie 3.5 to 27.9 ps after the mean and
its return registers 3.3 to 39.2 ps before it.

What runs next
--------------

Revision A's routing and repair with the channels closed and the first
repair change, on the tree stage before the request-gate change, was
started at 12 threads in a scratch folder. Its first detailed-route
iteration ended with 4,792 violations (4,846 on the same tree with the
channels open), and it was then stopped, so that the routing time went to
the tree stage with the request registers centred: revision A's
``5_2_eco`` stage from the global-route database of the third table's
middle column, at 14 threads, started at 04:06 UTC. Its first detailed
route took 90 minutes (violations by iteration 4,864, 397, 116, 0), and the
stage's report on its extraction, before repair, reads setup +2.4 ps at SS,
hold -9.8 ps at FF and 52 slew lines (59 on the earlier tree). Of the 52, 30
are INVx2 outputs in the columns, 29 of them with two loads 118 to 146 um
apart (the request nets to a column's two banks) and one with one load
168 um off; 11 are inputs of the band's buffers on row-0 return nets whose
buffer lies 193 to 209 um from the repeater; 9 lie in the BIST sequencer
(320.4 to 324.8 ps), and 2 elsewhere. On the earlier tree the misses on
the channels' wires showed only after the first round, on the inputs of the
buffers that it added, so this list does not yet show whether the channels'
closure cures them. Its first repair round (367 new cells, 781 nets changed) then ended in
the router's crash described above. Neither revision has been routed to
its end with these changes, and none of them is signed off.
