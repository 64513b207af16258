# Sugarberry-MBIST: models, cases, flow and sign-off
NUM_CORES  ?= 4
SIGNOFF    ?= signoff
PYTHON_EXE ?= python3
FLOW       := $(MAKE) --no-print-directory -f flow/Makefile NUM_CORES=$(NUM_CORES)

.PHONY: all ci function model bench mutants early

all: ci

# MODELS AND CASES
model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	$(MAKE) -C model model

include model/cases.mk

# FUNCTION
function:
	$(SIGNOFF) run signoff/tile.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out build/signoff/function

bench:
	$(SIGNOFF) run signoff/tile.toml -j $(NUM_CORES) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run signoff/tile.toml -j $(NUM_CORES) --only mutants --out build/signoff/mutants

# OWN CHECKS
.PHONY: scan-sim xsim gate-tests

scan-sim:
	python3 checks/scan_sim.py

xsim:
	python3 checks/xsim.py

# The bench's march, func and stream runs on one revision's final netlist with the bank's in all eight places (hours)
TILE_REVISION     ?= A
GATE_TILE_NETLIST ?= build/$(if $(filter B,$(TILE_REVISION)),tile_b,tile)/6_final.v
GATE_BANK_NETLIST ?= build/bank/views/sb_bank.v
GATE_JOBS         ?= 2

gate-tests:
	@test -n "$(filter A B,$(TILE_REVISION))" || (echo "gate-tests: FAIL: TILE_REVISION is $(TILE_REVISION), expected A or B"; exit 1)
	python3 checks/gate_tests.py --tile-netlist $(GATE_TILE_NETLIST) --bank-netlist $(GATE_BANK_NETLIST) \
		--jobs $(GATE_JOBS) --out build/gatetests/$(TILE_REVISION)

# Each level's full sign-off run; FLAT_OPTIONS=--placed times the placed netlists without parasitics.
BANK_SIGNOFF   ?= build/signoff/bank
TILE_SIGNOFF   ?= build/signoff/tile
TILE_B_SIGNOFF ?= build/signoff/tile_b
FLAT_OPTIONS   ?=

.PHONY: flat-timing targets targets-b pin-compare tile-ir

flat-timing:
	python3 checks/flat_timing.py --bank $(BANK_SIGNOFF) --tile $(TILE_SIGNOFF) --jobs 2 $(FLAT_OPTIONS) \
		--out build/flatchecks/flat_timing

targets:
	openroad -python -no_splash -exit checks/targets.py --bank $(BANK_SIGNOFF) --tile $(TILE_SIGNOFF)

# Static IR drop of the routed tile, each bank's current at its M6 pins
tile-ir:
	$(PYTHON_EXE) checks/tile_ir.py --bank-report $(BANK_SIGNOFF)/report.json --tile-report $(TILE_SIGNOFF)/report.json

# Revision B's notch as the specification gives it
TILE_B_NOTCH := 100 287.33 516 428.62

targets-b:
	openroad -python -no_splash -exit checks/targets.py --bank $(BANK_SIGNOFF) --tile $(TILE_B_SIGNOFF) \
		--notch $(TILE_B_NOTCH)

# Both revisions' LEF abstracts and GDS from their views; PIN_COMPARE_OPTIONS names other files.
PIN_COMPARE_OPTIONS ?=

pin-compare:
	$(PYTHON_EXE) checks/pin_compare.py $(PIN_COMPARE_OPTIONS)

# HAND-OFF
# GDS, abstract, Liberty, netlist, SPEF, SDC and pin file of each level under build/handoff, from
# its final database. A revision without a final database fails.
.PHONY: handoff bank-handoff tile-handoff tile-b-handoff

handoff: bank-handoff tile-handoff tile-b-handoff

bank-handoff tile-handoff tile-b-handoff:
	$(FLOW) $@

# SIGN-OFF
# Every level from its sources to GDS and views, each level's full run, then the own checks.
# Run with make -k, so that one failing step leaves the rest to run.
.PHONY: signoff signoff-bank signoff-tile signoff-tile-b

signoff: signoff-bank signoff-tile signoff-tile-b scan-sim xsim flat-timing targets targets-b tile-ir pin-compare

signoff-bank:
	$(FLOW) bank
	$(SIGNOFF) run signoff/bank.toml -j $(NUM_CORES) --out $(BANK_SIGNOFF)

signoff-tile: signoff-bank
	$(FLOW) tile
	$(SIGNOFF) run signoff/tile.toml -j $(NUM_CORES) --out $(TILE_SIGNOFF)

signoff-tile-b: signoff-bank
	$(FLOW) tile-b
	$(SIGNOFF) run signoff/tile_b.toml -j $(NUM_CORES) --out $(TILE_B_SIGNOFF)

# FLOW
bank tile:
	$(FLOW) $@

bank-% tile-%:
	$(FLOW) $@

early: bank-early tile-early

# CONTINUOUS INTEGRATION
ci: check-cases function bank-place bank-check bank-early tile-synth tile-abstract tile-early
	@echo "ci: all stages passed"
