Gate-level test sequences on the final netlists
===============================================

``make gate-tests`` runs the self-checking bench with ``+test=march``,
``+test=func`` and ``+test=stream`` on a tile revision's final netlist with
the bank's final netlist in all eight bank places, in Verilator with the
kit's cell models and the SRAM models of the scan simulation. It passes only
if all three runs print ``BENCH PASS`` and every line they print is one it
knows. It is an own check outside CI, beside sign-off's gate simulation,
which runs the tile's netlist with the banks as RTL.

Revision A
----------

The netlists are ``build/tile/6_final.v`` (the repaired tile of
``runs/tile_eco.rst``, built by the flow of commit ``e71854b``) and
``build/bank/views/sb_bank.v`` (``runs/bank_route.rst``). One build and
three runs, each on one core::

    tile /work/main/build/tile/6_final.v, bank /work/main/build/bank/views/sb_bank.v in all 8 places
    build 4555 s
    march    pass     8561 cycles    2206 s  march_cycles 2567
    func     pass    13089 cycles    3242 s
    stream   pass     7112 cycles    2005 s  link_accesses_per_kcycle 1000.0
    gate-tests: PASS, 3 of 3 tests pass

Cycles are ``clk`` edges from the start of simulation to the bench's end.
The March C- run takes 2,567 cycles, as on the RTL, and the stream run keeps
the link at 1,000 accesses per 1,000 cycles.

Not done
--------

- The bad input, a copy of the tile netlist with the buffer that drives
  ``ret_data[5]`` fed a constant 0 (``tests/cases/gate_tests_bad_return.py``),
  was being built when this record was written, so the check has not yet
  been seen to fail. Its build and one test take about two hours.
- Revision B has no final netlist, so it has not run there.
