Sign-off runs of release 1.6
============================

Release 1.6 is commit daa6ee2. Against release 1.5 (commit eeb3e19, record signoff_1_5) it
replaces the crossbar's lane queues by one queue of 20 entries for each partition (record
lane_queues), adds the locked testbench's case ``paced`` and the top's goal on it, and makes the
B0 patch count the spares that read each leaf. The top's A0 and B0 layouts and the partition's
B0 layout are new; the partition's A0 layout is release 1.5's.

CI before the release
---------------------

``make ci`` from a fresh clone of commit 498646b with an empty HOME (run 205) failed one step::

  FAIL     reset-x (4 s), last lines of build/ci/reset-x.log:
    | ERROR: rtl/grid_filter/crossbar_queue.sv:215: [ProcAssertFail] immediate assertion failed
    |        Time: 2575220  Scope: reset_x_tb.dut.u_crossbar.g_output[1].u_queue
  15 passed, 1 failed, 1 pending

The four-state reset run with the core reset first offers source beats while the register block
still holds its power-up state. The configuration snapshot is then unknown, so are the lane
valids and the words that a beat brings each partition, and the queue's count became unknown at
the first beat. Its two count assertions failed on every cycle until the next core reset. The
lane queues of release 1.5 updated their counts under conditions, which the simulator takes as
false when unknown, so their counts stayed known. The assertions now pass over an unknown count
(commit daa6ee2); synthesis gives the same netlist, and the control outputs that the check
samples after both resets were known in either case. The release had been started on 498646b
and was stopped and started again on daa6ee2. ``make ci`` of daa6ee2 (run 206): 16 passed, 0
failed, 1 pending (the partition's floorplan check) in 14 minutes, with the release run beside it.

B0 leaf delays and changed registers
------------------------------------

``make b0-leaf-delay`` (run 207, on a build whose eight layouts equal the release's) measures
the arrival that each leaf's driver lost to the spares, against the allowance for one spare::

  grid_filter: leaves: 33, added delay over the allowance: 1, worst added 36.4 ps
  grid_tile:   leaves: 36, added delay over the allowance: 0, worst added 58.6 ps

The one is ``net5149`` (BUFx6f), the buffered reset copy that four spares read: 16.6 ps added,
against 8.3 ps for one spare and 33.3 ps for four.

The same run timed the changed registers (``make grid_tile-b0-timing grid_filter-b0-timing``),
setup at SS and hold at FF in ps:

=====================================  ========  ========  =======  =======
endpoint                               setup A0  setup B0  hold A0  hold B0
=====================================  ========  ========  =======  =======
``g_lane[0]...s5_write_candidate``     585.2     262.0     35.5     74.2
``g_lane[1]...s5_write_candidate``     606.8     279.0     43.0     71.2
``g_fifo[0]...below_threshold``        405.3     341.0     50.6     80.1
``g_fifo[1]...below_threshold``        362.7     309.9     45.0     48.8
``g_fifo[2]...below_threshold``        278.0     259.3     56.5     133.9
``g_fifo[3]...below_threshold``        311.6     259.9     38.0     138.4
=====================================  ========  ========  =======  =======

The partition's replace enable keeps 262.0 ps of setup in B0, against 293.9 ps at release 1.5
(record b0) and the specification's 200 ps. The leaf choice that counts readers changed the
partition's patch with it; which leaves cost the 32 ps was not traced.

Release run of daa6ee2 (runs 208 to 213)
----------------------------------------

``make signoff`` ran as one command, from a fresh clone beside the specification folder, with an
empty build folder and an empty HOME::

  THREADS=8 SIGNOFF_JOBS=10 make signoff

It compared the lock (LOCK PASS), built A0 (433 s) and B0 (260 s) of both levels to GDS, found all
eight layouts equal to ``release/layouts.sha256`` (run 208), ran the four whole sign-off runs one
after the other with ``--record`` (runs 209 to 212), and then the own checks. It started at 10:17
and ended at 12:48 (2 hours 31 minutes), with the CI run of daa6ee2 (run 206) beside its first 14
minutes.

==============  ====  ============  ========  ========  =========  =======  ==============
configuration   run   verdict       setup     hold      port skew  IR drop  rerouted nets
==============  ====  ============  ========  ========  =========  =======  ==============
grid_tile       209   SIGNOFF PASS  +20.2 ps  +13.3 ps  12.1 ps    0.40%    .
grid_filter     210   SIGNOFF OPEN  +20.9 ps  +5.1 ps   12.2 ps    2.07%    .
grid_tile_b0    211   SIGNOFF PASS  +20.1 ps  +13.3 ps  12.2 ps    0.40%    112
grid_filter_b0  212   SIGNOFF OPEN  +20.5 ps  +5.1 ps   12.2 ps    2.07%    77
==============  ====  ============  ========  ========  =========  =======  ==============

The top's A0 run is open on the front goal alone (excerpt)::

  PASS  mutants      2 of 2 items passed, 1422 s
  PASS  drc          3 of 3 items passed, 2387 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        4 of 5 items passed, 0 s
          fail bench_front_supertile_cycles: 1845 (at most 1600) [open: ...]
  figures: bench_supertile_cycles=1600 ... bench_paced_supertile_cycles=1600 ...
           bench_front_supertile_cycles=1845 ... synth_cells=27182 ... cell_area_um2=6525.2 ...
           power_mw=555.57 ... setup_slack_ns=0.020935 hold_slack_ns=0.005148
  SIGNOFF OPEN grid_filter (not signed off): 28 passed; open: goals; not applicable: frozen,
           antenna, rebuilt, faults, record

==============================  ============  ============
top figure                      release 1.5   release 1.6
==============================  ============  ============
setup, A0 / B0                  +4.8 / +7.0   +20.9 / +20.5
hold, A0 / B0                   +3.8 / +3.8   +5.1 / +5.1
port skew                       18.7 ps       12.2 ps
synthesized cells               30,232        27,182
cell area                       7,268 um2     6,525 um2
power on the workload           559.5 mW      555.6 mW
rerouted nets, B0               80            77
bench_paced_supertile_cycles    .             1,600
bench_front_supertile_cycles    1,864         1,845
==============================  ============  ============

The partition's A0 figures equal release 1.5's. Its B0 reads the same slack with 112 nets
rerouted (114 before). The mutant checks read 29 of 30 and 20 of 20 in the partition, whose
survivor ends ``read_active`` one record early, and 29 of 30 and 19 of 20 at the top, whose
survivors are the partitions' reset stretch and the ready wait for live partitions. The top's
B0 bench leaves one branch of the new queue uncovered (``crossbar_queue.sv``, the output
register held by a FIFO that refuses a word), because with a ready threshold of 12 no FIFO
fills; coverage reads 99.3% of branches there.

Own checks of this run::

  pending  floorplan (1 s), listed in signoff/pending
  pass     spares (3 s)
  pass     route (12 s)
  pass     scan-shift (13 s)
  pass     reset-x (3 s)
  pass     equivalence (78 s)
  pass     flat-timing (142 s)
  pass     clock-report (10 s)
  pass     ir-pins (111 s)
  pass     b0-equivalence (86 s)
  pass     b0-base-layers (273 s)
  pass     b0-spares (4 s)
  pending  b0-floorplan (2 s), listed in signoff/pending

  not signed off: grid_filter grid_filter_b0

  16 passed, 0 failed, 4 pending

The floorplan checks read the partition at 62.35% on its A0 and B0 final databases against 62%,
which ``signoff/pending`` lists. The step stops at that miss, so the top's check (52.62% placed,
55.33% final in the working build, run 201; passed in CI, run 206) did not run here. Flat timing:
+16.8 ps setup at SS, +5.1 ps hold at FF. Own drop check: 1.25% VDD, 1.36% VSS at the top's
cells, 0.83% and 0.70% at the partition pins. Spares: 2.55% of the partition's cell area and
2.48% of the top's, at most 23.3 um from any cell; in B0, 68 used in the partition (2.42% left
free) and 31 at the top (2.32%). The base-layer XOR of both levels is clean. The clock report
equals that of the working build, whose figures stand in the integration notes.

``make views`` (run 213) in the release clone after the run: 24 steps, exit 0, in 75 s.
