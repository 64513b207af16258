Gate-level test sequences on the final netlists
===============================================

Sign-off's gate simulation runs the bench on the tile's netlist with the banks
as RTL, and on the bank's netlist alone. ``make gate-tests`` runs three of the
bench's runs (``+test=march``, ``+test=func`` and ``+test=stream``) on one
tile revision's final netlist with the bank's final netlist in all eight bank
places, so that the array test, the functional test and sustained link
traffic pass through the gates of both levels at once. It is an own check
outside CI. We ran it on revision A, pinned to one core
(``taskset -c 13``, two jobs).

.. list-table::
   :header-rows: 1

   * - input
     - file
     - source
   * - tile netlist
     - ``build/tile/6_final.v`` (39,192 cells, ``u_bank0`` to ``u_bank7``)
     - the repaired tile of the run record "Tile: post-route repair with four detailed-route iterations, and sign-off on it", final stage and views by
       the flow of commit ``e71854b``
   * - bank netlist
     - ``build/bank/views/sb_bank.v`` (21,577 cells, 4 ``fakeram_256x64`` and
       1 ``fakeram7_256x32``)
     - the signed-off bank of the run record "Bank, placement to GDS", built from the sources
       of commit ``6a80b6f``. The view is a copy of ``build/bank/6_final.v``,
       equal byte for byte
   * - cells
     - the kit's RVT Verilog models under ``$FLOW_HOME/platforms/asap7``
     - read in place
   * - SRAMs
     - the kit's ``fakeram_256x64.v`` and ``fakeram7_256x32.v``
     - run-time copies under ``build/gatetests/``, write corrected (below)

The two levels hold 211,808 cells and 40 SRAMs.

How the check works
-------------------

- Icarus Verilog 13 cannot read the bench: it stops at the assignment pattern
  with member names that ``push_back`` takes at ``tb/sb_tile_tb.sv`` line 514
  (``Syntax error in task arguments``). The check therefore builds the bench
  and both netlists with Verilator 5.046 (``--timing``, its own ``main``).
- The cells are written as for the scan shift simulation: the L and SL cells
  take the RVT body under their own names, the timing sections are dropped,
  and every flop output has 10 ps, so that no zero-delay clock tree can let a
  flop take its neighbour's new value.
- The kit's fakeram model ORs the write data into the old word. A Verilator
  build of the RTL with that model fails the march run (``diag_fail is 1``,
  STATUS reads ``00000046``), so the run-time copy writes the word as it is
  given. Its specify block, which holds zero delays and checks only, is
  dropped. The scan shift simulation's empty shells cannot serve here, since
  every run reads the arrays.
- Before building, the tile netlist must place ``sb_bank`` exactly as
  ``u_bank0`` to ``u_bank7`` without defining ``sb_bank`` itself, the bank
  netlist must hold its five SRAMs, and neither may define an SRAM.
- Every flop, SRAM word and bench variable starts random
  (``+verilator+rand+reset+2``, seed 1), and ``+period_ns=1`` is taken from
  ``design.json``.
- A counter bound into the bench counts ``clk`` edges from the start of
  simulation to ``$finish``.
- A run passes only when it exits 0 within 4 hours, its last ``BENCH`` line is
  ``BENCH PASS`` with no ``BENCH FAIL``, and every line of its log is a bench
  note, a ``FIGURE`` line, the counter's line or Verilator's closing report.
  Any other line fails the run, and the check passes only when all three runs
  pass.

The first build compiled the C++ at ``-Os`` in two groups. After 27 minutes
the two compilers held 8 and 10 GB and Verilator another 6 GB, on a machine
shared with place-and-route runs, so the build was stopped. The check now
compiles at ``-O0`` in 40 groups of fast and 39 of slow code, with at most
about 1 GB per compiler.

Revision A
----------

From ``make gate-tests``::

    tile /work/main/build/tile/6_final.v, bank /work/main/build/bank/views/sb_bank.v in all 8 places
    build 4555 s
    march    pass     8561 cycles    2206 s  march_cycles 2567
    func     pass    13089 cycles    3242 s
    stream   pass     7112 cycles    2005 s  link_accesses_per_kcycle 1000.0
    gate-tests: PASS, 3 of 3 tests pass

.. list-table::
   :header-rows: 1

   * - run
     - result
     - ``clk`` cycles
     - run time
     - bench figures (RTL in parentheses)
   * - ``+test=march``
     - pass
     - 8,561
     - 2,206 s (1,941 s CPU)
     - ``march_cycles`` 2,567 (2,567)
   * - ``+test=func``
     - pass
     - 13,089
     - 3,242 s (3,189 s CPU)
     - ``func_sig`` took 437 cycles and ``func_sig1`` 1,258. START was
       refused for reads at offsets 4 to 17, and the read dropped from 18, at
       both ``hclk`` phases
   * - ``+test=stream``
     - pass
     - 7,112
     - 2,005 s (1,789 s CPU)
     - ``link_accesses_per_kcycle`` 1,000 (1,000)
   * - build
     -
     -
     - 4,555 s
     - Verilator 1,295 s at 7.5 GB, 530 MB of C++ in 651 files, then the
       compiler

The whole check took 12,008 s (3 hours 20 minutes), and the model runs at
about four ``clk`` cycles a second. The machine's load stood near 19 on its
15 cores through these runs, so the wall times include waits for the core.
The RTL figures are the sign-off bench's (the run record "Bench, coverage and mutants on the full-size RTL").

A bad netlist
-------------

``tests/cases/gate_tests_bad_return.py`` writes a copy of the tile netlist
under ``build/gatetests/bad_return/`` in which the output buffer of
``ret_data[5]`` takes ``1'b0`` on its input, and runs the check on it. By
default it runs the stream run alone, which reads the port within its first
thousand cycles, where the march run never uses the link. The script passes
only when the check fails on a ``BENCH FAIL`` line. Its output (failure lines
shortened)::

    BUFx2_ASAP7_75t_L output638 drives ret_data[5], its input net638 now 1'b0
    tile /work/main/build/gatetests/bad_return/sb_tile.v, bank /work/main/build/bank/views/sb_bank.v in all 8 places
    build 4165 s
    stream   FAIL      597 cycles     148 s  (BENCH FAIL [Requests that meet on one row] read of bank 4
      row 52 captured at edge 565: ret_data 61addb4b...632b0e0e, expected 61addb4b...632b0e2e, edge 573, ...
    gate-tests: FAIL, 0 of 1 tests pass
    gate_tests_bad_return: the check failed on the bad netlist

Each of the three failing reads differs from the expected data in bit 5
alone (``0e`` against ``2e``), and the bench stopped after its third error.

Not checked
-----------

- Revision B has no final netlist yet. ``make gate-tests TILE_REVISION=B``
  stops with ``netlist build/tile_b/6_final.v is missing``.
- The simulation has no delays, so the fabric-reset case of the crossing
  (design review R15), which shows only with real path delays, is not tested
  here either.
- One start state was run (random, seed 1), where sign-off's gate simulation
  runs three random starts and one of all ones. Verilator has two states, so
  an unknown value on a port is not seen.
- The other eight bench runs are not part of this check.
- The bad netlist ran the stream run alone, so its march and func runs were
  not seen on it.
