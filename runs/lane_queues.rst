Crossbar queues for bursts through one lane
===========================================

The locked testbench now plays the case ``paced`` after ``+test=survival`` and prints the mean
cycles between the ends of the source super-tiles from the second paced super-tile on, which the
top's limits hold to 1,600 as a goal. Its six super-tiles carry 1,280 candidates in each of two
partitions (NW with SW, then NW with SE), never more than 8 words of a partition ahead of one a
beat (``make word-backlog`` reads a peak of 9 waiting in each loaded partition).

Run 200 is the sign-off command's bench check on the RTL of release 1.5 with that testbench::

  PASS  bench        16 of 16 items passed, 34 s
  figures: bench_supertile_cycles=1600 ... bench_paced_supertile_cycles=1604
           bench_converge_one_cycles=2112 bench_front_supertile_cycles=1861 bench_skewed_cycles=2240

Cause
-----

Each advection lane had its own queue of four entries to each partition, and a beat stopped once
one queue that it needed was full. A partition therefore took at most four words that came
through one lane ahead of its write port, however empty its other four queues were. The 20
entries of a partition acted as 20 only where the backlog spread evenly over the lanes, as in the
stated workload, where the four modes of a cell take the four lanes. In the paced loads the modes
of a beat are taken in random order, so a few words through one lane stopped the source four to
five times a super-tile.

Fix
---

One queue of 20 entries for each partition (``crossbar_queue``), in five banks of four. Word k
of a partition goes to bank k mod 5, so the up to five words that a beat brings a partition land
in five different banks, and any 20 waiting words fill every bank to four. A beat is taken when
every queue that it reaches has room for all of its words there, read from registered room flags
and the beat's own word count. The queue gives its words in the order written, which is the
reference model's order (beat, then lanes 0 to 3, then the prior-mass word or marker), so the beat
sequence numbers, the oldest-first arbiter and its span assertion are gone. A beat that the old
queues took always fits, since 20 words in all is the only limit left.

Bench on the new RTL (run 201)::

  PASS  bench        16 of 16 items passed, 53 s
  figures: bench_supertile_cycles=1600 ... bench_paced_supertile_cycles=1600
           bench_converge_one_cycles=2112 bench_front_supertile_cycles=1845 bench_skewed_cycles=2240

==============================  ===========  ========
figure                          release 1.5  run 201
==============================  ===========  ========
bench_supertile_cycles          1,600        1,600
bench_paced_supertile_cycles    1,604        1,600
bench_converge_one_cycles       2,112        2,112
bench_front_supertile_cycles    1,861        1,845
bench_skewed_cycles             2,240        2,240
==============================  ===========  ========

Condition
---------

To find where 1,600 cycles end, run 201 also wrote the paced case with the generator's lead
(``PACED_LEAD`` in ``model/make_cases.py``) set higher, in a scratch copy of the tree, and ran the
bench check on each::

  python3 -B -c "import sys, random; sys.path.insert(0, 'model'); import make_cases as m; \
    m.PACED_LEAD = 19; m.write_case('tests/cases/paced', m.case_paced(random.Random(115)))"
  signoff run signoff/grid_filter.toml --only bench --out SCRATCH

==========  ==================
lead        paced cycles
==========  ==================
8           1,600 (the case)
14          1,600
18          1,600
19          1,602
20          1,604
22          1,607
==========  ==================

The specification (Throughput) states the condition from this: every run of source beats brings
each partition at most one word a beat plus 18.

Layout
------

Only the top's RTL changed. The partition's A0 layout is that of release 1.5, with equal
checksums. The top's flow (run 201) meets setup on global routes after repair (+0.5 ps, where
release 1.5 missed by 30 to 90 ps there from the queue-head compare), and its ECO stage ends at
+17.4 ps setup and +6.4 ps hold, delaying no capture register. The floorplan check reads 55.33% of
the placeable area (6,626 um2 of cells), against 61.53% at release 1.5.

The first B0 of the new top (run 202) missed setup by 107.5 ps (TNS -7,267 ps). The patch had
hung five spares on the QN of ``u_core_reset.logic_reset`` (SDFHx1): the leaf choice counted one
spare's load (60 ps at drive 1) against the net's 86 ps of slack, the net's slew rose to 370 ps,
and every register that the reset reaches was late::

  u_core_reset.logic_reset$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   slew 369.84   delay 247.42
  ...
  u_crossbar.g_output[1].u_queue.write_bank[2]$_DFFE_PP_     -107.45   slack (VIOLATED)

The patch now chooses a leaf that several gates of the cone read again, with that many spare
loads counted (``flow/common/eco_cones.py``). The top's B0 then takes a buffered copy of the
reset and ends at +16.9 ps setup and +6.4 ps hold (run 203). The partition's B0 patch changes
with the rule, and its layout with it; its flow reads +11.2 ps, as its A0.

=============================  ===============  ==========  ==========
top, flow figures              release 1.5      run 201     run 203
=============================  ===============  ==========  ==========
setup on global routes         -30 to -90 ps    +0.5 ps     .
setup, A0 final                +4.4 ps          +17.4 ps    .
hold, A0 final                 +6.2 ps          +6.4 ps     .
setup, B0 final                .                .           +16.9 ps
utilization, final             61.53%           55.33%      .
=============================  ===============  ==========  ==========

The top's whole sign-off on these layouts (run 204, its own output folder) passed 27 checks,
with +20.9 ps setup and +5.1 ps hold, and stayed open on the front goal (1,845). It failed
``levels`` and ``record`` only: the partition's report in that build folder had judged another
GDS, and the figures differ from those recorded at release 1.5, which only a release run's
``--record`` rewrites. With no partition report the top's power read 50.9 mW, the partitions
left out. A rebuild after the flow comments changed gave equal checksums.

Not done
--------

* The front-loaded super-tiles still miss (1,845 cycles), as the specification (Throughput)
  derives; the fix only keeps them from getting slower.
* The partition's utilization flow of record tile_area (61.88%) was not tried against the new
  top, which has 17 ps more setup margin.
* The lead probes ran on A0 RTL only.
