Sign-off runs of release 1.1
============================

Release 1.1 is commit 905a8c6. It holds the layout changes that followed release 1.0 (useful
skew at the crossbar's queue heads and setup repair on extracted wires in the top's ECO stage,
record top_timing; the B0 top's held-wire route, record b0) and the checkerboard bump plan
(record top_ir_pins, bump plan). ``make signoff`` ran on it as one command, from a fresh clone of
the repository with an empty build folder::

  THREADS=8 SIGNOFF_JOBS=10 make signoff

It built A0 and B0 of both levels to GDS, ran the four whole sign-off runs one after the other
with ``--record``, and then the own checks (runs 84 to 88). It started at 09:01 and ended at
12:47 (3 h 46 min), with a CI run beside it for its first half hour and the own drop check (run 89 below)
beside the B0 partition's run.

Layouts (run 84)
----------------

A0 took 772 s and B0 305 s. The A0 and B0 DEFs of both levels are the same byte for byte as
those of the build that runs 70 and 75 (T15 and B14) were made in. The flow's own figures of
those runs therefore stand: top setup +1.88 ps and hold +3.22 ps on extracted wires, 0 router
markers; B0 top 79 rerouted nets. The bump plan changes no layout: only the sign-off
configuration's feed points differ from release 1.0's.

Sign-off runs
-------------

==============  ====  ==========================  ========  ===========================================
configuration   run   verdict                     minutes   open
==============  ====  ==========================  ========  ===========================================
grid_tile       85    SIGNOFF PASS                36        .
grid_filter     86    SIGNOFF OPEN                53        ir (``tool:`` row)
grid_tile_b0    87    SIGNOFF PASS                40        .
grid_filter_b0  88    SIGNOFF OPEN                51        ir (``tool:`` row)
==============  ====  ==========================  ========  ===========================================

The partition's figures repeat runs 77 and 79 to the last digit: setup +20.2 ps, hold +13.3 ps,
port skew 12.1 ps, IR drop 0.40% VDD, 126.2 mW, and at B0 0 cells added, removed, resized or
moved and 110 nets rerouted against the goal of 200.

The A0 top (run 86)::

  PASS  slack        36 of 36 items passed, 356 s
  PASS  gatesim      24 of 24 items passed, 704 s
  OPEN  ir           0 of 2 items passed, 1362 s
  PASS  clocks       16 of 16 items passed, 1912 s
  PASS  drc          3 of 3 items passed, 3142 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF OPEN grid_filter (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ==================  ==================
item, top                           run 78 (771845e)    run 86 (905a8c6)
==================================  ==================  ==================
setup, func SS                      +4.0 ps             +7.2 ps
setup, func TT and FF               .                   +141.6 and +194.2 ps
hold, func and shift FF             +6.0 ps             +6.2 ps
port skew, clk_core SS              36.4 ps             36.3 ps (of 41.7)
clock slew, TT                      .                   41.4 ps (of 60)
router markers, shorts (LVS)        0, 0                0, 0
gate-level runs                     24 of 24            24 of 24
drc                                 pass                pass
power                               559.8 mW            560.0 mW
IR drop VDD, VSS (sign-off)         6.87%, 5.54%        6.75%, 5.91% (open)
IR drop at the FIFOs, VDD, VSS      1.56%, 1.71%        1.85%, 1.88%
line and branch coverage            99.7%, 99.5%        99.7%, 99.5%
mutants, all and control            90%, 95%            90%, 95%
==================================  ==================  ==================

The ``tool:`` row was tried again on this run, with the new feed points. The check still reads
each partition as one node at the midpoints of its M6 pins, and its worst points are those
nodes: u_tile2 at (140.184, 71.22) on VDD, 47.2 mV, and u_tile0 at (140.184, 220.98) on VSS,
41.4 mV. Apart from the four partition nodes, its map (ir/VDD.voltage.csv and VSS.voltage.csv,
read with a short script that is not committed) gives the FIFO macros 12.9 mV (1.85%) on VDD
and 13.2 mV (1.88%) on VSS, and the worst other cells 16.1 mV (2.31%) on VDD at (141.9, 142.3)
and 17.5 mV (2.50%) on VSS at (465.6, 142.0). Both lie in the horizontal channel on the
partitions' node columns (x 140.2 um and 465.2 um), where the one-node model brings each
partition's whole current up. The own check, which spreads that current over the partition's
crossings, reads no top load anywhere above 2.20% on VDD and 2.08% on VSS.

The B0 top (run 88)::

  OPEN  ir           0 of 2 items passed, 1195 s
  PASS  drc          3 of 3 items passed, 3055 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF OPEN grid_filter_b0 (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

Setup is +7.1 ps at SS and hold +6.0 ps at FF, the port skew 36.4 ps, and the IR check reads
6.75% VDD and 5.91% VSS at the same partition nodes as run 86. The frozen table passes with 0
cells added, removed, resized or moved and the ports, pins, outline, placement, base layers and
clock tree unchanged, and the goal on rerouted nets reads 79 against 200 (304 at release 1.0,
run 80): the ECO's touched nets alone, as in B14 (record b0). Line and branch coverage are 99.7%
and 99.1%, and the mutants the same as at A0.

Own checks
----------

``make signoff`` then ran the own checks on the same build::

  pass     floorplan (4 s)
  pass     spares (4 s)
  pass     route (20 s)
  pass     scan-shift (20 s)
  pass     reset-x (5 s)
  pass     equivalence (154 s)
  pass     flat-timing (219 s)
  pass     clock-report (17 s)
  pass     ir-pins (170 s)
  pass     b0-equivalence (195 s)
  pass     b0-base-layers (692 s)
  pass     b0-spares (8 s)

  not signed off: grid_filter grid_filter_b0

  16 passed, 0 failed, 2 pending

The closing lines count right: the two top runs are open and pending, the two partition runs
pass, and every own check passes.

* Flat timing of both levels' netlists with their extracted wires: setup +4.1 ps at SS, hold
  +6.1 ps at FF (the figures of T15, record top_timing). The partition alone reads +11.2 ps and
  +13.4 ps, the top alone +1.88 ps and +3.22 ps in the flow's final stage.
* The clock report gives the top's 846 clk_core port registers within 37.0 ps of the mean at SS
  and 23.5 ps at FF, and the partition's 426 within 12.3 ps and 10.7 ps, against 41.7 ps.
* The own drop check on run 86's power map passes: 2.20% VDD at ``g_fifo[3]`` and 2.08% VSS at
  ``g_fifo[1]``, the partition pins 1.78% and 1.62% (2.18% and 2.00% with the partition's own
  drop), against 2.4% and 3.0%.
* Spares: 2.55% and 2.42% of cell area at A0, 2.42% and 2.21% free at B0, worst distance 22.7 um
  at A0 and 24.7 um at B0. The base-layer XOR is clean at both levels, and both B0 netlists are
  proved equal to the patched RTL.

The own drop check also ran on run 86's power map before the B0 runs ended (run 89, I11 of
record top_ir_pins, in a scratch build that links the clone's files), with the same figures as the run inside
``make signoff``::

  ir pins VDD: worst top load g_fifo[3].u_fifo.u_memory.u_macro (323.7, 81.3) 15.4 mV (2.20%),
    ... worst partition pin u_tile3 (598.0, 3.7) 12.5 mV (1.78%), ... top 2.20% against 2.4%,
    with the partition 2.18% against 3.0%: pass
  ir pins VSS: worst top load g_fifo[1].u_fifo.u_memory.u_macro (323.7, 244.2) 14.5 mV (2.08%),
    ... worst partition pin u_tile1 (597.2, 277.7) 11.4 mV (1.62%), ... top 2.08% against 2.4%,
    with the partition 2.00% against 3.0%: pass
  ir pins: PASS

``make views`` is not part of ``make signoff``. It ran afterwards in the same clone and wrote
GDS, LEF, Liberty at each corner (one corner a session), netlist, SPEF and SDC of A0 and B0 at
both levels in under 4 minutes, every layout stage reading its inputs as unchanged. It did merge
both levels' A0 GDS again, with new time stamps and so new checksums, which later left the top's
power check without the partition's report in that clone (record top_power, runs 92 and 93).

Not run or not judged
---------------------

* The sign-off's drop check of the top stays open as a ``tool:`` row; the own check stands in.
* Antennas are not checked, since the kit has no antenna rules.
* Current density in the supply wires and vias is not judged.
