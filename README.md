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

![Tile, revision A, routed with the bank channels closed and the request registers centred, repaired in two rounds in the routing session, with fill (sign-off not passed): eight banks (blue) in two rows under the band and the west arm (brown, filled), the notch (hatched), the pin rows (dark red) and the M8 and M9 straps](runs/tile_route_a_final.png)

The specification is in `doc/`: `spec.rst` (structure, pipelines, floorplan,
clocking, budgets), `interface.rst` (every port and register, fully enough to
verify from), `integration.rst` and `design_review.rst`.

## Targets and results

The RTL is frozen as of commit `d7be038` (specification, RTL freeze and
outline), with one later change to `sb_regs` that leaves every output and
register equal (specification, changes after the freeze). Figures come from
the run named in each row. The bank is signed off (SIGNOFF PASS, rebuilt from
the sources of commit `749e9b8` with the same figures as before).

The tile's figures come from revision A routed with the tree stage of
commit `b94edac` (request registers centred on the mean arrival) and the
global-route stage of `47eb5f9` (the channels between the row-1 banks closed
to M2 to M4), the detailed router to its end with no violation, and two
rounds of post-route repair and routing in the same session by the repair
stage of `efc5cef` (guides by hand for the eight nets left with neither wire
nor guide, all routed); fill, GDS and views by the flow of `3439799`; and one
full `signoff run signoff/tile.toml -j 14 --record` on it at commit
`d563713` (the run record "Tile: revision A routed and repaired with the
bank channels closed and the request registers centred"), 5,256 s. It ends
SIGNOFF FAIL: 23 checks pass, slack (setup +23.5 ps at SS, hold +10.0 ps at
FF, every check in both modes at every corner), DRC and port skew among
them; routing, LVS and parasitics find nothing wrong and fail only on their
pending rows, which are removed; slew exceeds 320 ps on one pin by 1.6 ps
(12 pins before), which the new slew ECO stage (`d563713`) removes in its
own report but which has not been signed off; clock slew at TT exceeds
60 ps on 11 clock pins (69.0 ps); and IR drop stays open on the command's
one node a bank. The scan shift
simulation, `make tile-ir` (VDD 0.915%, VSS 1.600%) and flat timing
(setup +14.1 ps, hold +2.1 ps) pass on it, and `make targets` fails only
on the IR sum taken from the command's node a bank; the gate-level
sequences have not run on it (their last results are of the previous
signed-off tile, the run record "Tile: revision A
signed off on the tree stage of a14c346, nets left without wires, the bank
channels closed to the lower layers, and the request registers centred on
the mean", commit `e85e643`). The hand-off views are of the signed-off
database of `d4adea4`, and the pin comparison has run only on grid-stage
abstracts. Revision B is built through global route only.

| target | requirement | measured | where |
|---|---|---|---|
| core clock, bank | 1.0 GHz, SS | setup +2.5 ps, hold +5.3 ps (FF), extracted | the run record "Bank, placement to GDS" |
| core clock, tile | 1.0 GHz, SS | setup +23.5 ps at SS, hold +10.0 ps at FF, every setup, hold and gating check passing in both modes at every corner (sign-off at `d563713`) | the run record "Tile: revision A routed and repaired with the bank channels closed and the request registers centred" |
| fabric clock | 500 MHz | met at placement, crossings over 600 ps inside their 1 ns bound | the run record "Tile placement, revision A" |
| flat timing across both levels | setup and hold met | PASS on the tile signed off at `d563713` (210,829 cells): func setup +14.1 ps at SS, hold +2.1 ps at FF, shift +398.1 ps and +2.1 ps, port budgets from the same registers as sign-off | the run record "Tile: revision A routed and repaired with the bank channels closed and the request registers centred" |
| ten-pass March C- | at most 2,700 cycles | 2,567 | bench `+test=march` |
| link throughput | at least 995 accesses per 1,000 cycles | 1,000 | bench `+test=stream` |
| read latency | at most 9 cycles | 8, checked on every read | bench, all runs; `make targets` |
| array and functional tests on the signed-off netlists | pass | every bench run passes in sign-off's gate simulation (tile netlist with the banks as RTL, 22 of 22 in the sign-off run at `d563713`); `make gate-tests` (march, func, stream) passed on the previous signed-off tile's netlist (`e85e643`) with the bank's routed netlist in all eight places, and has not run on the newest | the run record "Tile: revision A routed and repaired with the bank channels closed and the request registers centred", the run record "Tile: revision A signed off on the tree stage of a14c346, nets left without wires, the bank channels closed to the lower layers, and the request registers centred on the mean" |
| cells per bank | about 22,000 (ceiling 44,000) | 17,236 standard cells synthesised at `FAIL_LOG_DEPTH` 6 (17,241 with the five SRAMs), 21,577 placed after the tree and repair | the run record "Bank, placement to GDS" |
| top's own cells | about 18,000 (ceiling 36,000) | 26,197 synthesised (the return chain's 891 OR2 cells in place of 297 OR4), 38,173 after the tree, hold repair, routing and two post-route repair rounds (the repair stage's report) | the run record "Tile: the return OR chain kept through synthesis, and the request gate's clock", the run record "Tile: revision A routed and repaired with the bank channels closed and the request registers centred" |
| all cells | about 194,000 | 164,085 standard cells synthesised (8 x 17,236 + 26,197), 164,125 with the 40 SRAMs; the specification (Capacity, cell count) gives why | run records |
| bank utilization | 54% | 53.4% routed | the run record "Bank, placement to GDS" |
| channels between banks | at most 12 um | 11.904 um between columns, 12 um between rows | `flow/tile/floorplan.tcl` |
| routing layers | bank M1 to M6, top M1 to M7, power M8 and M9 | bank M2 to M6 signal, M6 supply pins; top M2 to M7 signal, M8 and M9 grid | the run record "Bank, placement to GDS", the run record "Tile to detailed route and sign-off" |
| SLVT share | at most 25% | bank 8.8% routed, tile 9.4% routed and repaired | `make targets` on the sign-off run of the run record "Tile: revision A signed off on the tree stage of a14c346, nets left without wires, the bank channels closed to the lower layers, and the request registers centred on the mean" |
| clock skew and insertion, bank | none stated | skew 57.6 ps, mean insertion 263 ps at SS | the run record "Bank, placement to GDS" |
| clock skew and insertion, tile | none stated | registers 670.6 to 808.5 ps at SS (func), mean 730.5 ps, own reading of sign-off's timing tables at `d563713`; port skew passes there; clock slew at TT 69.0 ps against 60 ps on 11 pins. Previous tile (`e85e643`, `make targets`): skew 146.4 ps, insertion 727.5 ps | the run record "Tile: revision A routed and repaired with the bank channels closed and the request registers centred", the run record "Tile: revision A signed off on the tree stage of a14c346, nets left without wires, the bank channels closed to the lower layers, and the request registers centred on the mean" |
| static IR drop | at most 3% per rail, bank and top together | bank 0.37% and 0.37% (of its 0.75% share); top, sign-off's figure VDD 4.13% and VSS 4.18%, each at one node at a bank's centre (sums 4.50% and 4.56%, `make targets` fails), with every other node under 1.07% in the same run (signoff 1.6d); the own check `make tile-ir`, each bank's current at the vias on its M6 pins: VDD 0.915%, VSS 1.600% (sums 1.283% and 1.974%), PASS, on the newest signed-off tile as on the earlier one | the run record "Tile: the repaired tile signed off, stray clock sinks, and repair in rounds" |
| DRC, LVS | no class of error beyond a stock block's | bank clean; tile DRC clean on the 448 windows that sign-off checks, routing and LVS find no open or short (the four open nets of the previous sign-off are gone) | the run record "Tile: revision A routed and repaired with the bank channels closed and the request registers centred" |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 20 of 20 (tile); 27 of 30, 95% in control (bank) | tile: the sign-off run at `e85e643` of the run record "Tile: revision A signed off on the tree stage of a14c346, nets left without wires, the bank channels closed to the lower layers, and the request registers centred on the mean"; bank: the run record "Bank, placement to GDS" |
| coverage | 90% lines and branches | 99.2% lines (736 of 742), 98.8% branches (340 of 344) | the sign-off run at `e85e643` of the run record "Tile: revision A signed off on the tree stage of a14c346, nets left without wires, the bank channels closed to the lower layers, and the request registers centred on the mean" |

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
  (the run record "Bank, placement to GDS").
- The tile (revision A) is routed with the bank channels closed and the
  request registers centred, and repaired in two rounds in the routing
  session: the detailed router ended with no violation after the first
  route and after each round, and no net is left without a wire. On that
  database `signoff run signoff/tile.toml` (signoff 1.6d, commit `d563713`)
  passes slack (every check, both modes, every corner), DRC, bench,
  coverage, mutants, gate simulation, size, design, structure, crossings,
  equivalence, placement, macros, grid, power and corners, and LVS and
  parasitics find nothing wrong, and port skew passes (the run record "Tile: revision A routed and repaired with the bank channels closed and the request registers centred").
  On the previous signed-off tile (commit `e85e643`) the own check
  `make tile-ir` passed (VDD 0.915%, VSS 1.600%).
- The Murphi models of the credit link and the bank pipeline pass
  (`make model`), and the reference model and the generated cases agree
  (`make check-cases`).
- The scan shift simulation passes every chain of both final netlists (4 bank
  chains; the routed and repaired tile's 16 chains with the eight bank
  netlists inside, in 1,721 s; the run record "Tile: the repaired tile signed off, stray clock sinks, and repair in rounds"),
  and again on the newest signed-off tile's netlist (16 of 16 chains,
  1,308 s; the run record "Tile: revision A signed off on the tree stage of
  a14c346, nets left without wires, the bank channels closed to the lower
  layers, and the request registers centred on the mean").
  The four-state simulation passes. The bench's march, func and stream runs
  pass on the routed and repaired tile's final netlist with the bank's final
  netlist in all eight places (`make gate-tests`, the run record "Tile: the repaired tile signed off, stray clock sinks, and repair in rounds"),
  and again on the newest signed-off tile's netlist (march 8,561, func
  13,089 and stream 7,112 `clk` cycles; the run record "Tile: revision A
  signed off on the tree stage of a14c346, nets left without wires, the bank
  channels closed to the lower layers, and the request registers centred on
  the mean"). Each own
  check has been seen to fail on a bad input.
- RTL freeze, with the tile outline derived from the routed bank and the
  band's measured wiring (`doc/spec.rst`, RTL freeze and outline). The
  outline is a locked goal of both levels, and `signoff lock` passes.
- Flat timing across both levels, with the port budgets counted from the
  same registers as in the tile's sign-off, finds no miss across a bank
  boundary on the routed and repaired tile (worst setup +167.8 ps, hold
  +1.9 ps); it fails on the tile's own two misses of its sign-off (the run record "Tile: the repaired tile signed off, stray clock sinks, and repair in rounds").
- `make handoff` builds the hand-off views of the bank and of revision A from
  their final databases, and fails for revision B, which has none yet.
- Revision B is a switch of the same flow (`make tile-b`) with its own
  sign-off configuration; it has been built through global route
  (the run record "Tile: post-route repair, the BIST over the whole arm, and the full sign-off run"), and the pin comparison passes on floorplan-stage
  abstracts of both revisions.

Open (each sign-off miss stands in `signoff/pending` with its figure and cause):

- Slew exceeds 320 ps at SS on one pin, `u_column0/_1472_/Y` at 321.6 ps,
  an INVx2 driving two loads 117.9 um apart that neither repair round
  buffered (12 pins, worst 395.5 ps, on the previous tree with the channels
  open). The slew ECO stage of `d563713` swaps it to the same cell at LVT
  with no wire changed: 0 pins over in its own report, setup and hold
  unchanged. The database after the ECO has not been through fill, views
  and sign-off.
- Clock slew at TT: 69.0 ps against 60 ps on 11 of 8,308 clock pins (worst
  `u_req_in/entry[625]/CLK`), on the tree with the request registers
  centred; its cause has not been traced. Port skew passes on that tree
  (66.0 ps against 50 ps on the previous one, whose clock slew passed).
- IR drop. Sign-off's command hangs each bank's power on one node at the
  bank's centre (item marked `tool:`): VDD 4.13% and VSS 4.18% there in the
  sign-off at `d563713`, while every other one of its 1,989,220 nodes a rail
  stays at or under 0.871% (VDD) and 1.071% (VSS). `make targets` sums that
  figure and fails. The own check `make tile-ir` stands in, with each bank's
  current drawn at the vias on its M6 supply pins, and passes on the same
  database: VDD 0.915% and VSS 1.600% (sums with the bank 1.283% and
  1.974%) (the run record "Tile: revision A routed and repaired with the bank channels closed and the request registers centred").
- The tile's clock tree: insertion 730.5 ps and skew 138.0 ps at SS
  (`make targets` on the sign-off at `d563713`), over the specification's
  insertion target of about 500 ps: the tree builder balances the top's
  registers against the banks' internal clock latency and the clock gates'
  subtrees with chains of delay buffers. Hold repair in the tree stage
  adds 4,348 and 406 buffers on A with the tree stage of `b94edac`, and
  5,370, 151 and 12 on B at global route.
- Revision B is built through global route only. Its setup miss at global
  route (-27.4 ps with the tree stage of `a14c346`, on
  `u_req_in/queue_empty` into the entry gates' enables) came from two hold
  buffers that the hold repair put ahead of a fork, for one load toward
  `u_issue/issue_data[6]`, on the net that also feeds the enables. The tree
  stage now moves such loads ahead of their hold buffers where hold keeps
  10 ps: at global route B has setup +4.9 ps, hold +11.0 ps, overflow
  130, and A setup +3.6 ps, hold +8.9 ps, overflow 195 (the run
  record "Tile: revision A routed with BUFx12f leaves, and hold buffers
  taken off the entry gates' enables"). Revision A is now routed and run
  through sign-off with this change (the run record "Tile: revision A routed and repaired with the bank channels closed and the request registers centred"); B is not routed. The pin comparison has not run on final views; on
  grid-stage abstracts of the flow of `c0f7e35` it passed for every pin.
- A weakness of that step: on B, loads of the request inputs' hold buffers
  read -1,377 to -1,661 ps of setup slack in the func mode through
  `get_property slack_max`, while the stage's worst setup slack there is
  tens of ps. The step leaves loads below -200 ps alone; the readings are
  not understood.
- What is left of the global-route overflow lies at the arm's eastern edge,
  where the return register, the chain's last link and the signature
  register sit south of the return pins, and along the band's floor.
- A weakness found in a placement variant that was not adopted (the band's
  blockage started at x = 60 um): its tree stage's hold repair stopped early
  (RSZ-0064) at a scan shift path into `u_bist/u_collector/diag_window[18]`.
  Its cause has not been looked at (the run record "Tile: M3 supply straps,
  repeater rows, the clock tree's structure and the layer reserves, through
  global route").
- The pin comparison has not been run on final views: revision B has none.
- The top's own cell count, 26,197, is above the estimate of 18,000 (and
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
- The build folder was lost with its machine, twice. From the sources of
  commit `8aa6178` the bank was rebuilt and passes sign-off again (SIGNOFF
  PASS, 29 passed, same figures), and both revisions were rebuilt through
  global route, repeating their figures. The gate-level sequences, the scan
  shift simulation and `make tile-ir` have run again on the previous
  signed-off tile (`e85e643`) and pass; the scan shift simulation passes on
  the newest; `make tile-ir` (VDD 0.915%, VSS 1.600%) and flat timing pass on
  the newest and `make targets` fails only on the IR sum; the gate-level
  sequences have not run on the newest, and the tile's hand-off has not run
  again since the first loss (the bank's hand-off views were rebuilt).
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
| `make -f flow/Makefile tile-eco` | the detailed route of the global route's database and, in the same session, up to two rounds of post-route repair (slew, setup, hold on the extracted wires), each followed by a detailed route of the changed nets |
| `make -f flow/Makefile tile-vt` | the slew ECO on the repaired database: a driver still over the slew limit gets the same cell at the next faster threshold (same footprint and pins, no wire changed); fill and views take this database (`TILE_FINAL_SOURCE=5_3_vt`) |
| `make -k signoff` | both levels from their sources, each level's full `signoff run`, then the own checks (hours) |
| `make scan-sim`, `make xsim`, `make gate-tests`, `make flat-timing`, `make targets`, `make targets-b`, `make tile-ir`, `make pin-compare` | the own checks, below |
| `make bank-picture`, `make tile-picture` | layout pictures of the placed databases |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, both modes' SDC and a pin file of each level under `build/handoff/`, from its final database (`doc/integration.rst`) |

`build/` holds every result and is never committed.

## Own checks

`signoff` does not shift the scan chains, its simulations start from known
values, it times each level on its own, and some targets are not among its
checks. Checks of our own cover these. Each prints one line for each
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
places, all 16 chains pass in 1,305 s (the run record "Tile to detailed route and sign-off"), and on the routed and
repaired tile's in 1,721 s (the run record "Tile: the repaired tile signed off, stray clock sinks, and repair in rounds").

`make gate-tests` (outside CI, hours) runs the bench's `+test=march`,
`+test=func` and `+test=stream` on a revision's final tile netlist with the
bank's final netlist in all eight places, in Verilator with the kit's cell
models and run-time copies of the kit's SRAM models with the write
corrected. On revision A's final netlist all three pass (march 2,567 cycles,
stream 1,000 accesses per 1,000 cycles), after a 76-minute build and 124
minutes of runs (the run record "Gate-level test sequences on the final netlists"), and on the routed and repaired
tile's final netlist again with the same cycle counts, after a 49-minute
build and 123 minutes of runs (the run record "Tile: the repaired tile signed off, stray clock sinks, and repair in rounds"). With `ret_data[5]` tied low in a
copy of the tile netlist, the stream run fails from edge 573.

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
drivers without parasitics). The port budgets count from the mean clock
arrival at the top's own registers, as in the tile's sign-off: the bank clock
pins are cut while the SDC takes that mean, and the check compares the chosen
register with sign-off's. The clock gates are timed with the SEQ views that
the tile's sign-off run reads, because the kit's own views carry a condition
on the gate's enabled arc that stops `clk` at every gate in shift mode. On
the repaired tile every session passes (func setup +14.1 ps at SS, hold
+2.2 ps at FF, port paths +23.6 ps and +11.6 ps), in 50 minutes with two
sessions side by side (the run record "Flat timing: port budgets against the top's clock arrival"). On the
routed and repaired tile it fails with the tile's sign-off on its own two
misses (func setup -1.4 ps at SS on `req_valid`, hold -23.8 ps at FF on a
scan input), and finds none across a bank boundary (the run record "Tile: the repaired tile signed off, stray clock sinks, and repair in rounds").

`make targets` reads the databases and both levels' sign-off reports and holds
them to the targets that `signoff` does not judge: bank utilization (54%
within 2 points), channel widths and the notch keep-out, routing layers, the
SLVT share, clock skew and insertion (reported), read latency from the gate
simulation logs, and the sum of both levels' IR drop per rail. On the routed
bank and the routed and repaired tile every target passes but the IR-drop
sum, which fails on the tile's figure (VDD 4.499%, VSS 4.559% against 3%;
see the IR row above).

`make tile-ir` stands in for sign-off's IR item on the tile, which loads each
bank at one node. OpenROAD's PSM writes each rail's grid of the final
database as a SPICE deck, with the standard cells' loads scaled to the tile
report's power of its own cells. Each bank's power (the bank report's
`power_mw`) is then drawn evenly at the M7 to M6 vias on its supply pins, and
ngspice (KLU) solves the grid with the via farms' points as the supplies.
Every node must reach a supply, each node's unbalanced current over its own
conductance must stay under 1 uV, and the standard cells alone must agree
with PSM's own solution within 1%. The worst drop per rail is held to the
tile's 2.25% and, with the bank's figure, to 3%. It takes about 17 minutes
(the run record "Tile: static IR drop with the banks' current at their M6 pins", the run record "Tile: a supply grid sized for its current, pins clear of the straps").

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
| `flat_timing_bad_inputs.sh`: a bank netlist without cells, a bank SPEF read for the wrong instance, a missing run folder, a tile netlist without its own registers | each fails with its reason |
| `targets_bad_inputs.sh`: a report with bank utilization at 58.3%, and one with the bank's drop raised to 3.1% | each fails its line |
| `floorplan_broken_chain.tcl` on the placed bank (the CI floorplan check) | chain 1 stops after 591 flops |
| `tile_ir_bad_inputs.sh`: a bank report with no IR figures, a bank with no M7 to M6 via, a bank stripe left without vias | each fails with its reason |
| `gate_tests_bad_return.py`: the tile netlist with the buffer that drives `ret_data[5]` fed a constant 0 | the stream run fails, bit 5 wrong in three reads |
| `pin_compare_bad_inputs.sh`: a return pin moved, request pins moved by 18.09 um, a bank cell changed in one GDS, a missing GDS | each fails with its reason |
