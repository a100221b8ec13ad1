# Bindura-MIMO

Bindura-MIMO is one bank of the polarization demultiplexing equalizer of a coherent PON OLT receiver. It
adapts a 2x2 fractionally spaced butterfly for each of eight 500 MBd subcarriers (DP-QPSK or DP-16QAM) and
equalizes four dual-polarization symbols per cycle of `eq_clk` at 1.125 GHz, 4.5 GBd against the 4.0 GBd
that the channelizer delivers. It is built in ASAP7 as two levels: the lane partition `mimo_lane`, hardened
once and placed eight times, and the top `mimo_bank`, whose spine holds the eleven SRAMs, the scheduler, the
update engine and the clock trunk. `TAPS` is 6 (see the specification's Sizing section: by placed cells the bank
comes nearest the plan with 6), so the tap store has eight macros and the bank eleven SRAMs where the plan at
TAPS 8 had thirteen.

![mimo_bank routed, run route-j](runs/images/mimo_bank_routed_route-j.png)

**Release 1.0 is signed off, and release 1.1 is in work on `main`.** Release 1.0 (commit 1e5f21e, run release-1)
signs off both levels; its figures are in the Release 1.0 section below. `main` now holds the work of release 1.1:
the tap store spread along the spine, the spine's clock gates cloned by region, and leakage recovery at both
levels (see Release 1.1 below). Its development run route-j, the flow of commit a76ccde, gave SIGNOFF PASS at
`mimo_lane` (run signoff-lane-j). At `mimo_bank` (run signoff-bank-j) every check passed but `clocks`: the clones
drive their registers with no buffer, and 1,502 register clock pins reached up to 107 ps of slew at TT against the
limit of 60 ps. So `main` is not signed off at the top. Run route-l, with clones of a stronger gate for each 24
or fewer registers, cured that slew but left hold at FF at +2.3 ps after its ECO, so it is not in the flow yet
(`runs/2026-12-21-hold-buffers-and-insertion.rst`). The fix and the release run of 1.1 are the next step. The
table gives each target of the specification with route-j's figure and the run that gave it.

| Target | Limit | Measured (route-j) | Run, source |
|---|---|---|---|
| Setup at SS, `eq_clk` 888.8 ps, lane | slack >= 0 | +20.1 ps, extracted | signoff-lane-j |
| Setup at SS, top | slack >= 0 | +20.0 ps, extracted; flat across both levels +20.0 ps | signoff-bank-j; `checks/flat_timing.tcl` |
| Hold at FF, lane | slack >= 0 | +17.8 ps | signoff-lane-j |
| Hold at FF, top, functional mode | slack >= 0 | +8.0 ps; flat +8.0 ps | signoff-bank-j; `checks/flat_timing.tcl` |
| Hold at FF, top, scan shift | slack >= 0 | +8.2 ps; flat +13.4 ps | signoff-bank-j; `checks/flat_timing.tcl` |
| `eq_clk` insertion to any flop or SRAM | <= 600 ps | 485.0 ps at SS, 319.7 ps at FF | route-j, extracted, `flow/clock_report.tcl` (`doc/clock_report.rst`) |
| Skew across the block | <= 100 ps | 97.0 ps at SS, 73.0 ps at FF | route-j |
| Skew within a lane | <= 80 ps | 13.2 ps at SS, 9.5 ps at FF | route-j |
| Trunk arrivals at the eight regional gates | within 20 ps | 7.3 ps at SS, 6.4 ps at FF | route-j |
| Clock slew at TT | <= 60 ps | **107 ps at 1,502 of 10,931 register clock pins of the top: not met**; lane 14.6 ps | signoff-bank-j, signoff-lane-j |
| Error-to-update latency | <= 16 cycles | 16 cycles, asserted in the RTL | every bench run |
| Idle standard-cell power | <= 15% of full load | 8.39% (8.92 of 106.37 mW at SS, extracted parasitics) | route-j, `checks/idle_power.tcl` |
| SLVT share of cells | <= 32% | lane 0.93%, top 3.97%, bank 1.53% | route-j, `checks/slvt_share.tcl` |
| Lane utilization | 60% at most | 55.9% planned, 55.1% placed | route-j, `checks/utilization.tcl` |
| Top channels | <= 12 um | 11.232 um | route-j, `checks/utilization.tcl` |
| Static IR drop, share of each level | lane 1.0%, top 2.0%, 3.0% in all | lane 0.481% (VDD) and 0.276% (VSS); top 1.111% (VDD) and 1.125% (VSS); 1.59% and 1.40% in all | signoff-lane-j, signoff-bank-j, `checks/ir_split.py` |
| Scan shift through every chain | every chain | 40 of 40 chains (4 lane, 36 top), longest 569 flops | route-j, `checks/scan_shift.sh` |
| Sustained throughput | >= 4000 MBd | 4000 MBd | bench `workload`, every sign-off run |
| Capacity | >= 4500 MBd | 4500 MBd | bench `capacity`, every sign-off run |
| DRC and LVS (sign-off decks), both levels | clean | pass | signoff-lane-j, signoff-bank-j |

Timing figures of the top rest on the SRAMs' typical-only view with a 10% derate, so they are estimates. The
top's static drop rests on the chip's M8 straps crossing the landing pads at the pitch given in the integration
notes (pad rows every 8.64 um for each net).

The RTL was frozen at commit 0620f00, and one change has been made since, with its reason in the specification's
RTL freeze section: the lane no longer computes the y output's CMA error, which no logic read (commit bc4b733).
Coverage of lines and branches (100% and 99.5% at the top, 100% and 100% in the lane) is checked in CI. One
mutant of the top survives the bench in every run (`lane_busy` stuck at 1 in the regional gates, which costs clock
power only), and a second (`gate_enable[2]` stuck at 1) survives in some runs, since the bench may not look inside
the design; `doc/verification.rst` lists both.

What is closed: the specification, interface and review table; the RTL of both levels at full size; the
reference model and the self-checking bench, which passes its eleven runs against the model with the throughput
figures above; coverage and mutants at both levels; constraints for both modes; the flow through GDS at both
levels, with balanced scan chains, the scripted trunk, cloned clock gates, a power grid in one piece and an ECO by
threshold voltage swaps for hold and leakage; the clock report; the power breakdown; sign-off of both levels at
release 1.0. What is open: the top's clock slew at TT on `main` (above), and release 1.1's release run.
`signoff/pending` is empty.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the vectors against the model, runs the model's tests, the wrapper and unit tests and the four-state
reset simulation, runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, takes the lane through
synthesis, floorplan, power grid, scan and placement, holds it to the floorplan and scan targets, and runs
`signoff run --early` on the placed lane and on the top's synthesized netlist.

`make bank-final` builds every stage of both levels, each level's ECO for hold and leakage (`make lane-eco`,
`make bank-eco`) included, and `make signoff` then writes the clock report and runs the whole sign-off of both levels,
the project's own checks (`checks/`) and the power breakdown (`make power-breakdown`) on the final databases; it runs
every part and fails at the end if any part failed. Results go to
`build/`, which is a link to a folder outside the checkout. A stage is redone when the content of its inputs
changes. Stages run at 8 threads and the top's detailed route at 12, since a stage repeats exactly only at the same
thread count. In the release run, on this machine and beside other runs, the stages of the lane took about 25
minutes and those of the top about 70, the sign-off of both levels about an hour, and the own checks about 45
minutes.

## Hand-off views

`make views` writes, for both levels from the final databases, the GDS, the LEF abstract, Liberty at SS, TT and FF
(one corner a session, from an SDC without a driving cell), the final netlist, the SPEF and the SDC of each mode,
under `build/views/LEVEL/`. It also holds the top's LEF and database to the chip's reserved M7 tracks
(`checks/m7_tracks.tcl`). `doc/integration.rst` describes the views, the pins, the supply landing pads, the
clocks and the budgets for the chip team, and `doc/clock_report.rst` is the clock report of run route-j, generated
by `flow/clock_report.tcl`.

Tools the project needs: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs a level
off), OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, Python 3 with NumPy, and GNU make.

## Release 1.0

A release is marked by its section, which names its commit and the release run that it comes from. Only `main`
is handed over, so no release depends on a tag, and a release's design is rebuilt by checking out its commit.

Release 1.0 is commit 1e5f21e and comes from the release run release-1: `make signoff` in a clean
checkout with an empty `build/`, on this machine. The checkout was made at commit 4c644ad, which built every stage,
and was brought to 1e5f21e before the sign-off step. The commits in between change the bench, the SRAM models,
`signoff/pending` and documents, none of which is an input of a flow stage, so the databases are those of 1e5f21e.
The run gave SIGNOFF PASS at both levels, and every own check passed. `make views` in the same checkout passed, and
`signoff run --release` passed at both levels on the development build, whose databases are bit-identical to the
release run's. The commits up to 15419eb change only this README, the run records and the clock report's header;
later ones start release 1.1. Its figures:

| Figure | Release 1.0 (release-1) |
|---|---|
| Setup at SS, lane / top / flat | +39.0 / +22.5 / +18.1 ps |
| Hold at FF, lane / top functional / top shift | +13.8 / +6.2 / +8.0 ps |
| `eq_clk` insertion, skew across the block, gate window at SS | 592.5, 75.1, 3.9 ps |
| Idle power | 10.48% (13.08 of 124.85 mW) |
| SLVT share, lane / top / bank | 23.7% / 20.8% / 23.1% |
| Static drop in all, VDD / VSS | 1.93% / 1.75% |
| Scan shift | 40 of 40 chains, longest 564 flops |

## Release 1.1 (in work)

Release 1.1 recovers power and area at the top and fixes the spine's floorplan, with every target of the
specification kept. It is not released: its development run route-j misses the clock slew limit at the top, and the
release run, `make signoff` from a clean checkout, has not been made. The changes against release 1.0:

* Floorplan: the tap store's four pairs are spread over the spine, one to each quarter from column 1's west edge to
  the east end, with soft placement blockages over the channels and a placement density of 0.50
  (`runs/2026-12-21-spine-floorplan.rst`).
* Clock: every spine clock gate is cloned by region after placement, one clone for each 32 or fewer of its
  registers in a region, and the clones are the leaves of the gate branch; delays go ahead of branch roots; the
  tree builder adds no dummy loads (`runs/2026-12-21-hold-buffers-and-insertion.rst`).
* Power: both levels' ECO stages swap SLVT and LVT cells to slower flavours where setup slack at SS allows, with a
  20 ps guard (`runs/2026-12-21-power-recovery.rst`). The lane was hardened again for it.

| Figure | Release 1.0 (release-1) | route-j |
|---|---|---|
| Top cells | 50,249 | 43,920 |
| Top standard-cell area | 7,984.4 um2 | 7,444.1 um2 |
| Lane cells | 22,259 | 22,154 |
| Top hold buffers | 6,831 | 2,685 |
| Top cells in the channels between lanes | 2,268 (route-e) | 0 |
| `eq_clk` insertion at SS | 592.5 ps | 485.0 ps |
| Skew across the block at SS | 75.1 ps | 97.0 ps |
| Full-load standard-cell power | 124.85 mW | 106.37 mW |
| Idle power, share of full load | 10.48% | 8.39% |
| SLVT share, lane / top / bank | 23.7% / 20.8% / 23.1% | 0.93% / 3.97% / 1.53% |
| Setup at SS, lane / top | +39.0 / +22.5 ps | +20.1 / +20.0 ps |
| Hold at FF, lane / top (functional, shift) | +13.8 / +6.2, +8.0 ps | +17.8 / +8.0, +8.2 ps |
| Clock slew at TT, top | met | 107 ps against 60 |

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, verification plan, design review |
| `rtl/` | the SystemVerilog of both levels, one module per file |
| `sim/` | behavioural models of the two SRAM macros |
| `model/` | the bit-exact reference model and its tests |
| `tb/` | the top-level testbench |
| `tests/` | vectors and their generator (`tests/cases/`), unit tests, the four-state reset simulation |
| `constraints/` | SDC per level and mode |
| `flow/` | synthesis settings and the flow's own Tcl stages |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | the table of runs, run records, layout pictures |
