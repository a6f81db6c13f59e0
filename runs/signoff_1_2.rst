Sign-off runs of release 1.2
============================

Release 1.2 is commit 9cb7ef3. Against release 1.1 (commit 905a8c6, record signoff_1_1) it
changes no design, constraint, layout script or sign-off configuration. It changes how the GDS is
made and how CI runs:

* The GDS merge writes no time stamps, and it is a content-stamped stage at A0 and B0 in place of
  a date rule. At release 1.1 a GDS merged again after ``make signoff`` got a new checksum, and
  the top's sign-off power check then found no report for the partition and counted it at 0 W
  (record top_power, runs 92 and 93).
* CI runs the function checks of both levels side by side, and the checks of the built layouts
  in two lanes (run 94).

``make signoff`` ran on it as one command, from a fresh clone of the repository with an empty
build folder::

  THREADS=8 SIGNOFF_JOBS=10 make signoff

It built A0 and B0 of both levels to GDS, ran the four whole sign-off runs one after the other
with ``--record``, and then the own checks (runs 95 to 99). It started at 16:28 and ended at
21:01 (4 h 33 min), with a CI run (run 94) beside its first half hour. The four ``--record``
rows it wrote into the clone's ``runs/signoff.csv`` equal the committed ones of release 1.1.

Layouts (run 95)
----------------

A0 took 1,301 s and B0 328 s, beside the CI run. The A0 and B0 DEFs of both levels are the same
byte for byte as those of release 1.1's build (runs 84 to 88), and so as those of runs 70 and 75
(T15 and B14). The A0 and B0 GDS of both levels are the same byte for byte as those that the new
GDS stages merged again in release 1.1's build. KLayout's layout comparison found the
partition's new GDS equal, cell for cell, to the one that release 1.1's merge wrote from the same
DEF after its ``make signoff``; the file that run 85 read had been overwritten by then and was
not compared.

Sign-off runs
-------------

==============  ====  ==========================  ========  ===========================================
configuration   run   verdict                     minutes   open
==============  ====  ==========================  ========  ===========================================
grid_tile       96    SIGNOFF PASS                40        .
grid_filter     97    SIGNOFF OPEN                65        ir (``tool:`` row)
grid_tile_b0    98    SIGNOFF PASS                52        .
grid_filter_b0  99    SIGNOFF OPEN                64        ir (``tool:`` row)
==============  ====  ==========================  ========  ===========================================

Every figure of runs 96 to 99 equals that of runs 85 to 88, but for the RTL simulation's
seconds: partition setup +20.2 ps and hold +13.3 ps, port skew 12.1 ps, 126.2 mW and 0.40% IR
drop, and at B0 110 rerouted nets; top setup +7.2 ps at SS and hold +6.2 ps at FF, port skew
36.3 ps, 560.0 mW. The partition's whole runs were slower than at release 1.1 (40 and 52 minutes
against 36 and 40), the first beside the CI run.

The ``tool:`` row was tried again in run 97, on a partition report that matches its GDS. Power
counts each partition with the 126.2 mW of its own run, and the IR check reads the same as run
86, at the same partition nodes::

  PASS  power        4 of 4 items passed, 1202 s
        note: each grid_tile counts with the 126.2 mW of its own run
  OPEN  ir           0 of 2 items passed, 1621 s
        fail drop/VDD: 6.7496 % (at most 2.4), 47.2 mV at u_tile2 (140.184, 71.22) [open: tool: ...]
        fail drop/VSS: 5.9127 % (at most 2.4), 41.4 mV at u_tile0 (140.184, 220.98) [open: tool: ...]

The B0 top (run 99) is open on the same check alone, at 6.75% VDD, with 29 checks passed, the
goals 8 of 8 (79 rerouted nets against 200), setup +7.1 ps at SS, hold +6.0 ps at FF and port
skew 36.4 ps, as run 88::

  OPEN  ir           0 of 2 items passed, 1609 s
  PASS  drc          3 of 3 items passed, 3812 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF OPEN grid_filter_b0 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Own checks
----------

``make signoff`` then ran the own checks on the same build::

  pass     floorplan (8 s)
  pass     spares (6 s)
  pass     route (30 s)
  pass     scan-shift (41 s)
  pass     reset-x (8 s)
  pass     equivalence (174 s)
  pass     flat-timing (242 s)
  pass     clock-report (22 s)
  pass     ir-pins (185 s)
  pass     b0-equivalence (223 s)
  pass     b0-base-layers (636 s)
  pass     b0-spares (9 s)

  not signed off: grid_filter grid_filter_b0

  16 passed, 0 failed, 2 pending

The figures are those of release 1.1: flat timing +4.1 ps setup at SS and +6.1 ps hold at FF;
the partition's 426 port registers within 12.3 ps of the mean at SS; the own drop check on run
97's power map 2.20% VDD at ``g_fifo[3]`` and 2.08% VSS at ``g_fifo[1]``, the partition pins
1.78% and 1.62%, pass::

  ir pins VDD: worst top load g_fifo[3].u_fifo.u_memory.u_macro (323.7, 81.3) 15.4 mV (2.20%), ...
  ir pins VSS: worst top load g_fifo[1].u_fifo.u_memory.u_macro (323.7, 244.2) 14.5 mV (2.08%), ...
  ir pins: PASS

Not run or not judged
---------------------

* The sign-off's drop check of the top stays open as a ``tool:`` row; the own check stands in.
* Antennas are not checked, since the kit has no antenna rules.
* Current density in the supply wires and vias is not judged.
* ``make views`` was not run in this clone.
