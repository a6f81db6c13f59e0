Sign-off runs of release 1.0
============================

Release 1.0 is commit 771845e. ``make signoff`` ran on it as one command, from a fresh clone of
the repository with an empty build folder::

  THREADS=8 SIGNOFF_JOBS=10 make signoff

It built A0 and B0 of both levels to GDS, ran the four whole sign-off runs one after the other
with ``--record``, and then the own checks (runs 76 to 80). It started at 02:35 and ended at
07:23, with nothing else on the machine in the layout steps and other work beside the sign-off
runs (a CI run and flows at four threads).

Layouts (run 76)
----------------

A0 took 801 s and B0 301 s. The A0 DEFs of both levels are the same byte for byte as run 65's,
which built the same commit in another build folder, and so are the B0 DEFs as those of the B0
build that runs B10 to B13 started from (record b0). The figures of run 65 therefore stand: top
setup -4.07 ps (TNS -50.4 ps) and hold +9.48 ps in the flow's own report, partition +11.2 ps and
+13.4 ps, 0 router markers.

Sign-off runs
-------------

==============  ====  ==========================  ========  ===========================================
configuration   run   verdict                     minutes   open
==============  ====  ==========================  ========  ===========================================
grid_tile       77    SIGNOFF PASS                56        .
grid_filter     78    SIGNOFF OPEN                65        ir (``tool:`` row)
grid_tile_b0    79    SIGNOFF PASS                55        .
grid_filter_b0  80    SIGNOFF OPEN                74        ir (``tool:`` row), goals (nets_rerouted)
==============  ====  ==========================  ========  ===========================================

The partition's figures repeat runs 40 and 55 to the last digit but for the simulator's time:
setup +20.2 ps, hold +13.3 ps, IR drop 0.40% VDD and 0.38% VSS, 126.2 mW, and at B0 0 cells
changed and 110 nets rerouted against the goal of 200.

The A0 top (run 78)::

  PASS  slack        36 of 36 items passed, 452 s
  OPEN  ir           0 of 2 items passed, 1720 s
  PASS  clocks       16 of 16 items passed, 2058 s
  PASS  drc          3 of 3 items passed, 3895 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN grid_filter (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ==================  ==================
item, top                           run 41 (6fb0700)    run 78 (771845e)
==================================  ==================  ==================
setup, func SS                      +1.5 ps             +4.0 ps
hold, func FF                       +5.3 ps             +6.0 ps
hold, shift FF                      +4.2 ps             +6.0 ps
port skew, clk_core SS              14.8 ps             36.4 ps
router markers, shorts (LVS)        0, 0                0, 0
gate-level runs                     24 of 24            24 of 24
drc                                 pass                pass
IR drop VDD, VSS                    6.87%, 5.54%        6.87%, 5.54% (open)
IR drop at the FIFOs, VDD, VSS      2.8%, .             1.56%, 1.71%
line and branch coverage            99.7%, 99.5%        99.7%, 99.5%
mutants, all and control            90%, 95%            90%, 95%
==================================  ==================  ==================

The worst setup path is the one of the flat check, from ``head_entry[66]`` of crossbar output 0,
queue 2, into the same queue head. The port registers' spread grew with the FIFOs' grid, which
moved the spine's placement, and stays within the limit of 41.7 ps at
``u_source_port.port_data[227]``.

The ``tool:`` row was tried again on this run. The check still reads each partition as one M1
node at its centre (``u_tile2,VDD,M1,140.1840,71.2200,0.651878``), and its worst points are
those nodes, as in runs 32, 33 and 41. The FIFOs' own grid shows in the same map: the four FIFO
macros read 10.9 mV on VDD and 12.0 mV on VSS at worst, against 19.4 to 19.7 mV in run 41.
Apart from the four partition nodes the worst cells read 17.0 mV (2.43%) on VDD, in the channel
at x 143 um between ``u_tile2`` and ``u_tile0`` in line with the partitions' single columns, and
15.6 mV (2.23%) on VSS.

The B0 top (run 80)::

  PASS  frozen       7 of 7 items passed, 538 s
  OPEN  ir           0 of 2 items passed, 1610 s
  PASS  drc          3 of 3 items passed, 4234 s
  OPEN  goals        7 of 8 items passed, 0 s
          fail nets_rerouted: 304 (at most 200)
  SIGNOFF OPEN grid_filter_b0 (not signed off): 28 passed; open: ir, goals; not applicable: antenna, rebuilt, faults, record

Setup is +3.8 ps and hold +6.2 ps (shift mode at FF), the port skew 36.5 ps, and the IR drop
reads 6.88% on the same tool fault as A0. The goals count 0 cells added, removed, resized or
moved and 304 nets with changed wires against the project's goal of 200: 79 that the ECO touches
and 225 that the router moved to clear the markers round them (record b0, run B10). The bench
ran the B0 cases of the ready threshold (16 of 16), with 99.7% of lines, 99.1% of branches and
the same four surviving mutants as A0 (three of all, one of the control set).

Own checks
----------

``make signoff`` then ran the own checks on the same build::

  pass     floorplan (6 s)
  pass     spares (5 s)
  pass     route (21 s)
  pass     scan-shift (29 s)
  pass     reset-x (4 s)
  pass     equivalence (153 s)
  pending  flat-timing (222 s), listed in signoff/pending
  pass     clock-report (17 s)
  pending  ir-pins (138 s), listed in signoff/pending
  pass     b0-equivalence (163 s)
  pass     b0-base-layers (634 s)
  pass     b0-spares (10 s)

  not signed off: grid_tile grid_filter grid_tile_b0 grid_filter_b0

  16 passed, 0 failed, 2 pending

The last two lines are wrong. The script compared the whole verdict line with ``SIGNOFF PASS``
and ``SIGNOFF OPEN``, so it listed the two runs that passed as not signed off and counted the two
open runs as passed. The counts are 14 passed, 0 failed and 4 pending (the two open top runs,
flat timing and the own drop check), and only ``grid_filter`` and ``grid_filter_b0`` are not
signed off. The script now compares the verdict's first two words, counts an open run as
pending, and fails a run whose verdict is PARTIAL or missing although it exited 0. That was seen
on made-up logs of each verdict (one pass, one pending, three failed), and not in a new
``make signoff``.

* Flat timing misses setup by 1.4 ps at SS on the queue heads (hold +5.9 ps), the figure of
  run 65.
* The own drop check, on this run's power map, passes VDD (the worst top load 2.04% at
  ``clkbuf_macro_1``, the partition pins 1.60%) and misses VSS at one M6-M7 crossing in the
  south-west corner of ``u_tile2``, 17.1 mV (2.44%) against 2.4%, all of it from the partitions'
  current. With the partition's own 0.38% that is 2.82% against the 3% of both levels. The FIFOs
  are no longer among the worst loads.
* The clock report gives the top's 846 port registers within 36.9 ps of the mean at SS and 23.5
  ps at FF.
* The base-layer XOR is clean at both levels, and both B0 netlists are proved equal to the
  patched RTL.

``make views`` is not part of ``make signoff``. It ran afterwards in the same clone and wrote
GDS, LEF, Liberty at each corner, netlist, SPEF and SDC of A0 and B0 at both levels in 7.5
minutes. Its GDS step merged the A0 GDS files again first, which changes only their dates, after
the sign-off runs had read them. Antennas are not checked, since the kit has no rules.

First candidate, commit 6fb0700
-------------------------------

Release 1.0 was first named at commit 6fb0700. Its sign-off steps ran one at a time, not as one
``make signoff``. Both levels were built from committed files on a machine whose build folder
started empty (runs 38 and 39, commit c203afb, eight threads), and they repeat runs 19 and 31
figure for figure: partition setup +11.2 ps and hold +13.4 ps, top setup -14.71 ps and hold
+7.33 ps at the ECO stage, with 0 router markers after the rerouting step. Each run ran alone on
the build that it judges, with ``--record``.

A0 partition (run 40)
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/grid_tile.toml --record -j 6`` at commit c203afb ended::

  SIGNOFF PASS grid_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures in ``runs/signoff.csv`` equal those of run 23 to the last digit: setup +20.2 ps,
hold +13.3 ps, IR drop 0.40% VDD and 0.38% VSS, die 39,025 um2, 126.2 mW.

A0 top (run 41)
~~~~~~~~~~~~~~~

``signoff run signoff/grid_filter.toml --record -j 6`` at commit a62bd7e, every check including
drc, took 97 minutes, with drc (379 windows) the last check to end::

  PASS  slack        36 of 36 items passed, 494 s
  OPEN  ir           0 of 2 items passed, 2304 s
  PASS  clocks       16 of 16 items passed, 2613 s
  PASS  drc          3 of 3 items passed, 5794 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF OPEN grid_filter (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

==================================  ==================  ==================
item                                run 24 (run 22)     run 41 (run 39)
==================================  ==================  ==================
setup, func SS                      +3.9 ps             +1.5 ps
hold, func FF                       -3.5 ps             +5.3 ps
hold, shift FF                      -35.9 ps            +4.2 ps
slew over limit                     52 pins             none
port skew, clk_core                 46.4 ps             14.8 ps
router markers, shorts (LVS)        4, 1                0, 0
gate-level runs                     12 of 24            24 of 24
drc                                 not run             pass (0 beyond stock)
IR drop VDD, VSS                    7.46%, 5.77%        6.87%, 5.54% (open)
mutants                             .                   90% and 95%
==================================  ==================  ==================

Every item of run 24 but the IR drop is closed. The drop stays open on the pending row whose
reason starts with 'tool:': the check loads each partition at one node, so the worst points are
the four partitions' centres (48.1 mV at ``u_tile2`` on VDD, 38.8 mV at ``u_tile3`` on VSS). Its
own map also puts the FIFO macros ``g_fifo[1]`` and ``g_fifo[3]`` at 19.4 to 19.7 mV (2.8%),
over the top's 2.4% apart from how the partitions are loaded. The own drop check (record
top_ir_pins, run 48) loads the partitions by their current maps and the top by this run's power
map, and fails on the FIFOs at 3.65% VDD and 3.70% VSS and on one VSS crossing of ``u_tile2`` at
2.44%. The grid change of run 64 takes the FIFOs to 1.94% and follows the release.

Four mutants survive at the top, as before (partition reset stretch, the ready wait for live
partitions, the status hold of the configuration refresh and the reset hold counter). The
partition's timing views are used as given, so the top's timing is not flat: the own flat check
(record top_timing) covers that, and fails setup by 8.3 ps on this layout through the flow's
timer on tied gate inputs.

B0 partition (run 55)
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/grid_tile_b0.toml --record -j 4`` at commit bc600ef on the B0 partition of
run 49 (B4), a metal-only ECO of run 38's database, ended::

  PASS  frozen       7 of 7 items passed, 617 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS grid_tile_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +20.2 ps and hold +13.3 ps as at A0, the IR drop 0.40%, and the frozen table (ports,
pins, pin order, outline, placement, base layers, clock tree) holds against A0. The goals count
0 cells added, removed, resized or moved and 110 nets rerouted against the limit of 200. The
bench ran the B0 cases of the replace rule (15 of 15), with 99.7% of lines, 99.5% of branches and
29 of 30 and 20 of 20 mutants caught.

B0 top (run 56)
~~~~~~~~~~~~~~~

``signoff run signoff/grid_filter_b0.toml --record -j 6`` at commit c43e8c5 on the B0 top of
run 52 (B7), a metal-only ECO of run 39's database on the B0 partition of run 55, every check
including drc, took 95 minutes::

  PASS  frozen       7 of 7 items passed, 513 s
  PASS  slack        36 of 36 items passed, 1135 s
  OPEN  ir           0 of 2 items passed, 2230 s
  PASS  drc          3 of 3 items passed, 5684 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        7 of 8 items passed, 0 s
          fail nets_rerouted: 619 (at most 200) [open: ...]
  SIGNOFF OPEN grid_filter_b0 (not signed off): 28 passed; open: ir, goals; not applicable: antenna, rebuilt, faults, record

Setup is +1.4 ps and hold +4.2 ps, 0.1 ps and 0 ps from A0, and the port skew 14.8 ps. The IR
drop reads 6.88% on the same tool fault as A0, and the goals count 0 cells added, removed,
resized or moved but 619 nets with changed wires against the project's goal of 200, of which
534 the router moved to make room (record b0). The bench ran the B0 cases of the ready threshold
(16 of 16), with 99.7% of lines, 99.0% of branches and the same four surviving mutants as A0.

Not checked here
~~~~~~~~~~~~~~~~

* The own checks of ``make signoff`` were run one by one on this build, not as one
  ``make signoff`` from a clean checkout.
* Antennas: the kit has no antenna rules.

Run 65
~~~~~~

Three flow changes follow commit 6fb0700 and are in the release commit: the ECO stage's setup
repair on extracted wires (run 57), the supply grid over each candidate FIFO (run 64) and the
clock stage's report of each chain's length. Run 65 is both levels built with all three at eight
threads. The partition's DEF is the same as run 38's byte for byte, and only its clock log gains
the chain lengths.

=====================================  ==================  ==================
item, top                              run 39 (release)    run 65
=====================================  ==================  ==================
router markers, first route            109                 0
flow setup, final stage                -14.71 ps           -4.07 ps
flow hold, final stage                 +3.08 ps            +9.48 ps
flat timing setup SS, hold FF          -8.3, +5.0 ps       -1.4, +5.9 ps
port registers, clk_core, SS           16.1 ps             36.9 ps
scan shift check at the final stage    fails (no lengths)  passes, both levels
early sign-off run of the placed top   pass                pass
=====================================  ==================  ==================

Runs 76 to 80 judge the same layouts at the release commit (above). The port registers' spread
grew to 36.9 ps in the own clock report against the limit of 41.7 ps, at
``u_source_port.port_data[227]``.
