Runs
====

One row per run that decided something. Setup is at the slow corner and hold
at the fast one, with 5% derates, 10% on the SRAMs and the specification's
uncertainties. Placement rows have ideal clocks. Routed rows are sign-off's
figures on extracted parasitics, and the tile's global-route row is the
flow's own figure on placement estimates.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
     - record
   * - bank depth 6, first placement (``a9a860d``)
     - bank
     - placement
     - -4.6
     - -68.1
     - +0.9
     - not run
     - not run
     - 50.5% of 11,868 um2
     - ``bank_place.rst``
   * - bank, merge select per entry (``b1d7b06``)
     - bank
     - placement
     - 0.0
     - 0.0
     - +0.9
     - not run
     - not run
     - 51% of 11,868 um2
     - ``bank_place.rst``
   * - tile, first placement
     - tile
     - placement
     - -186.0
     - -5,022
     - not recorded
     - not run
     - not run
     - not recorded
     - ``tile_place.rst``
   * - tile, head mux and register read, timing repair on (``c7622ae``)
     - tile
     - placement
     - 0.0
     - 0.0
     - +12.7
     - not run
     - not run
     - 101,060 um2
     - ``tile_place.rst``
   * - bank, first pass to GDS (``2178d90``)
     - bank
     - GDS, full sign-off
     - -2.1
     - -11.1
     - +2.9
     - 0
     - 0
     - 52.9% of 11,868 um2
     - ``bank_route.rst``
   * - bank, SRAM clock buffers and margins (``d032632``)
     - bank
     - GDS, full sign-off
     - +2.5
     - 0
     - +5.3
     - 0
     - 0
     - 53.4% of 11,868 um2
     - ``bank_route.rst``
   * - tile, first pass past placement (``51fc180``)
     - tile
     - global route; detailed route stopped (DRT-0255)
     - -265.5
     - -1,258
     - -11.9
     - 24,788
     - not reached
     - 102,071 um2 with the banks
     - ``tile_route.rst``
   * - tile, frozen outline (band 96.12 um)
     - tile
     - global route
     - -306.9
     - -3,475
     - +15.0
     - 3,992
     - not reached
     - 38,568 cells, 46%
     - ``tile_frozen_grt.rst``
   * - tile, frozen outline, pins on tracks, density 0.4
     - tile
     - global route
     - -327.1
     - -3,351
     - +14.8
     - 2,815
     - not reached
     - 38,909 cells, 46%
     - ``tile_frozen_grt.rst``
   * - tile, port flops on every chain, corner blockage, bank clock buffers (run 1)
     - tile
     - global route; detailed route stopped unfinished
     - -36.9
     - -46.0
     - +14.9
     - 3,155
     - not reached
     - 36,380 cells, 46%
     - ``tile_signoff.rst``
   * - tile, corner and band-floor blockages (run 2)
     - tile
     - global route
     - +7.1
     - 0.0
     - +14.8
     - 1,837
     - not reached
     - 38,888 cells
     - ``tile_signoff.rst``
   * - tile, run 2 routed, detailed route stopped after two iterations
     - tile
     - GDS and views; sign-off without DRC
     - +7.3
     - 0.0
     - -5.6
     - 1,837
     - 1,217 router markers
     - 38,888 cells, 102,235 um2 with the banks
     - ``tile_signoff.rst``
   * - tile, run 2 routed: full sign-off run, both modes (``--record``)
     - tile
     - sign-off, every check
     - +7.3
     - 0.0
     - -5.6
     - 1,837
     - 150 deck markers on 448 windows; 1,080 router markers; LVS 5 shorts
     - 38,888 cells
     - ``tile_repair.rst``
   * - tile, post-route repair trial on run 2's routed database
     - tile
     - repair done; second detailed route stopped in iteration 0
     - not measured
     - not measured
     - +10.0 (repair's estimate)
     - 1,837
     - 1.4 million markers at 70% of iteration 0 (old wires kept)
     - +304 cells
     - ``tile_repair.rst``
   * - tile, BIST spread over the west arm (density 0.155)
     - tile
     - global route; detailed route through iteration 1, running at landing
     - -12.4
     - -14.0
     - +15.0
     - 1,879
     - 1,202 router markers after iteration 1 (run 2: 1,217)
     - 39,371 cells
     - ``tile_repair.rst``
   * - tile revision B, BIST spread
     - tile B
     - global route
     - -7.2
     - -7.2
     - +7.7
     - 3,624
     - not reached
     - 38,772 cells
     - ``tile_repair.rst``
   * - tile, post-route repair with every signal net routed again (two iterations)
     - tile
     - repair done; iteration 0 of the second route ended, iteration 1 running at landing
     - not measured
     - not measured
     - +10.0 (repair's estimate)
     - 1,837
     - 8,870 after iteration 0 (run 2's first route: 8,757)
     - +304 cells
     - ``tile_repair.rst``
   * - tile, post-route repair and a second route of four iterations (flow of ``adf8d58`` with the repair stage)
     - tile
     - routed, fill, GDS, views, full sign-off (SIGNOFF OPEN)
     - met (slack 36 of 36)
     - 0.0
     - met (flow's report +4.1)
     - 1,837
     - 57 router markers; 34 deck markers at two request pins
     - 39,192 cells
     - ``tile_eco.rst``
   * - bank, outputs built for 50 fF and 250 ps (not adopted)
     - bank
     - routed, fill (flow's report)
     - -17.9
     - -70.6
     - +2.9
     - 0
     - 0 router markers
     - 20,534 cells after the tree
     - ``bank_outputs.rst``
   * - tile, dense M8 and M9 mesh, narrow M5 and M6 straps, pins clear of the straps (first pass)
     - tile
     - global route; detailed route stopped in iteration 1
     - +0.6
     - 0.0
     - -1.4
     - 1,356
     - 7,933 router markers after iteration 0 (run 2: 8,757)
     - 38,632 cells
     - ``tile_grid.rst``
   * - tile revision B, same flow (first pass)
     - tile B
     - global route
     - -9.6
     - -58.6
     - +14.6
     - 3,862
     - not reached
     - 38,535 cells
     - ``tile_grid.rst``
   * - tile, band's top row removed, VSS farms east of VDD, band blockage to x = 260 um at 35% (second pass)
     - tile
     - global route; own IR check passes on placement; detailed route stopped after iteration 0
     - -3.2
     - -11.4
     - +9.4
     - 974
     - 7,417 router markers after iteration 0
     - 40,479 cells
     - ``tile_grid.rst``
   * - tile revision B, second pass
     - tile B
     - global route
     - -43.0
     - -183.8
     - +7.8
     - 2,871
     - not reached
     - 39,221 cells
     - ``tile_grid.rst``
   * - tile, M3 supply straps, repeater rows between the bank rows, leaf clusters of 30 sinks and the bank-lead step, layer reserves
     - tile
     - global route
     - -50.0
     - -98.7
     - +14.9
     - 982
     - not reached
     - 36,545 cells
     - ``tile_closure_grt.rst``
   * - tile revision B, same flow
     - tile B
     - global route
     - -16.8
     - -16.8
     - +14.8
     - 1,463
     - not reached
     - 38,014 cells
     - ``tile_closure_grt.rst``
   * - tile, bank clock trunk ahead of the tree (not adopted)
     - tile
     - global route
     - -27.6
     - -29.7
     - +10.4
     - 913
     - not reached
     - not counted
     - ``tile_closure_grt.rst``
   * - tile revision B, bank clock trunk (not adopted)
     - tile B
     - global route
     - -62.2
     - -3,072.5
     - -14.9
     - 1,359
     - not reached
     - not counted
     - ``tile_closure_grt.rst``
   * - tile, pin clearing before the tree's repair and slew repair after the tree
     - tile
     - global route
     - -41.0
     - -82.4
     - +7.5
     - 834
     - not reached
     - not counted
     - ``tile_closure_grt.rst``
   * - tile revision B, same flow
     - tile B
     - global route
     - -18.0
     - -20.3
     - +9.1
     - 1,204
     - not reached
     - not counted
     - ``tile_closure_grt.rst``
   * - tile, the band's blockage from x = 60 um (not adopted; hold repair stopped early)
     - tile
     - global route
     - +1.9
     - 0.0
     - -28.6
     - 675
     - not reached
     - not counted
     - ``tile_closure_grt.rst``
   * - tile revision B, the band's blockage from x = 60 um (not adopted)
     - tile B
     - global route
     - -31.2
     - -72.8
     - +9.9
     - 1,120
     - not reached
     - not counted
     - ``tile_closure_grt.rst``
   * - tile, return OR chain kept through synthesis, request gate's clock delayed (``a119526``)
     - tile
     - global route
     - 0.0
     - 0.0
     - -7.7
     - 253
     - not reached
     - 36,743 cells
     - ``tile_chain.rst``
   * - tile revision B, same flow
     - tile B
     - global route
     - -46.8
     - -308.1
     - -3.3
     - 143
     - not reached
     - 38,033 cells
     - ``tile_chain.rst``
   * - tile, same flow routed to the router's end, no post-route repair (``a119526``, sign-off ``aa145b9``)
     - tile
     - sign-off (FAIL: hold, clock slew; open: slew, IR)
     - +25.6
     - 0.0
     - -11.9
     - 0 router violations
     - clean (448 windows)
     - 36,743 cells
     - ``tile_chain.rst``
   * - tile, leaf clusters of 20 sinks within 40 um, request gate step after the setup repair (changed tree stage)
     - tile
     - global route
     - -2.4
     - -2.4
     - -0.5
     - 216
     - not reached
     - not counted
     - ``tile_chain.rst``
   * - tile revision B, same tree stage
     - tile B
     - global route
     - -88.5
     - -544.0
     - +6.0
     - 184
     - not reached
     - not counted
     - ``tile_chain.rst``
   * - tile, tree stage of ``900a8e3`` routed to the router's end, no post-route repair (sign-off ``93b2fac``)
     - tile
     - sign-off (open: hold, clock slew and port skew, slew, IR)
     - +19.3
     - 0.0
     - -5.2
     - 0 router violations
     - clean (448 windows)
     - 37,777 cells
     - ``tile_leaf20.rst``
   * - tile revision B, setup repair after the hold repair (not committed)
     - tile B
     - global route
     - +0.3
     - 0.0
     - +6.0
     - 151
     - not reached
     - not counted
     - ``tile_leaf20.rst``
   * - tile, one repair round in the routing session (``d4adea4``, sign-off at ``e19e20a``)
     - tile
     - sign-off (open: setup -1.4 ps on a port path, hold, clock slew and port skew, slew on 20 pins, IR)
     - -1.4
     - -1.4
     - -23.8
     - 0 router violations
     - clean (DRC and routing)
     - 38,164 cells
     - ``tile_stray.rst``
   * - tile, stray clock sinks repaired, setup repair after hold (``f980242``)
     - tile
     - global route
     - -2.1
     - -3.0
     - +4.2 (constraints read before the wires)
     - 175
     - not reached
     - not counted
     - ``tile_stray.rst``
   * - tile revision B, same tree stage (``f980242``)
     - tile B
     - global route
     - -16.3
     - -67.9
     - -14.2 (constraints read before the wires)
     - 126
     - not reached
     - not counted
     - ``tile_stray.rst``
   * - tile, hold buffers off the entry gates' enables (this record's tree stage)
     - tile
     - global route
     - +3.6
     - 0.0
     - +8.9
     - 195
     - not reached
     - not counted
     - ``tile_bypass.rst``
   * - tile revision B, same tree stage
     - tile B
     - global route
     - +4.9
     - 0.0
     - +11.0
     - 130
     - not reached
     - not counted
     - ``tile_bypass.rst``
   * - tile, routed with the tree stage of ``a14c346``, two repair rounds (the stage's own report)
     - tile
     - detailed route and repair
     - +24.2
     - 0.0
     - +10.0
     - none (router)
     - not run
     - not counted
     - ``tile_bypass.rst``
   * - tile, routed with the tree stage of ``a14c346``, two repair rounds, signed off (SIGNOFF FAIL: four open nets)
     - tile
     - sign-off
     - +19.9
     - 0.0
     - +10.0
     - none (router)
     - clean on 448 windows; 4 opens
     - 5,844.7 um2 of cells
     - ``tile_channels.rst``
   * - tile, channels between the row-1 banks closed to M2-M4
     - tile
     - global route
     - +3.6
     - 0.0
     - +8.9
     - 226
     - not reached
     - not counted
     - ``tile_channels.rst``
   * - tile revision B, channels closed
     - tile B
     - global route
     - +4.9
     - 0.0
     - +11.0
     - 171
     - not reached
     - not counted
     - ``tile_channels.rst``
   * - tile, channels closed and request registers centred on the mean
     - tile
     - global route
     - +3.6
     - 0.0
     - +11.6
     - 241
     - not reached
     - not counted
     - ``tile_channels.rst``
   * - tile A, channels closed, request registers centred, routed and repaired in two rounds (``d563713``)
     - tile
     - sign-off (FAIL on three pending rows to remove; open: IR, clock slew at TT, slew 1 pin)
     - +23.5
     - 0.0
     - +10.0
     - 241
     - PASS (448 windows)
     - not counted
     - ``tile_route_a.rst``
   * - tile A, RTL of ``f7e8ff6`` on the rebuilt bank, global route (``27cc0bd``)
     - tile
     - global route
     - +4.1
     - 0.0
     - +9.3
     - 201
     - not run
     - not counted
     - ``tile_flush.rst``
   * - tile B, RTL of ``f7e8ff6`` on the rebuilt bank, global route (``27cc0bd``)
     - tile
     - global route
     - -0.3
     - -0.3
     - +10.0
     - 167
     - not run
     - not counted
     - ``tile_flush.rst``
   * - tile A, RTL of ``f7e8ff6``, routed and repaired in two rounds, slew ECO (``dac2571``)
     - tile
     - sign-off (FAIL: electrical slew on 8 pins at every corner, outside the SS-keyed row; clocks on its stale row; open: IR)
     - +9.9
     - 0.0
     - +9.6
     - 201
     - PASS (448 windows)
     - not counted
     - ``tile_flush.rst``
   * - tile A, RTL of ``cee284c``, tree trim and row-0 repair steps, global route (``1231a2d``)
     - tile
     - global route
     - -3.4
     - -3.4
     - -2.3
     - 220
     - not run
     - not counted
     - ``tile_handshake.rst``
   * - tile B, RTL of ``cee284c``, tree trim (5 buffers a chain), global route (``1231a2d``)
     - tile
     - global route
     - -2.1
     - -3.9
     - +6.3
     - 231
     - not run
     - not counted
     - ``tile_handshake.rst``
