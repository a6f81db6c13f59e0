Throughput of front-loaded super-tiles
======================================

The bench run ``+test=converge_one`` now plays the case ``front`` after its own and prints the
mean cycles between completions from the second front super-tile on. The top's limits hold that
figure to 1,600 as a goal. The case has six super-tiles in the reset configuration. In the first
three the modes go, in beat order, to the lightest interior destination within four cells until
the tile holds 2,500 candidates (724, 790, 596 and 650 words in the four partitions), and in the
last three the same with 1,900 candidates in NW and NE alone (about 980 and 1,050 words). The
candidates end by beat 640 and 700.

Run 165 is the sign-off command's bench check on the release 1.4 RTL with the new testbench::

  PASS  bench        16 of 16 items passed, 38 s
  figures: bench_supertile_cycles=1600 ... bench_converge_one_cycles=2112
           bench_front_supertile_cycles=1864 bench_skewed_cycles=2240

Cause
-----

Each partition takes at most one word a cycle through its FIFO's write port. The crossbar moves
the four lanes of a beat together and stops the source once a queue that the beat needs is full,
so a partition holds at most its five queues of four entries, 20 words, ahead of that port. The
FIFO is read by binning at the rate at which it is written, so it holds a backlog only while
binning waits at a swap. A partition takes the words of every quadrant window whose cells can
reach it, so while a tile's load comes early it receives more than one word a cycle for hundreds
of cycles.

Bound
-----

``make word-backlog`` (``model/word_backlog.py``) counts, from the reference model's words, what
a store of no limit ahead of each write port would hold with one beat a cycle in and one word a
cycle out of each partition (run 166)::

  workload 0: words 1361/1361/1361/1361, peak waiting 8/8/8/8, all partitions 24
  front 0: words 724/790/596/650, peak waiting 61/107/14/44, all partitions 197
  front 3: words 972/1058/65/65, peak waiting 248/322/1/1, all partitions 553

The stated workload never has more than 8 words of a partition waiting, inside the 20 that the
queues hold. The front tiles need 107 and 322 words in one partition, and 553 in all four at
once. The four FIFOs hold 512 words in all and each takes one word a cycle, so no arrangement of
them can hold that backlog. In flip-flops, 300 queue entries of 77 bits come to about 6,700 um2,
where the top's final database has 296 um2 left under 64% (7,369 um2 of 11,976 um2 at release
1.4). The requirements fix the FIFOs at four 1R1W 128 x 64 macros and the partition's port at one
word a cycle, so the requirement of 1,600 cycles for every tile within the condition cannot be
met by this architecture.

Lane queue depth
----------------

Run 166 also built the bench with the top's ``QUEUE_DEPTH`` at 8, 16 and 32 (the RTL's parameter,
all other files as released) and ran ``+test=converge_one`` alone:

=============  ==================  =================================
queue depth    front cycles        extra queue flops (20 queues)
=============  ==================  =================================
4 (released)   1,864               .
8              1,824               5,920
16             1,792               17,760
32             1,744               41,440
=============  ==================  =================================

Even the first step needs several times the area that the top has left, and none reaches 1,600.
The RTL was not changed, and ``bench_front_supertile_cycles`` stands in ``signoff/pending``
with its figure. The specification (Throughput) states the order condition under which the
released design holds 1,600 cycles.

Not done
--------

* The B0 bench reads the figure in its own run (release record).
* A store shared by the four FIFOs, or a second path into each partition, was not designed: the
  first cannot hold the front tiles' backlog, and the second changes the partition's port.
