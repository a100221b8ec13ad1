# Bindura-MIMO

Bindura-MIMO is one bank of the polarization demultiplexing equalizer of a coherent PON OLT receiver. It
adapts a 2x2 fractionally spaced butterfly for each of eight 500 MBd subcarriers (DP-QPSK or DP-16QAM) and
equalizes four dual-polarization symbols per cycle of `eq_clk` at 1.125 GHz, 4.5 GBd against the 4.0 GBd
that the channelizer delivers. It is built in ASAP7 as two levels: the lane partition `mimo_lane`, hardened
once and placed eight times, and the top `mimo_bank`, whose spine holds the eleven SRAMs, the scheduler, the
update engine and the clock trunk. `TAPS` is 6, set from the first synthesis (see the specification's Sizing
section), so the tap store has eight macros and the bank eleven SRAMs where the plan at TAPS 8 had thirteen.

![mimo_bank routed, run route-g](runs/images/mimo_bank_routed.png)

**The design is not signed off.** The lane passes a whole `signoff run` (SIGNOFF PASS, run signoff-lane-4 on
route-f). The top (run route-g, commit 23cf317) passes 23 checks of its whole sign-off run signoff-bank-4 and misses
these: static IR drop (21.0% against its 2.0% share, first measured in this run), hold in scan shift at FF on one
scan input (-1.9 ps), two DRC markers of rule M6.W.3, and equivalence (and RTL comparison) on the 32 lane scan
inputs that the scan stitching rewires. Each stands in `signoff/pending` with its figure, cause and the next step.
The table gives each target of the specification with its measured figure and the run that gave it (runs are
described in `runs/runs.rst`). The top's rows in `runs/signoff.csv` come from signoff-bank-4, which failed.

| Target | Limit | Measured | Run, source |
|---|---|---|---|
| Setup at SS, `eq_clk` 888.8 ps, lane | slack >= 0 | +39.0 ps, extracted | signoff-lane-4 on route-f |
| Setup at SS, top | slack >= 0 | +12.2 ps, extracted, also flat across both levels | signoff-bank-4 on route-g, `checks/flat_timing.tcl` |
| Hold at FF, lane | slack >= 0 | +13.8 ps | signoff-lane-4 |
| Hold at FF, top, functional mode | slack >= 0 | met; flat across both levels +1.6 ps | signoff-bank-4, `checks/flat_timing.tcl` |
| Hold at FF, top, scan shift | slack >= 0 | -1.9 ps, one endpoint, `scan_in[22]` to its first flop (miss); flat +1.1 ps | signoff-bank-4, `checks/flat_timing.tcl` |
| `eq_clk` insertion to any flop or SRAM | <= 600 ps | 594.9 ps at SS, 395.3 ps at FF | route-g, extracted, `flow/clock_report.tcl` (`doc/clock_report.rst`) |
| Skew across the block | <= 100 ps | 82.7 ps at SS, 81.1 ps at FF | route-g |
| Skew within a lane | <= 80 ps | 10.4 ps at SS, 7.6 ps at FF | route-g |
| Trunk arrivals at the eight regional gates | within 20 ps | 7.9 ps at SS, 6.3 ps at FF | route-g |
| Error-to-update latency | <= 16 cycles | 16 cycles, asserted in the RTL | every bench run |
| Idle standard-cell power | <= 15% of full load | 10.46% (13.07 of 124.94 mW at SS, extracted parasitics) | route-f and route-g final netlists with extracted parasitics, `checks/idle_power.tcl` |
| SLVT share of cells | <= 32% | lane 23.7%, top 20.7%, bank 23.0% | route-f, route-g, `checks/slvt_share.tcl` |
| Lane utilization | 60% at most | 55.9% planned, 55.3% routed | route-f, `checks/utilization.tcl` |
| Top channels | <= 12 um | 11.232 um | route-g |
| Static IR drop, share of each level | lane 1.0%, top 2.0% | lane 0.489% (VDD); top 21.0% (VDD) and 13.2% (VSS), a miss | signoff-lane-4, signoff-bank-4 |
| Scan shift through every chain | every chain | 40 of 40 chains (4 lane, 36 top), longest 564 flops | routed netlists of route-f and route-g, `checks/scan_shift.sh` |
| Sustained throughput | >= 4000 MBd | 4000 MBd | bench `workload`, every sign-off run |
| Capacity | >= 4500 MBd | 4500 MBd | bench `capacity`, every sign-off run |
| Lane DRC and LVS (sign-off decks) | clean | pass | signoff-lane-4 |
| Top DRC and LVS (sign-off decks) | clean | LVS passes; DRC 2 markers of M6.W.3, likely on the trunk's double-width M6 (141 of 703 windows), a miss | signoff-bank-4 |

Timing figures of the top rest on the SRAMs' typical-only view with a 10% derate, so they are estimates.

The RTL was frozen at commit 0620f00, and one change has been made since, with its reason in the specification's
RTL freeze section: the lane no longer computes the y output's CMA error, which no logic read (commit bc4b733).
Coverage of lines and branches (100% and 99.5% at the top, 100% and 100% in the lane) is checked in CI.

What is closed: the specification, interface and review table; the RTL of both levels at full size; the
reference model and the self-checking bench, which passes its eleven runs against the model with the throughput
figures above; coverage and mutants at both levels, with the main bench alone meeting both bars; constraints for
both modes; the flow through GDS at both levels, with balanced scan chains, the scripted trunk, a power grid in one
piece and a timing ECO by threshold voltage swaps; the clock report; the lane's sign-off. What is open is listed in
`signoff/pending`, one row per item with its figure or cause.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the vectors against the model, runs the model's tests, the wrapper and unit tests and the four-state
reset simulation, runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, takes the lane through
synthesis, floorplan, power grid, scan and placement, holds it to the floorplan and scan targets, and runs
`signoff run --early` on the placed lane and on the top's synthesized netlist.

`make bank-final` builds every stage of both levels, the top's timing ECO (`make bank-eco`) included, and
`make signoff` then writes the clock report and runs the whole sign-off of both levels and the project's own checks
(`checks/`) on the final databases; it runs every part and fails at the end if any part failed. Results go to
`build/`, which is a link to a folder outside the checkout. A stage is redone when the content of its inputs
changes. Stages run at 8 threads and the top's detailed route at 12, since a stage repeats exactly only at the same
thread count. A whole build from an empty `build/` takes about two and a half hours on this machine, and sign-off
about an hour more.

## Hand-off views

`make views` writes, for both levels from the final databases, the GDS, the LEF abstract, Liberty at SS, TT and FF
(one corner a session, from an SDC without a driving cell), the final netlist, the SPEF and the SDC of each mode,
under `build/views/LEVEL/`. It also holds the top's LEF and database to the chip's reserved M7 tracks
(`checks/m7_tracks.tcl`). `doc/integration.rst` describes the views, the pins, the supply landing pads, the
clocks and the budgets for the chip team, and `doc/clock_report.rst` is the clock report of run route-g, generated
by `flow/clock_report.tcl`.

Tools the project needs: the `signoff` command (the project's sign-off; only its SIGNOFF PASS signs a level
off), OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5,
Icarus Verilog, KLayout, Python 3 with NumPy, and GNU make.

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
