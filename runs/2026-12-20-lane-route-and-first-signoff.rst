Lane routed, and its first full sign-off run (runs route-b and signoff-lane-1)
==============================================================================

The lane RTL of commit 18ed51d went through the clock tree, routing, fill and GDS, and the abstract for the
top (LEF, and Liberty at the slow, typical and fast corners, each written in its own session).

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - WNS SS (ps)
     - Hold SS / FF (ps)
     - Overflow / DRC
     - Time (s)
   * - clock tree
     - 23,655
     - +54.0
     - +47.7 / +18.9
     - 
     - 83
   * - global route
     - 23,663
     - +31.0
     - +48.1 / +20.0
     - 0
     - 66
   * - detailed route
     - 23,663
     - +31.0
     - +48.1 / +20.0
     - 0 / 0
     - 946
   * - final (parasitics extracted)
     - 23,663
     - +37.5
     - +45.8 / +17.5
     - 0 / 0
     - 53

.. image:: images/mimo_lane_routed.png

``signoff run signoff/mimo_lane.toml`` on that database passed 17 checks, among them slack, clocks,
electrical, routing, placement, grid, drc, lvs, coverage and mutants:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 270 s
   PASS  drc          3 of 3 items passed, 770 s
   FAIL  parasitics   0 of 3 items passed, 269 s
           fail SS: 72 of 23803 loaded nets have no or partial parasitics (unrouted or open?): scan_enable_0_0956, ...
   ERROR equiv        0 of 1 items passed, 30 s
           error run: yosys exited with 1: .../layout/final.v:29527: ERROR: Cannot add cell `\scan_enable_0_0956'
           because a signal with the same name was already created ...
   FAIL  sdc          12 of 20 items passed, 413 s
           fail input_delay/func: ctl_format, ctl_half, ctl_mode and 270 more: no [[timing.port]] gives input_ns
   FAIL  gatesim      0 of 11 items passed, 561 s
           fail synth/test=workload: fails from seed3, ones: %Error: mimo_datapath.sv:204: Assertion failed in
           mimo_bank_tb.dut.u_datapath.a_visit_spacing
   SIGNOFF FAIL mimo_lane (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, crossings, power,
   ir, parasitics, sdc, record

Diagnosis and fixes:

* One name, two objects. The scan enable tree gave a buffer and a net the same name, so Yosys could not read the
  final netlist, which stopped equiv, rtl, structure, crossings, power, ir and the final gate simulation, and the
  extractor left those 72 nets without parasitics. The tree now names buffers ``scan_enable_buffer_*`` and nets
  ``scan_enable_net_*`` (commit d3f7773). Not rerun yet.
* The lane's port budgets were only in its SDC. They are now stated as ``[[timing.port]]`` entries in
  ``signoff/mimo_lane.toml`` (inputs 355.5 ps, outputs 444.4 ps in func). Not rerun yet.
* An assertion in the datapath fired from a random start in gate simulation before the reset had acted, because
  the bench declared both resets low, so the reset synchronizers saw no falling edge and cleared only on the first
  clock edge. The bench now lets both resets fall before the first clock edge. Not rerun at gate level yet.
* ``record`` needs a first ``--record`` run, which is left until the other checks pass.

Still open from this run: the lane's utilization is 52.1% (2,995.7 um2 of cells in a 5,753.7 um2 core) against the
specification's 60%. The outline took 20% for the tree and repair, and the lane grew about 8% because it met timing
with ease. The next outline takes the measured growth.
