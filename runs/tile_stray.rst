Tile: the repaired tile signed off, stray clock sinks, and repair in rounds
==========================================================================

The run record "Tile: the smaller leaf clusters routed, and the post-route
repair on a database read back" left revision A routed by the tree stage of
commit ``900a8e3`` and signed off without post-route repair, and a repair in
the routing session (commit ``d4adea4``) that routed clean but was not
signed off. This record signs that repaired database off, reads what it
leaves, changes the tree stage and the repair stage at their causes (commit
``f980242``), and judges the tree stage on both revisions at global route.

Sign-off of the repaired tile
-----------------------------

The repaired database is the one of the earlier record (scratch folder, the
flow of ``d4adea4``, whose ``eco.tcl`` differs from that of ``e19e20a`` in
a comment only; 12,376 s at eight threads, 29.2 GB peak). It was copied into
``build/tile`` as ``5_2_eco.odb`` beside the ``5_1_grt.odb`` and
``5_route.odb`` that it was made from (equal byte for byte), and fill, the
views, GDS and pictures were built from it by ``make -f flow/Makefile tile``
at the tree of ``e19e20a``. Then
``signoff run signoff/tile.toml -j 9 --record`` (7,733 s at nine jobs, beside the routing run below)::

    OPEN  electrical   7 of 13 items passed, 3907 s
        fail slew/func/SS: 20 pins over; worst u_column3/place10334/A 0.5734 ns (at most 0.32), u_column2/place10705/A 0.4757 ns (at most 0.32)
        fail slew/func/TT: 9 pins over; worst u_column3/place10334/A 0.5264 ns (at most 0.32), u_column2/place10705/A 0.4363 ns (at most 0.32)
        fail slew/func/FF: 9 pins over; worst u_column3/place10334/A 0.5013 ns (at most 0.32), u_column2/place10705/A 0.4159 ns (at most 0.32)
    OPEN  slack        31 of 36 items passed, 3914 s
        fail setup/func/SS: -0.001354 ns (at least 0), req_valid to u_bist/u_regs/clear$_SDFF_PN0_/D; 1 of 19546 endpoints miss, by 0.001354 ns in all
        fail hold/func/TT: -0.001583 ns (at least 0), u_column3/column_log_data[22]$_DFF_P_/QN to u_column3/bank_req_data[236]$_DFF_P_/SI; 1 of 19542 endpoints miss, by 0.001583 ns in all
        fail hold/func/FF: -0.023769 ns (at least 0), u_column3/column_log_data[22]$_DFF_P_/QN to u_column3/bank_req_data[236]$_DFF_P_/SI; 1 of 19542 endpoints miss, by 0.02377 ns in all
    OPEN  clocks       13 of 16 items passed, 6131 s
        fail port_skew/func/SS/clk: 0.061956 ns (at most 0.05), u_req_in/request[286]$_DFF_P_/CLK at 0.6313, mean 0.6933; 1 of 612 port registers over
        fail slew/func/TT: 77.773 ps (at most 60), u_column3/column_poison[0]$_SDFF_PN0_/CLK; 13 of 8308 pins over
    PASS  drc          3 of 3 items passed, 7128 s
    OPEN  ir           0 of 2 items passed, 7412 s
        fail drop/VDD: 4.1323 % (at most 2.25), 28.9 mV at u_bank3 (455.706, 49.767)
        fail drop/VSS: 4.1841 % (at most 2.25), 29.3 mV at u_bank1 (191.898, 49.383)
    PASS  routing      6 of 6 items passed, 7733 s
    SIGNOFF OPEN tile (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

(the shift mode's lines equal the func mode's apart from setup, which the
shift mode meets, and are left out; each failing line also carried its
pending row's text, cut here). The other checks pass as on the unrepaired
tile: lock, size, structure, design, equivalence, bench, coverage, RTL, gate
simulation (22 of 22), crossings, mutants, LVS, placement, grid, parasitics,
corners, macros, power (282.86 mW), constrained endpoints, SDC and levels.
``make targets`` on this run passes 13 of 14 lines and fails the IR sum on
sign-off's figure, as before (skew 178.5 ps, insertion 693.3 ps, SLVT
9.5% of 38,164 cells); ``make tile-ir`` passes with the same figures as on
the unrepaired tile (VDD 0.915%, VSS 1.600%; sums 1.283% and 1.974%).

.. list-table::
   :header-rows: 1

   * - figure
     - routed, no repair (``93b2fac``)
     - routed, one repair round in the routing session (``d4adea4``)
   * - setup at SS (ps)
     - +19.3
     - -1.4 (``req_valid`` into ``u_bist/u_regs/clear``)
   * - hold at FF (ps), endpoints
     - -5.2, 7
     - -23.8, 1
   * - hold at TT and SS (ps)
     - -2.3 and -2.3
     - -1.6 and +10.7
   * - pins over 320 ps at SS, worst
     - 65, 486.2 ps
     - 20, 573.4 ps
   * - clock pins over 60 ps at TT, worst
     - 13, 77.35 ps
     - 13, 77.77 ps
   * - port skew at SS
     - 62.6 ps
     - 62.0 ps
   * - cells placed
     - 37,777
     - 38,164

The repair took the slew misses from 65 to 20 and hold at FF from seven
endpoints to one, but left that one at -23.8 ps, and gave a new setup miss
on a port path. That miss has a cause in the repair stage: it read the
constraints before any wire, so its port budgets counted from a register
picked on no parasitics, not from the one that sign-off picks (below). The
clock misses are the tree stage's and a post-route repair does not touch
them.

The picture that ``make -f flow/Makefile tile`` drew from this database
(``build/tile/pictures/6_final.png``) is byte for byte
``runs/tile_chain_final.png``, so it is not committed again.


Tree stage: stray clock sinks
-----------------------------

Of the 13 clock pins over 60 ps at TT in sign-off of the unrepaired tile, the
worst lay behind ``clkbuf_leaf_13_u_issue/issue_clk``. On the tree stage's
database that BUFx8 at x = 159.8 um drove 15 registers between x = 121 and
146 um and five more at x = 236 to 241 um, which read 81 ps at TT on
placement estimates against 49 to 58 ps for the near ones: the tree
builder's clusters are not held to the 40 um asked for. Swapping the leaf to
BUFx12f or BUFx16f left every figure as it was, so the wire, not the driver,
sets that slew. The port-skew miss at SS (``u_req_in/request[286]``, 62.6 ps
early) had the same kind of cause: the register hung alone on a first-level
buffer (``clkbuf_1_0__f_u_req_in/request_clk``) whose other loads are
buffers, one leaf earlier than its neighbours. Eight more registers hung
alone like it (one a request-queue entry behind each entry gate, and
``u_bist/u_sequencer/uir[29]``).

The tree stage now repairs both after the tree builder, each register
staying on its own gated clock:

- a register on a net that also drives clock buffers moves to the nearest
  leaf below that net;
- registers and clock gates more than 30 um from their leaf or delay buffer
  are grouped around the one farthest from it (each group the strays within
  30 um of its seed) and each group gets a new buffer of the same master at
  its centroid, driven from the old buffer's input net, so at the same depth.

Two more changes go with it:

- Setup repair after hold (``repair_timing -setup -skip_buffer_removal``,
  then a second hold repair), which the earlier record tried on revision B.
- The constraints are read again after the bank clock lead and after the
  request gate's delay buffers, and in the global-route stage once the wires
  are estimated. The port budgets count from the register nearest the mean
  clock arrival (``at_mean_arrival`` in sign-off's ``sdc.tcl``), which is
  picked when the constraints are read: read with no parasitics, the stage
  picked a register that the wires then moved off the mean. On revision A
  hold on the request inputs read +12.4 ps at the end of the tree stage and
  +4.2 ps at global route, in a session that had read the constraints before
  any wire. Sign-off's own timing script reads the SPEF, then the
  constraints, then the SPEF again; the repair stage now does the same.

Judged at global route on placement estimates, from the placed databases of
``a119526`` at two or three threads (scratch folders ``k1`` and ``k2``; ``k2``
is the committed tree stage). Clock pins over 50 ps at TT were counted with
only the typical corner loaded. The hold figures at global route in this
table were read in a session that had read the constraints before any wire
(the global-route stage before ``f980242``), so they are low for the reason
above.

.. list-table::
   :header-rows: 1

   * - figure
     - A, ``900a8e3``
     - A, ``f980242``
     - B, setup repair after hold only
     - B, ``f980242``
   * - leaf and delay buffers with a clock pin over 50 ps at TT
     - 13 (worst 81.0 ps)
     - 0
     - not measured
     - not measured
   * - registers moved to a leaf, new buffers for strays (registers)
     - none
     - 10; 79 (153)
     - none
     - 7; 144 (378)
   * - ``u_req_in/request[286]`` against the port registers' mean at SS
     - -71.8 ps
     - -27.8 ps
     - not measured
     - not measured
   * - hold buffers
     - 4,828
     - 3,915 and 0 in the second pass
     - 4,027 and 1
     - 3,854 and 10
   * - setup at the tree stage's end (ps)
     - -2.7
     - -2.1
     - +0.3
     - -15.5
   * - setup at global route (ps)
     - -2.4
     - -2.1
     - +0.3
     - -16.3
   * - hold at global route (ps, see above)
     - -0.5
     - +4.2
     - +6.0
     - -14.2
   * - global-route overflow
     - 216
     - 175
     - 151
     - 126

On revision B the stray repair split 144 buffers for 378 registers, most of
them the entry gates' registers, and setup went back to -16.3 ps on
``u_req_in/queue_empty`` into the entry gates' enables. That register is
clocked at 922.8 ps at SS behind 21 of the tree's delay buffers, which
balance the top's registers against the banks' internal insertion, while
the entry gates are clocked at 631.3 ps; the path runs through two hold
buffers on the net after ``queue_empty``. The hold repair takes those
enables from +0.3 to -86 to -108 ps each time it runs, and the setup repair
after it recovers them to -4.8 to -15.5 ps. Two trials did not stop it:
the hold repair with a setup margin of 20 ps (scratch ``k3``: -86.2 ps after
the hold repair, -11.7 ps at the stage's end), and with every net on each
gate's ten worst enable paths within 40 ps of failing marked dont-touch
during the hold repair (scratch ``k4``: 87 to 89 nets, -108.0 ps after the
hold repair, -4.8 ps at the stage's end). The two hold buffers are not there
for the gates: the gating hold check at ``g_entry[0]``'s enable has
+134.6 ps at FF (from ``u_req_in/write_ptr[1]``), and ``hold17434`` drives
only ``hold14446``, which feeds a BUFx6f of 29 loads behind
``queue_empty``, so they serve some of those loads and sit on the shared
trunk. A third trial (scratch ``k5``) delayed each clock gate whose enable
had under 10 ps of setup after the setup repair that follows hold, as the
request gate's step does: on B four entry gates and five code-store word
gates took one BUFx4 each, on A 21 word gates, and the enables reached +30
to +40 ps, but the second hold repair then added 295 buffers on B (28 on A)
and took the four other entry gates to -16.5 to -30.9 ps and two of the delayed ones to -8.8 and -7.5 ps; A read setup +2.5 ps, hold
+12.4 ps and 214 overflow at global route. None of the three is committed;
the cause on revision B stays open (the ``targets-b`` row).

Leaf buffers and gate clocks
----------------------------

Revision A's route with the tree stage of ``f980242`` (below) read, before
its repair, five clock pins over 60 ps at TT, worst 61.6 ps, all behind
``clkbuf_leaf_3_u_req_in/g_entry[2].entry_clk``, a BUFx8 with 20 sinks
within 30 um (extracted by the stage's rules, only the typical corner
loaded). Against 13 pins and 77.8 ps on the tree of ``900a8e3``, the stray
repair leaves the leaf drive itself. Two more tree stages were judged at
global route from the same placed databases (scratch ``k6`` and ``k7``);
``k6`` is committed as the tree stage of the next commit:

.. list-table::
   :header-rows: 1

   * - figure
     - A, ``f980242`` (``k2``)
     - A, gate clocks and BUFx12f leaves (``k6``)
     - A, BUFx12f leaves only (``k7``)
     - B, ``k6``
     - B, ``k7``
   * - clock drivers with a pin over 40 ps at TT, placement estimates
     - 69
     - 1 (46.2 ps, a code-store word clock's first-level buffer)
     - not measured
     - not measured
     - not measured
   * - port registers against the all-register mean at SS, placement estimates
     - -21.0 to +62.9 ps, 125 over 50 ps
     - -7.0 to +36.6 ps, none over 50 ps
     - not measured
     - not measured
     - not measured
   * - gate clock delay buffers
     - none
     - 9 (five code-store word gates, four entry gates)
     - none
     - 2 (two entry gates)
     - none
   * - hold buffers
     - 3,915 and 0
     - 4,241 and 370
     - 4,241 and 0
     - 5,370 and 151
     - 5,370 and 1
   * - setup at global route (ps)
     - -2.1
     - -1.2
     - -1.2
     - -27.4
     - -28.8
   * - hold at global route (ps)
     - +4.2 (constraints read before the wires)
     - +10.3
     - +11.5
     - +11.0
     - +11.4
   * - global-route overflow
     - 175
     - 195
     - 236
     - 125
     - 152

(the placement-estimate figures on the tree of ``900a8e3`` are not
comparable with the routed ones: there the estimate had 13 drivers over
50 ps against 13 pins over 60 ps routed, and here 0 over 50 ps against 5
routed.) With BUFx12f leaves the port registers sit within -7 to +37 ps of
the mean arrival on placement estimates, where the BUFx8 leaves left 125 of
them more than 50 ps away, and the one driver over 40 ps is not a leaf.
The gate-clock step of ``k5`` (above) goes with it: on A it delays nine
gates, and that run reads 41 less overflow than the leaves alone, for 370
more hold buffers; on B it does not close the entry gates. The tree builder
answers each change with a different tree (the first hold repair's buffers
went from 3,915 to 4,241 on A and from 3,854 to 5,370 on B with the leaf
buffer alone), so these comparisons are of single runs.

Repair in rounds
----------------

The repaired tile's own report after its one round, and sign-off after it,
show the round's own changes among the last misses: the scan path that
holds the worst hold miss runs through a slew buffer that the round added
(``wire18145``), and of the 20 slew pins in its report 11 are the inputs of
cells that the round added (seven ``wire`` and four ``hold`` buffers), 3 the
inputs of the placement's repeaters and 6 the outputs of logic cells. A
round cannot see the wires of the nets that it creates until they are
routed (EST-0027).
The repair stage (commit ``f980242``) now runs up to two rounds
(``TILE_ECO_ROUNDS``) in the routing session, each repairing on the previous
route's extraction and routing only the changed nets, and stops early when a
round changes nothing.

Revision A with the tree stage and repair stage of ``f980242``, from the
global-route database of scratch ``k2`` (the committed tree stage of that
commit; the global-route stage's change touches only its report), at ten
threads beside the sign-off run above (16,521 s in all, 31.2 GB peak). The
stage's own reports, each after re-reading the constraints on the extracted
wires:

.. list-table::
   :header-rows: 1

   * - figure
     - routed, before repair
     - after round 1
     - after round 2
   * - detailed-route violations by iteration
     - 4,906, 377, 89, 0
     - 3,457, 67, 27, 1, 1, 0 (328 new cells, 685 nets changed)
     - 622, 5, 3, 0 (30 new cells, 61 nets changed)
   * - setup at SS (ps)
     - +8.1
     - +22.1
     - +21.2
   * - hold at FF (ps)
     - -10.1 (TNS -114.9)
     - -23.4
     - -3.2
   * - slew lines over 320 ps
     - 79
     - 24
     - 20 (worst 422.4 ps, ``u_column3/wire17547/A``)

The second round took hold from -23.4 to -3.2 ps and kept setup, but the
slew lines stay at 20, the worst on inputs of the repair's own ``wire``
buffers. Fill, views and sign-off were not run on this database; it is
superseded as a candidate by the tree stage of ``a14c346``, not yet routed.

Own checks on the repaired tile
-------------------------------

``make gate-tests TILE_REVISION=A`` on the repaired tile's final netlist
(``build/tile/6_final.v``, written by the final stage above) with the
bank's final netlist in all eight places, beside the sign-off run::

    tile build/tile/6_final.v, bank build/bank/views/sb_bank.v in all 8 places
    build 2960 s
    march    pass     8561 cycles    2470 s  march_cycles 2567
    func     pass    13089 cycles    3029 s
    stream   pass     7112 cycles    1880 s  link_accesses_per_kcycle 1000.0
    gate-tests: PASS, 3 of 3 tests pass

The cycle counts equal those on the final netlist of ``e71854b`` (the run
record "Gate-level test sequences on the final netlists").

``make flat-timing TILE_SIGNOFF=build/signoff/tile_e3`` (the sign-off run
above) links the tile's netlist with the bank's in all eight places::

    mode   corner check    worst_ns     tns_ns  verdict
    func   SS     setup     -0.0014    -0.0014  FAIL
    shift  SS     setup      0.3715     0.0000  PASS
    func   FF     hold      -0.0238    -0.0238  FAIL
    shift  FF     hold      -0.0238    -0.0238  FAIL

Both misses are the tile's own, as in its sign-off: setup on ``req_valid``
into ``u_bist/u_regs/clear`` and hold on the scan input of
``u_column3/bank_req_data[236]``. The port budgets count from the same
registers as in sign-off (``u_column1/bank_req_be[29]`` at SS,
``u_column3/column_ret_data[129]`` at FF). Across the bank boundary the
worst setup path has +167.8 ps (``u_bist/u_regs/quiet[10]`` into a scan
input of ``u_bank7``) and the worst hold path +1.9 ps (``u_column2`` into
``u_bank2/in_data[61]``).

``make -f flow/Makefile bank-handoff tile-handoff`` wrote the hand-off of
the bank and of revision A from these databases (``build/handoff``; 726
pins in the pin file: 303 on the notch's south edge, 266 on its west edge
and 157 on the tile's west edge). ``make scan-sim`` on the repaired tile's views (``build/tile/views/sb_tile.v``)
and the bank's::

    bank: 4 of 4 chains pass, 84 s (5 s to compile)
    tile chain  0  clk    2399 flops  pass
    ...
    tile chain 13  clk    2654 flops  pass
    tile chain 14  clk    2654 flops  pass
    tile chain 15  hclk     93 flops  pass
    tile: 16 of 16 chains pass, 1721 s (40 s to compile)
    scan-sim: PASS

The pin comparison was not run: revision B has no final views.

Rebuild on a new machine
------------------------

The build folder was lost with its machine, and with it every database
above, the routed and repaired database of the two-round run among them
(no picture of it had been drawn). From the committed sources of commit
``d7e9827``:

- ``make bank-views NUM_CORES=6``, 76 minutes, and
  ``signoff run signoff/bank.toml -j 3`` on it: ``SIGNOFF PASS bank: 29
  passed`` with setup +2.5 ps, hold +5.3 ps, 17,236 synthesised cells,
  34.445 mW, as before.
- Revision A (``NUM_CORES=7``) and revision B (``NUM_CORES=5``), side by
  side, through global route with the tree stage of ``a14c346``. Stage
  times, A and B: floorplan 31 and 31 s, grid 434 and 376 s, placement
  1,031 and 1,011 s, tree 789 and 809 s, global route 180 and 221 s.

The global-route figures repeat those of the scratch folder ``k6`` above
exactly: A setup -1.2 ps, hold +10.3 ps, overflow 195, SLVT 9.5% of 37,651
cells; B setup -27.4 ps (``u_req_in/queue_empty`` into the enable of
``u_req_in/g_entry[1].u_entry_gate/u_icg``, whose clock passes 23 delay
buffers behind ``clkbuf_0_clk``), hold +11.0 ps, overflow 125. Congestion
maps: ``tile_rebuild_grt_congestion.png`` (A) and
``tile_rebuild_b_grt_congestion.png`` (B). Neither was routed: the route and
two-round repair take about four and a half hours, longer than was left.

The repair stage now also writes, for each slew miss in its reports
before and after each round, the round that made the cell and its driver,
how far legalisation moved them, the driver's master and distance and the
span of the net's pins, so that the last slew lines' cause can be read
from the next routed run. The trace was run on the bank's final database
with a tightened limit, not yet on a tile.
