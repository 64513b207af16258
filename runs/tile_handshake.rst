Tile: the flush in one round trip, the tree's delay trim and the row-0 repair steps
===================================================================================

The flush of commit ``f7e8ff6`` waited for two round trips through the
``x_flush`` and ``x_flushed`` synchronisers, so a ``clk`` domain read at the
release of ``ahb_hresetn`` took up to six wait states more than usual at the
rated clocks, where the interface document had stated four. The layout made
for that RTL was also worse than the one before it on slew (8 pins over
320 ps at SS against 1) and on the tree's mean insertion (813.3 ps at SS
against 730.5 ps). Commit ``cee284c`` makes the flush a two-phase handshake,
and commit ``1231a2d`` changes the tree stage and the post-route repair.
Revision A was laid out once more from synthesis with both. The bank is
unchanged.

Bench
-----

The new sweep reads a ``clk`` domain register (GEN_CREDITS, SIG_EXP_LO or a
MICROCODE word, with its data checked) with its address phase at R to R+12,
after fabric resets of one to four ``hclk`` edges, with the slave idle or
with a MICROCODE read cut, over ten ``clk`` phases (1,040 reads, end of
``+test=reset_ahb`` and ``+test=reset_flush``). Each read is checked against
the same read with no reset near it: at most four more wait states at R to
R+3, none more from R+4 on. The sweeps with ``clk`` stopped and slowed stay.

.. list-table::
   :header-rows: 1

   * - wait states at the rated clocks
     - RTL of ``f7e8ff6``
     - RTL of ``cee284c``
   * - read at R to R+3 (idle, read cut)
     - 6 to 12, 6 to 13
     - 5 to 8, 5 to 9
   * - read at R+4 to R+12 (idle, read cut)
     - 6 to 8, 6 to 9
     - 5 to 6, 6
   * - the same read with no reset near it
     - 5 to 6
     - 5 to 6
   * - verdict of ``+test=reset_flush`` and ``+test=reset_ahb``
     - FAIL (131 of 1,040 reads over: 42, 22 and 1 at R to R+2, 42, 22
       and 2 at R+4 to R+6, with ``+max_errors=1000``)
     - PASS

``signoff run signoff/tile.toml --only lock,design,bench,mutants,coverage``
on ``cee284c``: bench 16 of 16 items (637 s), coverage 99.7% of lines and
99.4% of branches, mutants 30 of 30 and 20 of 20 in control. ``make xsim``
passes. Its first run on the handshake as first drafted failed
(``ahb_hrdata`` unknown on 9 of 11 reads): the flush level was set from an
unknown answer at the first edge of the power-up reset and was not taken
again while ``clk`` ran in reset. The slave now takes the answer as it
stands whenever ``core_ready`` is low, also between the edges of a fabric
reset, and the own check passes. The own mutants of the old flush's idle
terms were not run again on the new handshake.

Tree stage
----------

The tree builder balances the top's registers against each bank's whole
internal latency (152.6 ps at FF in the bank's Liberty view), while the
specification (Clock tree) asks for a lead of about 87 to 120 ps. On the
tree of ``dac2571`` the banks led their columns by 128.8 to 156.4 ps, the
bank-lead step delayed every bank, and the registers kept insertion that no
path needs: 21 delay buffers ahead of the registers' subtree, and none to 14
on the banks' branches. The stage now takes the same number of delay
buffers out of the head of the first delay chain on every path that clocks
a register or clock gate, while the smallest bank lead stays at least
92 ps. Run on the tree-stage database of ``dac2571`` with the floor lowered
to 40 ps (that database already holds the bank delay buffers), the step
took 3 buffers from each of 4 chains, and the registers' mean arrival at SS
on placement estimates fell from 847.0 to 787.8 ps.

This run's trees came out differently. On A the row-0 banks lead by only
88.5 to 120.8 ps from the tree, since their clock buffer on the band's floor
drives 112 um of wire down to the pin (51.8 ps at FF), so the trim takes
nothing. On B it took 5 buffers from each of 3 chains (smallest lead 128.8
to 95.5 ps). The registers' mean at SS on placement estimates after the
tree stage is 758.0 ps on A and 759.4 ps on B, against 847.0 ps on A of
``dac2571``.

.. list-table::
   :header-rows: 1

   * - stage
     - A (10 threads)
     - B (4 threads)
   * - synthesis
     - 26,052 cells of the top's own
     - the same netlist
   * - floorplan, grid, placement
     - 15, 213, 454 s
     - 13, 183, 431 s
   * - tree
     - 584 s; trim none; bank leads after the bank step 90.5 to
       104.2 ps; 4,499 and 561 hold buffers
     - 901 s; trim 5 buffers from each of 3 chains
   * - global route
     - 78 s; overflow 220; setup -3.4 ps, hold -2.3 ps (placement
       estimates)
     - 135 s; overflow 231; setup -2.1 ps, hold +6.3 ps

A first pass of A through global route, on the handshake as first drafted,
reached overflow 196, setup +3.1 ps and hold +1.1 ps and was stopped in its
routing stage when the four-state check failed (see Bench); the figures
above are from the run on the RTL of ``cee284c``. Before either, make began
to rebuild the bank, since the checkout's files are newer than the kept
build folder. It was stopped in the bank's tree stage, and the bank's
results were marked up to date, since no file of the bank's changed; its
floorplan, grid and placement databases were rewritten by that start, from
the same sources at the same thread count, and its routed database and
views are those of its sign-off.

Congestion at global route, A and B:

.. image:: tile_handshake_grt_congestion.png

.. image:: tile_handshake_b_grt_congestion.png

Routing and repair of revision A
--------------------------------

Before each repair round, a ``row0_repeater`` whose loads are over the
repair's slew target (288 ps) is sized from BUFx6f to BUFx12f, and a new
cell that the repair puts over a bank goes straight up or down past the
bank's edge on its loads' side before legalisation. ``make -f
flow/Makefile NUM_CORES=11 tile-eco``: 7,892 s wall, 33.9 GB peak.

.. list-table::
   :header-rows: 1

   * - step
     - what the log reads
   * - first detailed route
     - violations by iteration 5,090, 381, 110, 0
   * - report before repair
     - setup +43.1 ps at SS, hold -19.5 ps at FF (TNS -655.7 ps), 63 slew
       lines
   * - round 1 repair
     - 26 repeaters sized up; 73 slew violations, 21 cells resized, 29
       buffers in 56 nets; no setup violation; 569 hold endpoints, 745 hold
       buffers; 10 new cells lifted off a bank; 774 new cells, 1,588 nets
       changed; none moved over 2 um by legalisation
   * - round 1 route
     - 325 unchanged nets without wires routed from their guides;
       violations by iteration 3,360, 226, 46, 7, 3, 3, 0
   * - report after round 1
     - setup +44.6 ps, hold -5.4 ps, 66 slew lines
   * - round 2 repair
     - no repeater sized; 65 slew violations, 31 cells resized, 17
       buffers in 61 nets; 216 hold endpoints, 239 hold buffers; 5 cells
       lifted; 256 new cells, 565 nets changed
   * - round 2 route
     - 163 unchanged nets routed from their guides, 108 nets with neither
       wire nor guide given guides by hand; violations by iteration 5,412,
       87, 40, 9, 5, 1, 1, 0
   * - final report
     - setup +44.7 ps at SS, hold +2.9 ps at FF; 38 slew lines, the worst
       480.7 ps

The slew ECO (``tile-vt``, 82 s) swapped 27 drivers to a faster threshold
and left 3 pins over the limit at SS, each the input of a wire buffer that
round 1 or 2 lifted onto the band's floor straight above its row-0 repeater,
now a BUFx12f at SLVT 112 um below it: ``u_column0/wire19273/A`` 469.1 ps,
``u_column0/wire19275/A`` 407.3 ps, ``u_column0/wire18513/A`` 330.9 ps. A
straight 112 um drop over the row-1 bank is still more wire than the
repeater can drive within 320 ps on the layers the router gave it. Most of
the other 35 lines came from hold buffers that the rounds put beside the
column inverters that drive the row-0 banks' request pins, 119 to 132 um
away. The repair makes its hold fixes after its slew fixes, so the last
round leaves what its own hold buffers add, and the slew ECO moved those
inverters to a faster threshold.

Sign-off
--------

.. image:: tile_handshake_final.png

Fill, GDS and views (``make -f flow/Makefile -j 4 NUM_CORES=12
tile-views``, about three minutes). That run left ``views/sb_tile.v`` from
the previous layout, since the final netlist is a side product of the
final stage with an empty recipe and make did not look at it again; a
second ``make -f flow/Makefile tile-views`` copied it, and the two files
were compared equal before sign-off.

``signoff run signoff/tile.toml -j 8 --record --out build/signoff/tile``
(signoff 1.6d) at commit ``1231a2d``, 06:41 to 07:48 UTC, with the scan
shift simulation, the gate-level sequences, the hand-off and the pictures
beside it. It ends::

    figures: ... synth_cells=26052 ... cell_area_um2=5913.2 wire_length_um=1.1224e+06 power_mw=283.36 period_ns=1 setup_slack_ns=0.044716 hold_slack_ns=0.002934 ...
    SIGNOFF FAIL tile (not signed off): 26 passed; failed: levels; open: ir, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - what it read
   * - slack
     - PASS, 36 of 36
     - setup +44.7 ps at SS, hold +2.9 ps at FF, every check in both modes
       at every corner
   * - drc, lvs, routing, parasitics
     - PASS
     - the deck on 448 of 2,236 windows (152,572 markers in 19 rules that
       stock blocks break too, not judged); no open or short
   * - clocks
     - PASS, 16 of 16
     - clock slew at TT and port skew included
   * - electrical
     - OPEN, 7 of 13
     - slew at every corner in both modes, 3 pins each, under the pending
       row: SS 469.1 ps at ``u_column0/wire19273/A`` and 407.3 ps at
       ``u_column0/wire19275/A``, TT 461.8 ps, FF 458.2 ps
   * - ir
     - OPEN, 0 of 2
     - VDD 4.1323% at ``u_bank3``, VSS 4.1841% at ``u_bank1``, the
       ``tool:`` rows' figures at the same nodes once more. In
       ``ir/*.voltage.csv`` (own count) each rail has 1,988,309 nodes, eight
       of them bank nodes, and the worst other node is 0.945% (VDD,
       ``wire13169``) and 1.059% (VSS, a filler)
   * - levels
     - FAIL, 0 of 1
     - "build/signoff/bank/report.json says PASS, but changed since:
       rtl/sb_regs.sv, rtl/sb_ahb_slave.sv". The bank's configuration
       counts the top's RTL among its inputs, so its sign-off at
       ``27cc0bd`` is older than the new crossing. The bank's sign-off was
       run again afterwards (below); the tile's was not
   * - the other 21
     - PASS
     - bench 16 of 16, gate simulation 24 of 24, mutants, coverage,
       crossings, equivalence, constrained, exceptions, sdc, power
       (283.4 mW), corners and the rest

The bank's sign-off was then run again (``signoff run signoff/bank.toml -j
4``, at commit ``1231a2d``, 07:49 to 08:23 UTC) and ends ``SIGNOFF PASS
bank: 29 passed`` with its earlier figures (setup +2.5 ps, hold +5.3 ps,
34.4 mW). The tile's sign-off was not run again after it; its ``levels``
check run alone (``--only levels``) then passes the bank item, so no pending
row is kept for it.

Own checks on the same database: ``make scan-sim`` PASS, 16 of 16 tile
chains and 4 of 4 bank chains (846 s); ``make targets`` 13 of 14 lines
pass or report, the IR sum fails on sign-off's figure (VDD 4.499%, VSS
4.559%), tile SLVT 9.3% (3,626 of 39,124 cells), clock skew 138.6 ps and
insertion 718.9 ps at SS. ``make tile-ir`` (458 s) PASS, VDD 0.915% and
VSS 1.600% (sums 1.283% and 1.974%). ``make flat-timing`` PASS, func setup
+14.1 ps at SS and hold +2.1 ps at FF, shift setup +412.8 ps, on 211,780
cells. ``make gate-tests`` (three jobs, beside the sign-off): build 1,221 s,
march pass (8,561 cycles, march 2,567), func pass (13,089 cycles), stream
pass (7,112 cycles, 1,000 accesses per 1,000 cycles): ``gate-tests: PASS,
3 of 3 tests pass``.

The hand-off was rebuilt from this database (``make -f flow/Makefile
NUM_CORES=3 tile-handoff``); every SDC reads back in plain ``sta``, and the
reference sessions give the mean ``clk`` arrival at the top's registers as
718.9 ps at SS, 517.5 ps at TT and 404.6 ps at FF (``hclk`` 81.9, 57.2 and
43.8 ps).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (revision A)
     - layout of ``dac2571``
     - this layout
   * - wait states of a ``clk`` domain read at R to R+3, and from R+4 on
       (5 to 6 usual)
     - 6 to 13, 6 to 9 (RTL of ``f7e8ff6``)
     - 5 to 9, 5 to 6
   * - setup at SS, hold at FF (sign-off)
     - +9.9 ps, +9.6 ps
     - +44.7 ps, +2.9 ps
   * - pins over 320 ps (SS, TT, FF)
     - 8, 6, 6 (worst 505.2 ps)
     - 3, 3, 3 (worst 469.1 ps)
   * - mean ``clk`` insertion at SS (hand-off, ``make targets``)
     - 813.3 ps
     - 718.9 ps
   * - ``clk`` skew at SS
     - 117.4 ps
     - 138.6 ps
   * - cells (SLVT)
     - 38,640 (9.9%)
     - 39,124 (9.3%)
   * - post-route hold buffers (round 1, round 2)
     - 371, 9
     - 745, 239
   * - routing and repair stage
     - 5,557 s at 14 threads
     - 7,892 s at 11 threads
   * - power (sign-off)
     - 283.6 mW
     - 283.4 mW

What is open
------------

- Three pins over 320 ps at every corner, each a wire buffer on the band's
  floor fed by 112 um of wire from a row-0 repeater below the row-1 bank.
  Sizing the repeater to BUFx12f and keeping the buffer on the straight
  line did not bring a 112 um drop under the limit; a buffer in the
  repeater rows driving the drop, or the drop held to the upper layers,
  are the next candidates. The previous layout's one pin at 321.6 ps is
  not reached.
- The tree's insertion target of about 500 ps is not reached (718.9 ps).
  The trim is limited by the row-0 banks, whose pins the tree reaches late
  through their buffers on the band's floor.
- The tile's ``levels`` item fails until the tile is signed off again after
  the bank's new sign-off.
- The clean-clone CI run (``.ci/run`` with an empty home) passed 8 of 8 at
  ``6e3daad``.
- Revision B is not routed. The own mutants of the flush were not run
  again on the new handshake.
