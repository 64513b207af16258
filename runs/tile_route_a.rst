Tile: revision A routed and repaired with the bank channels closed and the request registers centred
====================================================================================================

The run record "Tile: revision A signed off on the tree stage of a14c346,
nets left without wires, the bank channels closed to the lower layers, and
the request registers centred on the mean" changed three stages and
routed none of them to the end: the global-route stage closes the three
channels between the row-1 banks to M2 to M4, the tree stage delays the
request gate until its registers' mean arrival is within 15 ps of the
mean, and the repair stage takes its guides from the incremental global
route again, with guides by hand for a net left with neither wire nor
guide. This record routes revision A with all three, signs it off, and
adds a slew ECO stage for the one pin that the repair left.

The routing and repair run
--------------------------

Input: revision A's global-route database of that record (its third
table's middle column: tree stage of commit ``b94edac``, global-route
stage of ``47eb5f9``; overflow 241, setup +3.6 ps and hold +11.6 ps on
placement estimates). The repair stage (``flow/tile/eco.tcl`` of commit
``efc5cef``, unchanged at ``3439799``) ran at 14 threads in a scratch
folder with the flow's settings (two rounds, hold margin 10 ps), with
nothing else on the machine: 13,317 s wall, 40.4 GB peak. Its log:

.. list-table::
   :header-rows: 1

   * - step
     - what the log reads
   * - first detailed route
     - violations by iteration 4,864, 397, 116, 0 (74 min); the same
       figures as the crashed run of that record, which ran the same
       inputs at the same thread count
   * - report before repair
     - setup +2.4 ps at SS, hold -9.8 ps at FF (TNS -101.0 ps), 52 slew
       lines
   * - round 1 repair
     - 90 slew violations (at the 10% margin): 30 cells resized, 49
       buffers in 67 nets; no setup violation; 347 hold endpoints, 318
       hold buffers; 367 new cells, 781 nets changed; 33 cells moved over
       2 um by legalisation, the farthest the repair's wire buffers
       ``u_column2/wire18103`` (54.5 um) and ``u_column0/wire18075``
       (46.1 um)
   * - round 1 route
     - 223 unchanged nets without wires routed from their guides, no net
       without guide; violations by iteration 2,541, 222, 30, 6, 6, 1, 0
       (78 min)
   * - report after round 1
     - setup +28.3 ps, hold +9.5 ps, 3 slew lines: two inputs of band
       buffers behind the two far-moved wire buffers (448.9 and 438.3 ps),
       and ``u_column0/_1472_/Y`` (321.6 ps)
   * - round 2 repair
     - 25 slew violations at the margin, 5 buffers in 25 nets; no setup
       violation; 7 hold endpoints, 7 hold buffers; 12 new cells, 22 nets
       changed; 4 cells moved over 2 um (at most 16.6 um)
   * - round 2 route
     - 11 unchanged nets without wires routed from their guides; **8 nets
       with neither wire nor guide got guides by hand** (the case that left
       four nets open in the previous sign-off); violations by iteration
       396, 2, 0 (58 min); no net left without a wire (the stage's
       ``FLW-31`` and ``FLW-32`` errors did not fire)
   * - final report
     - setup +28.3 ps at SS, hold +10.0 ps at FF, TNS 0 in both; 38,173
       cells (SLVT 3,576, 9.4%); 1 slew line: ``u_column0/_1472_/Y``
       321.58 ps against 320 ps, an INVx2 driving two loads 117.9 um apart
       that neither round buffered

The repair's own clock report on the final extraction: ``clk`` insertion
348.8 to 870.8 ps at SS (rise), ``hclk`` 37.9 to 90.8 ps.

Fill, GDS and views were then written by
``make -f flow/Makefile NUM_CORES=14 tile-views`` at commit ``3439799``
with ``-o`` on every earlier stage, so that the final stage took this
repaired database (``TILE_FINAL_SOURCE=5_2_eco``, the default at that
commit), 215 s.

The slew ECO
------------

The last slew line is 1.6 ps over, on a net that two repair rounds left
alone. A kit cell at another threshold voltage has the same footprint and
pins, so it can replace the driver without a wire change. New stage
(``flow/tile/eco_vt.tcl``, commit ``d563713``, ``make -f flow/Makefile
tile-vt``): it reads the repaired database with that stage's extraction,
and while any pin is over the slew limit it gives the net's driver the
next faster threshold of the same cell, at most three passes; fill and the
views now take its database (``TILE_FINAL_SOURCE=5_3_vt``). Run on this
record's repaired database in the scratch folder, at one thread, beside
the sign-off run below (161 s)::

    slew eco, pass 1: 1 pins over the slew limit
      u_column0/_1472_: INVx2_ASAP7_75t_R to INVx2_ASAP7_75t_L
    slew eco, pass 2: 0 pins over the slew limit
    slew eco: 1 cells swapped to a faster threshold
    5_3_vt: Vt mix of 38173 cells: RVT 28767, LVT 5830, SLVT 3576 (9.4%)
    worst slack max 28.3
    worst slack min 10.0

The sign-off below ran on the database before this ECO; fill, views and
sign-off of the database after it have not run.

Sign-off of the routed tile
---------------------------

The database above (before the slew ECO), signed off by
``signoff run signoff/tile.toml -j 14 --record --out build/signoff/tile``
(signoff 1.6d) at commit ``d563713``, 11:34 to 13:01 UTC (5,256 s), with
the own scan shift simulation and the clean-clone CI run beside it. It
ends::

    figures: ... synth_cells=26197 die_area_um2=2.2117e+05 ... cell_area_um2=5854.3 wire_length_um=1.1335e+06 power_mw=283.24 period_ns=1 setup_slack_ns=0.023457 hold_slack_ns=0.009982 ...
    SIGNOFF FAIL tile (not signed off): 23 passed; failed: routing, lvs, parasitics; open: ir, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - what it read
   * - lock, size, structure, equiv, design, bench, rtl, coverage,
       gatesim, mutants, crossings, placement, power (283.24 mW), corners,
       grid, macros, exceptions, constrained, sdc, levels, goals
     - PASS
     -
   * - slack
     - PASS, 36 of 36
     - every setup, hold and gating check in both modes at every corner:
       setup +23.5 ps at SS (func), hold +10.0 ps at FF
   * - drc
     - PASS, 3 of 3
     - the deck on 448 of the die's 2,236 windows; 151,640 markers in 19
       rules that stock blocks break too, not judged
   * - routing, lvs, parasitics
     - FAIL, 6 of 7, 7 of 8, 3 of 4
     - in each the one failing item is ``pending/*``: "nothing fails under
       the pending row ...: remove the row". The four open nets of the
       previous sign-off are gone. The rows tile:routing, tile:lvs and
       tile:parasitics are removed.
   * - clocks
     - OPEN, 14 of 16
     - port skew passes now (66.0 ps against 50 ps before); clock slew at
       TT fails in both modes: 69.0 ps against 60 ps at
       ``u_req_in/entry[625]/CLK``, 11 of 8,308 clock pins over (it passed
       on the previous tree). Its cause has not been traced.
   * - electrical
     - OPEN, 11 of 13
     - slew at SS in each mode: 1 pin over, ``u_column0/_1472_/Y`` 321.6 ps
       against 320 ps, the repair stage's own last line (12 pins, worst
       395.5 ps, in the previous sign-off). The slew ECO above removes it
       in its own report; not yet signed off
   * - ir
     - OPEN, 0 of 2
     - VDD 4.1323% at ``u_bank3`` (455.706, 49.767), VSS 4.1841% at
       ``u_bank1`` (191.898, 49.383): the ``tool:`` row's figures and
       nodes once more. In this run's ``ir/VDD.voltage.csv`` and
       ``ir/VSS.voltage.csv`` (own count) each rail has 1,989,220 nodes,
       eight of them bank nodes at the banks' centres, no other node
       strictly inside a bank's outline, and the worst other node 0.871%
       (VDD, ``bank_clock_buffer_413145``) and 1.071% (VSS, a filler at
       455.8, 104.5 um)

The timing check's own tables (``timing/*/*/sta.tsv``, own reading): the
worst setup slack is +23.5 ps in the func mode at SS (+192.5 at TT,
+261.1 at FF; shift +398.1 at SS) and the worst hold slack +10.0 ps at FF
(+20.1 at SS) in both modes. Clock arrivals at SS in the func mode: the
8,211 ``clk`` registers from 670.6 to 808.5 ps, mean 730.5 ps (the
command's reference register reads 730.471 ps); the 301 request registers
behind the request gate 695.1 to 725.6 ps (mean 711.6 ps, at most 35.4 ps
from the mean, against 661.5 to 692.1 ps in the previous sign-off), and the
298 return registers 686.2 to 724.1 ps (at most 44.3 ps from the mean).

Own checks on the same database:

- ``make scan-sim`` on this database's netlist and chain report: PASS,
  16 of 16 tile chains and 4 of 4 bank chains, 1,681 s beside the sign-off
  run.
- ``make targets`` (44 s): 13 of 14 lines pass or report; the IR sum fails
  on sign-off's figure (VDD 4.499%, VSS 4.559%); tile SLVT 9.4% (3,576 of
  38,173), clock skew 138.0 ps and insertion 730.5 ps at SS (reported).
- ``make tile-ir`` (730 s): PASS, VDD 0.915% and VSS 1.600% (sums 1.283%
  and 1.974%).
- ``make flat-timing`` (753 s): PASS, func setup +14.1 ps at SS and hold
  +2.1 ps at FF, shift setup +398.1 ps, on 210,829 cells; port budgets from
  the same registers as sign-off. The pending row flat-timing is removed.
- ``make gate-tests`` has not run on this database.
- The clean-clone CI run (``.ci/run``) passed 8 of 8 at ``ae888bc`` and
  ``a1f9d4a``.

What is open
------------

- Clock slew at TT on 11 clock pins (69.0 ps against 60 ps): not yet
  traced; the tree stage's centring buffers ahead of the request gate are
  the change from the previous tree, whose clock slew passed.
- The slew ECO's database has not been through fill, views and sign-off.
- ``make gate-tests`` has not run on this database.
- Revision B has not been routed with these stages.
