Sign-off runs of release 1.4
============================

Release 1.4 is commit 67a1860. Against release 1.3 (commit 0aaf7db, record signoff_1_3) it
changes the top's clock, route and ECO repairs (record top_area), the floorplan check, which now
measures the final databases, and ``make signoff``, which stops unless the lock passes and
compares the layouts with ``release/layouts.sha256``. The RTL, constraints, testbench, the
partition's flow and the top's floorplan are unchanged.

``make signoff`` ran on it as one command, from a fresh clone beside the specification folder,
with an empty build folder and an empty HOME::

  THREADS=8 SIGNOFF_JOBS=10 make signoff

It compared the lock (LOCK PASS), built A0 and B0 of both levels to GDS, compared them with the
recorded checksums, ran the four whole sign-off runs one after the other with ``--record``, and
then the own checks (runs 143 to 147). It started at 10:37 and ended at 12:13 (1 hour 36 minutes), with a CI run
(run 148) beside its first 9 minutes and ``make views`` (run 149) beside the partition's run.

Layouts (run 143)
-----------------

A0 took 340 s and B0 140 s. All eight layouts equal ``release/layouts.sha256``::

  layout hashes: PASS, 8 layouts equal the recorded ones

The partition's four equal those of release 1.3.

Sign-off runs
-------------

==============  ====  ============  =========  ========  =========  =======
configuration   run   verdict       setup      hold      port skew  IR drop
==============  ====  ============  =========  ========  =========  =======
grid_tile       144   SIGNOFF PASS  +20.2 ps   +13.3 ps  12.1 ps    0.40%
grid_filter     145   SIGNOFF PASS  +4.8 ps    +3.8 ps   18.7 ps    2.07%
grid_tile_b0    146   SIGNOFF PASS  +20.2 ps   +13.3 ps  12.1 ps    0.40%
grid_filter_b0  147   SIGNOFF FAIL  -139.8 ps  +3.8 ps   18.7 ps    2.07%
==============  ====  ============  =========  ========  =========  =======

Every run compared the lock. The top's B0 run fails its slack check alone::

  FAIL  slack        35 of 36 items passed, 160 s
        fail setup/func/SS: -0.13985 ns (at least 0), u_core_reset.logic_reset$_DFF_P_/QN to
        g_fifo[3].u_fifo.below_threshold$_DFF_P_/D; 1 of 23706 endpoints miss, by 0.1398 ns in all

The path is the B0 patch's ready threshold, mapped onto the spare cells of the new A0 layout.
The B0 layout was built by the committed flow, and its timing was not read before this run.
Its cause is not yet diagnosed. The other checks of the run pass, the base-layer XOR, the B0
equivalence and the spare check among them.

Own checks
----------

::

  pass     floorplan (1 s)
  pass     spares (2 s)
  pass     route (6 s)
  pass     scan-shift (6 s)
  pass     reset-x (2 s)
  pass     equivalence (65 s)
  pass     flat-timing (82 s)
  pass     clock-report (8 s)
  pass     ir-pins (82 s)
  pass     b0-equivalence (72 s)
  pass     b0-base-layers (173 s)
  pass     b0-spares (3 s)
  pass     b0-floorplan (2 s)

  19 passed, 1 failed, 0 pending

The failed step is the top's B0 sign-off run.

CI and views
------------

CI (run 148), ``make ci`` from a fresh clone of 67a1860 with an empty HOME beside this run: 17
passed, 0 failed, 0 pending in 9.4 minutes, at most 3.9 GB. ``make views`` (run 149) in the
release clone wrote the views of A0 and B0 of both levels in 54 s (24 steps, exit 0), 2.2 GB.

Not run or not judged
---------------------

* Antennas are not checked, since the kit has no antenna rules.
* Current density in the supply wires and vias is not judged.
* Crosstalk is not timed (record top_area).
* The rule check ran on a sample of the top's windows, as the sign-off draws them.
