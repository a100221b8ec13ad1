Tap update rounding, shift exceptions and the top's floorplan check: route-s and route-t
=========================================================================================

The tap updater floored every right-shifted term, which biased each small term by about -1/2 and pulled the
taps of an equalized channel away from the centre spike. The RTL, the model and the specification now round a
right shift toward zero (commits 824f09d and 09b6dae). Mode shift's false path to every D pin also covered the
lockup latches and the reset synchronizers, and now names the scan flops only (824f09d, 148fddb). The top's
floorplan check had never run; ``make signoff`` now runs it on the placed top (4e76919). Each change needed a new
run of the top, since the updater is in the spine. The lane's RTL and constraints did not change.

Both runs are ``make signoff`` in the development checkout, whose ``build/`` was empty at the start of the
session, at 8 threads a stage and 12 for the top's detailed route.

Route-s
-------

Flow inputs of commit 148fddb (the shift SDC's filter was widened to the DFFHQN flops while the top's sign-off
run was going; on the final netlists, which hold no DFFHQN cell, it names the same 10,925 D pins). SIGNOFF PASS at
both levels (lane 27 checks, top 29), clock report pass, every own check pass but flat timing::

    FIGURE flat_hold_wns_shift_fast_ns -0.0023
    MISS hold slack -0.0023 ns in mode shift at fast
    FIGURE flat_shift_capture_hold_fast_ps 24.9

The miss is ``scan_in[32]`` to its first flop ``u_datapath/u_tap_feed/column_x[39]``. Sign-off gives the same
path +12.4 ps, because it takes the port budget from a top register at 248.2 ps, where the flat timing's mean
arrival over the top's and the lanes' registers is 232.7 ps. The flat check had not timed the path before:
OpenSTA passes no rising edge through a clock gate whose SE pin is held at 1, so its mode shift had left every
register behind a clock gate untimed. Commit 4e76919 puts ``scan_en``'s value on the scan flops' SE pins only in
that check.

Fix: the flow-only margin on the scan inputs' minimum input delay goes from 10 to 30 ps (commit 13889be).

Route-t
-------

Flow inputs of commit 13889be, the top rebuilt from synthesis. ``make signoff`` exited 0: SIGNOFF PASS at both
levels, clock report pass, every own check pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (release-3)
     - Route-s
     - Route-t
   * - top placed cells (sign-off)
     - 44,039
     - 46,301
     - 46,301
   * - hold buffers, tree stage + global route
     - 2,458 + 85
     - 2,443 + 147
     - 2,452 + 132
   * - setup at SS, top / flat
     - +20.0 / +20.0 ps
     - +20.0 / +20.0 ps
     - +20.0 / +20.0 ps
   * - hold at FF, top functional / shift
     - +8.6 / +8.6 ps
     - +8.0 / +8.8 ps
     - +8.1 / +8.1 ps
   * - hold at FF, flat functional / shift
     - +8.6 / +9.5 ps (shift without gated registers)
     - +8.0 / -2.3 ps
     - +8.1 / +8.1 ps
   * - hold at FF of the lockup latches and reset synchronizers' D pins, flat shift
     - not timed
     - +24.9 ps
     - +24.9 ps
   * - ``eq_clk`` insertion SS, skew SS, gate window SS
     - 456.9, 86.2, 5.5 ps
     - 473.9, 89.4, 11.3 ps
     - 469.9, 89.7, 4.9 ps
   * - idle power share, full-load standard-cell power
     - 8.89%, 107.44 mW
     - 9.43%, 101.87 mW
     - 9.41%, 101.87 mW
   * - SLVT share lane / top / bank
     - 0.93 / 4.22 / 1.58%
     - 0.93 / 4.88 / 1.75%
     - 0.93 / 4.90 / 1.75%
   * - static drop in all, VDD / VSS
     - 1.59 / 1.40%
     - 1.55 / 1.38%
     - 1.55 / 1.38%

The top's floorplan check passes on both placed tops. Its tap-store target first asked for one row about the
midpoint, route-h's floorplan, and failed the spread pairs (``the tap-store row is centred at x 230.720``); it
now asks for one pair in each equal part of the stretch from column 1's west edge to the east end.

Not run: ``signoff run --release`` and ``make views`` on route-t. The top's placed-cell count rose by 2,262 from
release-3; where these cells are was not looked into.
