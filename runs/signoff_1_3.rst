Sign-off runs of release 1.3
============================

Release 1.3 is commit 0aaf7db. Against release 1.2 (commit 9cb7ef3, record signoff_1_2) it
changes the top's supply grid and the top's timing steps (record top_grid), the top's status
refresh (design review, row 13) and two bench runs (testbench notes). The partition's RTL, flow
and constraints are unchanged.

``make signoff`` ran on it as one command, from a fresh clone of the repository with an empty
build folder::

  THREADS=8 SIGNOFF_JOBS=10 make signoff

It built A0 and B0 of both levels to GDS, ran the four whole sign-off runs one after the other
with ``--record``, and then the own checks (runs 125 to 129). It started at 02:16 and ended at
03:56 (1 hour 40 minutes), with a CI run (run 124) beside its first 11 minutes. The clone's
build folder held 22 GB at the end.

Layouts (run 125)
-----------------

A0 took 404 s and B0 142 s. The partition's A0 and B0 DEFs and the top's A0 DEF and GDS are the
same byte for byte as those of run 123, built in the working copy from the same commit. The top's
B0 DEF differs from that working copy's, whose B0 was built from the A0 of run 120.

Sign-off runs
-------------

==============  ====  ============  ========  =========  =========  ==========  =========
configuration   run   verdict       setup     hold       port skew  IR drop     rerouted
==============  ====  ============  ========  =========  =========  ==========  =========
grid_tile       126   SIGNOFF PASS  +20.2 ps  +13.3 ps   12.1 ps    0.40%       .
grid_filter     127   SIGNOFF PASS  +6.1 ps   +1.8 ps    20.0 ps    2.07%       .
grid_tile_b0    128   SIGNOFF PASS  +20.2 ps  +13.3 ps   12.1 ps    0.40%       110
grid_filter_b0  129   SIGNOFF PASS  +6.0 ps   +3.0 ps    20.0 ps    2.07%       89
==============  ====  ============  ========  =========  =========  ==========  =========

Every partition figure equals release 1.2's. The top's drop check reads 2.07% VDD and 1.86% VSS,
worst at the partition nodes, against 6.75% and 5.91% at release 1.2::

  PASS  ir           2 of 2 items passed, 760 s
        note: static, with ideal supplies: VDD at the 1344 points of power.sources; VSS at the
        1344 points of power.sources

The top draws 560.7 mW (each partition 126.2 mW of its own run), and its cell area rose from
7,461 to 7,921 um2, with the ECO's skew and hold buffers. The B0 runs pass their frozen tables
and goals (89 rerouted nets at the top against 79 at release 1.2, and 110 in the partition,
against the goal of 200). The top's mutant check catches 28 of 30 and 19 of 20 in control logic;
its survivors are the partitions' reset stretch (18 and 95) and the ready wait for live
partitions (24), for which the testbench notes give the masking logic.

The two A0 runs compared no lock, because the clone had no specification folder beside it when
they ran (``N/A lock``). It was linked in before the B0 runs, which passed the lock, and
``signoff lock`` in the working copy at the release commit reads ``LOCK PASS``.

Own checks
----------

::

  pass     floorplan (1 s)
  pass     spares (2 s)
  pass     route (9 s)
  pass     scan-shift (7 s)
  pass     reset-x (2 s)
  pass     equivalence (70 s)
  pass     flat-timing (113 s)
  pass     clock-report (8 s)
  pass     ir-pins (74 s)
  pass     b0-equivalence (79 s)
  pass     b0-base-layers (263 s)
  pass     b0-spares (4 s)

  18 passed, 0 failed, 0 pending

Flat timing reads +5.4 ps setup at SS and +1.6 ps hold at FF. The top's 846 port registers lie
within 18.1 ps of the mean at SS and 19.5 ps at FF, the partition's 426 within 12.3 ps. The own
drop check, on run 127's power map, reads 1.47% VDD and 1.59% VSS at the top's loads (both at
``clkbuf_macro_1``) and 0.83% and 0.70% at the partition pins::

  ir pins VDD: worst top load clkbuf_macro_1 (313.2, 242.7) 10.3 mV (1.47%), ...
  ir pins VSS: worst top load clkbuf_macro_1 (313.2, 242.5) 11.1 mV (1.59%), ...
  ir pins: PASS

The B0 base-layer XOR is clean on 19 layers, and the spares keep 2.07% of the B0 top's cell area
free, the farthest 23.7 um from a cell.

Not run or not judged
---------------------

* ``make views`` was not run in this clone.
* Antennas are not checked, since the kit has no antenna rules.
* Current density in the supply wires and vias is not judged.
* The rule check ran on a sample of 379 of the top's 1,891 windows, as the sign-off draws them.
