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

![Tile, revision A, routed with fill: eight banks (blue) in two rows under the band and the west arm (grey rows), the notch (hatched), the pin rows (dark red) and the M7 straps](runs/tile_final.png)

The specification is in `doc/`: `spec.rst` (structure, pipelines, floorplan,
clocking, budgets), `interface.rst` (every port and register, fully enough to
verify from), `integration.rst` and `design_review.rst`.

## Targets and results

The RTL is frozen as of commit `d7be038` (specification, RTL freeze and
outline), with one later change to `sb_regs` that leaves every output and
register equal (specification, changes after the freeze). Figures come from
the run named in each row. The bank is signed off (SIGNOFF PASS, rebuilt from
the sources of commit `6a80b6f` with the same figures as before). The tile is
routed in a first pass by the flow of commit `adf8d58` (run 2), whose detailed
route stops after two iterations, with 1,217 router violations left
(`runs/tile_signoff.rst`). The tile's figures come from one full
`signoff run signoff/tile.toml --record` on that database, every check in
both modes (`runs/tile_repair.rst`): the function, logic, grid, macro,
placement, power and timing-constraint checks pass, and routing, DRC, LVS,
IR drop, slack and electrical stay open with their figures. Since then the
placement stage spreads the BIST over the whole west arm; that change has
been judged at global route and through two detailed-route iterations only.

| target | requirement | measured | where |
|---|---|---|---|
| core clock, bank | 1.0 GHz, SS | setup +2.5 ps, hold +5.3 ps (FF), extracted | `runs/bank_route.rst` |
| core clock, tile | 1.0 GHz, SS | setup +7.3 ps (SS), hold -5.6 ps (FF, 6 endpoints), sign-off's timing on the routed tile | `runs/tile_repair.rst` |
| fabric clock | 500 MHz | met at placement, crossings over 600 ps inside their 1 ns bound | `runs/tile_place.rst` |
| flat timing across both levels | setup and hold met | fails: func setup -38.6 ps at SS (an output port, whose budget counts from a bank register here), hold -5.6 ps at FF (request queue) and -4.3 ps across a bank boundary (both modes); shift setup +424.6 ps | `runs/tile_repair.rst` |
| ten-pass March C- | at most 2,700 cycles | 2,567 | bench `+test=march` |
| link throughput | at least 995 accesses per 1,000 cycles | 1,000 | bench `+test=stream` |
| read latency | at most 9 cycles | 8, checked on every read | bench, all runs; `make targets` |
| array and functional tests on the signed-off netlists | pass | every bench run (march and func among them, four start states each) passes on the bank's routed netlist and on the tile's routed netlist with the banks as RTL, in sign-off's gate simulation | `runs/tile_signoff.rst` |
| cells per bank | about 22,000 (ceiling 44,000) | 17,241 synthesised at `FAIL_LOG_DEPTH` 6, 21,577 placed after the tree and repair | `runs/bank_route.rst` |
| top's own cells | about 18,000 (ceiling 36,000) | 25,603 synthesised, 38,888 after the tree and hold repair | `runs/tile_signoff.rst` |
| all cells | about 194,000 | 163,531 (8 x 17,241 + 25,603) synthesised | run records |
| bank utilization | 54% | 53.4% routed | `runs/bank_route.rst` |
| channels between banks | at most 12 um | 11.904 um between columns, 12 um between rows | `flow/tile/floorplan.tcl` |
| routing layers | bank M1 to M6, top M1 to M7, power M8 and M9 | bank M2 to M6 signal, M6 supply pins; top M2 to M7 signal, M8 and M9 grid | `runs/bank_route.rst`, `runs/tile_signoff.rst` |
| SLVT share | at most 25% | bank 8.8% routed, tile 9.2% routed | run records |
| clock skew and insertion, bank | none stated | skew 57.6 ps, mean insertion 263 ps at SS | `runs/bank_route.rst` |
| clock skew and insertion, tile | none stated | skew 103.7 ps, insertion 679.8 ps at SS, from sign-off's report | `make targets`, `runs/tile_repair.rst` |
| static IR drop | at most 3% per rail, bank and top together | bank 0.37% and 0.37% (of its 0.75% share); top VDD 5.77%, VSS 7.18% at the banks' single load nodes, which the sign-off command places at each bank's centre (open, see below); its standard-cell nodes reach 2.29% (VDD) and 1.82% (VSS) at worst | `runs/bank_route.rst`, `runs/tile_repair.rst` |
| DRC, LVS | no class of error beyond a stock block's | bank clean; top: 150 DRC markers in 13 rules on the fifth of its windows that sign-off checks, 1,080 router markers and 380 net shorts, LVS 5 shorts (one VDD to VSS) | `runs/tile_repair.rst` |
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
  `signoff run signoff/bank.toml`, rebuilt from the sources of commit
  `6a80b6f`, gives SIGNOFF PASS, every check in both modes
  (`runs/bank_route.rst`).
- The tile is routed in a first pass and has its GDS and views (LEF abstract,
  Liberty at SS, TT and FF each written alone, netlist, GDS) from that
  database (`runs/tile_signoff.rst`), and one full `signoff run
  signoff/tile.toml` in both modes (`runs/tile_repair.rst`). On sign-off's
  extraction its setup is met at SS (+7.3 ps). These checks pass on it:
  bench, coverage, mutants, gate simulation of every bench run on the routed
  netlist, size, design, structure, crossings, equivalence with the
  synthesised netlist and the RTL (the banks' rewired chain inputs held low in
  functional mode), placement, macros, grid, power (283.3 mW), corners,
  parasitics, clocks, SDC, constrained endpoints, exceptions, levels, goals and
  the record (`runs/signoff.csv`).
- The Murphi models of the credit link and the bank pipeline pass
  (`make model`), and the reference model and the generated cases agree
  (`make check-cases`).
- The scan shift simulation passes every chain of both final netlists (4 bank
  chains; the tile's 16 chains with the eight bank netlists inside, in 1,305 s).
  The four-state simulation passes. Each own check has been seen to fail on a
  bad input.
- RTL freeze, with the tile outline derived from the routed bank and the
  band's measured wiring (`doc/spec.rst`, RTL freeze and outline).
- Revision B is a switch of the same flow (`make tile-b`) with its own
  sign-off configuration; it has been built through global route
  (`runs/tile_repair.rst`), and the pin comparison passes on floorplan-stage
  abstracts of both revisions.

Open (each stands in `signoff/pending` with its figure):

- The tile's full sign-off run ends SIGNOFF FAIL: its open checks are
  routing, DRC, LVS, IR drop, slack and electrical, and nine more failed only
  because their pending rows had gone stale, which are now removed (that run
  has not been repeated since). The tile's detailed route was stopped after
  two iterations: sign-off's router check counts 1,080 markers (676 shorts on
  M3) and 380 net shorts, its DRC 150 markers in 13 rules on the fifth of the
  windows that it checks, mostly in the west arm and at two request pins,
  and LVS 5 shorts, one between VDD and VSS.
- Hold at FF misses by 5.6 ps (6 endpoints inside the request queue) in both
  modes, and 186 pins break the 320 ps slew limit at SS on long wires drawn
  round the band's congestion. A post-route repair stage (`make tile-eco`)
  fixed both in a trial on the routed database (232 hold buffers, 72 slew
  buffers), but OpenROAD's detailed router here cannot route a routed
  database incrementally, so the stage routes every net again. That second
  route behaves as a first one (8,870 violations after iteration 0, against
  8,757) and had not ended at landing (`runs/tile_repair.rst`).
- Global route still overflows in the band (1,879 after the BIST was spread,
  against 1,837 before): the request queue sits in the band's western half
  beside its pins and drives all four columns from there. With the BIST
  spread, the detailed route still had 1,202 violations after two
  iterations (663 shorts on M3), against 1,217.
- IR drop (item marked `tool:`): the sign-off command hangs each bank's
  34.44 mW on one node at the bank's centre, and the tile reads 5.77% (VDD)
  and 7.18% (VSS) there against 2.25%, while its standard-cell nodes reach
  2.29% and 1.82%. No own check with the banks' current spread over their
  supply pins stands in yet, and `make targets` fails the sum of both levels
  on this figure.
- The tile's clock tree: skew 103.7 ps and insertion 679.8 ps at SS
  (`make targets`), with the top's registers spread widely.
- Flat timing across both levels fails: at SS the output port `ret_data[250]`
  misses by 38.6 ps when its budget counts from a bank register's clock
  arrival, and at FF hold misses by 4.3 ps across a bank boundary
  (`u_bank4/ret_data[2]` into `u_column0`) in both modes, which the tile's
  own sign-off, reading the bank's Liberty view, does not show.
- Revision B is built through global route only (overflow 3,624, setup
  -7.2 ps on placement estimates), and the pin comparison has not run on
  final views.
- The top's own cell count, 25,603, is above the estimate of 18,000 (and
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
| `make bank`, `make tile`, `make tile-b` | each level to GDS and views, one database per stage under `build/` (`tile-b` is revision B, in `build/tile_b/`) |
| `make -f flow/Makefile tile-eco`, then `TILE_FINAL_SOURCE=5_2_eco` | post-route repair of the routed tile (slew, setup, hold on the extracted wires) and a second detailed route; not yet run to its end |
| `make -k signoff` | both levels from their sources, each level's full `signoff run`, then the own checks (hours) |
| `make scan-sim`, `make xsim`, `make flat-timing`, `make targets`, `make targets-b`, `make pin-compare` | the own checks, below |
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
the L and SL cells, and the SRAMs are empty shells. On the bank's final netlist all 4 chains pass in
54 s. On the tile's final netlist, with the bank's final netlist in all eight
places, all 16 chains pass in 1,305 s (`runs/tile_signoff.rst`).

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
the specification's derates. The tile's SPEF has `|` for its divider, since
its cell names hold `/`; `read_spef` escapes those against the session's own
divider, which therefore stays `/` (set to `|`, as before, it left 63,876
drivers without parasitics). On the routed tile and the sign-off run's
SPEF every loaded driver is annotated, and the check fails on real misses:
func setup -38.6 ps at SS on an output port, hold -5.6 ps at FF and -4.3 ps
across a bank boundary (`runs/tile_repair.rst`). Each of the four sessions
took about ten minutes with four side by side.

`make targets` reads the databases and both levels' sign-off reports and holds
them to the targets that `signoff` does not judge: bank utilization (54%
within 2 points), channel widths and the notch keep-out, routing layers, the
SLVT share, clock skew and insertion (reported), read latency from the gate
simulation logs, and the sum of both levels' IR drop per rail. On the routed
bank and tile every target passes but the IR-drop sum, which fails on the
tile's figure (VDD 6.139%, VSS 7.558% against 3%; see the IR row above).

`make pin-compare` reads both revisions' LEF abstracts and final GDS. The pin
sets must be equal, every request pin (the notch's south edge) must have moved
exactly 20.79 um south with its layer and order, every other pin must keep its
shapes and layer, and the `sb_bank` cell with everything under it must be the
same in both GDS, with the eight banks in the same places. Neither revision
has its final views yet, so it has run only on floorplan-stage abstracts of
both revisions (728 pins, 303 moved by exactly 20.79 um, 423 unchanged), where
it fails for want of the GDS.

Each check has been seen to fail on a bad input kept in `tests/cases/`:

| input | result |
|---|---|
| `scan_broken_chain.py`: a bank netlist with one SI tied to its own flop's QN | chain 3 fails, stream not seen |
| `scan_chains_without_chain2.tsv` as the bank's chain report | fails before simulation, chain 2 missing |
| `checks/xsim.py --patch xsim_diag_done_without_reset.patch`: no reset on `diag_done` and `diag_fail` | both outputs unknown, and the STATUS read returns X |
| `flat_timing_bad_inputs.sh`: a bank netlist without cells, a bank SPEF read for the wrong instance, a missing run folder | each fails with its reason |
| `targets_bad_inputs.sh`: a report with bank utilization at 58.3%, and one with the bank's drop raised to 3.1% | each fails its line |
| `floorplan_broken_chain.tcl` on the placed bank (the CI floorplan check) | chain 1 stops after 591 flops |
| `pin_compare_bad_inputs.sh`: a return pin moved, request pins moved by 18.09 um, a bank cell changed in one GDS, a missing GDS | each fails with its reason |
