Tile: revision A routed with BUFx12f leaves, and hold buffers taken off the entry gates' enables
================================================================================================

The run record "Tile: the repaired tile signed off, stray clock sinks, and
repair in rounds" left both revisions at global route with the tree stage
of commit ``a14c346`` (BUFx12f leaves, gate clocks delayed where their
enables keep under 10 ps), after the build folder had been lost with its
machine. The folder was lost again with the next machine. This record
rebuilds the bank and both revisions, routes and repairs revision A with
that tree stage, finds the cause of revision B's setup miss on the request
queue's entry gates, and changes the tree stage at that cause.

Rebuild on a second new machine
-------------------------------

From the committed sources of commit ``8aa6178``:

- ``make bank-views NUM_CORES=6``, 71 minutes, and
  ``signoff run signoff/bank.toml -j 3`` on it::

      figures: ... synth_cells=17236 ... power_mw=34.445 period_ns=1 setup_slack_ns=0.002497 hold_slack_ns=0.005277 ...
      SIGNOFF PASS bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  the same figures as before.
- Revision A (``NUM_CORES=7``) and revision B (``NUM_CORES=5``), side by
  side, through global route, with both synthesised netlists built before
  the bank was done. Stage times, A and B: floorplan 31 and 30 s, grid 412
  and 327 s, placement 918 and 927 s, tree 796 and 835 s, global route 189
  s (A).

The global-route figures repeat those of the earlier record exactly: A
setup -1.2 ps, hold +10.3 ps, overflow 195; B setup -27.4 ps, hold
+11.0 ps.

Revision B: the entry gates' enables
------------------------------------

Read on revision B's global-route database (placement estimates, the
constraints read after the estimate, as the stage reads them), the worst
path at SS::

    clk (in)                                                     39.6
    wire13500, delaybuf_82_clk ... delaybuf_102_clk (21 BUFx12f)  544.2
    clkbuf_regs_0_clk ... clkbuf_leaf_17_clk_regs                918.7
    u_req_in/queue_empty$_SDFF_PN1_/CLK                          920.5
      /QN                                                       1005.7
    rebuffer13543 (BUFx3)                                       1039.2
    u_req_in/_5124_ (INVx4, fanout 10)                          1065.8
    u_req_in/hold19054 (BUFx2)                                  1110.5
    u_req_in/hold14655 (BUFx2, fanout 6)                        1143.6
    u_req_in/place7717 (BUFx5, fanout 40)                       1217.3
    ... NAND2, u_issue AND2, AOI21, OA21, AND3
    u_req_in/g_entry[1].u_entry_gate/u_icg/ENA                  1545.2
    required (gate clock at 1620.1 less 30.0 uncertainty, 80.2 setup)   1517.8
    slack                                                         -27.4

The two hold buffers cost the path 77.8 ps. Through both, the hold path
that they serve runs from the same register to
``u_issue/issue_data[6]``, whose clock arrives 118.8 ps later at FF behind
the issue stage's gate (+26.8 ps of hold slack there). The slack at each
load of the nets on the path, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - net (driver)
     - load
     - setup (ps)
     - hold (ps)
   * - ``_5124_`` (INVx4)
     - ``hold19054`` and eight OR5 and two buffers
     - -27.4 at the hold buffer, +53.1 and more at the others
     - +26.8 at the hold buffer, +29.4 and more at the others
   * - ``hold14655`` (BUFx2)
     - ``_7420_`` (OR5, toward ``u_issue/issue_data[6]``)
     - +515.1
     - +26.8
   * -
     - ``place7717`` (BUFx5, the entry gates' enables)
     - -27.4
     - +53.3
   * -
     - ``place7718`` (BUFx6f)
     - -25.2
     - +30.0
   * -
     - ``_8305_``, ``_7501_`` (OR5)
     - -7.5, -2.8
     - +61.0, +54.0

So only one load of the buffered net needs the delay, and the hold repair
drove all six from its buffers, the four with setup misses among them. The
tree's skew (the queue's register behind 21 delay buffers at SS, the entry
gates at the head of their own subtrees, the issue stage's registers later
again at FF) sets both constraints; the hold buffers' place on the net is
what turns the one into a miss of the other.

Change (tree stage): after its last hold repair, each load of a hold buffer
with between -200 and +10 ps of setup slack in the func mode moves to the
buffer's input net, and goes back unless its hold slack is then still at
least 10 ps, judged with scan enable and test mode free as in the hold
repair, and its setup slack has grown. Loads move in batches with one
parasitic estimate a batch, and a hold buffer left without loads is
removed with its net. A gate whose enable still misses then has its clock
delayed by the stage's existing step (one BUFx4), followed by one more hold
repair and the same bypass.

The step took four versions, each judged at global route in scratch
folders from this record's placed databases, beside the routing run below
(two threads for A, three for B):

1. One load at a time, scan enable and test mode free throughout (so setup
   counted shift paths, some at -300 to -500 ps): on B 12 loads moved,
   setup from -27.4 to -6.4 ps (``place7718`` stays: 1.8 ps of hold ahead
   of its buffer), and one gate clock delay buffer took it to +2.4 ps at
   the stage's end; the stage took 2,499 s at three threads, against 835 s
   at five without the step.
2. In batches, without the test that a move gains setup: stopped after
   pins on a chain of hold buffers read -1,620 ps of setup.
3. In batches, a move kept only if it gains setup: on B 89 loads moved, 78
   of which read setup below -200 ps before their move (-1,377 to
   -1,661 ps, on the request inputs' hold buffers), although the stage's
   worst setup slack in that mode is tens of ps; what
   ``get_property slack_max`` reports there is not understood, and is
   listed as a weakness. In a chain, a buffer could lose every load to the
   one ahead of it and stay behind with none (its pin then read +479 ps
   of hold and +651.6 ps of setup, having no path).
4. As 3, leaving alone loads that read below -200 ps, and removing hold
   buffers left without loads (the committed version).

.. list-table::
   :header-rows: 1

   * - figure at global route
     - A before
     - A, version 4
     - B before
     - B, version 1
     - B, version 3
     - B, version 4
   * - setup at SS (ps)
     - -1.2
     - +3.6
     - -27.4
     - +4.9
     - +4.9
     - +4.9
   * - hold at FF (ps)
     - +10.3
     - +8.9
     - +11.0
     - +11.0
     - +11.0
     - +11.0
   * - overflow
     - 195
     - 195
     - 125
     - 162
     - 119
     - 130
   * - loads moved; buffers removed
     - none
     - 3; none
     - none
     - 12; none
     - 89; none
     - 11; 4
   * - cells
     - 37,651
     - 37,651
     - 38,670
     - 38,681
     - 38,699
     - 38,679
   * - tree stage (s, threads)
     - 796 (7)
     - 1,281 (2)
     - 835 (5)
     - 2,499 (3)
     - 1,708 (3)
     - 1,489 (3)

On B one gate clock delay buffer still goes ahead of ``g_entry[1]``'s gate
after the bypass (-6.4 to +26.3 ps in versions 1 and 3), and the bypass
after the hold repair that follows it finds nothing more. Version 3 on A
(scratch, two threads) gave the same figures as version 4's first three
rows. The overflow moves by tens with any change to the tree stage's
cells (119 to 162 on B across the versions); it stays at the notch's
corner, where the request pins' row begins, and along the band.

.. image:: tile_bypass_b_grt_congestion.png

Revision B's congestion map at global route with version 4
(``tile_bypass_b_grt_congestion.png``; A's is
``tile_bypass_grt_congestion.png``).

Revision A, routed and repaired
-------------------------------

``make -f flow/Makefile NUM_CORES=12 $PWD/build/tile/5_2_eco.odb`` on the
global-route database above (the tree stage of ``a14c346``, before this
record's change), at 12 threads. The stage's own reports, each after re-reading the
constraints on the extracted wires:

.. list-table::
   :header-rows: 1

   * - figure
     - routed, before repair
     - after round 1
     - after round 2
   * - detailed-route violations by iteration
     - 4,846, 425, 96, 0
     - 2,741, 37, 16, 8, 8, 1, 0 (371 new cells, 769 nets changed)
     - 586, 1, 0 (18 new cells, 35 nets changed)
   * - setup at SS (ps)
     - +4.0
     - +24.1
     - +24.2
   * - hold at FF (ps)
     - -11.2 (TNS -78.1)
     - +9.2
     - +10.0
   * - slew lines over 320 ps
     - 59
     - 16 (worst 563.3 ps, ``u_column3/place10334/A``)
     - 12 (worst 395.5 ps, ``u_column3/wire18286/A``)
   * - cells (logic, stage's count)
     - 37,651
     - not counted
     - 38,040 (SLVT 9.4%)

The stage took 16,459 s at 12 threads with a peak of 37.2 GB (of the
machine's 47 GB): the first route 102 minutes (19:57 to 21:39 by the time
of ``5_route.odb``), round 1's repair and route 86 minutes (21:40 to 23:06
by the times of its reports), round 2 and the final extraction the rest.
No fill, views or sign-off have run on this database: its tree stage is
that of ``a14c346``, which this record changes, and sign-off takes about
1.6 hours, more than was left.

.. image:: tile_bypass_eco.png

The routed and repaired database (``tile_bypass_eco.png``, drawn from
``5_2_eco.odb`` before fill): the eight banks (blue) under the band and the
west arm, the pin rows (dark red) and the M8 and M9 straps.

Where the slew misses come from
-------------------------------

The stage's trace (commit ``9c144a7``) on the report after round 1, which
is the first time it has run on the tile. Of the 16 pins, 11 are on the
row-0 return nets in the four columns, and every one of those 11 has a
``wire`` buffer that round 1 added, either as the pin's cell or as its
driver, which legalisation then moved 37.3 to 54.5 um from where the
repair had put it::

    u_column3/place10334/A slew 563.26: cell BUFx2 (before repair); driver u_column3/wire17959 BUFx2 (round 1 new, legalised 42.94 um); 177.2 um apart
    u_column2/place10705/A slew 465.27: cell BUFx2 (before repair); driver u_column2/wire17965 BUFx2 (round 1 new, legalised 54.47 um); 188.7 um apart
    u_column2/wire17966/A slew 371.54: cell BUFx2 (round 1 new, legalised 39.73 um); driver row0_repeater_64512297 BUFx6f (before repair); 112.2 um apart

Round 1 legalised 6,570 new or resized cells, of which 34 moved over
2 um, the ten farthest all these ``wire`` buffers (49.3 to 54.5 um). The
repair splits each return net where its Steiner tree runs through the
column channels or over a bank, where there is no row, and the legaliser
takes the buffer to the nearest free row, some 40 to 55 um off, which
leaves both halves long (111.5 to 112.2 um from the repeater, 177 to
189 um to the band's buffer). The other 5 pins are INVx2 outputs in
``u_column0`` and ``u_column3`` with two loads 118 to 121 um apart (320.4
to 343.5 ps), cells from before the repair whose nets the repair did not
split.

After round 2, 12 lines remain (the trace on the final report). Seven are
the inputs of round 1's ``wire`` buffers on those return nets, each driven
by its ``row0_repeater`` (BUFx6f, in the repeater rows at y = 101.5 to
102.1 um) 111.5 to 112.2 um away across a row-1 bank (324.1 to 371.7 ps):
round 2 could neither put a buffer between them, with no row on the way,
nor did it upsize the repeater. One is a round-2 ``wire`` buffer that
legalisation moved 18.0 um (395.5 ps), and four are the INVx2 outputs
above (320.4 to 325.2 ps). So the last slew misses come from the return
nets' single 112 um run over the row-1 banks, which a repair after
placement cannot split; the fix belongs where the run is drawn (the return
repeaters sized for the whole run, or rows within it), and has not been
made or run.
