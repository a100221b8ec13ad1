Release run release-1
=====================

Release-1 is the run of ``make signoff`` that release 1.0 comes from. It ran in a clone of the repository with an
empty ``build/``, with the locked limits beside the clone for the lock check, at 8 threads a stage and 12 for the top's detailed route.

The clone was made at commit 4c644ad. ``make lane-abstract`` built the lane while the development build of the
top (route-h) was still running, and ``make signoff`` then built the top and ran the sign-off. Before the
sign-off step the clone was brought to commit d595723 and then 1e5f21e. Those commits change the bench, the SRAM
models, ``signoff/pending`` and documents, and no input of a flow stage, so no stage ran again.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Wall time
   * - lane, synthesis to views
     - same databases and views as route-f (``final.odb``, LEF and Liberty bit-identical; the GDS differs in its
       header)
     - about 25 minutes
   * - top, synthesis to GDS
     - same databases as route-h (``droute.odb``, ``eco.odb``, ``final.odb`` and ``final.v`` bit-identical; the
       SPEF differs in its date line)
     - about 70 minutes
   * - clock report
     - CLOCK REPORT PASS, the same figures as route-h
     - 
   * - ``signoff run signoff/mimo_lane.toml``
     - SIGNOFF PASS mimo_lane: 28 passed
     - about 20 minutes
   * - ``signoff run signoff/mimo_bank.toml``
     - SIGNOFF PASS mimo_bank: 30 passed; every figure equal to signoff-bank-5's but the simulation time
     - about 45 minutes
   * - own checks (``make -k checks CHECK_STAGE=final``)
     - utilization, SLVT share, idle power, scan shift, flat timing and IR split pass, each with its bad-input
       test
     - about 45 minutes

The machine ran other jobs beside it (the development build, a CI rehearsal and the release runs below), so
the times are longer than alone.

``make views`` in the same clone passed, with the M7 check at 0 shapes on reserved tracks and 9,859 landing pads
on free tracks. ``signoff run --release`` of each level on the development build, whose databases are the same,
gave SIGNOFF PASS at both levels (mimo_lane 28 passed, mimo_bank 30 passed). A ``--release`` run with ``--only``,
as first planned for the mutants and coverage, is refused by the tool (``a release runs every check: drop
--only``).

Main figures::

    SIGNOFF PASS mimo_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS mimo_bank: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    setup_slack_ns 0.02246  hold_slack_func_FF_ns 0.006198  hold_slack_shift_FF_ns 0.008013
    ir_drop_pct 1.463  power_mw 207.2  placed_cells 50249
    FIGURE idle_power_ratio_pct 10.48
    FIGURE scan_bank_longest_chain 564
    FIGURE ir_drop_sum_vdd_pct 1.925
    FIGURE ir_drop_sum_vss_pct 1.748
