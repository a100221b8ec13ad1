# Bindura-MIMO

Bindura-MIMO is one bank of the polarization demultiplexing equalizer of a coherent PON OLT receiver. It
adapts a 2x2 fractionally spaced butterfly for each of eight 500 MBd subcarriers (DP-QPSK or DP-16QAM) and
equalizes four dual-polarization symbols per cycle of `eq_clk` at 1.125 GHz, 4.5 GBd against the 4.0 GBd
that the channelizer delivers. It is built in ASAP7 as two levels: the lane partition `mimo_lane`, hardened
once and placed eight times, and the top `mimo_bank`, whose spine holds the eleven SRAMs, the scheduler, the
update engine and the clock trunk. `TAPS` is 6, set from the first synthesis (see the specification's Sizing
section), so the tap store has eight macros and the bank eleven SRAMs where the plan at TAPS 8 had thirteen.

![mimo_bank routed, run route-e](runs/images/mimo_bank_routed.png)

**The design is not signed off.** The lane passed a whole `signoff run` (SIGNOFF PASS, run signoff-lane-3). The
top is routed with its GDS and has had whole sign-off runs in both modes, which fail the checks listed in
`signoff/pending`. The table gives each target of the specification with the best figure measured so far and the
run that gave it (runs are described in `runs/runs.rst`).

| Target | Limit | Measured | Run, source |
|---|---|---|---|
| Setup at SS, `eq_clk` 888.8 ps, lane | slack >= 0 | +55 ps, extracted | signoff-lane-3 on route-d |
| Setup at SS, top | slack >= 0 | +14.0 ps, extracted, also flat across both levels | route-e, signoff-bank-2, `checks/flat_timing.tcl` |
| Hold at FF, lane | slack >= 0 | +18 ps | signoff-lane-3 |
| Hold at FF, top | slack >= 0 | -3.0 ps on 6 endpoints (miss) | route-e, signoff-bank-2 |
| `eq_clk` insertion to any flop or SRAM | <= 600 ps | 565.4 ps at SS, 377.6 ps at FF | route-e, extracted, `flow/clock_report.tcl` |
| Skew across the block | <= 100 ps | 92.1 ps at SS, 83.7 ps at FF | route-e |
| Skew within a lane | <= 80 ps | 16.9 ps at SS, 11.5 ps at FF | route-e |
| Trunk arrivals at the eight regional gates | within 20 ps | 5.7 ps at SS, 5.0 ps at FF | route-e |
| Error-to-update latency | <= 16 cycles | 16 cycles, asserted in the RTL | every bench run, commit 0620f00 |
| Idle standard-cell power | <= 15% of full load | 11.69% (12.99 of 111.14 mW at SS, no wire parasitics) | route-e final netlists, `checks/idle_power.tcl` |
| SLVT share of cells | <= 32% | lane 26.2%, top 21.2%, bank 25.1% | route-d lane, route-e top, `checks/slvt_share.tcl` |
| Lane utilization | 60% at most | 59.0% planned, 58.1% routed | route-d, `checks/utilization.tcl` |
| Top channels | <= 12 um | 9.504 um | route-d |
| Static IR drop | lane 1.0%, top 2.0% | lane 0.474%; top not measured, its grid check fails (pending) | signoff-lane-3; signoff-bank-2 |
| Scan shift through every chain | every chain | 40 of 40 chains (4 lane, 36 top) | routed netlists of route-d and route-e, `checks/scan_shift.sh` |
| Sustained throughput | >= 4000 MBd | 4000 MBd | bench `workload`, every sign-off run |
| Capacity | >= 4500 MBd | 4500 MBd | bench `capacity`, every sign-off run |
| Lane DRC and LVS (sign-off decks) | clean | pass | signoff-lane-3 |
| Top DRC and LVS (sign-off decks) | clean | pass (DRC on 141 of the 703 windows that the deck draws) | signoff-bank-2 |

Timing figures of the top rest on the SRAMs' typical-only view with a 10% derate, so they are estimates.

The RTL is frozen at commit 0620f00 (see the specification's RTL freeze section). From here on an RTL change needs
a reason from a report, a review or a failing test. Coverage of lines and branches (100% and 99.5% at the top,
100% and 100% in the lane) is checked in CI.

What is closed: the specification, interface and review table; the RTL of both levels at full size; the
reference model and the self-checking bench, which passes its eleven runs against the model with the throughput
figures above; coverage and mutants at both levels; constraints for both modes; the flow through GDS at both
levels, with scan chains inside clock groups, the scripted trunk and the top's clock report; the lane's sign-off.
What is open is listed in `signoff/pending`, one row per item with its figure or cause.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the vectors against the model, runs the model's tests, the wrapper and unit tests and the four-state
reset simulation, runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, takes the lane through
synthesis, floorplan, power grid, scan and placement, holds it to the floorplan and scan targets, and runs
`signoff run --early` on the placed lane and on the top's synthesized netlist.

`make bank-final` builds every stage of both levels, and `make signoff` runs the whole sign-off of both levels and
the project's own checks (`checks/`) on the final databases. Results go to `build/`, which is a link to a folder
outside the checkout. A stage is redone when the content of its inputs changes. Stages run at 8 threads and the
top's detailed route at 12, since a stage repeats exactly only at the same thread count.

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
