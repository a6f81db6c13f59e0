Sign-off runs of release 1.5
============================

Release 1.5 is commit eeb3e19. Against release 1.4 (commit deb1038, record signoff_1_4) it adds
the locked testbench's case ``front`` and the top's goal on it, makes the floorplan check fail
over the target itself, lists the two misses that follow in ``signoff/pending``, and changes the
documents. The RTL, constraints, flow and the A0 and B0 layouts are those of release 1.4.

Release run of eeb3e19 (runs 193 to 199)
----------------------------------------

``make signoff`` ran as one command, from a fresh clone beside the specification folder, with an
empty build folder and an empty HOME, on a new machine::

  THREADS=8 SIGNOFF_JOBS=10 make signoff

It compared the lock (LOCK PASS), built A0 (519 s) and B0 (213 s) of both levels to GDS, found all
eight layouts equal to ``release/layouts.sha256`` (run 194), ran the four whole sign-off runs one
after the other with ``--record`` (runs 195 to 198), and then the own checks. It started at 05:15
and ended at 07:26 (2 hours 11 minutes), with a CI run (run 193) beside its first 14 minutes.

==============  ====  ============  ========  ========  =========  =======  ==============
configuration   run   verdict       setup     hold      port skew  IR drop  rerouted nets
==============  ====  ============  ========  ========  =========  =======  ==============
grid_tile       195   SIGNOFF PASS  +20.2 ps  +13.3 ps  12.1 ps    0.40%    .
grid_filter     196   SIGNOFF OPEN  +4.8 ps   +3.8 ps   18.7 ps    2.07%    .
grid_tile_b0    197   SIGNOFF PASS  +20.1 ps  +13.3 ps  12.1 ps    0.40%    114
grid_filter_b0  198   SIGNOFF OPEN  +7.0 ps   +3.8 ps   18.7 ps    2.07%    80
==============  ====  ============  ========  ========  =========  =======  ==============

The top's A0 run is open on its new goal alone (excerpt)::

  PASS  clocks       16 of 16 items passed, 999 s
  PASS  mutants      2 of 2 items passed, 1254 s
  PASS  drc          3 of 3 items passed, 1906 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        3 of 4 items passed, 0 s
          fail bench_front_supertile_cycles: 1864 (at most 1600) [open: ...]
  figures: bench_supertile_cycles=1600 ... bench_front_supertile_cycles=1864 ...
           setup_slack_ns=0.004818 hold_slack_ns=0.003821
  SIGNOFF OPEN grid_filter (not signed off): 28 passed; open: goals; not applicable: frozen,
           antenna, rebuilt, faults, record

Every figure of the four runs equals release 1.4's, apart from the new bench figure
``bench_front_supertile_cycles`` (1,864 at A0 and at B0). The partition's mutant check
reads 29 of 30 and 20 of 20 (93.3% and 95.0% by its own bench alone); its survivor holds bit 0
of ``record_count`` at 1 in the compare with 255 that ends ``read_active`` one record early. The
top's reads 28 of 30 and 19 of 20; its survivors are those of release 1.4, the partitions' reset
stretch and the ready wait for live partitions. Both benches are locked, so no test was added.

Own checks of this run::

  pending  floorplan (1 s), listed in signoff/pending
  pass     spares (4 s)
  pass     route (13 s)
  pass     scan-shift (13 s)
  pass     reset-x (3 s)
  pass     equivalence (80 s)
  pass     flat-timing (120 s)
  pass     clock-report (9 s)
  pass     ir-pins (95 s)
  pass     b0-equivalence (78 s)
  pass     b0-base-layers (230 s)
  pass     b0-spares (5 s)
  pending  b0-floorplan (1 s), listed in signoff/pending

  not signed off: grid_filter grid_filter_b0

  16 passed, 0 failed, 4 pending

The floorplan checks read the partition at 62.35% on its A0 and B0 final databases against 62%
(the top 61.53%), which ``signoff/pending`` lists. Flat timing: +4.5 ps setup at SS, +3.8 ps hold
at FF. Own drop check: 1.44% VDD, 1.56% VSS at the top. B0 spares: 30 used at the top (2.26% of
its cell area left free) and 69 in the partition (2.42%). The base-layer XOR of both levels is
clean. The clock report equals that of a rebuild in the working tree, whose figures stand in
the integration notes.

CI (run 193): ``make ci`` from a fresh clone of eeb3e19 with an empty HOME, beside this run: 16
passed, 0 failed, 1 pending (the partition's floorplan check) in 14 minutes. ``make views`` (run 199) in the
release clone after the run: 24 steps, exit 0, in 56 s.
