Sugarberry-MBIST integration notes
==================================

The tile ``sb_tile`` is placed 512 times in the L3, each beside the tag
pipeline that issues its requests. The tag pipeline fills the notch of the
tile's L outline and meets the request and return links on the notch's two
inner edges, where ``clk`` also enters. A system controller reaches the test
engine over AHB-Lite on the tile's west edge. The ports and registers are
specified in the interface document (Sugarberry-MBIST interface), and these
notes give only what the chip needs beyond it.

Figures of the built tile come from the newest sign-off of revision A, the
run record "Tile: the flush in one round trip, the tree's delay trim and the
row-0 repair steps" (sign-off at commit ``1231a2d``), on which the hand-off
is built. Setup, hold, clock slew and port skew pass there in every mode and
corner, but slew on three pins and IR drop stay open, so the tile is not
signed off.
The bank is signed off. Revision B is built through global route only and has
no figures of its own yet.

Tag pipeline link
-----------------

The link has no flow control but its credits, and the tile cannot recover a
request or return that is mishandled. The tag pipeline must keep these rules.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - rule
     - if broken
   * - On ``rst_n``, clear the credit count to zero and forget every
       outstanding read. Count each ``req_credit`` pulse from its release.
     - A kept credit overflows the queue later, a missed one is lost for good,
       and a remembered read is matched to a later return.
   * - Send a request only while holding a credit, and spend one per
       request, no-operations included. Send nothing before the first credit
       after a reset.
     - The request is dropped and ``STATUS.OVERFLOW`` is set.
   * - Accept a return whenever ``ret_valid`` is high.
     - The return is lost. The return link cannot be stalled.
   * - Stop for the whole of a test, from before START until ``diag_done``.
     - START is refused with ERROR while the link is not idle, and a request
       during a test is dropped and sets ``STATUS.LINK_ERR``.

Returns come back in request order, so the tag pipeline matches them to its
reads by order. It must not predict the cycle of a return, because each partial
write queued ahead of a read can delay it (the interface document, Ordering and
latency). ``ret_data`` and ``ret_ecc`` must be qualified by ``ret_valid``, since
they show the generator's returns during a functional test.

Test operation
--------------

A system controller runs both tests over AHB-Lite. Every access is a single
32-bit transfer (``ahb_hsize`` 2) to a word address. Every register but ``ID``
lives in the ``clk`` domain. An access to one waits several ``hclk`` cycles for
the crossing and completes only while ``clk`` is running. A test runs as
follows:

#. Stop the tag pipeline, let its outstanding reads return, and poll
   ``STATUS`` until IDLE (bit 6) is set.
#. Write the microcode words at ``0x100 + 4 * word`` and the nanocode words at
   ``0x200 + 4 * word``. The code stores have no reset and keep their contents
   through both resets. We therefore write all words that the program can
   reach, the closing END word included.
#. For a functional test, write ``GEN_CREDITS``, ``SIG_EXP_LO`` and
   ``SIG_EXP_HI``.
#. Write ``CTRL`` with START, CLEAR and MODE set as needed (``0x5`` for an
   array test, ``0x7`` for a functional test). CLEAR acts first. An array test
   started without CLEAR adds to the logs of the previous one, because START
   alone does not clear them.
#. Poll ``STATUS`` for DONE (bit 1) and then read FAIL (bit 2), or watch
   ``diag_done`` and ``diag_fail``.
#. Read the fail logs or the signature. The tag pipeline keeps the credits it
   held and can send again in the cycle after ``diag_done`` rises.

``diag_done``, ``diag_fail`` and ``diag_window`` are register outputs on
``clk``. A receiver on another clock synchronises ``diag_done`` and samples
``diag_fail`` after it, which is stable while ``diag_done`` is high.

March C- example
~~~~~~~~~~~~~~~~

The program below was decoded from words 0 to 47 of the generated case
``tests/cases/march_c.hex``, which ``model/gen_cases.py`` writes from the
reference model. It relies on the START values of BG (0) and ``BANK_MASK``
(``0xFF``). It needs no LOAD word and runs the solid pattern on all eight banks
at once. Microcode words 7 to 31 are zero.

====  ==========  ======  ========  ========  ======  ===============
word  value       opcode  nanocode  row mode  passes  element
====  ==========  ======  ========  ========  ======  ===============
0     0x100100FF  CALL    0 to 0    1 (up)    256     up (w0)
1     0x112100FF  CALL    1 to 2    1 (up)    256     up (r0, w1)
2     0x1F0100FF  CALL    15 to 0   1 (up)    256     up (r1, w0)
3     0x112200FF  CALL    1 to 2    2 (down)  256     down (r0, w1)
4     0x1F0200FF  CALL    15 to 0   2 (down)  256     down (r1, w0)
5     0x133100FF  CALL    3 to 3    1 (up)    256     up (r0)
6     0x00000000  END
====  ==========  ======  ========  ========  ======  ===============

====  ======  ===============  ======================================
word  value   fields set       action in each bank of ``BANK_MASK``
====  ======  ===============  ======================================
0     0x0043  ACC WE STEP      write zeros, then step ROW
1     0x0005  ACC CMP          read and compare with zeros
2     0x0063  ACC WE INV STEP  write ones, then step ROW
3     0x0045  ACC CMP STEP     read and compare with zeros, step ROW
15    0x0025  ACC CMP INV      read and compare with ones
====  ======  ===============  ======================================

PAT is 0 (solid) in every word, and words 4 to 14 are zero and never called.
The first and last elements, whose direction March C- leaves free, run upward.
The (r1, w0) elements call words 15 to 0, which wraps and shares word 0 with
the (w0) element. A read word holds ROW and the write after it steps it, which
keeps both accesses of an element on one row. The reference model counts 2,561
cycles for the program (2,560 accesses and the END word), and ``diag_done``
follows once the last compare is in the fail logs.

Reading the fail logs
~~~~~~~~~~~~~~~~~~~~~

After a failing array test, ``BANK_SUMMARY`` shows which banks logged a failure
(bits 7:0) and which overflowed their log (bits 15:8). An entry is read one word
at a time by writing ``DIAG_SEL`` with mode 1, the bank, the entry and the word,
and then reading ``LOG_DATA``. For example, ``DIAG_SEL = 0x9131`` selects word
9 (valid and row) of entry 1 in bank 3. ``LOG_DATA`` follows ``DIAG_SEL``
within eight ``clk`` cycles, and we wait at least that long before the read. The
same word appears on ``diag_window``, which lets a tester read the logs without
the AHB. The mask words map onto the bank's SRAMs as follows.

============  ==============  ================================
log word      mask bits       SRAM in ``u_bank<b>``
============  ==============  ================================
0, 1          63:0            ``u_data0``
2, 3          127:64          ``u_data1``
4, 5          191:128         ``u_data2``
6, 7          255:192         ``u_data3``
8             287:256         ``u_check`` (check bytes 0 to 3)
============  ==============  ================================

Functional test and signature
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A functional test drives the request path from the pseudo-request generator
and folds each return into the 64-bit MISR of the interface document,
Signature. The expected signature comes from the reference model, which
stores it in words 50 and 51 of each generated functional case. At the end
``diag_fail`` is set if ``SIG_LO`` and ``SIG_HI`` differ from ``SIG_EXP``.

Each word of a return enters the fold at its own rotation, so two rows that
hold different data fold to different inputs unless their difference happens
to cancel in the fold. A functional program still gains most from rows that
differ from each other, and the case generator refuses a case whose read-back
passes contain a zero or repeated fold.

Clocks and resets
-----------------

Clock entry and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters at a single pin on the notch's west edge, the first pin of the
return group (centre at x 99.9, y 310.14 um, M4). ``hclk`` enters on the
tile's west edge (centre at x 0.1, y 296.464 um, M6). Both trees are built
inside the tile, and the chip brings each clock to its pin only. The two
clocks are asynchronous, and no phase relation between them is needed.

The table gives the mean clock arrival at the top's own registers, measured
from the clock pin on extracted parasitics in the sign-off run named above,
one corner a session, as the hand-off flow records it for the reference
register of each corner. The banks' registers, behind each bank's own tree,
are not counted.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``clk`` mean arrival
     - 718.9 ps
     - 517.5 ps
     - 404.6 ps
   * - ``hclk`` mean arrival
     - 81.9 ps
     - 57.2 ps
     - 43.8 ps

At SS the ``clk`` skew over the top's registers is 138.6 ps. Port skew passes
in that run, every port register lying within the 50 ps limit of the mean,
and clock slew at TT stays within its 60 ps limit.

The port budgets count from the mean clock arrival at the top's own registers
(Sugarberry-MBIST specification, Timing budgets). The chip's tree must
therefore deliver ``clk`` to the tile's pin about 719 ps (SS) ahead of the tag
pipeline's link registers, so that both sides of the link are clocked
together. The Liberty views carry the insertion delay in their arcs, with the
tile's clocks propagated. A chip that times the tile by its views therefore
adds nothing for the tile's tree, and a chip whose tree is built to latency
targets takes the figures above.

Resets
~~~~~~

- ``rst_n`` is asserted asynchronously and can be released at any time,
  because the tile has its own reset synchroniser. It must stay low for at
  least eight ``clk`` cycles with ``clk`` running, since the flops behind the
  synchroniser reset synchronously. Shorter pulses are untested. The same
  reset must clear the tag pipeline's link state.
- The tag pipeline's credit counter must be out of reset in time to count a
  ``req_credit`` pulse sampled at edge R+6, where R is the first ``clk`` edge at
  which ``rst_n`` is high at the tile's pin, whatever the phase of the release.
  A credit that the counter misses is lost until the next reset. The tag
  pipeline's own synchroniser can take ``rst_n`` one edge after the tile's, so
  a two-flop synchroniser may be followed by at most three register stages
  before the counter. If ``rst_n`` can reach that synchroniser later than the
  tile's pin, one stage fewer is allowed.
- ``ahb_hresetn`` must be asserted and released synchronously to ``hclk`` by
  the system reset controller, within the AHB input budget. The slave has no
  synchroniser on it, because one would lose a transfer in the first cycle
  after release.

Either reset can be applied alone, and the interface document (Resets) lists
what each one keeps. No port takes a transfer while the logic behind it is in
reset. While ``rst_n`` is low the tile returns no credit and drops
``req_valid``. A core reset abandons a running test but keeps the SRAM
contents, the code stores, ``SIG_EXP`` and the AHB slave. While the ``clk``
domain is in reset, ``ID`` still answers OKAY and the other registers answer
ERROR, which lets the controller see that the core is in reset. A fabric reset
leaves the ``clk`` domain untouched.

Port timing
-----------

Every output is driven from a register and every input but ``rst_n``,
``scan_en`` and ``test_mode`` is captured by one, so each budget below is the
part of the cycle left to the wire and logic outside the tile. The budgets count
from the mean clock arrival at the port registers, with a BUFx4 driving each
input, 4 fF on each output, 5% OCV on cells and nets, and the uncertainties
of the specification (Sugarberry-MBIST specification, Clocks and resets). In
``shift`` every port gets 40% of the 10 ns tester period instead.

.. list-table::
   :header-rows: 1

   * - ports
     - direction
     - clock
     - budget outside the tile (``func``)
     - register or logic behind the pins
   * - ``req_valid``, ``req_bank``, ``req_row``, ``req_op``, ``req_data``,
       ``req_be``
     - in
     - ``clk``
     - 400 ps
     - request register in ``u_req_in`` (edge 0)
   * - ``req_credit``
     - out
     - ``clk``
     - 550 ps
     - credit register in ``u_req_in``
   * - ``ret_valid``, ``ret_data``, ``ret_ecc``
     - out
     - ``clk``
     - 550 ps
     - return register ``u_return`` (edge 8)
   * - ``ahb_hresetn``, ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,
       ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - ``hclk``
     - 900 ps
     - AHB-Lite slave ``u_bist.u_ahb``
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - ``hclk``
     - 900 ps
     - AHB-Lite slave ``u_bist.u_ahb``
   * - ``diag_window``, ``diag_done``, ``diag_fail``
     - out
     - ``clk``
     - 500 ps
     - collector ``u_bist.u_collector``
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - in, out
     - ``clk``
     - 40% of the period (400 ps)
     - first and last flop of each chain
   * - ``scan_in[15]``, ``scan_out[15]``
     - in, out
     - ``hclk``
     - 40% of the period (800 ps)
     - first and last flop of the chain
   * - ``scan_en``, ``test_mode``
     - in
     - ``clk``
     - 400 ps, held at 0 by case analysis
     - scan flops and clock gates, reset bypass
   * - ``rst_n``
     - in
     - none
     - at most 1 ns from the pin, no hold check
     - reset synchroniser in ``u_reset``

The hand-off SDCs state these budgets. The tile meets them in the sign-off run
named above, with every setup and hold check passing in both modes at every
corner (worst setup +44.7 ps at SS in ``func``, worst hold +2.9 ps at FF). A
flat timing run of the tile and bank netlists of the same database counts the
budgets from the same registers and passes too (``func`` setup +14.1 ps at SS,
hold +2.1 ps at FF).

Scan
----

``scan_en`` and ``test_mode`` are held at 0 in functional operation. In shift
both are 1 and ``clk`` and ``hclk`` run at 100 MHz. In ``test_mode`` the reset
synchroniser is bypassed, so ``rst_n`` drives the core reset directly and the
tester controls it.

=======  ========  ========================================================
chain    clock     contents
=======  ========  ========================================================
0 to 14  ``clk``   the top's ``clk`` flops and the banks' 32 chains, four a bank
15       ``hclk``  the AHB slave's flops alone
=======  ========  ========================================================

Synchroniser flops are on no chain. The chains are stitched by the physical
flow, and until then ``scan_out`` is driven low. The hand-off netlist holds the
stitched chains, and the physical flow reports their lengths.

Physical integration
--------------------

Outline and pins
~~~~~~~~~~~~~~~~

The bounding box is 516 x 428.62 um, with the notch cut from its north-east
corner (x 100 to 516, y 308.12 to 428.62 in revision A). The notch belongs to
the tag pipeline. No cell, wire, via or grid shape of the tile enters it on any
layer, and the LEF abstract shows the L. Inside the L the tile routes signals
on M2 to M7. The banks use M1 to M6 and leave only M7 to the top above them.
M8 and M9 carry the tile's supply mesh and its supply pins.

Pins are placed in three groups, each alternating between two layers. The
request group runs ``req_credit``, ``req_valid``, ``req_op``, ``req_bank``,
``req_row``, ``req_be``, ``req_data`` east from the notch corner. The return
group runs ``clk``, ``ret_valid``, ``ret_ecc``, ``ret_data`` north from the
corner. The west group runs ``rst_n``, the scan pins, the diagnostic pins,
``hclk`` and the AHB-Lite pins north. Each bus runs least significant bit
first, and each pin sits on the track of its layer nearest to its place on the
group's step, so the spacing alternates around that step. The table is read
from revision A's pin file. The pin file of each hand-off is binding.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - pins
     - layers (pin width)
     - step
     - extent of the pin centres
   * - request
     - notch's south edge (y 308.12 um)
     - 303
     - M5 (0.024 um), M7 (0.032 um)
     - 0.384 um
     - x 102.012 to 217.980 um
   * - return
     - notch's west edge (x 100 um)
     - 266
     - M4 (0.024 um), M6 (0.032 um)
     - 0.384 um
     - y 310.140 to 419.856 um
   * - west
     - tile's west edge (x 0 um)
     - 157
     - M4 (0.024 um), M6 (0.032 um)
     - 0.384 um
     - y 270.012 to 334.236 um

The pins are placed after the supply grid, clear of every supply shape on
their layer.

Supply
~~~~~~

The chip grid feeds each rail through 16 um square via farms on a 50 um pitch.
In the current flow both rails share the farm rows, which start at y = 29 um,
with VDD farms centred at (8 + 50i, 29 + 50j) um and VSS farms at
(33 + 50i, 29 + 50j) um. A farm is used only where it lies wholly in the L,
and one row lies at y = 279 um, just below revision B's strip, so both
revisions use the same 134 farms. Two M9 straps of a farm's rail run under it,
5 um either side of its centre. Sign-off models each farm as eight feed points
on those straps, 2 and 6 um either side of the centre. The grid stage writes
the points of each revision, which are copied into the farm table of that
revision's sign-off configuration (``make tile-farms``). The LEF abstract
shows the M9 straps as supply pins. The chip must put its farms over those
points.

Static IR drop is held to 3% per rail from the farms to the cells with all
banks in array test, split 0.75% in the bank and 2.25% at the top because the
two drops add. The drop in the chip grid above the farms is outside this
budget.

- The layout of the sign-off run named above is built with the current grid,
  so its farms are those above and agree with the farm tables of the sign-off
  configurations.
- The bank's own drop is 0.37% on each rail, against its 0.75% (run record
  "Bank, placement to GDS").
- The top's drop on sign-off's item stays open: sign-off loads each bank at
  one node at its centre and reads VDD 4.13% and VSS 4.18% there. With each
  bank's current drawn evenly at the vias on its M6 supply pins, the
  project's own check reads VDD 0.915% and VSS 1.600% on the same database,
  within the 2.25%.

The tile draws 283.4 mW on the march run in that sign-off run. The SRAMs are
taken at 4 mW for each 256x64 macro and 2 mW for each 256x32, 144 mW for the
tile.

Revision B
~~~~~~~~~~

Revision B gives the tag pipeline a strip along the notch's south edge, 77
rows (20.79 um) deep, x 100 to 516 and y 287.33 to 308.12. The strip is
8,648.6 um2, 5.06% of revision A's L (Sugarberry-MBIST specification, RTL
freeze and outline). The bounding box stays 516 x 428.62 um and the notch
becomes 416 x 141.29 um (y 287.33 to 428.62). The request pins move straight
south by exactly 20.79 um to the new edge and keep their order, layers and
spacing. Every other pin, ``clk`` included, keeps its exact position and
layer. The banks, the bank layout, the netlist and the west arm are the same
in both revisions, and only the top's logic is placed and routed again. The
pin comparison (``make pin-compare``) holds both revisions' abstracts and GDS
to these rules, and it has run on floorplan-stage abstracts only.

Hand-off views
--------------

``make handoff`` writes the views of the bank and of each tile revision from
its final database into ``build/handoff/bank``, ``build/handoff/tile_a`` and
``build/handoff/tile_b``. Each level has its own target (``make bank-handoff``,
``make tile-handoff``, ``make tile-b-handoff``). The hand-off takes each final
database as it stands and never runs a stage before it. A level without one
fails with ``handoff: no final database``, which is the case for revision B
until it is routed, and a view older than its database is refused. The bank's
files are named ``sb_bank`` in the same way.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``sb_tile.gds``
     - full layout of the tile with the banks, the SRAMs as empty cells
       because the kit has no SRAM layout
   * - ``sb_tile.lef``
     - abstract with the L outline, the signal pins, the supply pins (the M9
       straps with the grid's shapes on M8, M2 and M1) and obstructions over
       the L on every layer
   * - ``sb_tile_slow.lib``, ``sb_tile_typical.lib``, ``sb_tile_fast.lib``
     - timing model at SS, TT and FF, each written in a session of its own
       corner, without derates or port drivers
   * - ``sb_tile.v``
     - netlist with the chains stitched, without taps and fillers
   * - ``sb_tile.spef``
     - parasitics of the final database
   * - one SDC for each mode and corner
     - constraints of that mode and corner, standing alone
   * - ``sb_tile_pins.tsv``
     - one row for each signal pin: name, direction, layer, edge, the centre
       of its shape (x and y in um) and its width along the edge in um

- The kit has one set of extraction rules, and sign-off reads the same
  parasitics at SS, TT and FF, so one SPEF serves all three corners.
- Each SDC stands alone. The clock pin from which its port budgets count, that
  of the register that sign-off takes for the mean clock arrival at the top's
  own registers in that mode and corner, is written into it by the hand-off
  flow.
- The kit's clock gate passes no rising edge in OpenSTA while its enable or
  test enable is held at 1, so in shift mode the registers behind a gate, a
  reference register among them, are left unclocked and the port delays have
  no effect. Read the sequential Liberty as sign-off does, with the condition
  removed from the gate's falling clock arc. Each SDC's header says so.
- The pin file names an edge of the notch as the notch's own edge, so
  ``notch_west`` is the notch's west edge at x 100 um, with the tile to its
  west. The tile's outer edges are ``west``, ``south``, ``east`` and
  ``north``. Supply pins are in the LEF abstract only.

Figures that rest on a model rather than on the layout are estimates:

- every SS and FF figure of a path through an SRAM, whose only timing view is
  typical and which carries a 10% derate each way
- the power and IR-drop figures, which take fixed SRAM powers and place each
  bank's current at one node or evenly over its supply pins
- the top's timing across a bank boundary, which sign-off takes from the
  bank's Liberty abstract (the flat run above is the check on it)
