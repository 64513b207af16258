Sugarberry-MBIST interface
==========================

The tile ``sb_tile`` is one 64 KB data tile of the L3 cache. It answers one
32-byte access per cycle from the tag pipeline over a credit-based request link
and a valid-only return link, both on ``clk``. An AHB-Lite slave on ``hclk``
loads the test code stores and reads status. This document gives everything
that is visible at the tile's ports and registers. Latencies are counted in
``clk`` edges, and edge 0 is the edge at which the request register captures a
request from the pins.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - clk
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - rst_n
     - in
     - 1
     -
     - core and link reset, asserted asynchronously, active low
   * - req_valid
     - in
     - 1
     - clk
     - a request is present in this cycle
   * - req_bank
     - in
     - 3
     - clk
     - bank 0 to 7
   * - req_row
     - in
     - 8
     - clk
     - row 0 to 255 within the bank
   * - req_op
     - in
     - 2
     - clk
     - 0 read, 1 write, 2 and 3 no operation
   * - req_data
     - in
     - 256
     - clk
     - write data, byte ``i`` is ``req_data[8*i+7:8*i]``
   * - req_be
     - in
     - 32
     - clk
     - byte enables of a write
   * - req_credit
     - out
     - 1
     - clk
     - one credit returned in this cycle
   * - ret_valid
     - out
     - 1
     - clk
     - read data is present in this cycle
   * - ret_data
     - out
     - 256
     - clk
     - read data, corrected
   * - ret_ecc
     - out
     - 8
     - clk
     - bit ``w`` set: 64-bit word ``w`` had a corrected single-bit error;
       bit ``4+w`` set: word ``w`` is uncorrectable
   * - hclk
     - in
     - 1
     -
     - AHB-Lite clock, 500 MHz, asynchronous to ``clk``
   * - ahb_hresetn
     - in
     - 1
     - hclk
     - AHB-Lite reset, active low, asserted and released synchronously to ``hclk``
   * - ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - ahb_hreadyout, ahb_hrdata, ahb_hresp
     - out
     - 1, 32, 1
     - hclk
     - AHB-Lite slave outputs
   * - diag_window
     - out
     - 32
     - clk
     - diagnostic window, selected by ``DIAG_SEL``
   * - diag_done
     - out
     - 1
     - clk
     - the last test has finished
   * - diag_fail
     - out
     - 1
     - clk
     - the last test failed, valid while ``diag_done`` is high
   * - scan_en, test_mode
     - in
     - 1, 1
     -
     - scan shift enable and scan test mode, both 0 in functional mode
   * - scan_in, scan_out
     - in, out
     - 16, 16
     - clk, hclk
     - scan chains 0 to 14 on ``clk``, chain 15 on ``hclk``

Every output is driven from a register. Every input except ``rst_n``,
``scan_en`` and ``test_mode`` is captured by a register of its own clock.

``clk`` may run slower than 1.0 GHz or stop, and ``hclk`` slower than 500 MHz.
Figures given in ``hclk`` cycles (wait states, the extra wait states after a
fabric reset, the 16 cycles after ``rst_n`` rises) hold at the rated clocks.

Request link
------------

Operations
~~~~~~~~~~

A request is taken in every cycle in which ``req_valid`` is high at a rising
edge of ``clk``.

.. list-table::
   :header-rows: 1

   * - req_op
     - req_be
     - operation
     - bank slots
     - response
   * - 0
     - ignored
     - read
     - 1
     - one return
   * - 1
     - all ones
     - full write
     - 1
     - none
   * - 1
     - anything else, zero included
     - partial write
     - 2 (s and s+2)
     - none
   * - 2 or 3
     - ignored
     - no operation, returns its credit
     - none
     - none

A partial write writes the bytes whose enable is set and leaves the others as
they were. A partial write with no enable set rewrites the row unchanged.

Credits
~~~~~~~

The tag pipeline holds the credits. It may send a request only while it holds
a credit and spends one on every request, a no-operation included. It may spend
a credit in the cycle in which it receives it. The tile counts the credits it
owes: eight after a reset, plus one for every request that leaves the request
queue for the issue register. It pulses ``req_credit`` for one cycle in every
cycle in which it owes a credit, so at most one credit is returned per cycle and
none is lost when a request leaves while initial credits are still owed.

There are eight credits. After a reset the tag pipeline holds none, and the
tile returns all eight, one per cycle, once every stage behind the port (queue,
issue, column and bank registers) is out of reset. Let R be the first ``clk``
edge at which ``rst_n`` is high at the pin. Edge R+5 sets ``req_credit``, so
the first pulse is sampled high at edge R+6, and a request captured at that
edge is served normally. When ``rst_n`` rises just before edge R, the reset
synchroniser may take it one edge later, and the first credit then moves one
edge later too.

The tag pipeline's credit counter must count a ``req_credit`` pulse sampled at
edge R+6, for every phase of the release of ``rst_n``. A pulse that the counter
misses while it is still in reset is lost, and the link then runs short of
credits until the next reset. The integration notes (Clocks and resets) give
the reset depth of the tag pipeline that meets this.

The queue holds eight requests. A request that arrives while all eight entries
are full and none leaves in that cycle is dropped and sets ``STATUS.OVERFLOW``.
A conforming tag pipeline never causes this. A request seen while ``rst_n`` is
low is dropped. One that arrives after ``rst_n`` rises but no later than the
edge that sends the first credit is dropped and sets ``STATUS.OVERFLOW``.

Ordering and latency
~~~~~~~~~~~~~~~~~~~~

Requests issue to the banks in request order, at most one per cycle. Returns
therefore come back in request order, and every bank answers at the same depth.

A read that finds the queue empty and its bank free returns with ``ret_valid``
high in the cycle that follows edge 8, that is, eight cycles after the edge that
captured it. The read latency is 8 cycles and the requirement allows 9.

The head of the queue issues in the cycle after it reaches the head, unless its
bank is blocked. A bank is blocked in slot ``t`` when a partial write to that
bank issued in slot ``t-2``, because that slot carries the partial write's
write-back. A blocked head stalls the queue for that cycle, so every request
behind it waits too. A no-operation accesses no bank and is never blocked. Each stall adds one cycle to the latency of every read
behind it. Each partial write queued ahead of a read therefore adds at most one
cycle to its latency. For example, a partial write to bank 0, a partial write to
bank 0 again and a read of bank 0 on three consecutive cycles issue in slots 1,
2 and 5. The read returns 10 cycles after its request.

Throughput is one access per cycle. A stream of partial writes to one bank runs
at two in every four cycles (partial, partial, stall, stall). A stream of
partial writes that visits three or more banks in turn runs at one per cycle,
and one that alternates between two banks at two in every three cycles.

Requests that meet on one row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every read returns the data of the latest write to its row in request order,
whatever the spacing. The pipeline achieves this as follows, so that the
outcome is the same as if each request completed before the next one started.

.. list-table::
   :header-rows: 1

   * - first request (slot s)
     - second request, same bank and row
     - outcome
   * - partial write
     - read at s+1
     - the read returns the merged row by forwarding
   * - partial write
     - partial write at s+1
     - the second merges onto the first's merged row by forwarding, and both
       write-backs occur in order (s+2, then s+3)
   * - partial write
     - full write at s+1
     - the full write is written at its own slot, and the partial write's
       write-back at s+2 is cancelled
   * - partial write
     - any request at s+2
     - not possible, the bank is blocked in slot s+2
   * - partial write
     - read at s+3 or later
     - the read sees the SRAM after the write-back
   * - full write
     - read at s+1 or later
     - the read sees the full write

A request to another row of the same bank at s+1 reads or writes the SRAM
normally and is not affected by the partial write.

ECC
~~~

Each 64-bit word is stored with an 8-bit check byte of a (72,64) Hsiao SEC-DED
code. Word ``w`` (0 to 3) of a row is ``req_data[64*w+63:64*w]``.

Column ``h(i)`` of data bit ``i`` is an 8-bit value. For ``i`` from 0 to 55 it
is the ``i``-th value, counting from zero in ascending numerical order, of the
56 byte values with exactly three bits set (so ``h(0)`` is ``8'h07`` and
``h(55)`` is ``8'hE0``). For ``i`` from 56 to 63 it is the ``(i-56)``-th value
in ascending order of the byte values with exactly five bits set (``h(56)`` is
``8'h1F``). Check bit ``j`` is the XOR of the data bits ``i`` whose ``h(i)`` has
bit ``j`` set. The column of check bit ``j`` is ``1 << j``.

On a read, the syndrome is the stored check byte XOR the check byte computed
from the stored data.

.. list-table::
   :header-rows: 1

   * - syndrome
     - data returned
     - ret_ecc
   * - zero
     - as stored
     - clean
   * - equal to ``h(i)``
     - data bit ``i`` inverted
     - corrected bit set
   * - equal to ``1 << j``
     - as stored
     - corrected bit set
   * - any other value
     - as stored
     - uncorrectable bit set

``ret_ecc`` and ``ret_data`` are zero in every cycle in which ``ret_valid`` is
low, except during a functional test (see below).

Partial writes and uncorrectable words
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partial write reads the row, corrects it and merges the enabled bytes. Each
64-bit word is then written back by one of three rules.

.. list-table::
   :header-rows: 1

   * - word of the row
     - written back as
   * - no byte of the word enabled
     - the 72 bits as read, uncorrected
   * - all eight bytes enabled
     - new data with a fresh check byte, whatever the word read as
   * - one to seven bytes enabled, read clean or corrected
     - merged data with a fresh check byte
   * - one to seven bytes enabled, read uncorrectable
     - merged data with the fresh check byte inverted (poison)

The inverted check byte gives a syndrome of ``8'hFF`` whatever the data. That
has an even number of bits set, so the word always reads back as uncorrectable
and never as clean or corrected. A word whose eight bytes are all enabled keeps
nothing of the old word, so it is never poisoned, and a row can be mended by
partial writes that each cover whole words. A poison write sets
the bank's sticky poison flag and records the bank and row in ``POISON`` (the
first poison write after a clear is kept, and of banks that write poison in the
same cycle the lowest is recorded). A poisoning partial write whose
write-back a full write at s+1 cancels still counts as a poison write. A word
written by a full write is always written clean.

Return link
-----------

``ret_valid``, ``ret_data`` and ``ret_ecc`` come straight from the return
register. The tag pipeline has no way to stall the return link and must accept
a return in every cycle.

AHB-Lite slave
--------------

The slave supports single transfers of 32 bits (``ahb_hsize`` 2) to word
addresses. Bursts are taken as a series of single transfers. A transfer is
started in the address phase by ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` all high. IDLE and BUSY transfers get a zero-wait OKAY response.

.. list-table::
   :header-rows: 1

   * - case
     - response
   * - ``ahb_hsize`` other than 2, or an address that is not word aligned
     - ERROR, no effect
   * - unmapped address
     - ERROR, no effect
   * - read of ``ID``
     - OKAY with no wait state
   * - any other mapped register, ``clk`` domain out of reset
     - OKAY after wait states while the transfer crosses into the ``clk``
       domain and back, typically five to eight ``hclk`` cycles
   * - refused write (see the register table)
     - ERROR, no effect
   * - any access but ``ID`` while the ``clk`` domain is in reset
     - ERROR, no effect

An ERROR response takes two cycles, the first with ``ahb_hreadyout`` low and
``ahb_hresp`` high, the second with both high. Read data is valid in the last
cycle of an OKAY read. Writes to read-only registers are ignored with an OKAY
response. ``ahb_hwdata`` bits outside a register's fields are ignored, and
those fields read back as zero.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - 0x53420100
     - tile identifier
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] START, writing 1 starts a test, reads 0; [1] MODE, 0 array test, 1
       functional test; [2] CLEAR, writing 1 clears the fail logs, poison flags,
       ``POISON``, ``STATUS`` sticky bits and ``diag_done``, reads 0
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] BUSY, a test runs; [1] DONE, equals ``diag_done``; [2] FAIL, equals
       ``diag_fail``; [3] LINK_ERR, sticky, ``req_valid`` seen during a test;
       [4] OVERFLOW, sticky, a request was dropped for want of a credit;
       [5] POISON, a poison write occurred; [6] IDLE, the request queue is
       empty and nothing is in flight (so 0x40 once the link is idle after a
       reset, and high during an array test)
   * - 0x00C
     - GEN_CREDITS
     - RW
     - 7
     - [2:0] the generator's credit limit minus one (1 to 8 credits)
   * - 0x010
     - DIAG_SEL
     - RW
     - 0
     - [1:0] window mode; [6:4] bank; [10:8] fail-log entry; [15:12] word
   * - 0x014
     - LOG_DATA
     - RO
     - 0
     - the fail-log word that ``DIAG_SEL`` selects
   * - 0x018
     - SIG_LO
     - RO
     - 0
     - functional test signature, bits 31:0
   * - 0x01C
     - SIG_HI
     - RO
     - 0
     - functional test signature, bits 63:32
   * - 0x020
     - SIG_EXP_LO
     - RW
     - kept
     - expected signature, bits 31:0
   * - 0x024
     - SIG_EXP_HI
     - RW
     - kept
     - expected signature, bits 63:32
   * - 0x028
     - BANK_SUMMARY
     - RO
     - 0
     - [7:0] bank ``b`` has logged a failure; [15:8] bank ``b``'s fail log
       overflowed; [23:16] bank ``b`` has written poison
   * - 0x02C
     - POISON
     - RO
     - 0
     - [0] valid; [3:1] bank; [15:8] row of the first poison write
   * - 0x100 to 0x17C
     - MICROCODE[0:31]
     - RW
     - kept
     - microcode word ``(address - 0x100) / 4``
   * - 0x200 to 0x23C
     - NANOCODE[0:15]
     - RW
     - kept
     - nanocode word ``(address - 0x200) / 4``, bits [15:0]

"Kept" registers have no reset and keep their contents through both resets.

While a test runs (``STATUS.BUSY``) a write of ``CTRL`` with START or CLEAR set,
and any write of ``GEN_CREDITS``, ``MICROCODE`` or ``NANOCODE``, is refused with
ERROR. A write of ``CTRL`` with START set is refused with ERROR too while the
request queue is not empty or a request is in flight (``STATUS.IDLE`` low).
Every read and every other write is allowed during a test. A write of ``CTRL``
with both START and CLEAR set clears first and then starts.
MODE takes effect at START, and a refused write of ``CTRL`` changes nothing.

Tests
-----

Both tests run the same two-level code. Microcode (32 words of 32 bits) holds
the program flow and its registers, and calls segments of nanocode (16 words of
16 bits), which give the controls for each cycle. ``CTRL.MODE`` selects whether
the nanocode drives the banks' array-test controls or the pseudo-request
generator.

Starting and ending
~~~~~~~~~~~~~~~~~~~

START is refused with ERROR when ``req_valid`` is high at the pins at the edge
at which the ``clk`` domain takes the write, and from that edge on every
``req_valid`` at the pins is dropped and sets ``STATUS.LINK_ERR`` until the
test ends. Initial credits still owed after a reset when a test starts are held
and sent once the test has ended.

A write of ``CTRL`` with START set starts the microcode at word 0 and clears
``diag_done``, ``diag_fail`` and, in a functional test, the signature. During a
test ``req_credit`` and ``ret_valid`` are held low at the pins, and a
``req_valid`` seen at the pins is dropped and sets ``STATUS.LINK_ERR``. The tag
pipeline must be stopped for the whole test. It keeps the credits it held,
because the generator counts credits of its own, so no reset is needed to
resume. A request captured at the edge after the one at which ``diag_done``
rises, or later, is served.

The test ends when the microcode reaches END. ``diag_done`` then rises once
every access of the test has completed: in an array test, once the last compare
is in the fail logs and the bank summary is updated; in a functional test, once
every generator credit is back and the last return is in the signature.
``diag_done`` and ``diag_fail`` stay until the next START, a CLEAR or a reset of
the ``clk`` domain.

A request dropped for ``STATUS.LINK_ERR`` is lost. Its credit does not come
back and, if it was a read, it never returns, so the tag pipeline would match
later returns to the wrong reads. Only a core reset (``rst_n``), which is also
the link reset, recovers the link after ``STATUS.LINK_ERR``.

``diag_fail`` is set at the end of an array test if any bank logged a failure or
overflowed its fail log, and at the end of a functional test if the signature
differs from ``SIG_EXP``.

Microcode
~~~~~~~~~

Each word has its opcode in bits [31:28]. The engine runs one word per cycle,
except CALL, which lasts as long as its nanocode. A CALL that follows a CALL
starts in the cycle after the first one's last nanocode word, so loops of calls
run without gaps. After word 31 the engine continues at word 0.

.. list-table::
   :header-rows: 1

   * - opcode
     - name
     - fields
     - action
   * - 0
     - END
     -
     - end the test
   * - 1
     - CALL
     - [27:24] first nanocode word, [23:20] last nanocode word, [17:16] row
       mode, [8:0] passes minus one
     - run the segment first..last (wrapping from 15 to 0 when last is less
       than first) the given number of times; row mode 0 keeps the row and
       direction, 1 sets row 0 and counts up, 2 sets row 255 and counts down, 3
       keeps both
   * - 2
     - LOAD
     - [27:24] target, [15:0] value
     - load the target register
   * - 3
     - LOOP
     - [24] loop register, [4:0] target word
     - if the loop register is not zero, decrement it and jump to the target,
       else go on
   * - 4
     - JUMP
     - [4:0] target word
     - jump
   * - 5
     - ADD
     - [27:24] target, [15:0] value
     - target 2 adds the low 8 bits of the value to ROW (modulo 256), target 0
       adds the zero-extended value to BG (modulo 2^32), and every other target
       is left as it is
   * - 6 to 15
     -
     -
     - reserved, executed as END

.. list-table::
   :header-rows: 1

   * - target
     - register
     - width
     - reset at START
   * - 0
     - BG bits 15:0
     - 16
     - 0
   * - 1
     - BG bits 31:16
     - 16
     - 0
   * - 2
     - ROW
     - 8
     - 0
   * - 3
     - LOOP0
     - 9
     - 0
   * - 4
     - LOOP1
     - 9
     - 0
   * - 5
     - BANK_MASK
     - 8
     - 0xFF
   * - 6
     - GEN_BANK
     - 3
     - 0

The direction of ROW is up at START. Targets 7 to 15 do nothing.

Nanocode
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - array test
     - functional test
   * - 0
     - ACC
     - access the banks in ``BANK_MASK``
     - send a request
   * - 1
     - WE
     - write the pattern
     - write (else read)
   * - 2
     - CMP
     - compare a read with the expected pattern
     - ignored
   * - 4:3
     - PAT
     - pattern select
     - pattern select for write data
   * - 5
     - INV
     - invert the pattern
     - invert the pattern
   * - 6
     - STEP
     - step ROW in its direction after this word
     - step ROW after this word
   * - 7
     - BANK_STEP
     - ignored
     - add 1 to GEN_BANK after this word
   * - 8
     - PARTIAL
     - ignored
     - a write uses the pattern's bits 287:256 as byte enables, else all
       ones
   * - 15:9
     -
     - reserved, write zero
     - reserved, write zero

A word with ACC low is an idle cycle, and its STEP and BANK_STEP still act. In
an array test CMP is ignored on a write, and a read without CMP is not
compared. In a functional test the generator holds a
word with ACC set until it has a credit, so the nanocode stalls. The generator
starts a test with as many credits as ``GEN_CREDITS`` allows, spends one per
request and regains one for each request that leaves the queue. Requests carry
bank ``GEN_BANK``, row ``ROW`` and data bits 255:0 of the pattern.

Patterns
~~~~~~~~

The array test writes and compares all 288 stored bits of a row: data word
``w`` in bits ``64*w+63:64*w`` and its check byte in bits ``256+8*w+7:256+8*w``.
A pattern is nine lanes of 32 bits, lane ``k`` in bits ``32*k+31:32*k``, made
from BG, the row ``r`` and the nanocode word.

.. list-table::
   :header-rows: 1

   * - PAT
     - name
     - lane k
   * - 0
     - solid
     - ``BG``
   * - 1
     - checkerboard
     - ``BG ^ {32{r[0]}}``
   * - 2
     - row address
     - ``BG ^ {r, r, r, r}``
   * - 3
     - pseudo-random
     - ``BG ^ rotl({r, r ^ 8'hA5, r ^ 8'h5A, ~r}, 4*k) ^ {8{k[3:0]}}``

``rotl(x, n)`` rotates the 32-bit value ``x`` left by ``n`` bits. INV inverts
all 288 bits. Array-test writes bypass the encoder, so the check SRAM holds the
pattern too.

Fail log
~~~~~~~~

Each bank compares every array-test read that has CMP set with the expected
pattern, in the cycle after the read data is registered. The mask has a bit set
for each of the 288 bits that differ. Each bank's fail log has ``FAIL_LOG_DEPTH``
entries (six in this design) of a row and a 288-bit mask.

.. list-table::
   :header-rows: 1

   * - case (mask not zero)
     - action
   * - the same row failed the compare in the previous cycle
     - the mask is ORed into the entry written in the previous cycle
   * - otherwise, a free entry
     - a new entry is written
   * - otherwise
     - the failure is dropped and the log's overflow flag is set

A row that fails again later, not in consecutive cycles, takes a new entry.
A failure that follows one dropped for overflow is dropped too. Every failure
sets the bank's fail flag. START does not clear the fail logs, and a test that
starts with failures already logged ends with ``diag_fail`` set. CLEAR and a
``clk`` domain reset clear them. An entry below the depth that is not in use
reads zero, valid bit included. The poison row in word 15 is that bank's first
poison write since the last clear.

Diagnostic window
~~~~~~~~~~~~~~~~~

``diag_window`` shows, by ``DIAG_SEL[1:0]``:

.. list-table::
   :header-rows: 1

   * - mode
     - diag_window
   * - 0
     - ``{8'b0, BANK_SUMMARY[23:0]}``
   * - 1
     - the fail-log word of bank ``DIAG_SEL[6:4]``, entry ``DIAG_SEL[10:8]``,
       word ``DIAG_SEL[15:12]``, as in ``LOG_DATA``
   * - 2
     - signature bits 31:0
   * - 3
     - signature bits 63:32

Fail-log words are: words 0 to 8, mask bits ``32*word+31:32*word`` of the
entry; word 9, ``{23'b0, valid, row}``; word 15, the bank's status
``{16'b0, poison row, 1'b0, poison, fail, overflow, count}`` with the count in
bits 3:0 (the entry field is ignored); every other word, and every entry from
the log depth up, reads zero. Every window mode, like ``LOG_DATA``, follows a change of
``DIAG_SEL`` or of the log within eight ``clk`` cycles, so a read of ``LOG_DATA``
that starts less than eight ``clk`` cycles after the write of ``DIAG_SEL``
completed may return the previous word.

Signature
~~~~~~~~~

In a functional test every return is folded into a 64-bit MISR ``S``, cleared
at START. For each return with data words ``d0`` to ``d3`` (``d0`` in bits
63:0) and ECC status ``e``::

    S = {S[62:0], 1'b0} ^ (S[63] ? 64'h1B : 64'h0) ^ {56'b0, e}
        ^ d0 ^ rotl(d1, 1) ^ rotl(d2, 3) ^ rotl(d3, 7) ^ rotl(d3, 15)

``rotl(x, n)`` rotates the 64-bit value ``x`` left by ``n`` bits. The rotations
keep equal words of a row from cancelling, and the odd number of terms keeps an
all-ones row apart from an all-zeros one.

During a functional test ``ret_data`` and ``ret_ecc`` show the generator's
returns while ``ret_valid`` stays low.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it resets
     - what it keeps
   * - ``rst_n`` alone
     - the request queue, issue stage, pipeline, credits, the banks' pipelines
       and fail logs, the sequencer, generator and signature, ``CTRL``,
       ``STATUS``, ``GEN_CREDITS``, ``DIAG_SEL``, ``POISON`` and the diagnostic
       outputs; a test is abandoned
     - SRAM contents, code stores, ``SIG_EXP``, the AHB slave
   * - ``ahb_hresetn`` alone
     - the AHB slave and the request of the crossing
     - all ``clk`` domain state, the address and data of the crossing

``rst_n`` must stay low for at least eight ``clk`` cycles with ``clk``
running, because the core's flops reset synchronously. ``rst_n`` is also the
link reset. The tag pipeline clears its credit count and
forgets its outstanding reads on the same reset. From the first ``clk`` edge at
which ``rst_n`` is low, ``req_credit`` and ``ret_valid`` are low, requests are
dropped, and no read in flight returns. A write in flight may or may not reach
the SRAM, and a partial write caught between its read and its write-back leaves
the row as it was. Credits come back as described under Credits.

While ``ahb_hresetn`` is low, ``ahb_hreadyout`` is high and ``ahb_hresp`` is
OKAY. A transfer in progress at the first ``hclk`` edge that sees
``ahb_hresetn`` low is abandoned without a response. An abandoned write takes
effect whole, with its own address and data, or not at all, and it never changes
another register. An abandoned read changes nothing.

``ahb_hreadyout`` stays high after the release. A transfer whose address phase
is taken at the release edge (the first ``hclk`` edge that sees ``ahb_hresetn``
high) is accepted. ``ID`` reads and ERROR responses (unmapped or misaligned
addresses, and the ``clk`` domain in reset) are answered at once, as usual. An
access to a ``clk`` domain register that starts at the release edge or at one
of the next three ``hclk`` edges is accepted and completes normally, with up to
four wait states more than usual at the rated clocks, because the slave sends
nothing into the ``clk`` domain until the ``clk`` side has shown that it can no
longer take the abandoned request. Accesses that start later are answered as
usual. With ``clk`` slow or stopped the access waits for that answer, which
is counted in ``clk`` edges.

The link and the ``clk`` domain do not depend on ``hclk``, which may stop, or
never start with the slave never reset.

While the ``clk`` domain is in reset, every access but ``ID`` gets an ERROR
response, and an access under way when ``rst_n`` falls completes with OKAY if
the ``clk`` domain had already answered, else with ERROR. OKAY always means
that the access took effect, and ERROR that it did not. An access that starts
16 or more ``hclk`` cycles after ``rst_n`` rises is answered normally.

While ``clk`` is stopped, an access to a ``clk`` domain register waits for it.
Until ``clk`` has run with ``rst_n`` low after power-up, such an access gets
ERROR, at once or once ``clk`` runs.

Scan
----

``scan_en`` and ``test_mode`` are 0 in functional operation. In shift mode both
are 1 and both clocks run at 100 MHz. Chains 0 to 14 hold ``clk`` flops and
thread the banks' 32 chains, and chain 15 holds the ``hclk`` flops alone. In
``test_mode`` the reset synchroniser is bypassed, so ``rst_n`` drives the core
reset directly. Scan chains are stitched by the physical flow. Until then
``scan_out`` is driven low.
