# Bindura-MIMO: build, flow stages and checks
# Every stage script skips its work when the hashes of its inputs match its stamp, so make always calls it.

SHELL := /bin/bash
export PYTHON ?= python3
export NUM_CORES ?= 8
SIGNOFF_CORES ?= 6

FLOW := build/flow
LANE := $(FLOW)/mimo_lane
BANK := $(FLOW)/mimo_bank
SIGNOFF := build/signoff

LANE_STAGES := floorplan pdn scan gplace dplace cts groute droute eco final
BANK_STAGES := floorplan pdn scan gplace dplace cts groute droute eco final

.PHONY: all ci test function-checks flow-checks \
        model-test vectors-check wrapper-test unit-test bench reset4 \
        lane-synth $(addprefix lane-,$(LANE_STAGES)) lane-abstract \
        bank-synth $(addprefix bank-,$(BANK_STAGES)) \
        lane-function bank-function lane-early bank-early bank-early-placed lane-abstract-placed floorplan-check \
        bank-floorplan-check \
        clock-report signoff clean

all: clock-report

# Checks that CI runs
ci:
	$(MAKE) -j3 function-checks flow-checks

test: ci

function-checks: vectors-check model-test wrapper-test unit-test reset4
	$(MAKE) lane-function
	$(MAKE) bank-function

flow-checks: floorplan-check lane-early bank-early-placed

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
	tests/adapt/run.sh
	tests/control/run.sh --quick

bench:
	tb/run.sh

reset4:
	tests/reset4/run.sh

# Sign-off of the function: lock, design, bench and mutants
lane-function:
	signoff run signoff/mimo_lane.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF)/mimo_lane.function

bank-function:
	signoff run signoff/mimo_bank.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(SIGNOFF)/mimo_bank.function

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

lane-cts: lane-dplace
	flow/stage.sh mimo_lane cts

lane-groute: lane-cts
	flow/stage.sh mimo_lane groute

lane-droute: lane-groute
	flow/stage.sh mimo_lane droute

# Timing and leakage ECO on the routed lane, by threshold voltage swaps only
lane-eco: lane-droute
	flow/stage.sh mimo_lane eco

lane-final: lane-eco
	flow/stage.sh mimo_lane final

# Abstract and timing views of the routed lane, one session a corner
lane-abstract: lane-final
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

bank-cts: bank-dplace
	flow/stage.sh mimo_bank cts

bank-groute: bank-cts
	flow/stage.sh mimo_bank groute

bank-droute: bank-groute
	flow/stage.sh mimo_bank droute

# Timing and leakage ECO on the routed top, by threshold voltage swaps only
bank-eco: bank-droute
	flow/stage.sh mimo_bank eco

bank-final: bank-eco
	flow/stage.sh mimo_bank final

# Gate arrivals, insertion and skew of eq_clk at SS and FF, written to
# doc/clock_report.rst under the run's name (CLOCK_REPORT_RUN), and the
# report's own bad-input test
clock-report: bank-final
	LEVEL=mimo_bank CLOCK_REPORT_DOC=doc/clock_report.rst openroad -no_init -exit flow/clock_report.tcl
	flow/tests/clock_report_fails.sh

# Hand-off views of both levels from the final databases, one session a
# corner. The lane's abstract must be the one that the top was built on.
# The top's LEF is then held to the reserved M7 tracks, with the check's own
# bad-input test.
VIEWS ?= build/views
VIEW_LEVELS := mimo_lane mimo_bank

.PHONY: views

views: bank-final
	set -e; for level in $(VIEW_LEVELS); do \
	  mkdir -p $(VIEWS)/$$level/logs; \
	  cp $(FLOW)/$$level/final.gds $(VIEWS)/$$level/$$level.gds; \
	  cp $(FLOW)/$$level/final.v $(VIEWS)/$$level/$$level.v; \
	  cp $(FLOW)/$$level/final.spef $(VIEWS)/$$level/$$level.spef; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(VIEWS)/$$level/; \
	  for corner in slow typical fast; do \
	    LEVEL=$$level BUILD_DIR=$(FLOW)/$$level LANE_BUILD_DIR=$(LANE) VIEWS_DIR=$(VIEWS)/$$level VIEW_CORNER=$$corner \
	      openroad -no_init -exit -threads $(NUM_CORES) flow/views.tcl > $(VIEWS)/$$level/logs/views.$$corner.log 2>&1 \
	      || { tail -20 $(VIEWS)/$$level/logs/views.$$corner.log; exit 1; }; \
	  done; \
	done
	for view in mimo_lane.lef mimo_lane_slow.lib mimo_lane_typical.lib mimo_lane_fast.lib; do \
	  cmp $(VIEWS)/mimo_lane/$$view $(LANE)/$$view || exit 1; \
	done
	BANK_DB=$(BANK)/final.odb BANK_LEF=$(VIEWS)/mimo_bank/mimo_bank.lef openroad -no_init -exit checks/m7_tracks.tcl
	BANK_DB=$(BANK)/final.odb BANK_LEF=$(VIEWS)/mimo_bank/mimo_bank.lef checks/tests/m7_tracks_fails.sh $(CHECKS)/m7_tracks_fails

# Floorplan and scan targets on the placed lane, and the check's own bad-input test
# CI takes the lane through detailed placement, which costs half a minute more than global placement.
floorplan-check: lane-dplace
	LEVEL=mimo_lane openroad -no_init -exit flow/check_floorplan.tcl
	flow/tests/check_floorplan_fails.sh mimo_lane

# The same targets on the placed top, in make signoff
bank-floorplan-check: bank-dplace
	LEVEL=mimo_bank openroad -no_init -exit flow/check_floorplan.tcl
	flow/tests/check_floorplan_fails.sh mimo_bank

# Early views of the placed lane, for the top's synthesis in CI, in a folder of their own so that they never
# stand in for the routed lane's views
lane-abstract-placed: lane-dplace
	mkdir -p $(LANE)/placed/logs
	cp $(LANE)/dplace.odb $(LANE)/placed/dplace.odb
	for corner in slow typical fast; do \
	  LEVEL=mimo_lane BUILD_DIR=$(LANE)/placed ABSTRACT_STAGE=dplace VIEW_CORNER=$$corner \
	    openroad -no_init -exit -threads $(NUM_CORES) flow/abstract.tcl > $(LANE)/placed/logs/abstract.$$corner.log 2>&1 || exit 1; \
	done

# Constraints and taps before routing
lane-early: lane-dplace
	signoff run signoff/mimo_lane.toml --early $(LANE)/dplace.odb --out $(SIGNOFF)/mimo_lane.early

bank-early: bank-synth
	signoff run signoff/mimo_bank.toml --early $(BANK)/synth.v --out $(SIGNOFF)/mimo_bank.early

bank-early-placed: lane-abstract-placed
	LANE_BUILD_DIR=$(LANE)/placed flow/synth.sh mimo_bank
	signoff run signoff/mimo_bank.toml --early $(BANK)/synth.v -D lane_views=$(LANE)/placed --out $(SIGNOFF)/mimo_bank.early

# Project's own checks (outside CI; build/checks holds their work)
# CHECK_STAGE names the databases they read: dplace while working, final for sign-off.
CHECKS := build/checks
CHECK_STAGE ?= dplace
CHECK_DBS := LANE_DB=$(LANE)/$(CHECK_STAGE).odb BANK_DB=$(BANK)/$(CHECK_STAGE).odb

.PHONY: checks check-utilization check-slvt check-idle-power check-scan check-flat-timing check-ir-split

# The checks on the layout alone, and the IR split, which reads both levels'
# sign-off runs
LAYOUT_CHECKS := bank-floorplan-check check-utilization check-slvt check-idle-power check-scan check-flat-timing

checks: $(LAYOUT_CHECKS) check-ir-split

check-utilization: lane-$(CHECK_STAGE) bank-$(CHECK_STAGE)
	$(CHECK_DBS) openroad -no_init -exit checks/utilization.tcl
	checks/tests/utilization_fails.sh $(CHECKS)/utilization_fails

check-slvt: lane-$(CHECK_STAGE) bank-$(CHECK_STAGE)
	$(CHECK_DBS) openroad -no_init -exit checks/slvt_share.tcl
	checks/tests/slvt_share_fails.sh $(CHECKS)/slvt_share_fails

# Idle power from the netlists of the checked stage. With final databases each
# level's extracted parasitics are read, under the netlists' names.
IDLE_POWER_ENV := LANE_NETLIST=$(CHECKS)/idle_power/mimo_lane.v BANK_NETLIST=$(CHECKS)/idle_power/mimo_bank.v \
  ACTIVITY_DIR=$(CHECKS)/idle_power \
  $(if $(filter final,$(CHECK_STAGE)),LANE_SPEF=$(CHECKS)/idle_power/mimo_lane.spef BANK_SPEF=$(CHECKS)/idle_power/mimo_bank.spef)

check-idle-power: lane-$(CHECK_STAGE) bank-$(CHECK_STAGE)
	mkdir -p $(CHECKS)/idle_power
	DB=$(LANE)/$(CHECK_STAGE).odb NETLIST=$(CHECKS)/idle_power/mimo_lane.v PLAIN_NAMES=1 \
	  $(if $(filter final,$(CHECK_STAGE)),SPEF=$(LANE)/final.spef SPEF_OUT=$(CHECKS)/idle_power/mimo_lane.spef) \
	  openroad -no_init -exit checks/write_netlist.tcl
	DB=$(BANK)/$(CHECK_STAGE).odb NETLIST=$(CHECKS)/idle_power/mimo_bank.v PLAIN_NAMES=1 \
	  $(if $(filter final,$(CHECK_STAGE)),SPEF=$(BANK)/final.spef SPEF_OUT=$(CHECKS)/idle_power/mimo_bank.spef) \
	  openroad -no_init -exit checks/write_netlist.tcl
	LANE_NETLIST=$(CHECKS)/idle_power/mimo_lane.v BANK_NETLIST=$(CHECKS)/idle_power/mimo_bank.v \
	  checks/idle_activity.sh $(CHECKS)/idle_power
	$(IDLE_POWER_ENV) sta -no_init -exit checks/idle_power.tcl
	$(IDLE_POWER_ENV) checks/tests/idle_power_fails.sh $(CHECKS)/idle_power_fails

check-scan: lane-$(CHECK_STAGE) bank-$(CHECK_STAGE)
	$(CHECK_DBS) checks/scan_shift.sh $(CHECKS)/scan_shift
	checks/tests/scan_shift_fails.sh $(CHECKS)/scan_shift_fails

# With final databases the flat timing reads each level's extracted parasitics
check-flat-timing: lane-$(CHECK_STAGE) bank-$(CHECK_STAGE)
	mkdir -p $(CHECKS)/flat_timing
	DB=$(LANE)/$(CHECK_STAGE).odb NETLIST=$(CHECKS)/flat_timing/mimo_lane.v openroad -no_init -exit checks/write_netlist.tcl
	DB=$(BANK)/$(CHECK_STAGE).odb NETLIST=$(CHECKS)/flat_timing/mimo_bank.v openroad -no_init -exit checks/write_netlist.tcl
	$(if $(filter final,$(CHECK_STAGE)),LANE_SPEF=$(LANE)/final.spef BANK_SPEF=$(BANK)/final.spef) \
	  sta -no_init -exit checks/flat_timing.tcl
	checks/tests/flat_timing_fails.sh $(CHECKS)/flat_timing_fails
	checks/tests/shift_captures_fails.sh $(CHECKS)/shift_captures_fails

# Full-load power of the bank by level, group, component and threshold
# flavour, on the idle power check's netlists, parasitics and activity, with
# the script's bad-input test. It needs both levels' parasitics, so it runs
# on the final databases.
.PHONY: power-breakdown

power-breakdown: check-idle-power
	$(IDLE_POWER_ENV) sta -no_init -exit checks/power_breakdown.tcl
	$(IDLE_POWER_ENV) checks/tests/power_breakdown_fails.sh $(CHECKS)/power_breakdown_fails

# Static IR drop of both levels' sign-off runs against their shares of the
# specification's limit
check-ir-split:
	checks/ir_split.py $(SIGNOFF)/mimo_lane $(SIGNOFF)/mimo_bank
	LANE_SIGNOFF=$(SIGNOFF)/mimo_lane checks/tests/ir_split_fails.sh $(CHECKS)/ir_split_fails

# Full sign-off of both levels (hours; outside CI)
# Each level's sign-off run writes its figures to runs/signoff.csv, and its
# output goes to build/signoff/LEVEL.log, printed when it ends. The release
# bars (signoff run --release) compare the figures with that record, so a
# release run follows these runs, and is not part of them. The lane's run goes beside
# the top's stages, which don't read it, and ends before the top's starts,
# since the top's run reads the lane's results. The checks on the layout and
# the power breakdown go beside the top's run, and the IR split, which
# reads both runs, comes last. Every part runs even when an earlier one
# fails, and the target fails at the end if any did.
signoff:
	mkdir -p $(SIGNOFF)
	status=0; \
	$(MAKE) lane-final || status=1; \
	signoff run signoff/mimo_lane.toml --record -j $(SIGNOFF_CORES) > $(SIGNOFF)/mimo_lane.log 2>&1 & lane=$$!; \
	$(MAKE) clock-report || status=1; \
	wait $$lane || status=1; \
	cat $(SIGNOFF)/mimo_lane.log; \
	signoff run signoff/mimo_bank.toml --record -j $(SIGNOFF_CORES) > $(SIGNOFF)/mimo_bank.log 2>&1 & bank=$$!; \
	$(MAKE) -k $(LAYOUT_CHECKS) CHECK_STAGE=final || status=1; \
	$(MAKE) power-breakdown CHECK_STAGE=final || status=1; \
	wait $$bank || status=1; \
	cat $(SIGNOFF)/mimo_bank.log; \
	$(MAKE) check-ir-split || status=1; \
	exit $$status

clean:
	rm -rf build/flow build/signoff build/bench build/tests
