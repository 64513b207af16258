Tile: the smaller leaf clusters routed, and the post-route repair on a database read back
=========================================================================================

The run record "Tile: the return OR chain kept through synthesis, and the
request gate's clock" left the routed tile of commit ``aa145b9`` failing
sign-off on hold (-11.9 ps at FF) and on clock slew at TT (491 of 8,308 clock
pins over 60 ps), with slew over the limit on 42 pins at SS, and the tree
stage of commit ``900a8e3`` (leaf clusters of 20 sinks within 40 um, the
request gate step after the setup repair) judged at global route but not
routed. This run routes that tree stage on revision A, signs it off, and
tries the post-route repair again with the unchanged nets' wires kept.

What ran
--------

- Revision A's tree and global-route stages of ``900a8e3`` (from the placed
  database of ``a119526``, in a scratch folder at seven threads, the run
  record above), then the route stage with
  ``make -f flow/Makefile NUM_CORES=12 $PWD/build/tile/5_route.odb``:
  4,397 s at twelve threads, 27.5 GB peak.
- Fill, parasitics, netlist and GDS from the routed database with
  ``TILE_FINAL_SOURCE=5_route``, and one full
  ``signoff run signoff/tile.toml -j 10 --record`` on it, from the checkout
  of commit ``93b2fac``, whose flow built every stage of this database.
- The post-route repair of ``93b2fac`` (``flow/tile/eco.tcl``) on the routed
  database, at thirteen threads, stopped in its router's first iteration, and
  a variant that routes and repairs in one session, at eight threads, run to
  its end (below).
- Figures marked *measured here* came from short OpenROAD scripts read on the
  databases, not part of the flow: clock-pin slew at TT on the extracted
  wires with the typical corner alone loaded, over every ``CLK`` pin, and the
  comparison of the flow's and sign-off's parasitics.

Detailed route
--------------

The router ran to its end::

    [INFO DRT-0199]   Number of violations = 4917.
    [INFO DRT-0199]   Number of violations = 367.
    [INFO DRT-0199]   Number of violations = 98.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 1131036 um.
    Total number of vias = 421546.

with no antenna violation. Global route had left 216 of overflow, which the
router cleared in its second and third iterations, as it cleared 253 on the
flow of ``a119526``.

Clock slew at TT on the routed wires, *measured here*: 15 of 8,374 clock pins
over 60 ps, worst 77.4 ps at ``u_column3/column_poison[0]``, behind four
leaf drivers (``clkbuf_leaf_13_u_issue/issue_clk``, five pins;
``clkbuf_leaf_3_u_req_in/g_entry[2].entry_clk``, seven;
``clkbuf_leaf_65_clk_regs``, one; ``delaybuf_24_clk``, two). The same
measure on the routed tile of ``aa145b9`` over all corners read 3,670 pins
over 60 ps; sign-off, at TT alone, counted 491 there.

The flow's own report on the extracted wires (scan enable held low)::

    6_final: setup
    worst slack max 19.3
    tns max 0.0
    6_final: hold
    worst slack min -10.7
    tns min -19.8

and 65 lines over the slew limit in its electrical report, the worst
467.3 ps at ``u_column0/_1602_/Y``.

The flow's parasitics are sign-off's
-------------------------------------

On the routed tile of ``aa145b9``, the flow's ``6_final.spef`` and
sign-off's ``parasitics/SS.spef`` hold the same 39,534 nets, byte for byte
from the first ``*D_NET`` to the end (*measured here*); only the header
differs. Setting the cut layers' resistance from the platform's RC table
before extracting, as sign-off's extraction script does, changed nothing in
the flow's extraction (setup +26.1 ps, hold -13.7 ps, TNS -186.2 ps, as
before). So the gap between the flow's hold (-13.7 ps) and sign-off's
(-11.9 ps) on that database lies in the timing setup, not in the wires.

Post-route repair on a database read back (stopped)
---------------------------------------------------

Commit ``93b2fac`` changed the repair stage so that the nets that the repair
leaves alone keep their wires and lose their guides, and the changed nets
keep the incremental global route's guides. The router in this OpenROAD takes
a net with wires as routed and, in its first three iterations, routes only
the nets without wires; with guides on every net it had also routed every
net again over the existing wires (392,554 violations at 20%, the run record
above).

On the new routed database the stage read, before repair, setup +19.3 ps and
hold -10.7 ps (TNS -19.8 ps), the same as the final report; it inserted 62
buffers and resized 18 cells for 83 slew violations (with a tenth of the
limit in hand), found no setup violation, and inserted 325 hold buffers for
309 endpoints (10 ps of margin, scan enable free): 387 new cells, 796
changed nets. The router then had 7,518 guides (the changed nets' alone)
and its track assignment took 3,199 vertical and 2,433 horizontal wires
(247,482 and 210,325 on the first route), but its first iteration counted::

    Completing 10% with 240471 violations.
    Completing 20% with 391055 violations.
    Completing 30% with 460184 violations.
    Completing 40% with 702046 violations.
    Completing 50% with 739203 violations.

and was stopped. The same stage on the routed tile of ``aa145b9`` (three
threads) had counted 241,457 at 10% with every net's guides and, with the
changed nets' guides alone, showed 464 at 10% only because the count is
updated at the end of each batch of workers; it was stopped there too. The
violation count does not depend on the guides, so it comes from the wires
read back from the database: the markers that the router reports while it
works are short M3 pieces on single nets (for example 0.018 by 0.023 um at
72.07, 367.88 um), the shape of a via landing that has lost the patch the
router drew to meet minimum area. That reading of the cause has not been
confirmed. This is the third attempt at a post-route repair, and none of
the three is adopted; the figures of this record are of the routed database
without repair.

Repair in the routing session
-----------------------------

A variant of the stage that routes the global route's database and repairs
in the same session, where the router keeps what it drew, ran in a scratch
folder at eight threads beside the sign-off run (12,376 s, 29.2 GB peak);
commit ``d4adea4`` makes it the repair stage. Its route repeated the route
stage's at twelve threads (4,917, 367, 98 and 0 violations), and its repair
was the same (387 new cells, 796 changed nets; 148 unchanged nets had no
wires in the session and kept their guides). The router then had 13,741
guides and ran to its end::

    [INFO DRT-0199]   Number of violations = 3458.
    [INFO DRT-0199]   Number of violations = 45.
    [INFO DRT-0199]   Number of violations = 23.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

against 240,471 at 10% of the first iteration on the database read back. The
stage's own report on the new extraction::

    5_2_eco: setup
    worst slack max 3.7
    tns max 0.0
    5_2_eco: hold
    worst slack min -23.8
    tns min -23.8

with 20 lines over the slew limit in its electrical report (65 before the
repair), the worst 573.4 ps at ``u_column3/place10334/A``. Hold misses on one
endpoint alone, ``u_column3/column_log_data[22]`` into
``u_column3/bank_req_data[236]``, the same endpoint that the repair with a
full second route left worst (-20.2 ps); every other endpoint passes, and
setup fell from +19.3 to +3.7 ps. So the repair in the routing session keeps
the wires and routes clean, but its own changes leave one hold path and 20
slew pins. No fill or sign-off ran on this database; the figures of this
record stay those of the routed database without repair.

Revision B: setup repair after hold repair
------------------------------------------

On revision B the tree stage of ``900a8e3`` left setup at -88.5 ps at global
route, on ``u_req_in/queue_empty`` into the entry gates' enables, through a
BUFx2 hold buffer on a net of seven loads (94.9 ps at SS). That buffer comes
from the tree stage's hold repair: after the setup repair setup was +1.1 ps,
and after the hold repair (4,027 buffers) -85.0 ps. A setup repair that
keeps the hold buffers (``repair_timing -setup -skip_buffer_removal``)
followed by a second hold repair was tried on both revisions, in scratch
folders from the placed databases of ``a119526`` at two threads, with the
tree stage of ``900a8e3`` otherwise unchanged, and judged at global route on
placement estimates:

.. list-table::
   :header-rows: 1

   * - figure
     - A, ``900a8e3``
     - A, setup repair after hold
     - B, ``900a8e3``
     - B, setup repair after hold
     - B, and leaf clusters of 16 within 30 um
   * - setup at the tree stage's end (ps)
     - -2.7
     - +3.4
     - -88.5
     - +0.3
     - -0.9
   * - setup at global route (ps)
     - -2.4
     - +3.4
     - -88.5
     - +0.3
     - -35.3
   * - hold at global route (ps, every corner)
     - -0.5
     - -11.6
     - +6.0
     - +6.0
     - +4.6
   * - hold buffers
     - 4,828
     - 4,828 and none in the second pass
     - 4,027
     - 4,027 and 1 in the second pass
     - 3,824
   * - global-route overflow
     - 216
     - 254
     - 184
     - 151
     - 171
   * - clock pins over 60 ps at TT, placement estimates
     - 9
     - not measured
     - 216, worst 119.8 ps
     - 216, worst 119.8 ps
     - 42, worst 129.4 ps

``congestion.py`` on revision B's guides with the setup repair after hold
(drawn with ``flow/common/picture.tcl`` and ``flow/tile/congestion.py`` from
the scratch database)::

    congestion.py: 140545 guides, busiest bin at 125% of its busiest layer's tracks
    congestion.py: M3 71 bins at 90% or more, busiest 119%
    congestion.py: M4 95 bins at 90% or more, busiest 113%
    congestion.py: M6 152 bins at 90% or more, busiest 125%

.. image:: tile_leaf20_b_grt_congestion.png

The second setup repair clears revision B's entry-gate paths, and the second
hold repair finds little to do; on revision A it costs overflow and hold at
the slow corner on placement estimates. On B, 14 of the 20 leaf drivers with
clock pins over 60 ps at TT are the entry gates' leaves (BUFx8, 14 to 20
sinks each); clusters of 16 within 30 um cut the count to 42 but not the
worst pin, and cost setup at global route. Neither change is committed: B
is not routed in this record, and A's routed database is of the tree stage
of ``900a8e3``.

Sign-off
--------

``signoff run signoff/tile.toml -j 10 --record`` on the routed database
(7,113 s at ten jobs, beside the repair run below)::

    OPEN  electrical   7 of 13 items passed, 3886 s
        fail slew/func/SS: 65 pins over; worst u_column3/_1331_/Y 0.4862 ns (at most 0.32), u_column0/_1602_/Y 0.4672 ns (at most 0.32)
        fail slew/func/TT: 15 pins over; worst u_column2/place10647/A 0.3825 ns (at most 0.32), u_column3/place10436/A 0.3529 ns (at most 0.32)
        fail slew/func/FF: 13 pins over; worst u_column2/place10647/A 0.3718 ns (at most 0.32), u_column3/place10436/A 0.3359 ns (at most 0.32)
    OPEN  slack        30 of 36 items passed, 3890 s
        fail hold/func/SS: -0.002322 ns (at least 0), req_valid to u_req_in/pin_history[0]$_DFF_P_/D; 2 of 19542 endpoints miss, by 0.003073 ns in all
        fail hold/func/TT: -0.002268 ns (at least 0), req_valid to u_req_in/pin_history[0]$_DFF_P_/D; 2 of 19542 endpoints miss, by 0.002773 ns in all
        fail hold/func/FF: -0.005172 ns (at least 0), u_column2/bank_tst_cmp$_DFF_P_/QN to u_column3/bank_req_data[7]$_DFF_P_/SI; 7 of 19542 endpoints miss, by 0.01673 ns in all
    OPEN  clocks       13 of 16 items passed, 5203 s
        fail port_skew/func/SS/clk: 0.062636 ns (at most 0.05), u_req_in/request[286]$_DFF_P_/CLK at 0.6306, mean 0.6933; 1 of 612 port registers over
        fail slew/func/TT: 77.35 ps (at most 60), u_column3/column_poison[0]$_SDFF_PN0_/CLK; 13 of 8308 pins over
    PASS  drc          3 of 3 items passed, 5911 s
    OPEN  ir           0 of 2 items passed, 6557 s
        fail drop/VDD: 4.1323 % (at most 2.25), 28.9 mV at u_bank3 (455.706, 49.767)
        fail drop/VSS: 4.1841 % (at most 2.25), 29.3 mV at u_bank1 (191.898, 49.383)
    PASS  routing      6 of 6 items passed, 7113 s
    SIGNOFF OPEN tile (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

(the shift mode's lines equal the func mode's and are left out here; each
failing line also carried its pending row's text, cut here). Setup passes
in both modes at every corner, +19.3 ps at SS. The other checks pass: lock,
size, structure, design, equivalence, bench, coverage, RTL, gate
simulation, crossings, mutants, LVS, placement, grid, parasitics, corners,
macros, power (282.8 mW), exceptions, constrained endpoints, SDC, levels
and goals.

Against the routed tile of ``aa145b9``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``aa145b9`` (clusters of 30 within 60 um)
     - ``93b2fac`` (clusters of 20 within 40 um)
   * - setup at SS (ps)
     - +25.6
     - +19.3
   * - hold at FF (ps), endpoints
     - -11.9, 44
     - -5.2, 7
   * - hold at SS (ps)
     - -6.7
     - -2.3
   * - clock pins over 60 ps at TT, worst
     - 491, 103.75 ps
     - 13, 77.35 ps
   * - port skew at SS (limit 50 ps)
     - passed
     - 62.6 ps on one register
   * - pins over 320 ps at SS, worst
     - 42, 498.1 ps
     - 65, 486.2 ps
   * - cells placed
     - 36,743
     - 37,777
   * - clock skew and insertion at SS (``make targets``)
     - 143.2 ps, 720.7 ps
     - 179.3 ps, 693.3 ps
   * - power
     - 282.56 mW
     - 282.85 mW

The port skew is new: ``u_req_in/request[286]`` is clocked 62.6 ps before
the port registers' mean at SS. On sign-off's parasitics, *measured here*,
that register hangs on the request clock's first-level buffer
(``clkbuf_1_0__f_u_req_in/request_clk``, a BUFx12f) with other loads, while
its neighbours ``request[285]`` and ``request[287]`` sit one BUFx8 leaf
further (``clkbuf_leaf_3_u_req_in/request_clk``): the tree builder left one
sink above the leaf level of the request gate's subtree.

``make targets TILE_SIGNOFF=build/signoff/tile_93b2fac`` passes 13 of its 14
lines and fails the IR-drop sum on sign-off's figure (VDD 4.499%, VSS
4.559%), as before. ``make tile-ir TILE_SIGNOFF=build/signoff/tile_93b2fac``
(1,005 s) passes with the same figures as on the tile of ``aa145b9``: VDD
0.915% and VSS 1.600%, sums with the bank 1.283% and 1.974%. The pending
rows ``tile:slack``, ``tile:clocks``, ``tile:electrical``, ``tile:ir`` and
``targets`` carry this run's figures.

The layout picture drawn from this database by the flow
(``make .../6_final.png``) is byte for byte the one of the routed tile of
``a119526`` (``tile_chain_final.png``), so no new picture is committed.
