Sign-off runs of release 1.4
============================

Release 1.4 is commit deb1038. Against release 1.3 (commit 0aaf7db, record signoff_1_3) it
changes the top's clock, route and ECO repairs (record top_area), the B0 patch's leaf choice and
mapping (record b0, "Leaf choice by arrival"), the floorplan check, which now measures the final
databases, and ``make signoff``, which stops unless the lock passes and compares the layouts with
``release/layouts.sha256``. The RTL, constraints, testbench, the partition's A0 flow and the top's
floorplan are unchanged. A first release run of commit 67a1860 (runs 143 to 149, below) failed
at the top's B0; deb1038 changes only the B0 patch and the B0 checksums against it.

Release run of deb1038 (runs 157 to 163)
----------------------------------------

``make signoff`` ran as one command, from a fresh clone beside the specification folder, with an
empty build folder and an empty HOME::

  THREADS=8 SIGNOFF_JOBS=10 make signoff

It compared the lock (LOCK PASS), built A0 (380 s) and B0 (161 s) of both levels to GDS, found all
eight layouts equal to ``release/layouts.sha256`` (run 158), ran the four whole sign-off runs one
after the other with ``--record`` (runs 159 to 162), and then the own checks. It started at 15:17
and ended at 16:58 (1 hour 41 minutes), with a CI run (run 157) beside its first 11 minutes.

==============  ====  ============  ========  ========  =========  =======  ==============
configuration   run   verdict       setup     hold      port skew  IR drop  rerouted nets
==============  ====  ============  ========  ========  =========  =======  ==============
grid_tile       159   SIGNOFF PASS  +20.2 ps  +13.3 ps  12.1 ps    0.40%    .
grid_filter     160   SIGNOFF PASS  +4.8 ps   +3.8 ps   18.7 ps    2.07%    .
grid_tile_b0    161   SIGNOFF PASS  +20.1 ps  +13.3 ps  12.1 ps    0.40%    114
grid_filter_b0  162   SIGNOFF PASS  +7.0 ps   +3.8 ps   18.7 ps    2.07%    80
==============  ====  ============  ========  ========  =========  =======  ==============

Every run compared the lock. The top's B0 run (excerpt, notes left out)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 156 s
  PASS  slack        36 of 36 items passed, 154 s
  PASS  routing      6 of 6 items passed, 501 s
  PASS  drc          3 of 3 items passed, 1452 s
  PASS  goals        8 of 8 items passed, 0 s
  figures: ... cell_area_um2=7268.2 ... setup_slack_ns=0.006961 hold_slack_ns=0.003832
  SIGNOFF PASS grid_filter_b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Own checks of this run::

  pass     floorplan (2 s)
  pass     spares (2 s)
  pass     route (8 s)
  pass     scan-shift (7 s)
  pass     reset-x (2 s)
  pass     equivalence (62 s)
  pass     flat-timing (68 s)
  pass     clock-report (6 s)
  pass     ir-pins (70 s)
  pass     b0-equivalence (65 s)
  pass     b0-base-layers (188 s)
  pass     b0-spares (4 s)
  pass     b0-floorplan (2 s)

  20 passed, 0 failed, 0 pending

Flat timing: +4.5 ps setup at SS, +3.8 ps hold at FF. Own drop check: 1.44% VDD, 1.56% VSS at the
top. Utilization on the final databases: 62.3% partition, 61.5% top, at A0 and B0. B0 spares:
30 used at the top (2.26% of its cell area left free, worst distance 23.17 um) and 69 in the
partition (2.42%, 21.52 um). The base-layer XOR of both levels is clean.

CI (run 157): ``make ci`` from a fresh clone of deb1038 with an empty HOME, beside this run: 17
passed, 0 failed, 0 pending in 10.7 minutes. ``make views`` (run 163) in the release clone after
the run: 24 steps, exit 0, in 51 s.

First release run of 67a1860 (runs 143 to 149)
----------------------------------------------

The same command on commit 67a1860 started at 10:37 and ended at 12:13 (1 hour 36 minutes), with
a CI run (run 148) beside its first 9 minutes and ``make views`` (run 149) beside the partition's
run.

Layouts (run 143)
~~~~~~~~~~~~~~~~~

A0 took 340 s and B0 140 s. All eight layouts equal ``release/layouts.sha256``::

  layout hashes: PASS, 8 layouts equal the recorded ones

The partition's four equal those of release 1.3.

Sign-off runs
~~~~~~~~~~~~~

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
The cause, the core reset read from its latest copy and mapped at the first of four spare
levels, is in record b0, "Leaf choice by arrival". The other checks of the run pass, the base-layer XOR, the B0
equivalence and the spare check among them.

Own checks
~~~~~~~~~~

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
~~~~~~~~~~~~

CI (run 148), ``make ci`` from a fresh clone of 67a1860 with an empty HOME beside this run: 17
passed, 0 failed, 0 pending in 9.4 minutes, at most 3.9 GB. ``make views`` (run 149) in the
release clone wrote the views of A0 and B0 of both levels in 54 s (24 steps, exit 0), 2.2 GB.

Not run or not judged
---------------------

* Antennas are not checked, since the kit has no antenna rules.
* Current density in the supply wires and vias is not judged.
* Crosstalk is not timed (record top_area).
* The rule check ran on a sample of the top's windows, as the sign-off draws them.
