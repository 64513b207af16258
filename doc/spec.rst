Sugarberry-MBIST specification
==============================

Sugarberry-MBIST is one data tile of a 32 MB server L3 cache on ASAP7, closed
at 1.0 GHz in the SS corner (0.63 V, 100 C). The tile stores 64 KB in eight
identical bank partitions of 8 KB and answers one 32-byte access per cycle from
the tag pipeline beside it. A programmable BIST engine at the top runs at-speed
array tests on all 40 SRAMs at once, and functional tests that drive the
request port the way the tag pipeline does. The tile is L-shaped around the
tag pipeline and ships in two outline revisions.

Everything visible at the ports and registers is specified in the interface
document (Sugarberry-MBIST interface). This document gives the structure,
pipelines, floorplan, clocking, power and budgets behind it.

Capacity
--------

A bank row holds 32 bytes in four 64-bit words, each with an 8-bit check byte.
Each bank therefore has four 256x64 data SRAMs and one 256x32 check-bit SRAM.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - rows per bank
     - 256
   * - bank capacity
     - 256 x 32 B = 8 KB
   * - tile capacity
     - 8 x 8 KB = 64 KB
   * - tiles in the L3
     - 512, so 32 MB
   * - SRAMs per tile
     - 32 fakeram_256x64 and 8 fakeram7_256x32

Cell count
~~~~~~~~~~

The requirements size the tile at about 194,000 cells, eight banks of about
22,000 and 18,000 of the top's own. The unit estimates (Units, below) add up to
20,000 a bank at a fail-log depth of 4 and 18,000 at the top. With
``FAIL_LOG_DEPTH`` at 6, its largest accepted value, the tile synthesises to
8 x 17,236 + 25,603 = 163,491 standard cells (163,531 with the 40 SRAMs, which
the synthesis report counts as cells). That is the planned size from here on,
30,509 under the estimate and well inside the locked ceilings of 44,000 a bank
and 36,000 at the top. The design is neither padded nor cut to meet a count.

- The bank is 4,764 cells under its 22,000 (the run record "Bank, placement to GDS"). The
  first synthesis at depth 4 gave 14,839, about 5,200 under the estimate of
  20,000, and each log entry adds about 1,200 cells
  (the run record "Bank placement at FAIL_LOG_DEPTH 6"), so even the deepest log leaves the bank short.
  The bank is synthesised flat and its report has no count by unit, so which
  of its units came out smaller is not known. Of its 3,536 flops, 1,776 hold
  the six log entries (a 288-bit mask and an 8-bit row each).
- The top is 7,603 cells over its 18,000. Its synthesis keeps the hierarchy,
  and the table compares each unit with its estimate, from the report of the
  synthesis that the sign-off run of the run record "Tile: post-route repair with four detailed-route iterations, and sign-off on it" reads. Each count
  includes the unit's clock gates and synchronisers.

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - plan
     - synthesised
   * - request input and issue
     - sb_req_in, sb_issue
     - 5,000
     - 6,692
   * - distribution and return
     - sb_column (four), sb_return_merge
     - 4,500
     - 7,736
   * - sequencer
     - sb_sequencer
     - 3,500
     - 6,989
   * - generator and signature
     - sb_pseudo_gen (with its sb_pattern_gen), sb_misr
     - 2,500
     - 1,795
   * - collector and diagnostic window
     - sb_collector
     - 1,000
     - 754
   * - registers, AHB-Lite slave and crossing
     - sb_regs, sb_ahb_slave
     - 1,500
     - 1,602
   * - resets and top-level buffers
     - sb_reset_ctrl, sb_bist, sb_tile
     - small
     - 35
   * - top's own cells
     -
     - 18,000
     - 25,603

Three units take the excess, and in each it is storage held in flops:

- the sequencer's 48 code-store words (32 microcode words of 32 bits and 16
  nanocode words of 16 bits, 1,280 flops) and their read muxes
- the request queue's eight 301-bit entries (2,408 flops) and the head mux
  over them
- the four column register groups, 661 flops each, for the request and return
  data (256 bits each way), the test broadcast and the log readout

Units
-----

There are two levels. ``sb_bank`` is hardened once and placed eight times as
``u_bank0`` to ``u_bank7``. ``sb_tile`` is flat apart from the banks.

.. list-table::
   :header-rows: 1

   * - unit
     - modules
     - level
     - cells (plan)
   * - SRAM wrappers
     - sb_sram_256x64, sb_sram_256x32
     - bank
     - macros
   * - port registers
     - sb_bank
     - bank
     - 3,000
   * - ECC
     - sb_ecc_encode, sb_ecc_correct (four of each on the read path, four
       more encoders on the write-back)
     - bank
     - 3,500
   * - partial-write merge
     - sb_rmw_merge
     - bank
     - 2,500
   * - test collar
     - sb_pattern_gen, sb_compare, sb_fail_log
     - bank
     - 11,000 at a log depth of 4
   * - request input and issue
     - sb_req_in, sb_issue
     - top
     - 5,000
   * - distribution and return
     - sb_column (four), sb_return_merge
     - top
     - 4,500
   * - sequencer
     - sb_sequencer
     - top
     - 3,500
   * - generator and signature
     - sb_pseudo_gen, sb_misr
     - top
     - 2,500
   * - collector and diagnostic window
     - sb_collector
     - top
     - 1,000
   * - registers, AHB-Lite slave and crossing
     - sb_regs, sb_ahb_slave
     - top
     - 1,500
   * - resets
     - sb_reset_ctrl, sb_reset_sync
     - top
     - small

The requirement is about 22,000 cells a bank and 18,000 of the top's own, with
locked ceilings of 44,000 and 36,000. The fail-log depth ``FAIL_LOG_DEPTH`` (2
to 6, planned 4) is the only sizing parameter. It is set from the first full
synthesis to bring the bank nearest 22,000 cells. That synthesis gave 14,839
bank cells at depth 4, and each entry adds about 1,200, so the depth is 6. The
first synthesis at depth 6 gave 17,320 bank cells and 25,534 of the top's own.
The frozen RTL gives 17,236 and 25,603 (Cell count, above). The top is above
its estimate mainly because of the 8-entry queue of 301-bit requests and the
48 words of code store.

Bank ports
~~~~~~~~~~

``sb_bank`` has one parameter, ``FAIL_LOG_DEPTH`` (2 to 6), and the ports
below. Every input is captured by a register of the bank and every output
comes from one. Edges are counted from the edge at which the bank captures an
input (edge ``e``), and slot ``s`` is the edge at which it captures a request.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - clk
     - in
     - 1
     - core clock
   * - rst_n
     - in
     - 1
     - synchronous reset from the top's reset pipeline, active low, held low
       for at least eight cycles
   * - req_valid
     - in
     - 1
     - a request for this bank
   * - req_op
     - in
     - 2
     - 0 read, 1 full write (byte enables ignored), 2 partial write, 3 no
       operation
   * - req_row
     - in
     - 8
     - row
   * - req_data
     - in
     - 256
     - write data
   * - req_be
     - in
     - 32
     - byte enables of a partial write
   * - ret_valid
     - out
     - 1
     - read data is present
   * - ret_data, ret_ecc
     - out
     - 256, 8
     - corrected data and ECC status as at the tile's return port, zero while
       ``ret_valid`` is low
   * - tst_en, tst_we, tst_cmp
     - in
     - 1, 1, 1
     - array-test access, write (else read), compare a read
   * - tst_row, tst_pat, tst_inv, tst_bg
     - in
     - 8, 2, 1, 32
     - row, pattern select, invert, background
   * - log_clear
     - in
     - 1
     - one-cycle pulse, clears the fail log and the three flags
   * - log_rd_en, log_rd_addr
     - in
     - 1, 7
     - fail-log read, address ``{entry, word}``
   * - log_rd_data
     - out
     - 32
     - the word read, zero without ``log_rd_en``
   * - log_fail, log_overflow, log_poison
     - out
     - 1, 1, 1
     - the bank's sticky flags: a failure logged, the log overflowed, a poison
       write
   * - scan_en, test_mode
     - in
     - 1, 1
     - scan shift enable and test mode
   * - scan_in, scan_out
     - in, out
     - 4, 4
     - the bank's four scan chains

- A read captured at edge ``e`` is at the output register (``ret_*``) at edge
  ``e+3``.
- After a partial write in slot ``s`` the driver keeps slot ``s+2`` free for
  the write-back. The bank does not check this, and a request captured in that
  slot is lost.
- ``tst_*`` act in the slot of the edge that captures them and take the SRAM
  ahead of a request or write-back. A compare is logged (entry and
  ``log_fail``) at edge ``e+3``.
- ``log_rd_data`` gives the addressed word at edge ``e+1``, where ``e`` is the
  edge that captures ``log_rd_en`` and ``log_rd_addr``. Words are numbered as
  in the interface document (Diagnostic window).

Pipelines
---------

Read
~~~~

Edges are counted from the edge at which the request register captures the
request at the pins (edge 0).

.. list-table::
   :header-rows: 1

   * - edge
     - register
     - place
   * - 0
     - request register
     - band, at the request pins
   * - 1
     - issue register (queue head or bypass, bank decode, credit return)
     - band, at the notch corner
   * - 2
     - column register
     - band, above the bank's column
   * - 3
     - bank input register
     - bank, north edge
   * - 4
     - SRAM captures the address
     - bank
   * - 5
     - read data register, 288 bits
     - bank
   * - 6
     - corrected data and ECC status
     - bank, north edge
   * - 7
     - column return register, ORs the column's two banks
     - band
   * - 8
     - return register, fed by the OR chain of the four column return
       registers
     - band, at the return pins

The read latency is 8 cycles against a limit of 9. We keep the spare cycle for
a late timing fix. Every bank answers at the same depth and requests issue in
order, so returns never collide and stay in request order.

Write and partial write
~~~~~~~~~~~~~~~~~~~~~~~

A full write is encoded between edges 3 and 4 and written at edge 4. A partial
write issued in slot ``s`` reads its row at edge ``s+3``, and the merged row is
written at edge ``s+5``, straight from the read data register through the
correctors, the byte merge and the encoders. That path and the forwarding mux
into the read data register are the longest in the bank. The issue stage keeps
slot ``s+2`` of the bank free for the write-back. The bank itself detects a
request to the same row in slot ``s+1`` and either forwards the merged row (read
or partial write) or cancels the write-back (full write). The interface
document lists every case.

Array test
~~~~~~~~~~

The sequencer issues one control word a cycle. The word passes the sequencer
output register (edge 1), the column register (edge 2) and the bank input
register (edge 3), so all eight banks act in the same cycle. Each collar expands
the pattern to 288 bits and writes all five SRAMs raw, bypassing the encoder. On
a read, the expected pattern is registered beside the read data (edge 5), and
the compare, the 288-bit reduction and the fail-log write take the next cycle
(edge 6). A row that fails in consecutive cycles merges its mask into the entry
written the cycle before, so the row match and the write enable sit in that one
cycle too. Each log entry has its own clock gate, so the write enable drives one
ICG and not 296 flops.

A ten-pass March C- takes 10 x 256 = 2,560 accesses. A CALL that follows a CALL
starts without an idle cycle, so the microcode costs only its non-CALL words,
and the whole test stays under the goal of 2,700 cycles.

Functional test
~~~~~~~~~~~~~~~

The pseudo-request generator drives the request register in place of the pins.
Its credit counter starts at the limit in ``GEN_CREDITS`` and counts the
internal credit strobe that the issue stage raises in place of ``req_credit``
during a test, so the queue never overflows. Returns are folded into a 64-bit
MISR, which is compared with ``SIG_EXP`` at the end.

Floorplan
---------

Routing sets the floorplan. Banks use M1 to M6, so over a bank the top has only
M7, which is vertical. Horizontal buses of the top run in one band of top logic
that no partition borders on its far side, and vertical buses run on M7 over
the banks.

Bank
~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - outline
     - 120 x 100 um, 12,000 um2
   * - SRAM area
     - 4 x 16.72 x 42 + 8.36 x 42 = 3,160 um2
   * - cell area at 54% utilization
     - 0.54 x 12,000 - 3,160 = 3,320 um2
   * - SRAM row
     - along the south edge: data 0 MY, data 1 R0, data 2 MY, data 3 R0,
       check MY, in facing pairs with pins inward
   * - ports
     - north edge, M5 and M3
   * - power pins
     - M6 straps

The cell area at 54% has to hold the synthesised cells and the 8 to 24% that
scan, the clock tree and timing repair add.

Tile, revision A
~~~~~~~~~~~~~~~~

The table gives the outline of the first routed pass. The frozen outline
(RTL freeze and outline, below) deepens the band and keeps everything else.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - bounding box
     - 516 x 388.5 um, 200,466 um2
   * - notch (tag pipeline), north-east
     - 416 x 120.5 um, x 100 to 516, y 268 to 388.5, 25% of the box
   * - L area
     - 150,338 um2
   * - banks
     - x 0, 131.904, 263.808, 395.712; rows y 0 to 100 and 112 to 212; all R0
   * - channels
     - 11.904 um between bank columns, 12 um between the rows
   * - band
     - y 212 to 268 (56 um), x 100 to 516
   * - west arm
     - x 0 to 100, y 212 to 388.5

- Bank ``b`` sits in column ``b[1:0]`` and row ``b[2]``. Banks 4 to 7 touch
  the band, and banks 0 to 3 are reached on M7 over the north row with vias
  down in the channels. The column pitch of 131.904 um is a multiple of
  0.144 um, the common pitch of the M3 and M5 tracks, so every bank's pins
  lie on the top's tracks. At 132 um four banks' clock pins had no access
  point for the router.
- The band holds the request register, queue and issue stage near the notch
  corner, then a column register group above each bank column. One request bus
  runs east along the band. The column return registers drive zero when idle,
  and their outputs are ORed in a chain running west into the return register,
  so one 265-bit return bus crosses the band. A cut through the band near the
  corner carries about 600 wires. Synthesis maps each link of the chain to
  one OR2 a bit: left to itself it folds the chain into one OR4 a bit, which
  the placer puts near the return register, and each column's return bits
  then run the band's length separately.
- The west arm holds the sequencer, code stores, AHB slave, crossing and
  collector. The pattern generator and the signature register are placed
  with the band's logic, where timing puts them: the generator feeds the
  request path and the signature reads the return data, and held in the arm
  their wires crossed the band's western half twice.
- Rows stand in the band, the west arm and the 12 um gap between the bank
  rows, where twelve rows (y = 101.52 to 104.76 um) take the row-0 banks'
  output repeaters: a BUFx6f straight above each loaded output pin, since the
  bank's drivers are sized for the 4 fF of its SDC and its outputs otherwise
  run about 110 um to the band unbuffered. The gap's upper 7.24 um is left to
  the wires that run along it to the channels. The channels between the bank
  columns take no rows. Between the row-1 banks they are closed to M2, M3 and
  M4 for routing, so that the row-0 banks' nets cross them on M5 and M7: on
  M2 and M3 a return net gathered 5.4 kohm and broke the slew limit where no
  repair buffer can stand (run record "Tile: revision A signed off on the
  tree stage of a14c346, nets left without wires, the bank channels closed to
  the lower layers, and the request registers centred on the mean").
- Request pins sit on the notch's south edge near the corner in bit order, on
  M5 and M7. Return pins and ``clk`` sit on the notch's west edge, on M4 and M6.
  AHB, diagnostic, scan, ``hclk`` and ``rst_n`` pins sit on the west edge.
  Request pins run east from x = 102 um in the order ``req_credit``,
  ``req_valid``, ``req_op``, ``req_bank``, ``req_row``, ``req_be``,
  ``req_data``, each bus least significant bit first. Return pins and ``clk``
  run north from 2 um above the notch's corner. Both rows step 0.384 um, so
  the request row reaches x = 218 um, into the band above bank column 1, and
  the return row about y = 420 um. Each pin sits on the track of its layer
  nearest to its nominal place, so the spacing alternates around that step.
- Pins are placed after the grid. A pin never lies within 0.1 um of a supply
  shape on its layer, and a strap that ends within 1 um of the edge blocks its
  span along the edge. Where a pin would break that, it and every later pin
  of its row move on past the strap. The straps lie at the same places in both
  revisions, so the request pins move by exactly the strip's depth.
- No cell, wire, via or grid shape of the tile enters the notch, and the LEF
  abstract shows the L.
- The far banks are about 520 um of route from the notch corner. The column
  registers split that into hops of at most about 350 um, each from a register
  to a register.

Revision B
~~~~~~~~~~

The tag pipeline takes a strip of 5% of the L's area along the notch's south
edge, a whole number of 0.27 um rows deep. Banks, the bank layout, the netlist
and the west arm stay in place. The band's logic is placed again and the top
routed again. Request pins move south by the strip's depth with their order,
layer and spacing, and every other pin keeps its exact position and layer. On
the first pass's outline the strip was 67 rows (18.09 um, 7,525 um2) and left
a band of 37.9 um. The frozen outline below leaves 75.33 um.

RTL freeze and outline
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen as of commit ``d7be038``. From here on an RTL change needs
a reason from a report, a review or a failing test.

The outline follows from the bank's measured size and the band's measured
wiring. The routed bank is 120 x 100 um at 53.4% utilization with no router
marker (the run record "Bank, placement to GDS"), so the column pitch of 131.904 um and the bank rows
stay as above. Global routing of revision A at a 56 um band overflowed at the
notch corner (the run record "Tile, first pass past placement"). A cut across the band at x = 110 um is
crossed by 1,838 nets on M4 and M6, against about 27 usable tracks per um of
band depth (R8 in the design review), so 68 um of band would be full. With
10% over the measured demand, the band must keep 75 um after revision B's
strip. The frozen outline therefore deepens the band and keeps the notch.

.. list-table::
   :header-rows: 1

   * - item
     - revision A
     - revision B
   * - bounding box
     - 516 x 428.62 um, 221,167.9 um2
     - same
   * - notch (tag pipeline), north-east
     - x 100 to 516, y 308.12 to 428.62 (416 x 120.5 um, 22.7% of the box)
     - x 100 to 516, y 287.33 to 428.62
   * - L area
     - 171,039.9 um2
     - 162,391.3 um2
   * - strip along the notch's south edge
     - none
     - 77 rows, 20.79 um deep, 8,648.6 um2, 5.06% of revision A's L
   * - band
     - y 212 to 308.12 (96.12 um, 356 rows)
     - y 212 to 287.33 (75.33 um)
   * - west arm
     - x 0 to 100, y 212 to 428.62
     - same
   * - request pins
     - notch's south edge, y = 308.12 um
     - same order, layer and spacing at y = 287.33 um
   * - return pins and ``clk``
     - notch's west edge, north from y = 310.12 um
     - unchanged

Banks, channels and the west arm's width are unchanged. The first pass of the
tile (the run record "Tile, first pass past placement") used the earlier outline with a 56 um band. The
flow now draws the frozen outline, and global route on it overflowed by 3,992
against 24,788, with what is left in dense clusters of cells rather than
across the band. With every pin on its layer's tracks and a lower placement
density it overflowed by 2,815 (the run record "Tile on the frozen outline, through global route").

Changes after the freeze
^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - ``sb_regs``: the START refusal (link not idle, or a request at the
       pin) gates the CTRL write alone, and the other registers and the code
       stores take an enable without it. Outputs and registers are unchanged
       (an equivalence run of the old and new module in Yosys proves every
       output and register equal).
     - Timing reports of the frozen outline (the run record "Tile on the frozen outline, through global route"
       and the placement of the run record "Tile to detailed route and sign-off"): ``req_valid`` and
       the queue's ``queue_empty`` reached the code stores' clock-gate
       enables in the west arm, 887 ps of a 1,000 ps cycle before the
       tree, because the refusal was shared by every write enable.
   * - ``sb_ahb_slave`` and ``sb_regs``: after a fabric reset the slave
       launches nothing into the ``clk`` domain until the two-phase flush
       handshake (``x_flush``, ``x_flushed``) has completed, in place of a
       guard of four ``hclk`` cycles. An access executes, and is acknowledged, only
       at an edge at which the ``clk`` domain is out of reset.
     - Bench runs ``+test=reset_ahb`` and ``+test=powerup`` fail on the frozen
       RTL: with ``clk`` stopped or slower than 1 GHz, the transfer taken at
       the release edge is answered OKAY with the dropped request's
       acknowledge and lost, and at power-up with ``clk`` not yet running an
       access is answered OKAY while ``rst_n`` is low.
   * - ``sb_collector``: the bank flags are held out of ``BANK_SUMMARY`` for
       three cycles after a clear instead of six.
     - Bench run ``+test=ecc`` fails on the frozen RTL: poison writes that
       reach their banks after a clear, but inside the longer window, showed
       together when it ended, and ``POISON`` named the lowest bank rather
       than the first.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty (setup, hold)
     - domain
   * - clk
     - 1.0 ns
     - 30 ps, 10 ps
     - banks and all of the top but the AHB slave
   * - hclk
     - 2.0 ns
     - 60 ps, 10 ps
     - AHB slave, asynchronous to clk

- AHB transfers that touch ``clk`` state cross by a four-phase request and
  acknowledge handshake with two-flop synchronisers, with the data held stable
  (qualified). The crossing paths are bounded by one core period.
- ``rst_n`` is asynchronous. A reset synchroniser with asynchronous assertion
  feeds a reset pipeline that reaches all eight banks through the same register
  depth, and each bank registers its reset once more. Functional flops use
  synchronous reset, because ASAP7 has no scan flop with an asynchronous reset.
  The initial credits go out only once the banks are out of reset.
- The tag pipeline takes the same ``rst_n`` through a synchroniser of its own,
  and the two can take the release one edge apart. Its credit counter must
  therefore count from a stated edge (R+6 in the interface document, Credits).
  We keep the first credit at the first edge at which every stage behind the
  port is out of reset. A later first credit would only move the number in that
  rule, and R+6 already allows the tag pipeline the tile's own reset depth, a
  two-flop synchroniser and three register stages. Initial credits still owed
  at START are held over the test and sent after it, so a test cannot lose them
  either.
- ``ahb_hresetn`` is released synchronously to ``hclk`` by the system, so it is
  a synchronous input timed with the AHB budget and has no synchroniser.
- ``ahb_hresetn`` drops the crossing request ``x_req`` at once, but the
  ``clk`` side can still hold that request in its synchroniser or its decode
  and capture stages for as long as ``clk`` is slow or stopped. The slave
  therefore launches no request after a fabric reset until a flush has
  completed. The flush is a two-phase handshake. At the first ``hclk`` edge of
  a fabric reset the slave sets the flush level ``x_flush`` to the opposite of
  the answer it sees, and ``x_flush`` reaches the ``clk`` side through a
  two-flop synchroniser. The ``clk`` side copies its synchronised ``x_flush``
  into the answer ``x_flushed`` only at an edge at which its request
  synchroniser output, its decode and capture stages and its acknowledge are
  all low, and holds it otherwise. The answer returns through a two-flop
  synchroniser, and the slave launches only while the two are equal.
- The ``clk`` side takes the new flush level no earlier than the edge at which
  it sees ``x_req`` low, because both left the slave at the same edge through
  equal synchronisers. Once the answer equals ``x_flush`` the ``clk`` side can
  therefore neither take nor answer the dropped request. Setting ``x_flush``
  against the answer seen, rather than toggling it, keeps an unanswered flush
  pending through a second fabric reset. An answer copied after the first
  reset is still valid then, because nothing has been launched since. One
  round trip is needed, about 8 ns at the rated clocks, which gives the four
  extra wait states of the interface document (Resets). The wait is counted in
  ``clk`` edges rather than in time, so it holds with ``clk`` slower than
  1 GHz or stopped.
- While ``core_ready`` is low the slave launches nothing, and ``core_ready``
  rises only after twelve quiet ``clk`` cycles with nothing captured. The
  slave then takes the answer as it stands (``x_flush`` follows the
  synchronised answer), and the ``clk`` domain reset clears the answer. This
  also gives both flops a value once ``clk`` has run after power-up.
- The dropped request can still execute once ``clk`` runs. It then lands whole
  with its own address and data, because the payload registers have no reset
  and are loaded only at a launch, which comes after the flush.
- On the ``clk`` side an access executes (registers and code stores written,
  read data and error loaded, acknowledge raised) only at an edge at which the
  ``clk`` domain is out of reset. An access captured but not executed when the
  reset comes is dropped, and the ready level falls with it, so the slave
  answers ERROR. OKAY therefore always means that the access took effect. This
  holds at power-up too, where an access waits for ``clk`` and then gets ERROR
  while ``rst_n`` is low.
- Clock gates (ICG cells behind ``sb_clock_gate``, test enable from
  ``scan_en``) gate the fail-log entries, the code stores, the queue entries and
  the wide data registers.

Clock tree
~~~~~~~~~~

The tree starts at ``clk`` on the notch's west edge. The tree builder clusters
the top's registers into leaf groups of at most 20 sinks within 40 um, each
on a BUFx12f, and gives each clock gate a subtree of its own. It does not
hold its clusters to that diameter, so after it a register on a net that also
drives clock buffers moves to the nearest leaf below that net, and registers
and clock gates more than 30 um from their leaf or delay buffer get a new
buffer of the same kind beside them, fed from the same net. Each bank's clock pin has a BUFx12f
of its own on the band's floor straight above it, and a row-0 bank's pin is
reached from there by a 0.16 um M7 wire over the row-1 bank.

A bank pin must lead the column registers that it talks to, because the bank's
own tree delays its registers by 196 to 286 ps at SS and 109 to 153 ps at FF
(its Liberty view). Hold is judged at FF, and there the lead has a window:

.. list-table::
   :header-rows: 1

   * - bound
     - path
     - what sets it
     - lead at FF
   * - upper
     - bank return register to column return register
     - the bank's clock-to-output of 172 ps and the OR gate's 11 ps, against
       the register's hold, 10 ps of uncertainty, the flow's 15 ps hold
       margin and the 5% derates on the unshared tree of both ends
     - at most about 120 ps
   * - lower
     - column request register to bank input register
     - the bank's input hold of up to 88 ps after its pin, 10 ps of
       uncertainty and the derates, against about 45 ps of clock-to-output
       and wire
     - at least about 87 ps

We aim at 100 ps. The tree builder leaves the leads different for every tree:
84 to 151 ps at FF on revision A and 121 to 147 ps on revision B in the run
record "Tile: M3 supply straps, repeater rows, the clock tree's structure and
the layer reserves, through global route". After the tree, BUFx4 delay
buffers go ahead of a bank's clock buffer until its lead over the mean arrival
at its column's registers is at most 105 ps. A lead under the window's lower
bound is not raised.

The request register's clock gate takes its enable from ``req_valid``, whose
budget counts from the mean arrival, but the gate is clocked at the head of
its own subtree, about 200 ps before the registers behind it. While that
enable misses setup at SS after the tree, a BUFx4 delay buffer goes ahead of
the gate's clock pin; the registers behind the gate move as
much, and hold repair takes up what that costs on the request inputs. The
same buffers also go in while the mean arrival of the registers behind the
gate, the tile's input port registers, leads the mean arrival at all the top's
registers by more than 15 ps at SS, at most five in all, since sign-off holds
every port register within 50 ps of that mean: on the routed tile of the tree
of commit ``a14c346`` the request registers arrived 661.5 to 692.1 ps at SS
against a mean of 727.5 ps. After
the setup repair that follows the hold repair, every other clock gate whose
enable has less than 10 ps of setup slack at SS takes such a buffer too, at
most three.

The port budgets count from the mean arrival at the top's registers (Timing
budgets, below), so every register on a port path must stay close to that
mean. Sign-off allows 5% of the period, 50 ps, at every corner. The 5% derates
cost about 10% of the unshared insertion on every path between the top and a
bank, so the insertion at SS should stay within about 500 ps, where that cost
is 5% of the period. The trees built so far miss that target: the mean
arrival at the top's registers is 763 ps at SS on revision A and 861 ps on
revision B in the run record "Tile: the return OR chain kept through
synthesis, and the request gate's clock", since the tree builder balances the
clock gates' subtrees against the free registers with chains of delay
buffers. Sign-off also holds every clock pin to a 60 ps slew at TT, which
leaf clusters of 30 sinks on a BUFx8 broke on 491 of 8,308 pins (the same
run record), clusters of 20 on 13 pins, and clusters of 20 with the stray
sinks moved on 5 pins of the routed tile, before sign-off (run record "Tile:
the repaired tile signed off, stray clock sinks, and repair in rounds").

Test modes
----------

There are two timing modes. In ``func`` both scan inputs are 0. In ``shift``,
``scan_en`` and ``test_mode`` are 1 and both clocks run at 10 ns. Chains are by
clock domain. Each bank has four chains. At the top, chains 0 to 14 hold ``clk``
flops and thread the 32 bank chains, and chain 15 holds the ``hclk`` flops
alone. Synchroniser flops stay out of the chains, and no chain ends on a
synchroniser's first stage. In ``test_mode`` the reset synchroniser is bypassed.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget outside the tile
   * - request link
     - req_* in, req_credit out
     - clk
     - 400 ps in, 550 ps out
   * - return link
     - ret_*
     - clk
     - 550 ps out
   * - AHB-Lite
     - ahb_*
     - hclk
     - 900 ps each way
   * - diagnostics
     - diag_*
     - clk
     - 500 ps out
   * - scan
     - scan_*
     - clk, hclk
     - 40% of the period

Budgets count from the mean clock arrival at the top's own registers, which
are all registers of ``sb_tile`` on that clock outside ``u_bank0`` to
``u_bank7``. The tile's sign-off sees each bank as a Liberty macro, so the
banks' registers are not counted there. The flat timing run across both levels
leaves them out of the mean as well, so that its port paths count from the
same arrival as the sign-off's.

Port drivers are BUFx4 and loads 4 fF. Timing is closed with 5% OCV on cells
and nets and 10% on the SRAMs, whose only timing view is typical. At placement
the worst slow-corner slack must be within 50 ps of zero before routing starts.

Bank port budgets
~~~~~~~~~~~~~~~~~

Every bank port is one hop from or to a register of the top, so the bank's
budgets come from the top's hops and are not part of the locked limits. In
``func`` each bank port gets 600 ps outside the bank, against the mean clock
arrival. In ``shift`` every port gets 40% of the 10 ns period.

- Inputs. A column register in the band reaches a south-row bank over up to
  250 um on M7. With two repeaters of about 65 ps and about 11 ps of wire per
  125 um segment, and 95 ps of clock-to-output at SS, the top needs about
  260 ps with derates, well inside its 600 ps. The bank keeps 370 ps after
  uncertainty and needs about 110 ps of it.
- Outputs. The bank's output registers reach the pins in about 204 ps. The
  top needs about 230 ps for the route, the OR merge, setup, uncertainty and
  derates, again inside 600 ps.

Power
-----

- Bank grid: M1 and M2 rails, M5 and M6 straps, power pins on M6. The SRAMs'
  supply pins on M4 connect to the M5 straps.
- Tile grid: M8 and M9 carry supply only, with a 1.6 um strap of each rail
  every 10 um on both layers over the whole L. M7 straps (0.544 um, one of
  each rail every 25 um) cross every bank and take its M6 stripes, so a
  bank's current runs at most 5 um along M7 to an M8 strap of its rail. In the
  band, the west arm and the repeater rows the cells' M1 and M2 rails reach
  narrow M3 straps (0.09 um, a pair every 10.8 um), single-cut stacks join
  those to M6 straps (0.288 um, a pair every 10.8 um) where they cross, and
  the M6 straps reach M7. No supply shape stands on M4 or M5 but the pads of
  those stacks, and the request pins on M5 meet no strap. The notch gets no
  grid.
- The chip grid feeds the tile through 16 um square via farms on a 50 um pitch
  for each rail. Both rails share the farm rows, which start at y = 29 um,
  with VDD farms from x = 8 um and VSS farms half a pitch east. One row lies at
  y = 279 um, below revision B's strip, so both revisions keep the same 134
  farms. Each farm is modelled as eight source points on the two M9 straps of
  its rail under it.
- The static IR-drop limit of 3% per rail is shared out: 0.75% in the bank and
  2.25% at the top.
- The power workload is the bench's ``+test=march`` run, all banks in array
  test. Each 256x64 SRAM is taken at 4 mW and each 256x32 at 2 mW, 144 mW for
  the tile, about 1.5 W/mm2 over a bank.

IR-drop budget of the tile grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off takes power and IR drop at its power corner, TT at 0.7 V, so the
budget is a share of 0.7 V. On the march run a bank draws 34.44 mW
(the run record "Bank, placement to GDS") and the tile 283.3 mW, 7.76 mW of it in the top's
own cells (the run record "Tile: post-route repair with four detailed-route iterations, and sign-off on it", the run record "Tile: static IR drop with the banks' current at their M6 pins").

.. list-table::
   :header-rows: 1

   * - figure
     - each rail
   * - limit over both levels, 3% of 0.7 V
     - 21.0 mV
   * - bank's share, 0.75%
     - 5.25 mV
   * - top's share, 2.25%
     - 15.75 mV
   * - current of one bank (34.44 mW)
     - 49.2 mA
   * - current of the top's own cells (7.76 mW)
     - 11.1 mA
   * - current of the whole tile (283.3 mW)
     - 404.7 mA
   * - via farms to a bank's M6 pins, one bank's current
     - at most 0.32 ohm
   * - the same, carrying the whole tile's current
     - at most 38.9 mohm

The top's 15.75 mV allows 0.32 ohm between the via farms and a bank's M6 pins
where the path carries that bank's 49.2 mA alone, and 38.9 mohm where it
carries the whole tile's 404.7 mA. The tile grid is sized in the floorplan
stage from this budget.

Verification
------------

- Two Murphi models check the credit link and the bank's partial-write pipeline
  (``make model``).
- A Python reference model of the ECC, patterns, two-level code, fail logs and
  signature generates the expected results that the bench reads.
- One self-checking bench, ``sb_tile_tb``, written from the interface document,
  tests the tile. The bank is tested where it stands, through ``u_bank0``.
