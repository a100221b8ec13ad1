Timing ECO on the routed top
============================

The top's hold at FF fell by about 11 ps from the global route's estimates to extracted wires in route-e, and
six endpoints (sample feed window to tap feed column) missed by 3.0 ps in signoff-bank-2. The flow now has a
stage after detailed routing, ``flow/eco.tcl`` (``make bank-eco``), which repairs on extracted parasitics at SS
and FF and routes only what the repair changed. ``flow/final.tcl`` takes the top's views from its result.

Why the first attempt rerouted every net
----------------------------------------

The first ECO script (route-e, not committed) extracted the routed database in its own session and then went
on to repair and route it. The router's first iteration reported 1.58 million markers. Two probes on the lane
separated the causes:

.. list-table::
   :header-rows: 1

   * - Probe on the routed lane
     - Markers at 30% of the first iteration
   * - 11 nets' wires destroyed, guides kept on every net, no extraction
     - 6
   * - the same with the guides of the untouched nets removed
     - 6
   * - extraction, then 118 hold buffers and their nets' wires destroyed
     - 234,407
   * - extraction in a separate session, then the same repair
     - 176

``extract_parasitics`` drops the router's patches from the database that it reads, so every net's wires broke
the rules once the router looked at them again. The ECO now extracts the routed database in a session of its
own (``flow/extract.tcl``), reads the parasitics from there, and saves its own database before the parasitics
of the result are extracted. Guides on untouched nets do no harm: the router keeps their wires.

A second trial on the lane stopped in the third iteration with
``[ERROR DRT-1231] Pin u_filter_y/_16472_/B does not have access point``, on an untouched cell beside a new
buffer. The ECO now also routes again the nets of every cell within 1 um of a changed cell, in its row and the
rows above and below, and a pin that is still left without access has its net routed again, at most three
times. The trial on the lane then routed 118 hold buffers with 0 markers: hold at FF went from +18.5 to +21.3 ps
against a margin of 22 set for the trial.
