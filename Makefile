# Bindura-MIMO: build, flow stages and checks
# Every stage script skips its work when the hashes of its inputs match its stamp, so make always calls it.

SHELL := /bin/bash
export PYTHON ?= python3
export NUM_CORES ?= 4
SIGNOFF_CORES ?= 6

FLOW := build/flow
LANE := $(FLOW)/mimo_lane
BANK := $(FLOW)/mimo_bank
SIGNOFF := build/signoff

LANE_STAGES := floorplan pdn scan gplace dplace
BANK_STAGES := floorplan pdn scan gplace dplace groute

.PHONY: all ci test function-checks flow-checks \
        model-test vectors-check wrapper-test unit-test bench reset4 \
        lane-synth $(addprefix lane-,$(LANE_STAGES)) lane-abstract \
        bank-synth $(addprefix bank-,$(BANK_STAGES)) \
        lane-function bank-function lane-early bank-early floorplan-check \
        signoff clean

all: bank-groute

# Checks that CI runs
ci:
	$(MAKE) -j2 function-checks flow-checks

test: ci

function-checks: vectors-check model-test wrapper-test unit-test reset4
	$(MAKE) lane-function
	$(MAKE) bank-function

flow-checks: floorplan-check lane-early bank-early

# Model and vectors
model-test:
	$(PYTHON) model/tests/test_orthogonal.py

vectors-check:
	$(PYTHON) tests/cases/generate.py --check

# Own tests of units and wrappers
wrapper-test:
	tests/wrappers/run.sh

unit-test:
	LANE_TEST_TAPS=6 tests/lane/run.sh
	tests/control/run.sh --quick

bench:
	tb/run.sh

reset4:
	tests/reset4/run.sh

# Sign-off of the function: lock, design, bench and mutants
lane-function:
	signoff run signoff/mimo_lane.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF)/mimo_lane.function

bank-function:
	signoff run signoff/mimo_bank.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF)/mimo_bank.function

# Lane flow
lane-synth:
	flow/synth.sh mimo_lane

lane-floorplan: lane-synth
	flow/stage.sh mimo_lane floorplan

lane-pdn: lane-floorplan
	flow/stage.sh mimo_lane pdn

lane-scan: lane-pdn
	flow/stage.sh mimo_lane scan

lane-gplace: lane-scan
	flow/stage.sh mimo_lane gplace

lane-dplace: lane-gplace
	flow/stage.sh mimo_lane dplace

lane-abstract: lane-dplace
	flow/stage.sh mimo_lane abstract

# Top flow, on the lane's abstract
bank-synth: lane-abstract
	flow/synth.sh mimo_bank

bank-floorplan: bank-synth
	flow/stage.sh mimo_bank floorplan

bank-pdn: bank-floorplan
	flow/stage.sh mimo_bank pdn

bank-scan: bank-pdn
	flow/stage.sh mimo_bank scan

bank-gplace: bank-scan
	flow/stage.sh mimo_bank gplace

bank-dplace: bank-gplace
	flow/stage.sh mimo_bank dplace

bank-groute: bank-dplace
	flow/stage.sh mimo_bank groute

# Floorplan and scan targets on the placed lane, and the check's own bad-input test
# CI takes the lane through detailed placement, which costs half a minute more than global placement.
floorplan-check: lane-dplace
	LEVEL=mimo_lane openroad -no_init -exit flow/check_floorplan.tcl
	flow/tests/check_floorplan_fails.sh mimo_lane

# Constraints and taps before routing
lane-early: lane-dplace
	signoff run signoff/mimo_lane.toml --early $(LANE)/dplace.odb --out $(SIGNOFF)/mimo_lane.early

bank-early: bank-synth
	signoff run signoff/mimo_bank.toml --early $(BANK)/synth.v --out $(SIGNOFF)/mimo_bank.early

# Full sign-off of both levels (hours; outside CI)
signoff: bank-groute
	signoff run signoff/mimo_lane.toml
	signoff run signoff/mimo_bank.toml

clean:
	rm -rf build/flow build/signoff build/bench build/tests
