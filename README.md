# Bindura-MIMO

Bindura-MIMO is one bank of the polarization demultiplexing equalizer of a coherent PON OLT receiver. It
adapts a 2x2 fractionally spaced butterfly for each of eight 500 MBd subcarriers (DP-QPSK or DP-16QAM) and
equalizes four dual-polarization symbols per cycle of `eq_clk` at 1.125 GHz, 4.5 GBd against the 4.0 GBd
that the channelizer delivers. It is built in ASAP7 as two levels: the lane partition `mimo_lane`, hardened
once and placed eight times, and the top `mimo_bank`, whose spine holds the eleven SRAMs, the scheduler, the
update engine and the clock trunk. `TAPS` is 6, set from the first synthesis (see the specification's Sizing
section), so the tap store has eight macros and the bank eleven SRAMs where the plan at TAPS 8 had thirteen.

![mimo_bank at global route, run route-c](runs/images/mimo_bank_groute.png)

**The design is not signed off.** Neither level has passed a whole `signoff run` yet, and the top is not
routed. The table gives each target of the specification with the best figure measured so far and the run that
gave it (runs are described in `runs/runs.rst`).

| Target | Limit | Measured | Run, source |
|---|---|---|---|
| Setup at SS, `eq_clk` 888.8 ps, lane | slack >= 0 | +37.5 ps, routed, extracted | route-b, lane RTL of 18ed51d |
| Setup at SS, top | slack >= 0 | +11.6 ps at global route, after the tree | route-c, flow of c134ae6 |
| Hold at FF, lane | slack >= 0 | +17.5 ps, routed | route-b |
| Hold at FF, top | slack >= 0 | -58.1 ps at global route (miss, scan links) | route-c |
| `eq_clk` insertion to any flop or SRAM | <= 600 ps | 629.5 ps at SS (miss), 402.7 ps at FF | route-c, estimated wires |
| Skew across the block | <= 100 ps | 108.0 ps at SS (miss), 92.8 ps at FF | route-c |
| Skew within a lane | <= 80 ps | 18.1 ps at SS, 13.2 ps at FF | route-c |
| Trunk arrivals at the eight regional gates | within 20 ps | 0.8 ps at SS and FF | route-c |
| Error-to-update latency | <= 16 cycles | 16 cycles, asserted in the RTL | every bench run, commit 0620f00 |
| Idle standard-cell power | <= 15% of full load | 12.86%, synthesized netlists, no tree (estimate) | `checks/idle_power.tcl`, commit e4d9a2a |
| SLVT share of cells | <= 32% | lane 26.1%, top 18.4%, bank 26.2% | route-b; place-a; `checks/slvt_share.tcl` |
| Lane utilization | 60% | 52.1% (miss) | route-b |
| Top channels | <= 12 um | 11.232 um | place-a, route-c |
| Static IR drop | 3% (lane 1.0%, top 2.0%) | not measured | |
| Sustained throughput | >= 4000 MBd | 4000 MBd | bench `workload`, commit e87caf5 |
| Capacity | >= 4500 MBd | 4500 MBd | bench `capacity`, commit e87caf5 |
| Lane DRC and LVS (sign-off decks) | clean | pass | signoff-lane-1 |

Timing figures of the top rest on the SRAMs' typical-only view with a 10% derate, so they are estimates.

What is closed: the specification, interface and review table; the RTL of both levels at full size; the
reference model and the self-checking bench, which passes its eleven runs against the model with the throughput
figures above; mutants at both levels; constraints for both modes; the flow through the clock tree and global
route of both levels; the lane routed with no DRC violation, with its GDS and views. What is open is listed in
`signoff/pending`, one row per item with its figure or cause: chiefly the top's detailed routing, its hold on scan
links, its clock insertion and skew at SS, the lane's utilization, and the first whole sign-off run of each level.

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It checks the vectors against the model, runs the model's tests, the wrapper and unit tests and the four-state
reset simulation, runs `signoff run --only lock,design,bench,mutants` on both levels, takes the lane through
synthesis, floorplan, power grid, scan and placement, holds it to the floorplan and scan targets, and runs
`signoff run --early` on the placed lane and on the top's synthesized netlist.

`make bank-final` builds every stage of both levels, and `make signoff` runs the whole sign-off. Results go to
`build/`, which is a link to a folder outside the checkout. A stage is redone when the content of its inputs
changes.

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
