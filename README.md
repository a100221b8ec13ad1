# Bindura-MIMO

Bindura-MIMO is one bank of the polarization demultiplexing equalizer of a coherent PON OLT receiver. It
adapts a 2x2 fractionally spaced butterfly for each of eight 500 MBd subcarriers (DP-QPSK or DP-16QAM) and
equalizes four dual-polarization symbols per cycle of `eq_clk` at 1.125 GHz, 4.5 GBd against the 4.0 GBd
that the channelizer delivers. It is built in ASAP7 as two levels: the lane partition `mimo_lane`, hardened
once and placed eight times, and the top `mimo_bank`, whose spine holds the eleven SRAMs, the scheduler, the
update engine and the clock trunk. `TAPS` is 6 (see the specification's Sizing section: by placed cells the bank
comes nearest the plan with 6), so the tap store has eight macros and the bank eleven SRAMs where the plan at
TAPS 8 had thirteen.

![mimo_bank routed, run route-o](runs/images/mimo_bank_routed_route-o.png)

**Release 1.0 is signed off; release 1.1 is in work on `main` and not released.** Release 1.0 (commit 1e5f21e, run
release-1) signs off both levels; its figures are in the Release 1.0 section below. Release 1.1's flow was run
from a clean checkout this time (route-o, `make signoff` of commit ac75b39): `mimo_lane` gave SIGNOFF PASS and
passed its release run, and `mimo_bank` failed three items, each by a few picoseconds: two register clock pins at
61.6 ps of clock slew at TT (limit 60), one data pin at 328.7 ps of slew at SS (limit 320), and the skew across
the block at 113.4 ps at SS (limit 100, the clock report's). `main` holds fixes of all three. None has been through detailed routing and sign-off yet: the development run route-p (route-o's placement, the fixes but the global routes' slew check) was routed but not taken through its ECO and sign-off: its latest register came 34 ps earlier than route-o's and the 209 um wire got a buffer, while four register clock pins of one clone stayed over the TT slew limit and a new data pin read 343.5 ps of slew at SS before the ECO; the global routes' slew check ran alone as route-q, where the worst register clock pin read 49.9 ps at TT on that stage's estimate. The release run of `main`, `make signoff` from a clean checkout, is the next step (see Release 1.1 below). The table gives each target of the
specification with route-o's figure.

| Target | Limit | Measured (route-o) | Run, source |
|---|---|---|---|
| Setup at SS, `eq_clk` 888.8 ps, lane | slack >= 0 | +20.1 ps, extracted | signoff-lane-o |
| Setup at SS, top | slack >= 0 | +20.1 ps, extracted; flat across both levels +20.0 ps | signoff-bank-o; route-o, `checks/flat_timing.tcl` |
| Hold at FF, lane | slack >= 0 | +17.8 ps | signoff-lane-o |
| Hold at FF, top, functional mode | slack >= 0 | +10.8 ps; flat +10.8 ps | signoff-bank-o; route-o, `checks/flat_timing.tcl` |
| Hold at FF, top, scan shift | slack >= 0 | +10.8 ps; flat +14.2 ps | signoff-bank-o; route-o, `checks/flat_timing.tcl` |
| `eq_clk` insertion to any flop or SRAM | <= 600 ps | 492.4 ps at SS, 319.3 ps at FF | route-o, extracted, `flow/clock_report.tcl` (`doc/clock_report.rst`) |
| Skew across the block | <= 100 ps | **113.4 ps: not met** at SS, 80.8 ps at FF | route-o, clock report |
| Skew within a lane | <= 80 ps | 13.2 ps at SS, 9.5 ps at FF | route-o, clock report |
| Trunk arrivals at the eight regional gates | within 20 ps | 3.9 ps at SS, 3.5 ps at FF | route-o, clock report |
| Clock slew at TT | <= 60 ps | top **61.6 ps at 2 of 10,931 register clock pins: not met**, lane 14.6 ps | signoff-lane-o, signoff-bank-o |
| Slew at SS, every pin | <= 320 ps | **328.7 ps at 1 pin (a 209 um wire to lane 7): not met** | signoff-bank-o |
| Error-to-update latency | <= 16 cycles | 16 cycles, asserted in the RTL | every bench run |
| Idle standard-cell power | <= 15% of full load | 8.86% (9.50 of 107.24 mW at SS, extracted parasitics) | route-o, `checks/idle_power.tcl` (with the fix of its activity files) |
| SLVT share of cells | <= 32% | lane 0.93%, top 4.34%, bank 1.61% | route-o, `checks/slvt_share.tcl` |
| Lane utilization | 60% at most | 55.9% planned, 55.1% placed | route-o, `checks/utilization.tcl` |
| Top channels | <= 12 um | 11.232 um, 0 cells in them | route-o, `checks/utilization.tcl` |
| Static IR drop, share of each level | lane 1.0%, top 2.0%, 3.0% in all | lane 0.480% (VDD) and 0.277% (VSS); top 1.111% (VDD) and 1.126% (VSS); 1.59% (VDD) and 1.40% (VSS) in all | signoff-lane-o, signoff-bank-o (the sum by hand; `checks/ir_split.py` was not run on route-o) |
| Scan shift through every chain | every chain | 40 of 40 chains (4 lane, 36 top), longest 564 flops | route-o, `checks/scan_shift.sh` |
| Sustained throughput | >= 4000 MBd | 4000 MBd | bench `workload`, every sign-off run |
| Capacity | >= 4500 MBd | 4500 MBd | bench `capacity`, every sign-off run |
| DRC and LVS (sign-off decks), both levels | clean | pass | signoff-lane-o, signoff-bank-o |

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
release 1.0 and release 1.1. What is open: route-o's three misses at the top, whose fixes are on `main` and in the development run route-p but not yet in a release run, and release 1.1's release run. `signoff/pending` is empty.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the vectors against the model, runs the model's tests, the wrapper and unit tests and the four-state
reset simulation, runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, takes the lane through
synthesis, floorplan, power grid, scan and placement, holds it to the floorplan and scan targets, and runs
`signoff run --early` on the placed lane and on the top's synthesized netlist.

`make bank-final` builds every stage of both levels, each level's ECO for hold and leakage (`make lane-eco`,
`make bank-eco`) included, and `make signoff` builds them, writes the clock report and runs the whole sign-off of
both levels with `--record`, the project's own checks (`checks/`) and the power breakdown (`make power-breakdown`)
on the final databases. The lane's sign-off run goes beside the top's stages, and the own checks beside the top's
sign-off run; each sign-off run's output is in `build/signoff/LEVEL.log`. It runs every part and fails at the end if
any part failed. The release bars compare a run's figures with `runs/signoff.csv`, and `signoff` refuses
`--release` together with `--record`, so `signoff run signoff/LEVEL.toml --release` is run after `make signoff`.
Results go to `build/`, which is a link to a folder outside the checkout. A stage is redone when the content of its
inputs changes. Stages run at 8 threads and the top's detailed route at 12, since a stage repeats exactly only at
the same thread count. In route-o, on this machine and beside other runs, the lane's stages took about 40 minutes and the top's about 100 (its detailed route 50), the top's sign-off run 78 minutes (its DRC most of it), and the own checks about 45 minutes.

## Hand-off views

`make views` writes, for both levels from the final databases, the GDS, the LEF abstract, Liberty at SS, TT and FF
(one corner a session, from an SDC without a driving cell), the final netlist, the SPEF and the SDC of each mode,
under `build/views/LEVEL/`. It also holds the top's LEF and database to the chip's reserved M7 tracks
(`checks/m7_tracks.tcl`). `doc/integration.rst` describes the views, the pins, the supply landing pads, the
clocks and the budgets for the chip team, and `doc/clock_report.rst` is the clock report of run route-o (it fails the skew across the block), generated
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

Release 1.1 recovers power and area at the top and fixes the spine's floorplan, and must keep every target of
the specification. It is not released. Its first release run (route-o, `make signoff` in a clean checkout of
commit ac75b39) built both levels; its sign-off steps were refused, since `signoff` does not take `--release`
with `--record`, and were made by hand in the same checkout. The lane passed, also under the release bars; the top
missed the three items above. The second release run, release-2 (commit dd795a7, whose `make signoff` records
without the release bars), was stopped at the top's tree stage when route-o's clock report failed. The fixes of
route-o's misses are on `main` (route-p and route-q above); `main` has not been run from a clean checkout, so
release 1.1 is not marked. The RTL is release 1.0's. The changes against release 1.0:

* Floorplan: the tap store's four pairs are spread over the spine, one to each quarter from column 1's west edge to
  the east end, with soft placement blockages over the channels and a placement density of 0.50
  (`runs/2026-12-21-spine-floorplan.rst`).
* Clock: every spine clock gate is cloned by region after placement, one clone of `ICGx5_ASAP7_75t_SL` for each 24
  or fewer of its registers in a region, and the clones are the leaves of the gate branch; delays go ahead of branch
  roots; the tree builder adds no dummy loads. The tree stage holds every register and macro clock pin to about
  50 ps at TT through SS, by a larger driver or a repeater on a long wire, and the repair sessions give the
  tap-store macros 10 ps more hold margin (`runs/2026-12-21-hold-buffers-and-insertion.rst`).
* Power: both levels' ECO stages swap SLVT and LVT cells to slower flavours where setup slack at SS allows, with a
  20 ps guard (`runs/2026-12-21-power-recovery.rst`). The lane was hardened again for it.
* `make signoff` records both levels' figures and runs the lane's sign-off beside the top's stages; the release
  runs follow it.
* Own checks: the idle power check leaves out a block that the simulator names `$unnamedudp1` inside one clock
  gate's cell model, which the timing reader could not parse (route-o).

| Figure | Release 1.0 (release-1) | route-o |
|---|---|---|
| Top cells | 50,249 | 43,916 |
| Top standard-cell area | 7,984.4 um2 | 7,494.0 um2 |
| Lane cells | 22,259 | 22,154 |
| Top hold buffers | 6,831 | 2,542 |
| Top cells in the channels between lanes | 2,268 (route-e) | 0 |
| `eq_clk` insertion at SS | 592.5 ps | 492.4 ps |
| Skew across the block at SS | 75.1 ps | **113.4 ps: not met** |
| Full-load standard-cell power | 124.85 mW | 107.24 mW |
| Idle power, share of full load | 10.48% | 8.86% |
| SLVT share, lane / top / bank | 23.7% / 20.8% / 23.1% | 0.93% / 4.34% / 1.61% |
| Setup at SS, lane / top / flat | +39.0 / +22.5 / +18.1 ps | +20.1 ps / +20.1 ps / +20.0 ps |
| Hold at FF, lane / top functional / top shift | +13.8 / +6.2 / +8.0 ps | +17.8 ps / +10.8 ps / +10.8 ps |
| Hold at FF, flat, functional / shift | (not kept) | +10.8 ps / +14.2 ps |
| Static drop in all, VDD / VSS | 1.93% / 1.75% | 1.59% (VDD) and 1.40% (VSS) |
| Scan shift | 40 of 40 chains, longest 564 flops | 40 of 40 chains (4 lane, 36 top), longest 564 flops |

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
