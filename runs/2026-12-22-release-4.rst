Release run release-4 (release 1.2)
===================================

``make signoff`` of commit 8871d79 in a clean clone with an empty ``build/``, on this machine, with nothing else
running beside it but the runs named below. Stages at 8 threads, the top's detailed route at 12, the sign-off
runs at 6 cores. The flow inputs are those of commit 13889be, which route-t ran in the development build.

Outcome
-------

``make signoff`` exited 0 after 2 h 6 min (wall clock): the lane's stages took 17 minutes, the top's 42 (synthesis
2, global placement 6, tree 3, global route 7, detailed route 15, ECO 6, final 2), and the top's sign-off run about
an hour. Then, in the same clone:

* ``signoff run signoff/mimo_lane.toml --release --out build/signoff/mimo_lane.release``, started once the lane's
  record run had ended, beside the top's stages: SIGNOFF PASS, 28 checks.
* ``make views`` (4 threads), beside the top's sign-off run: views of both levels; M7 TRACKS PASS, and the
  check's bad-input test finds all five faults.
* ``signoff run signoff/mimo_bank.toml --release --out build/signoff/mimo_bank.release``: SIGNOFF PASS, 30
  checks. The top's mutant survivor is ``lane_busy`` stuck at 1, as in both record runs.

Excerpts::

    SIGNOFF PASS mimo_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mimo_bank: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    CLOCK REPORT PASS
    FLOORPLAN CHECK PASS: build/flow/mimo_bank/dplace.odb
    FIGURE flat_hold_wns_func_fast_ns 0.0081
    FIGURE flat_hold_wns_shift_fast_ns 0.0081
    FIGURE flat_shift_capture_hold_fast_ps 24.9
    FIGURE idle_power_ratio_pct 9.41
    FIGURE ir_drop_sum_vdd_pct 1.549
    FIGURE ir_drop_sum_vss_pct 1.379
    SIGNOFF PASS mimo_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mimo_bank: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record runs wrote the same figures to ``runs/signoff.csv`` as route-t's, so the file is unchanged. The clock
report, the own checks' figures and the hold-buffer counts (2,452 at the tree stage, 132 at global route) equal
route-t's too; only the clock report's header was regenerated with the run's name
(``CLOCK_REPORT_RUN=release-4 CLOCK_REPORT_COMMIT=8871d79``).

Views
-----

The pin table of the integration notes (``doc/integration_pins.inc``) was regenerated from release-4's LEF. Its
supply rows had been written from route-g's LEF and were stale: the LEF has 4,832 VDD and 5,054 VSS landing pads on
M7, with columns on a 0.768 um grid and rows every 8.64 um, where the table still gave 180 and 170 pads. The
signal pins did not change.

Top cell count
--------------

The top's placed cells rose from 44,039 (release-3) to 46,301. To see where, commit 32f7f04 (release 1.1) was
synthesized in a scratch clone with release-4's lane abstract (``flow/synth.sh mimo_bank`` at 4 threads): 38,835
cells and 6,002.6 um2, against release-4's 40,718 cells and 6,163.7 um2. The tap update's rounding (commit
824f09d), the only RTL change between them, thus accounts for 1,883 of the 2,262 cells; the rest came in
placement and repair, which were not compared stage by stage.
