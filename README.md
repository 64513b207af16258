# Sugarberry-MBIST

Sugarberry-MBIST is one 64 KB data tile of a 32 MB server L3 cache on ASAP7,
built for 1.0 GHz at the SS corner (0.63 V, 100 C). Eight hardened bank
partitions (`sb_bank`, four 256x64 data SRAMs and one 256x32 check-bit SRAM
each, with SEC-DED ECC, a partial-write merge and a test collar) sit under an
L-shaped top (`sb_tile`) that holds the credit-based request link, the return
merge, and a programmable BIST engine: a two-level microcode and nanocode
sequencer that runs at-speed array tests on all 40 SRAMs at once, a
pseudo-request generator with a MISR for functional tests, a fail-bit-map
collector and an AHB-Lite slave. The tile wraps around the tag pipeline's
notch and ships in two outline revisions.

![Tile, revision A, first pass at global route: eight banks (blue) in two rows, the top's cells crowding the notch corner and the west arm, the notch (hatched), the M7 straps](runs/tile_grt.png)

The specification is in `doc/`: `spec.rst` (structure, pipelines, floorplan,
clocking, budgets), `interface.rst` (every port and register, fully enough to
verify from), `integration.rst` and `design_review.rst`.

## Targets and results

The RTL is frozen as of commit `d7be038` (specification, RTL freeze and
outline). Figures come from that RTL and the run named in each row. The bank
is routed and signed off (SIGNOFF PASS on the sources of commit `8d62a81`). The tile is not routed: its figures
are at global route, on placement estimates.

| target | requirement | measured | where |
|---|---|---|---|
| core clock, bank | 1.0 GHz, SS | setup +2.5 ps, hold +5.3 ps (FF), extracted | `runs/bank_route.rst` |
| core clock, tile | 1.0 GHz, SS | setup -327.1 ps, hold +14.8 ps at global route on the frozen outline | `runs/tile_frozen_grt.rst` |
| fabric clock | 500 MHz | met at placement, crossings over 600 ps inside their 1 ns bound | `runs/tile_place.rst` |
| flat timing across both levels | setup and hold met | func setup -505 ps, hold -10.7 ps, with the tile after its clock tree on estimates | `make flat-timing` |
| ten-pass March C- | at most 2,700 cycles | 2,567 | bench `+test=march` |
| link throughput | at least 995 accesses per 1,000 cycles | 1,000 | bench `+test=stream` |
| read latency | at most 9 cycles | 8, checked on every read | bench, all runs; `make targets` |
| cells per bank | about 22,000 (ceiling 44,000) | 17,241 synthesised at `FAIL_LOG_DEPTH` 6, 21,577 placed after the tree and repair | `runs/bank_route.rst` |
| top's own cells | about 18,000 (ceiling 36,000) | 25,565 synthesised, 41,371 after the tree and hold repair | `runs/tile_route.rst` |
| all cells | about 194,000 | 163,493 (8 x 17,241 + 25,565) synthesised | run records |
| bank utilization | 54% | 53.4% routed | `runs/bank_route.rst` |
| channels between banks | at most 12 um | 11.904 um between columns, 12 um between rows | `flow/tile/floorplan.tcl` |
| routing layers | bank M1 to M6, top M1 to M7, power M8 and M9 | bank M2 to M6 signal, M6 supply pins; top not routed | `runs/bank_route.rst` |
| SLVT share | at most 25% | bank 8.8% routed, tile 9.0% at global route | run records |
| clock skew and insertion, bank | none stated | skew 57.6 ps, mean insertion 263 ps at SS | `runs/bank_route.rst` |
| static IR drop | at most 3% per rail, bank and top together | bank 0.37% (of its 0.75% share); top not run | `runs/bank_route.rst` |
| DRC, LVS | no class of error beyond a stock block's | bank clean; top not run | `runs/bank_route.rst` |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 (tile); 27 of 30, 95% in control (bank) | `signoff run --only mutants` |
| coverage | 90% lines and branches | 99.2% lines, 98.8% branches | `signoff run --only coverage` |

## Closed and open

Closed:

- The full-size RTL (eight banks, 40 SRAMs, every unit) passes the
  self-checking bench in all eleven runs, with every mutant caught and
  coverage over 98%. The bench also covers four cases of a second review of
  the plan (design review R12 to R15): poison over random data, whole-word
  partial writes over random power-up contents, a late tag-pipeline reset, and
  the fabric reset during a code-store write at 20 clock phases.
- The bank is signed off: it is routed to GDS with its views for the top
  (LEF, Liberty at three corners each written alone, netlist, GDS), and
  `signoff run signoff/bank.toml` on the sources of commit `8d62a81` gives
  SIGNOFF PASS, every check in both modes (`runs/bank_route.rst`).
- The Murphi models of the credit link and the bank pipeline pass
  (`make model`), and the reference model and the generated cases agree
  (`make check-cases`).
- The own checks run and each has been seen to fail on a bad input: the scan
  shift simulation (all bank chains on the final netlist, all 16 tile chains
  after the tree), the four-state simulation, flat timing and the targets.
- RTL freeze, with the tile outline derived from the routed bank and the
  band's measured wiring (`doc/spec.rst`, RTL freeze and outline).

Open (each stands in `signoff/pending` with its figure):

- The tile is not routed. Global route overflows at the notch corner (24,788),
  and detailed route stops on request pins off the track grid (DRT-0255).
  Setup misses by 327 ps at global route, mostly scan ports wired straight to
  far banks and `req_valid` into the code stores' clock-gate enables. The
  first pass used the outline before freeze (56 um band). On the frozen
  outline, which the flow now draws, with every pin on its layer's tracks and
  a lower placement density, global route overflows by 2,815 (24,788 in the
  first pass), worst at the notch corner where the request queue sits
  (`runs/tile_frozen_grt.rst`). The tile has no GDS, views or full sign-off
  run, and neither has revision B (`runs/tile_route.rst`).
- Flat timing, the scan shift simulation of the tile's final netlist and the
  targets that need the routed tile (notch keep-out, the top's layers and
  clocks, the IR-drop sum) wait for it.
- Hold inside the bank is +5.3 ps alone and -10.7 ps in the provisional flat
  run, so the bank needs more hold margin for flat timing.
- The top's own cell count, 25,565, is above the estimate of 18,000 (and
  under the ceiling). The request queue and the code stores take most of it.
- Two weaknesses of the bench. At the specified clocks a START written over
  AHB as early as the pins allow, over four `hclk` phases and three leads, is
  answered 22 to 27 edges after reset release, when every initial credit has
  gone out, so holding owed credits over a test cannot be reached there. It is
  reached only with `clk` slowed to 8 ns, outside the specified clocks
  (`+test=reset_core`), where START is taken with one or two credits owed and
  the held credit comes after the test. And no pin shows the edge at which the
  `clk` domain takes a START, so the bench finds it as the last offset of a
  single read that refuses START, with the read one edge later dropped
  (`+test=func`). A refusal judged one edge off at both ends would pass.
- The fabric-reset case of the crossing (R15) shows only with real path
  delays: in zero-delay RTL simulation the crossing from before the fix also
  passes, so the bench's sweep does not prove it.
- The design is not signed off.

## Building and testing

The tools are the machine's: `signoff` (the project's sign-off command, which
judges every level), OpenROAD-flow-scripts with the ASAP7 platform, Yosys,
OpenROAD, Verilator, KLayout, Python 3, and `rumur` for the protocol models
(`make model` installs it from Debian's packages when it is missing).

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: cases, `signoff run signoff/tile.toml --only lock,design,bench,mutants,coverage`, the bank flow through placement with its floorplan and chain check and `signoff run --early`, and the tile's synthesis with `signoff run --early` |
| `make model` | the Murphi models (outside CI, about two minutes) |
| `make cases`, `make check-cases` | regenerate or check `tests/cases/` from `model/gen_cases.py` |
| `make bench`, `make mutants` | the bench and the mutants through `signoff` |
| `make bank`, `make tile` | each level to GDS and views, one database per stage under `build/` |
| `make -k signoff` | both levels from their sources, each level's full `signoff run`, then the own checks (hours) |
| `make scan-sim`, `make xsim`, `make flat-timing`, `make targets` | the own checks, below |
| `make bank-picture`, `make tile-picture` | layout pictures of the placed databases |

`build/` holds every result and is never committed.

## Own checks

`signoff` does not shift the scan chains, its simulations start from known
values, it times each level on its own, and some targets are not among its
checks. Four checks of our own cover these. Each prints one line for each
item and exits non-zero on any failure, missing file, unparsed report or tool
error.

`make scan-sim` shifts a pseudo-random stream through every chain of the bank
netlist, and of the tile netlist with the eight bank netlists inside it, one
clock domain at a time with `scan_en` and `test_mode` high. Each `scan_out`
must show the stream after exactly the length in the level's
`reports/scan_chains.tsv`, inverted when the length is odd, since SDFH has
only QN. The cells are the kit's Verilog models, whose RVT bodies stand in for
the L and SL cells, and the SRAMs are empty shells. On the bank's final
netlist all 4 chains pass in 57 s. The tile's final netlist is not built yet.
On one written from its stitched database after the clock tree, with the
bank's final netlist in all eight places, all 16 chains pass in 21 minutes.

`make xsim` simulates the RTL with the kit's SRAM models, whose contents start
unknown. Both resets are asserted from power-up (`rst_n` for the least allowed
eight cycles), every input that the interface document leaves unused is X, and
all eleven outputs of `sb_tile` must keep their specified reset values and be
known in every cycle for 400 cycles after release (`ahb_hrdata` at the end of
each OKAY read). The RTL passes in 17 s. Note that an `if` on an unknown
condition takes its else branch in RTL, so an X that reaches only such a
condition is not seen.

`make flat-timing` links the tile's final netlist with the eight bank netlists
in `sta`, reads the tile's SPEF and each bank's under its instance path, and
reports setup at SS and hold at FF for both modes, one corner a session, with
the specification's derates. It waits for the routed tile. A provisional run
on the routed bank and the tile after its clock tree, on estimated parasitics,
gave func setup -505 ps (`scan_in[14]` into `u_bank7`) and hold -10.7 ps
inside `u_bank0`, where the bank alone reads +5.3 ps.

`make targets` reads the databases and both levels' sign-off reports and holds
them to the targets that `signoff` does not judge: bank utilization (54%
within 2 points), channel widths and the notch keep-out, routing layers, the
SLVT share, clock skew and insertion (reported), read latency from the gate
simulation logs, and the sum of both levels' IR drop per rail. On the routed
bank every bank target passes; the tile's fail as missing.

Each check has been seen to fail on a bad input kept in `tests/cases/`:

| input | result |
|---|---|
| `scan_broken_chain.py`: a bank netlist with one SI tied to its own flop's QN | chain 3 fails, stream not seen |
| `scan_chains_without_chain2.tsv` as the bank's chain report | fails before simulation, chain 2 missing |
| `checks/xsim.py --patch xsim_diag_done_without_reset.patch`: no reset on `diag_done` and `diag_fail` | both outputs unknown, and the STATUS read returns X |
| `flat_timing_bad_inputs.sh`: a bank netlist without cells, a bank SPEF read for the wrong instance, a missing run folder | each fails with its reason |
| `targets_bad_inputs.sh`: a report with bank utilization at 58.3%, and one with the bank's drop raised to 3.1% | each fails its line |
| `floorplan_broken_chain.tcl` on the placed bank (the CI floorplan check) | chain 1 stops after 591 flops |
