Sugarberry-MBIST integration notes
==================================

The tile ``sb_tile`` is placed 512 times in the L3, each beside the tag
pipeline that issues its requests. The tag pipeline fills the notch of the
tile's L outline and meets the request and return links on the notch's two
inner edges. A system controller reaches the
test engine over AHB-Lite on the tile's west edge. The ports and registers are
specified in the interface document (Sugarberry-MBIST interface), and these
notes give only what the chip needs beyond it.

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

- ``clk`` (1.0 GHz) and ``hclk`` (500 MHz) are asynchronous, and no phase
  relation between them is needed.
- ``rst_n`` is asserted asynchronously and can be released at any time,
  because the tile has its own reset synchroniser. ``clk`` must run while it is
  low, since the flops behind the synchroniser reset synchronously. The
  testbench holds it low for eight ``clk`` cycles or more, and shorter pulses are
  untested. The same reset must clear the tag pipeline's link state.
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

Either reset can be applied alone, and the interface document, Resets, lists
what each one keeps. A core reset abandons a running test but keeps the SRAM
contents, the code stores, ``SIG_EXP`` and the AHB slave. While the ``clk``
domain is in reset, ``ID`` still answers OKAY and the other registers answer
ERROR, which lets the controller see that the core is in reset. A fabric reset
leaves the ``clk`` domain untouched.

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
flow, and until then ``scan_out`` is driven low. Chain lengths come with the
hand-off netlist.

Physical integration
--------------------

The bounding box is 516 x 388.5 um, with the notch cut from its north-east
corner (x 100 to 516, y 268 to 388.5). The notch belongs to the tag pipeline.
No cell, wire, via or grid shape of the tile enters it on any layer, and the
LEF abstract shows the L. Inside the L the tile routes signals on M1 to M7.
The banks use M1 to M6 and leave only M7 to the top above them. M8 and M9 carry the
tile's power mesh and power pins.

Pins are placed in three groups, each in bit order and alternating between its
two layers. The request group runs ``req_credit``, ``req_valid``, ``req_op``,
``req_bank``, ``req_row``, ``req_be``, ``req_data`` away from the notch corner,
and the return group runs ``clk``, ``ret_valid``, ``ret_ecc``, ``ret_data``. The
west group runs ``rst_n``, the scan pins, the diagnostic pins, ``hclk`` and the
AHB-Lite pins. The positions are those of the floorplan script, and the pin
files handed over are binding.

=======  ==========================  ======  ==========  ==============
group    edge                        layers  pitch (um)  extent (um)
=======  ==========================  ======  ==========  ==============
request  notch's south edge (y 268)  M5, M7  0.192       x 102 to 160.0
return   notch's west edge (x 100)   M4, M6  0.192       y 270 to 320.9
west     tile's west edge (x 0)      M4, M6  0.384       y 270 to 329.9
=======  ==========================  ======  ==========  ==============

The chip grid feeds each rail through 16 um square via farms on a 50 um pitch.
VDD farms are centred at (25 + 50i, 25 + 50j) um and VSS farms at
(50 + 50i, 50 + 50j) um, and a farm is used only where it lies wholly in the L.
Two M8 and two M9 straps of the farm's rail cross under each farm. Static IR
drop is held to 3% per rail from the farms to the cells with all banks in
array test, split 0.75% in the bank and 2.25% at the top because the two drops
add. The drop in the chip grid above the farms is outside this budget. The
SRAMs alone are estimated at 144 mW in array test, and the logic's share will
be known from the power analysis of the routed tile.

Revision B
~~~~~~~~~~

Revision B gives the tag pipeline a strip of 18.09 um (67 rows) along the
notch's south edge, x 100 to 516 and y 249.91 to 268, which is 5% of the L.
The bounding box stays 516 x 388.5 um and the notch becomes 416 x 138.59 um.
The request pins move straight south by 18.09 um to y 249.91 and keep their
order, layers and spacing. Every other pin keeps its exact position and layer.
The banks, the bank layout, the netlist and the west arm are the same in both
revisions, and only the band's logic is placed and routed again.

Hand-off views
--------------

We hand over one set of views for each revision, with a pin comparison that
shows all pins but the request pins identical between the two.

=================  ==========================================================
view               contents
=================  ==========================================================
GDS                full layout of the tile
LEF abstract       L outline, signal pins, power pins on M9, obstructions
Liberty            timing model at the slow, typical and fast corners
netlist            Verilog with the scan chains stitched
SPEF               parasitics of the routed tile
SDC                the tile's constraints in ``func`` and ``shift`` modes
pin files          position, layer and size of every pin
=================  ==========================================================

These views are produced by the physical flow in a later stage and are not yet
built. Nothing has been routed yet, and the positions in these notes come from
the scripts, not from a finished layout. The SRAMs have only a typical timing
view, so the slow and fast Liberty figures that depend on them will be
estimates.
