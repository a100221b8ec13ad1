# Bindura-MIMO

Bindura-MIMO is one bank of the polarization demultiplexing equalizer of a coherent PON OLT receiver. It
adapts a 2x2 fractionally spaced butterfly for each of eight 500 MBd subcarriers (DP-QPSK or DP-16QAM) and
equalizes four dual-polarization symbols per cycle of `eq_clk` at 1.125 GHz, 4.5 GBd against the 4.0 GBd
that the channelizer delivers. It is built in ASAP7 as two levels: the lane partition `mimo_lane`, hardened
once and placed eight times, and the top `mimo_bank`, whose spine holds the eleven SRAMs, the scheduler, the
update engine and the clock trunk. `TAPS` is 6 (see the specification's Sizing section: by placed cells the bank
comes nearest the plan with 6), so the tap store has eight macros and the bank eleven SRAMs where the plan at
TAPS 8 had thirteen.

![mimo_bank routed, release run release-4](runs/images/mimo_bank_routed_release-4.png)

**Release 1.2 is signed off: commit 8871d79, release run release-4.** `make signoff` in a clean checkout of
8871d79 with an empty `build/` exited 0 after 2 h 6 min: SIGNOFF PASS at both levels with `--record` (lane 27
checks, top 29), and the clock report and every own check passed (floorplan and scan targets of the placed top,
utilization and channels, SLVT share, idle power, scan shift, flat timing, power breakdown, IR split, each with its
bad-input test). In the same checkout, `signoff run --release` passed at both levels (lane 28 checks, top 30), and
`make views` passed with the M7 track check. Every figure of release-4 equals that of the development run route-t
(flow inputs of commit 13889be, which 8871d79 keeps). Releases 1.1 (commit 32f7f04) and 1.0 stay buildable at their
commits; their sections are below. The table gives each target of the specification with release-4's figure.

| Target | Limit | Measured (release-4) | Run, source |
|---|---|---|---|
| Setup at SS, `eq_clk` 888.8 ps, lane | slack >= 0 | +20.1 ps, extracted | release-4, lane sign-off |
| Setup at SS, top | slack >= 0 | +20.0 ps, extracted; flat across both levels +20.0 ps | release-4, top sign-off; `checks/flat_timing.tcl` |
| Hold at FF, lane | slack >= 0 | +17.8 ps | release-4, lane sign-off |
| Hold at FF, top, functional mode | slack >= 0 | +8.1 ps; flat +8.1 ps | release-4, top sign-off; `checks/flat_timing.tcl` |
| Hold at FF, top, scan shift | slack >= 0 | +8.1 ps; flat +8.1 ps, lockup latches and reset synchronizers +24.9 ps | release-4, top sign-off; `checks/flat_timing.tcl` |
| `eq_clk` insertion to any flop or SRAM | <= 600 ps | 469.9 ps at SS, 314.6 ps at FF | release-4, extracted, `flow/clock_report.tcl` (`doc/clock_report.rst`) |
| Skew across the block | <= 100 ps | 89.7 ps at SS, 73.4 ps at FF | release-4, clock report |
| Skew within a lane | <= 80 ps | 13.2 ps at SS, 9.5 ps at FF | release-4, clock report |
| Trunk arrivals at the eight regional gates | within 20 ps | 4.9 ps at SS, 4.3 ps at FF | release-4, clock report |
| Clock slew at TT | <= 60 ps | top 52.0 ps, lane 14.6 ps | release-4, sign-off |
| Slew at SS, every pin | <= 320 ps | met at every pin | release-4, sign-off (`electrical`) |
| Error-to-update latency | <= 16 cycles | 16 cycles, asserted in the RTL | every bench run |
| Idle standard-cell power | <= 15% of full load | 9.41% (9.59 of 101.87 mW at SS, extracted parasitics) | release-4, `checks/idle_power.tcl` |
| SLVT share of cells | <= 32% | lane 0.93%, top 4.90%, bank 1.75% | release-4, `checks/slvt_share.tcl` |
| Lane utilization | 60% at most | 55.9% planned, 55.1% placed | release-4, `checks/utilization.tcl` |
| Top channels | <= 12 um | 11.232 um, 0 cells in them | release-4, `checks/utilization.tcl` |
| Static IR drop, share of each level | lane 1.0%, top 2.0%, 3.0% in all | lane 0.441% (VDD) and 0.254% (VSS); top 1.108% (VDD) and 1.125% (VSS); 1.55% (VDD) and 1.38% (VSS) in all | release-4, sign-off, `checks/ir_split.py` |
| Scan shift through every chain | every chain | 40 of 40 chains (4 lane, 36 top), longest 560 flops | release-4, `checks/scan_shift.sh` |
| Sustained throughput | >= 4000 MBd | 4000 MBd | bench `workload`, every sign-off run |
| Capacity | >= 4500 MBd | 4500 MBd | bench `capacity`, every sign-off run |
| DRC and LVS (sign-off decks), both levels | clean | pass | release-4, sign-off |

Timing figures of the top rest on the SRAMs' typical-only view with a 10% derate, so they are estimates. The
top's static drop rests on the chip's M8 straps crossing the landing pads at the pitch given in the integration
notes (pad rows every 8.64 um for each net).

The RTL was frozen at commit 0620f00, and two changes have been made since, with their reasons in the
specification's RTL freeze section: the lane no longer computes the y output's CMA error, which no logic read
(commit bc4b733), and every right-shifted term of the tap update rounds toward zero in place of the floor, whose
bias pulled the taps off an equalized channel (commit 824f09d). Coverage of lines and branches is checked in CI.
One mutant of the top, `lane_busy` stuck at 1 in the regional gates, which costs clock power only, survived the
bench in release-4's top sign-off, as in every earlier run; `doc/verification.rst` lists it with `gate_enable[2]`,
which survived in some earlier runs. The model test of CMA separation at `TAPS` 10 misses its convergence bar for
one seed since the rounding change and is listed there as a miss.

What is closed: the specification, interface and review table; the RTL of both levels at full size; the
reference model and the self-checking bench, which passes its eleven runs against the model with the throughput
figures above; coverage and mutants at both levels; constraints for both modes; the flow through GDS at both
levels, with balanced scan chains, the scripted trunk, cloned clock gates, a power grid in one piece and an ECO by
threshold voltage swaps for hold and leakage; the clock report; the power breakdown; sign-off of both levels at
release 1.0, release 1.1 and release 1.2. Nothing of the specification's targets is open; `signoff/pending` is empty.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the vectors against the model, runs the model's tests, the wrapper and unit tests and the four-state
reset simulation, runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, takes the lane through
synthesis, floorplan, power grid, scan and placement, holds it to the floorplan and scan targets, and runs
`signoff run --early` on the placed lane and on the top's synthesized netlist.

`make bank-final` builds every stage of both levels, each level's ECO for hold and leakage (`make lane-eco`,
`make bank-eco`) included, and `make signoff` builds them, writes the clock report and runs the whole sign-off of
both levels with `--record`, the project's own checks (`checks/`, and the floorplan and scan targets of the placed
top by `make bank-floorplan-check`) and the power breakdown (`make power-breakdown`)
on the final databases. The lane's sign-off run goes beside the top's stages, and the own checks beside the top's
sign-off run; each sign-off run's output is in `build/signoff/LEVEL.log`. It runs every part and fails at the end if
any part failed. The release bars compare a run's figures with `runs/signoff.csv`, and `signoff` refuses
`--release` together with `--record`, so `signoff run signoff/LEVEL.toml --release` is run after `make signoff`.
Results go to `build/`, which is a link to a folder outside the checkout. A stage is redone when the content of its
inputs changes. Stages run at 8 threads and the top's detailed route at 12, since a stage repeats exactly only at
the same thread count. In release-4, on this machine with only small runs beside it, the lane's stages took 17
minutes and the top's 42 (its detailed route 15), the top's sign-off run about an hour (its DRC most of it), and
`make signoff` 2 h 6 min in all; in release-3, with a development run beside it for its first two hours, the
lane's stages took 36 minutes, the top's 91 and `make signoff` 4 h 14 min.

## Hand-off views

`make views` writes, for both levels from the final databases, the GDS, the LEF abstract, Liberty at SS, TT and FF
(one corner a session, from an SDC without a driving cell), the final netlist, the SPEF and the SDC of each mode,
under `build/views/LEVEL/`. It also holds the top's LEF and database to the chip's reserved M7 tracks
(`checks/m7_tracks.tcl`). `doc/integration.rst` describes the views, the pins, the supply landing pads, the
clocks and the budgets for the chip team, and `doc/clock_report.rst` is the clock report of the release run release-4, generated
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

## Release 1.1

Release 1.1 is commit 32f7f04 and comes from the release run release-3: `make signoff` in a clean checkout of
that commit with an empty `build/`, on this machine, not brought to a later commit midway. It exited 0: SIGNOFF
PASS at both levels with `--record` (signoff-lane-r3, signoff-bank-r3), and the clock report and every own check on
the final databases (utilization and channels, SLVT share, idle power, scan shift, flat timing, power breakdown,
IR split, each with its bad-input test) passed. In the same checkout, `signoff run --release` passed at both
levels, and `make views` passed, with the M7 track check on the top's LEF. The commits up to 8ece461 change only this README, the run records, `runs/signoff.csv` (written by the record runs
of release-3) and the clock report's header (regenerated from release-3's databases under its run name), none of
which is an input of a flow stage. The RTL is release 1.0's.

The runs before it: route-o (`make signoff` of commit ac75b39) passed at the lane and missed three items at the top by a
few picoseconds (two register clock pins at 61.6 ps at TT, one data pin at 328.7 ps at SS, the skew across the block
at 113.4 ps); release-2 (commit dd795a7) was stopped at the top's tree stage once route-o's clock report had failed;
the fixes of route-o's misses were run in the development runs route-p, route-q and route-r
(`runs/2026-12-21-hold-buffers-and-insertion.rst`). The changes against release 1.0:

* Floorplan: the tap store's four pairs are spread over the spine, one to each quarter from column 1's west edge to
  the east end, with soft placement blockages over the channels and a placement density of 0.50
  (`runs/2026-12-21-spine-floorplan.rst`).
* Clock: every spine clock gate is cloned by region after placement, one clone of `ICGx5_ASAP7_75t_SL` for each 24
  or fewer of its registers in a region, and the clones are the leaves of the gate branch; delays go ahead of branch
  roots; the tree builder adds no dummy loads. The tree stage holds every register and macro clock pin to 60 ps at
  SS on the placement's estimate, by a larger driver (a clone may go to `ICGx6p67DC`), by moving a far register to
  the nearest net of the ungated clock, or by a repeater on a long wire; the global route stage judges the clock
  drivers again on the global routes, at 66 ps at SS, and buffers data wires of 150 um or more at the top; the
  repair sessions give the tap-store macros 10 ps more hold margin (`runs/2026-12-21-hold-buffers-and-insertion.rst`).
* Power: both levels' ECO stages swap SLVT and LVT cells to slower flavours where setup slack at SS allows, with a
  20 ps guard (`runs/2026-12-21-power-recovery.rst`). The lane was hardened again for it.
* `make signoff` records both levels' figures and runs the lane's sign-off beside the top's stages; the release
  runs follow it, since `signoff` refuses `--release` together with `--record`.
* Own checks: the idle power check leaves out a block that the simulator names `$unnamedudp1` inside one clock
  gate's cell model, which the timing reader could not parse (route-o).

| Figure | Release 1.0 (release-1) | Release 1.1 (release-3) |
|---|---|---|
| Top cells | 50,249 | 44,039 |
| Top standard-cell area | 7,984.4 um2 | 7,533.9 um2 |
| Lane cells | 22,259 | 22,154 |
| Top hold buffers (tree stage + global route) | 6,831 | 2,543 (2,458 + 85) |
| Top cells in the channels between lanes | 2,268 (route-e) | 0 |
| `eq_clk` insertion at SS | 592.5 ps | 456.9 ps |
| Skew across the block at SS | 75.1 ps | 86.2 ps |
| Full-load standard-cell power | 124.85 mW | 107.44 mW (-13.9%) |
| Idle power, share of full load | 10.48% | 8.89% |
| SLVT share, lane / top / bank | 23.7% / 20.8% / 23.1% | 0.93% / 4.22% / 1.58% |
| Setup at SS, lane / top / flat | +39.0 / +22.5 / +18.1 ps | +20.1 / +20.0 / +20.0 ps |
| Hold at FF, lane / top functional / top shift | +13.8 / +6.2 / +8.0 ps | +17.8 / +8.6 / +8.6 ps |
| Hold at FF, flat, functional / shift | (not kept) | +8.6 / +9.5 ps |
| Static drop in all, VDD / VSS | 1.93% / 1.75% | 1.59% / 1.40% |
| Scan shift | 40 of 40 chains, longest 564 flops | 40 of 40 chains, longest 564 flops |

Every goal of the job that made release 1.1 is met: hold buffers 62.8% fewer (goal 40%), hold at FF no worse
than release 1.0 in both modes and flat, insertion 456.9 ps (goal 580 ps), full-load standard-cell power 13.9%
lower (goal 5%), idle power under 15%, a lower SLVT share at each level, and margins of at least +15 ps of setup
at SS and +5 ps of hold at FF at each level and flat.

## Release 1.2

Release 1.2 is commit 8871d79 and comes from the release run release-4: `make signoff` in a clean checkout of
that commit with an empty `build/`, on this machine, not brought to a later commit midway (see the top of this
README for its outcome, and `runs/2026-12-22-release-4.rst`). The later commits change only documents, this README and the run records, none of which
is an input of a flow stage. The changes against release 1.1, each with its reason in its commit and in
`runs/2026-12-22-tap-rounding-route-s-route-t.rst`:

* RTL: every right-shifted term of the tap update rounds toward zero (commit 824f09d); the specification's RTL
  freeze section gives the reason. The lane's RTL is release 1.1's.
* Constraints: mode shift's false path names the scan flops' D pins only, so the lockup latches and the reset
  synchronizers are timed in shift; the flow-only hold margin on the scan inputs is 30 ps.
* Own checks: `make bank-floorplan-check` holds the placed top to its floorplan and scan targets; flat timing
  times every non-scan register's D pin in mode shift, the registers behind clock gates included.

| Figure | Release 1.1 (release-3) | Release 1.2 (release-4) |
|---|---|---|
| Top cells after synthesis | 38,835 (synthesis of 32f7f04 on release-4's lane abstract) | 40,718 |
| Top placed cells | 44,039 | 46,301 |
| Top standard-cell area | 7,533.9 um2 | 7,738.7 um2 |
| Lane cells | 22,154 | 22,154 |
| Top hold buffers (tree stage + global route) | 2,543 (2,458 + 85) | 2,584 (2,452 + 132) |
| `eq_clk` insertion, skew across the block, gate window at SS | 456.9, 86.2, 5.5 ps | 469.9, 89.7, 4.9 ps |
| Bank power at full load (sign-off, SS) | 189.7 mW | 184.1 mW |
| Full-load standard-cell power, idle share | 107.44 mW, 8.89% | 101.87 mW, 9.41% |
| SLVT share, lane / top / bank | 0.93% / 4.22% / 1.58% | 0.93% / 4.90% / 1.75% |
| Setup at SS, lane / top / flat | +20.1 / +20.0 / +20.0 ps | +20.1 / +20.0 / +20.0 ps |
| Hold at FF, lane / top functional / top shift | +17.8 / +8.6 / +8.6 ps | +17.8 / +8.1 / +8.1 ps |
| Hold at FF, flat, functional / shift | +8.6 / +9.5 ps (shift without gated registers) | +8.1 / +8.1 ps |
| Static drop in all, VDD / VSS | 1.59% / 1.40% | 1.55% / 1.38% |
| Scan shift | 40 of 40 chains | 40 of 40 chains, longest 560 flops |

The rounding logic accounts for most of the top's 2,262 more placed cells: synthesis of commit 32f7f04 on release-4's
lane abstract gives 1,883 cells fewer than release-4's synthesis (a scratch run, not kept).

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
