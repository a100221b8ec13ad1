# Bindura-MIMO

Bindura-MIMO is one bank of the polarization demultiplexing equalizer of a coherent PON OLT receiver. It
adapts a 2x2 fractionally spaced butterfly for each of eight 500 MBd subcarriers (DP-QPSK or DP-16QAM) and
equalizes four dual-polarization symbols per cycle of `eq_clk` at 1.125 GHz, 4.5 GBd against the 4.0 GBd
that the channelizer delivers. It is built in ASAP7 as two levels: the lane partition `mimo_lane`, hardened
once and placed eight times, and the top `mimo_bank`, whose spine holds the eleven SRAMs, the scheduler, the
update engine and the clock trunk. `TAPS` is 6, set from the first synthesis (see the specification's Sizing
section), so the tap store has eight macros and the bank eleven SRAMs where the plan at TAPS 8 had thirteen.

![mimo_bank routed, run route-h](runs/images/mimo_bank_routed.png)

**Both levels are signed off.** The release run release-1, `make signoff` from a clean checkout of commit 1e5f21e
with an empty `build/`, gave SIGNOFF PASS at `mimo_lane` (on its run route-f) and at `mimo_bank` (on its run
route-h), and every own check in `checks/` passed (see Release 1.0 below). The table gives each target of the
specification with its measured figure and the run that gave it. Runs are described in `runs/runs.rst`. The
development build's runs of the same stages (route-f, route-h, signoff-lane-4, signoff-bank-5) gave the same
databases and figures.

| Target | Limit | Measured | Run, source |
|---|---|---|---|
| Setup at SS, `eq_clk` 888.8 ps, lane | slack >= 0 | +39.0 ps, extracted | release-1, route-f |
| Setup at SS, top | slack >= 0 | +22.5 ps, extracted; flat across both levels +18.1 ps | release-1, route-h; `checks/flat_timing.tcl` |
| Hold at FF, lane | slack >= 0 | +13.8 ps | release-1 |
| Hold at FF, top, functional mode | slack >= 0 | +6.2 ps; flat +6.2 ps | release-1; `checks/flat_timing.tcl` |
| Hold at FF, top, scan shift | slack >= 0 | +8.0 ps; flat +8.0 ps | release-1; `checks/flat_timing.tcl` |
| `eq_clk` insertion to any flop or SRAM | <= 600 ps | 592.5 ps at SS, 391.7 ps at FF | release-1, extracted, `flow/clock_report.tcl` (`doc/clock_report.rst`) |
| Skew across the block | <= 100 ps | 75.1 ps at SS, 71.3 ps at FF | release-1 |
| Skew within a lane | <= 80 ps | 10.4 ps at SS, 7.6 ps at FF | release-1 |
| Trunk arrivals at the eight regional gates | within 20 ps | 3.9 ps at SS, 2.8 ps at FF | release-1 |
| Error-to-update latency | <= 16 cycles | 16 cycles, asserted in the RTL | every bench run |
| Idle standard-cell power | <= 15% of full load | 10.48% (13.08 of 124.85 mW at SS, extracted parasitics) | release-1, `checks/idle_power.tcl` |
| SLVT share of cells | <= 32% | lane 23.7%, top 20.8%, bank 23.1% | release-1, `checks/slvt_share.tcl` |
| Lane utilization | 60% at most | 55.9% planned, 55.3% routed | release-1, `checks/utilization.tcl` |
| Top channels | <= 12 um | 11.232 um | release-1, `checks/utilization.tcl` |
| Static IR drop, share of each level | lane 1.0%, top 2.0%, 3.0% in all | lane 0.489% (VDD) and 0.284% (VSS); top 1.44% (VDD) and 1.46% (VSS); 1.93% and 1.75% in all | release-1, `checks/ir_split.py` |
| Scan shift through every chain | every chain | 40 of 40 chains (4 lane, 36 top), longest 564 flops | release-1, `checks/scan_shift.sh` |
| Sustained throughput | >= 4000 MBd | 4000 MBd | bench `workload`, every sign-off run |
| Capacity | >= 4500 MBd | 4500 MBd | bench `capacity`, every sign-off run |
| DRC and LVS (sign-off decks), both levels | clean | pass | release-1 |

Timing figures of the top rest on the SRAMs' typical-only view with a 10% derate, so they are estimates. The
top's static drop rests on the chip's M8 straps crossing the landing pads at the pitch given in the integration
notes (pad rows every 8.64 um for each net).

The RTL was frozen at commit 0620f00, and one change has been made since, with its reason in the specification's
RTL freeze section: the lane no longer computes the y output's CMA error, which no logic read (commit bc4b733).
Coverage of lines and branches (100% and 99.5% at the top, 100% and 100% in the lane) is checked in CI. One
mutant of the top survives the bench (`lane_busy` stuck at 1 in the regional gates, which costs clock power
only), since the bench may not look inside the design; `doc/verification.rst` lists it.

What is closed: the specification, interface and review table; the RTL of both levels at full size; the
reference model and the self-checking bench, which passes its eleven runs against the model with the throughput
figures above; coverage and mutants at both levels; constraints for both modes; the flow through GDS at both
levels, with balanced scan chains, the scripted trunk, a power grid in one piece and a timing ECO by threshold
voltage swaps; the clock report; sign-off of both levels. `signoff/pending` is empty.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the vectors against the model, runs the model's tests, the wrapper and unit tests and the four-state
reset simulation, runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, takes the lane through
synthesis, floorplan, power grid, scan and placement, holds it to the floorplan and scan targets, and runs
`signoff run --early` on the placed lane and on the top's synthesized netlist.

`make bank-final` builds every stage of both levels, the top's timing ECO (`make bank-eco`) included,
and `make signoff` then writes the clock report and runs the whole sign-off of both levels and the project's own checks
(`checks/`) on the final databases; it runs every part and fails at the end if any part failed. Results go to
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
clocks and the budgets for the chip team, and `doc/clock_report.rst` is the clock report of run route-h, generated
by `flow/clock_report.tcl`.

Tools the project needs: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs a level
off), OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, Python 3 with NumPy, and GNU make.

## Release 1.0

Release 1.0 is commit 1e5f21e, tagged `v1.0`, and comes from the release run release-1: `make signoff` in a clean
checkout with an empty `build/`, on this machine. The checkout was made at commit 4c644ad, which built every stage,
and was brought to 1e5f21e before the sign-off step. The commits in between change the bench, the SRAM models,
`signoff/pending` and documents, none of which is an input of a flow stage, so the databases are those of 1e5f21e.
The run gave SIGNOFF PASS at both levels, and every own check passed. `make views` in the same checkout passed, and
`signoff run --release` passed at both levels on the development build, whose databases are bit-identical to the
release run's. Later commits change only this README, the run records and the clock report's header, which names
the run.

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
