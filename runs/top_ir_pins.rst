Top: drop at the partition pins
===============================

The sign-off's drop check of the top reads each partition as one node tied to
the midpoints of its M6 pins, so a partition's whole 180 mA enters the top in
one column and the pins alone drop 14 to 29 mV (run record top_power). We
wrote our own check, ``make ir-pins``, which stands in for that check and
loads each partition over its pins as the partition draws its current. The
runs below are named I1 to I7, runs 42 to 48 in the run table. All of them
read the final database of the build of commit 0c14242 (run 39).

What the check models
---------------------

* The network of each rail is the one that the layout tool's own analysis
  (``analyze_power_grid``) builds from the final database, written out by
  ``write_pg_spice``: every supply wire and via from M1 to M9, with the
  partitions' M6 pins as wires. The feed points are those of
  ``signoff/grid_filter.power.toml`` (768 on VDD, 816 on VSS), each a 0.1 um
  source on its M9 strap.
* M8 and M9 take 0.401 ohm a square, the value that the sign-off's drop check
  gives them. The platform gives them none, and the extraction rules' values
  that the finish stage sets (0.336 and 0.356 ohm a square) are 16% and 11%
  lower. Every other layer and via takes the platform's values, which are the
  sign-off's.
* The top's own cells take the power of the top's own sign-off run, from its
  power map (``power/instances.tsv``), which is what the sign-off's drop
  check loads. The four candidate FIFOs take the map's 6.6 mW each plus the
  specification's 1.6 mW for a 1R1W macro, as the sign-off's power adds it.
  Runs I1 to I6 loaded the timer's default activity instead (below).
* Each partition draws the power of its own whole sign-off run on the same
  build (run 40, SIGNOFF PASS: 126.2 mW, 180.3 mA at 0.7 V). It is spread by
  the partition's own current map: the power of each of its 86,098 instances
  with power on the workload, the SRAMs with their per-macro figure added,
  spread over each instance's outline at 1 um steps. Each point goes to the
  nearest M6-M7 crossing of its partition (676 a rail), and a crossing's
  current is shared by the via nodes that the analysis gives it.
* The analysis spreads a partition's current evenly over all 22,516 nodes of
  its pins and reports one voltage for the whole partition, so it cannot load
  a current map. The check therefore solves the network itself, in ngspice
  (KLU), twice a rail: once with the top's loads alone, which must agree with
  the analysis's own voltage file within 0.1 mV at every pin (it agrees within
  0.002 mV at 542,198 pins), and once with the partitions loaded. The
  difference of the two gives the partitions' part of each node's drop.
* The top's share is the worst drop at any of its own loads or at any via node
  of a partition pin, against the specification's 2.4% for the top. The drop
  at the worst partition pin plus the partition's own drop from its sign-off
  (0.40% VDD, 0.38% VSS) is held to the 3.0% of both levels together.

The check fails when an input is missing, when a feed point does not land on
an M9 strap, on a line of the network that it cannot parse, when the
simulator fails or its result cannot be read, and when the solver and the
analysis disagree. A run takes under three minutes at 4 threads, two
simulator runs in parallel at about 3 GB each.

Results
-------

The check's report of I1::

  ir pins VDD: worst top load hold28867 (314.2, 66.7) 32.2 mV (4.60%), 31.8 mV from the
    top's loads and 0.4 mV from the partitions; worst partition pin u_tile2 (101.0, 3.7)
    11.2 mV (1.60%), 0.0 mV from the top's loads and 11.2 mV from the partitions, 2.00% with
    the partition's own 0.40%; top 4.60% against 2.4%, with the partition 2.00% against
    3.0%: FAIL
  ir pins VSS: worst top load g_fifo[3].u_fifo.u_memory.u_macro (315.7, 58.7) 29.6 mV
    (4.23%), 29.0 mV from the top's loads and 0.6 mV from the partitions; worst partition
    pin u_tile2 (3.0, 9.5) 17.1 mV (2.44%), 0.0 mV from the top's loads and 17.1 mV from
    the partitions, 2.82% with the partition's own 0.38%; top 4.23% against 2.4%, with the
    partition 2.82% against 3.0%: FAIL
  ir pins: FAIL

I2 and I3 are the same network with one load changed by hand in a scratch
copy of the scripts, to show what the figures rest on. I2 spreads each
partition's current evenly over its 676 crossings instead of by its map. I3
gives each FIFO the specification's 1.6 mW alone; its figures are the
analysis's own, with the top's loads alone.

==========================  ===============  ===============  ===============
figure                      I1 (the check)   I2 (even)        I3 (FIFO 1.6 mW)
==========================  ===============  ===============  ===============
worst top load, VDD         4.60%            4.74%            3.89%
worst top load, VSS         4.23%            4.37%            2.72%
worst partition pin, VDD    1.60% u_tile2    1.35% u_tile3    .
worst partition pin, VSS    2.44% u_tile2    1.84% u_tile2    .
with partition's own, VDD   2.00%            1.75%            .
with partition's own, VSS   2.82%            2.22%            .
==========================  ===============  ===============  ===============

Two findings follow:

* Loaded as it draws, a partition's current no longer crowds into one column.
  The top's share at the partition pins is 1.60% on VDD and 2.44% on VSS,
  against 4.48% and 3.71% at the via landings of the sign-off's one-node model
  (run 33, P1 in record top_power). All of it comes from the partitions' own
  current, and the worst pins lie at the die's outer edges. On VSS it is the south-west
  corner of ``u_tile2`` (3.0, 9.5), 47 um west of the first VSS bump column at
  x 50 um, where one crossing reads 0.04% over the top's 2.4%. With the
  partition's own drop the pins stay within 3.0% on both rails.
* The top fails on its own cells in the spine beside ``g_fifo[3]``, where the
  top's loads give 31.8 mV and the partitions less than 1 mV. The timer's
  default activity puts the top's own cells at 94.6 mW and each FIFO at 6.6 mW
  before the specification's figure. The top's last whole sign-off run
  (top_signoff_1, at an earlier outline) gave the top's own logic about 57 mW on
  the workload (561 mW less four partitions at 126.1 mW), less than half of the
  127 mW loaded here. Scaled by that ratio, the worst top load would see about
  15 mV (2.1%), but this was not run.

Loads of the top's sign-off run (I7)
------------------------------------

From I7 on, the check loads the top's own cells from the power map of the
top's whole sign-off run on the same database (run 41), and fails when that
map is missing, has an unparsed line or lacks a cell of the database. The
top's cells then draw 54.9 mW, close to the 57 mW estimated above, and the
worst top load moves from the spine's cells to the FIFO macros::

  ir pins: top cells 54.94 mW from 542202 rows of the sign-off's power map
  ir pins VDD: worst top load g_fifo[3].u_fifo.u_memory.u_macro (315.7, 58.3) 25.5 mV (3.65%),
    25.0 mV from the top's loads and 0.6 mV from the partitions; worst partition pin u_tile2
    (101.0, 3.7) 11.2 mV (1.60%), ... top 3.65% against 2.4%, with the partition 2.00% against
    3.0%: FAIL
  ir pins VSS: worst top load g_fifo[3].u_fifo.u_memory.u_macro (315.7, 63.3) 25.9 mV (3.70%),
    ... worst partition pin u_tile2 (3.0, 9.5) 17.1 mV (2.44%), ... top 3.70% against 2.4%,
    with the partition 2.82% against 3.0%: FAIL

The partitions' pins read as in I1. The miss is now the FIFOs' own supply:
each takes 8.2 mW (11.7 mA) through the pins of a register file, and the
sign-off's own drop map of run 41, which also loads each FIFO at one node,
gives ``g_fifo[1]`` and ``g_fifo[3]`` 19.4 to 19.7 mV (2.8%) on both rails,
against 12.5 mV for the spine's cells beside them. Both models therefore put
the FIFOs over the top's 2.4%, apart from how the partitions are loaded. The
path from the M8 and M9 mesh down to the FIFOs' M4 pins was not analysed
further, and no change to the grid over the FIFOs was tried.

Runs on bad input
-----------------

==========  =============================================  =======================================
run         input                                          check's result
==========  =============================================  =======================================
I4          partition power in a copy of its report        FAIL: pins 33.7 mV (4.81%) VDD and
            times 3 (378.5 mW)                             51.3 mV (7.32%) VSS
I5          copy of the database without its 112 M9        FAIL: 768 of 768 feed points of VDD
            shapes                                         are not on its M9 straps
I6          no partition sign-off run                      FAIL: no power or drop of each net in
                                                           the partition's sign-off report
==========  =============================================  =======================================

A first version of the check passed I5 on to the solver, because the analysis
moved each feed point to the nearest node left on M9 (the tops of the M8-M9
vias) without a warning, and it read 6.11% on VDD. The check now requires a
source node on M9 within each feed point's own 0.1 um square. A missing
database fails in the layout session (``missing input .../final.odb``).

Not modelled and not checked
----------------------------

* I1 to I6 loaded the top's own cells by the timer's default activity, about
  twice the sign-off's power. I7 loads the sign-off's power map, so the check
  needs a top sign-off run on the same database before it runs.
* A partition's cell current goes to its nearest crossing. Inside a partition
  the current also spreads over its own grid below M6, which the top's network
  does not hold, so the loads are somewhat more concentrated than in the real
  partition. The partition's own drop is added at its worst value wherever
  the top's worst pin lies.
* The check reads the partition's sign-off report and current map as they
  stand. It does not check that they belong to the same partition layout as
  the top's database.
* Current density is not judged.

Supply grid over the candidate FIFOs (F1 to F5)
-----------------------------------------------

F1 to F5 are runs 60 to 64 in the run table. The grid change of F5 is
committed after release 1.0, whose sign-off runs are on the grid of run 39.

I7 puts the worst top load at the FIFO macros. To find where their drop
lies, we read the node voltages of I7's own networks (both rails solved with
the top and the partitions loaded) along the path from the bumps down to each
FIFO's M4 rails. The table gives the mean drop at the via landings over
``g_fifo[3]`` on VDD at each level, and the same after the change (F5, with
the scratch loads described below).

==============================  =================  =================
level over ``g_fifo[3]``, VDD   I7                 F5
==============================  =================  =================
M9 at the M8-M9 vias            2.9 mV             3.0 mV
M8 at the M7-M8 vias            6.0 mV             6.2 mV
M7 at the M6-M7 vias            7.8 mV             7.7 mV
M6 at the M5-M6 vias            14.9 mV            9.8 mV
M5 at the M4-M5 vias            18.8 mV            10.2 mV
M4 pins, mean and worst         21.4 and 25.5 mV   10.7 and 12.1 mV
M4-M5 and M5-M6 cuts            44 and 6           176 and 48
==============================  =================  =================

The bump feed and the M7 to M9 mesh above a FIFO take about 8 mV, as they do
for the spine's cells beside it. The rest, 18 mV of the worst 25.5 mV, lies
between M7 and the pins. The register file has 45 M4 rails a net, 0.096 um
wide and 8.26 um long, and the core's M5 straps at 5.4 um meet them only where
a strap crosses the macro. On the east column (``g_fifo[1]``, ``g_fifo[3]``)
one strap of each net does, so the FIFO's 11.7 mA rises through 44 M4-M5
cuts and 6 M5-M6 vias (1.9 mA each) and runs up to 3 um along the M6 straps to
the M7 strap. The M4 rails take 5 mV to the worst pin, the M5 strap and the
vias at both ends 6 mV, and the M6 straps 7 mV. The west column gets two
straps of each net and reads 15.6 to 15.8 mV on VDD, which is why the east
FIFOs are the worst.

The fix gives each FIFO its own macro grid in ``flow/grid_filter/pdn.tcl``.
It has four M5 straps a net at 1.62 um and M6 straps at 2.7 um, which replace
the core's straps over the macro, with M4-M5, M5-M6 and M6-M7 vias (the last
at a cut pitch of 0.078 um, as in the core). One grid is defined for each
orientation, so that the M5 straps keep at least 1.8 um off the pin edge, west
in R0 and east in MY. The router reaches the pins along M4 from outside the
macro, and the FIFO pin markers of runs T1 and T3 (record top_timing) came
from vias dropped from M5 just inside that edge.

Trials on the floorplan
~~~~~~~~~~~~~~~~~~~~~~~

F1 to F4 compare grids on the floorplan database alone, with the layout tool's
own analysis, each FIFO at 8.2 mW and every other cell at zero, so that no
placement enters. F1 is the committed grid.

=====  =============================================  ==========  ==========
run    grid over the FIFOs                            worst VDD   worst VSS
=====  =============================================  ==========  ==========
F1     M4-M5 vias to the core's straps                24.1 mV     24.8 mV
F2     one grid, M5 at 2.16 um, M6 at 2.7 um,         11.6 mV     11.0 mV
       halo 0.5 um
F3     M5 at 1.62 um, four a net, clear of the pin    17.9 mV     15.1 mV
       edge, core M6
F4     F3 with M6 at 2.7 um (the change)              11.9 mV     12.1 mV
=====  =============================================  ==========  ==========

F2 was dropped because its M5 straps came within 0.44 um of the pin edge of
the mirrored FIFOs, and its halo left the M2 rail beside ``g_fifo[0]`` without
a via up (PDN-0257). F3 shows that the M5 straps alone leave most of the M6
drop in place.

The whole top with the change (F5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

F5 ran ``make THREADS=4 grid_filter`` from a copy of the build of run 39, so
every stage of the partition stood unchanged and the top ran from its
floorplan on. Its placement differs from run 39's from the start. The route
and ECO stages' logs::

  route: 0 router violations
  eco: setup -12.1 ps, hold -1.0 ps
  route: 0 router violations

The placement change leaves 115,253 of the top's cells without a row in the
power map of run 41 (107,775 fillers, taps and decaps, and 7,478 buffers and
gates that the repair steps and the clock tree add or rename), and ``make
ir-pins`` fails on them, as it must. For these figures a scratch copy of the
check, which is not committed, gave those cells the map's mean power of their
cell type (54.51 mW for the top's cells, against 54.94 mW in I7), and a second
reading gave them zero power (50.97 mW), which lowers the figures below by up
to 1.4 mV.

===================================  ===========================  ===========================
figure                               run 39 layout (I7)           F5
===================================  ===========================  ===========================
first detailed route, route stage    3 markers, rerouted to 0     0
first detailed route, ECO stage      6 markers, rerouted to 0     0
route check                          pass                         pass
flow setup, TNS (final stage)        -14.71 ps, -92.29 ps         -4.22 ps, -19.08 ps
flow hold (final stage)              +3.08 ps                     +9.18 ps
worst FIFO, VDD                      25.5 mV (3.65%) g_fifo[3]    13.6 mV (1.94%) g_fifo[1]
worst FIFO, VSS                      25.9 mV (3.70%) g_fifo[3]    13.5 mV (1.93%) g_fifo[1]
worst top load, VDD                  the FIFO, 3.65%              clkbuf_macro_1, 2.01%
worst top load, VSS                  the FIFO, 3.70%              pclk_delay11840, 2.24%
worst partition pin, VDD and VSS     1.60% and 2.44%              1.60% and 2.44%
check result                         FAIL                         FAIL (VSS partition pin)
===================================  ===========================  ===========================

The FIFOs fall from 3.7% to 1.9% and are no longer the worst top load. On VSS
the worst top load is now a cell at the west edge whose drop comes mostly from
the partitions (13.4 of its 15.7 mV). The check still fails on the VSS pins
of ``u_tile2``, unchanged at 2.44%, which the FIFO grid does not touch. We
take the slack gain for the new placement's and not the grid's, since in P2
(record top_power) a change of the M8 and M9 straps, which carry no signals,
moved setup by 27 ps through the placement alone.

Not checked
~~~~~~~~~~~

* F5's drop figures rest on the power map of run 41, from the layout before
  the change. The check passes its own input test again only after a sign-off
  run of the top on the new layout writes a new map.
* No sign-off run was made on F5, so the sign-off's own drop check (which reads
  each FIFO at one node tied to its M4 pins), its rule deck and its timing were
  not run on the new grid. The kit's rule deck on a clip of M4 to M7 round
  ``g_fifo[3]`` found no width, spacing or enclosure marker on the new straps
  and vias. Its only markers there were of the parallel-run rules M4.S.5 and
  M5.S.5, 148 of them, against 193 in the same clip of the run 39 layout.
* Current density in the new vias was not judged.

On the release layout (runs 76 and 78)
--------------------------------------

``make signoff`` at the release commit ran ``make ir-pins`` on the power map of its own top
sign-off run (run 78), whose layout is F5's built again (run 76). The check's input test passes
on it: every row of the map belongs to an instance of the layout.

===================================  ===========================
item                                 run 78 map
===================================  ===========================
top cells' power                     55.14 mW
worst top load, VDD                  clkbuf_macro_1, 14.3 mV (2.04%)
worst top load, VSS                  clkbuf_0_clk_core, 14.5 mV (2.07%)
worst partition pin, VDD             u_tile2 (101.0, 3.7), 11.2 mV (1.60%)
worst partition pin, VSS             u_tile2 (3.0, 9.5), 17.1 mV (2.44%)
with the partition's own drop        2.00% VDD, 2.82% VSS, against 3.0%
check result                         FAIL (VSS partition pin)
===================================  ===========================

The FIFOs are no longer among the worst loads, and the sign-off check's own map of run 78
reads them at 10.9 mV VDD and 12.0 mV VSS. The one miss is the VSS crossing in the south-west
corner of ``u_tile2``, 0.04 points over the top's 2.4%, all of it from the partitions' current,
47 um from the first VSS bump column. No fix has been tried. A feed nearer that corner or wider
VSS straps over the south-west of ``u_tile2`` are the next things to try.

Bump plan (I8 to I10)
---------------------

I8 to I10 are runs 81 to 83 in the run table. Each ran ``make ir-pins`` on the release layout
and the power maps of its sign-off runs (runs 77 and 78), in a scratch build that links that
build's files, with ``signoff/grid_filter.power.toml`` written for the bump plan under trial.
Only the feed points differ between the three; network, loads and limits are the same.

The miss of run 78 lies 47 um from the nearest VSS bump, because the first plan put both rails'
columns on one 50 um grid, VDD from x 25 um and VSS from x 50 um. The west edge then has VDD
25 um away and VSS 47 um, the east edge VSS 5 um away (with its pads 2.66 um beyond the die)
and VDD 30 um. Any point of the die was up to 35 um from its rail's bump inside, and up to
56 um at the west corners. A checkerboard keeps each rail's 72 bumps and 50 um along a row, but
shifts alternate rows of each rail by 25 um, so that a rail's bumps form a staggered lattice:
no inner point is more than 31 um from a bump of each rail, and each die edge has a bump of
each rail in alternate rows. Centred on the die (first lattice point at x 15 um, the last at
590 um), every pad lies inside it. I9 and I10 differ only in the rail at the south-west point.

===================================  ==========================  ==========================  ==========================
figure                               I8 (first plan)             I9 (checkerboard, VSS SW)   I10 (checkerboard, VDD SW)
===================================  ==========================  ==========================  ==========================
feed points VDD, VSS                 768, 816                    768, 768                    768, 768
worst top load, VDD                  2.04% clkbuf_macro_1        2.27% g_fifo[1] macro       2.20% g_fifo[3] macro
worst top load, VSS                  2.07% clkbuf_0_clk_core     1.96% clkbuf_macro_1        2.08% g_fifo[1] macro
worst partition pin, VDD             1.60% u_tile2 (101, 3.7)    2.21% u_tile2 (3.8, 3.7)    1.78% u_tile3 (598, 3.7)
worst partition pin, VSS             2.44% u_tile2 (3.0, 9.5)    2.03% u_tile3 (597, 9.5)    1.62% u_tile1 (597, 278)
with the partition's own, VDD, VSS   2.00%, 2.82%                2.61%, 2.41%                2.18%, 2.00%
check result                         FAIL (VSS partition pin)    pass                        pass
===================================  ==========================  ==========================  ==========================

I8 repeats run 78's figures exactly. In I9 the south-west corner is near a VSS bump and about
40 um from a VDD one, and VDD rises there to 2.21%. I10 puts VDD at that corner and is better on every
figure but the FIFOs', which lie 16 um from the nearest VDD bump column in place of under one;
its worst figure is 2.20% against 2.4%. I10 is committed (905a8c6): the generator
``scripts/bump_sources.py`` writes its feed points, and fails when a pad reaches beyond the
die, which it does for the first plan's easternmost VSS column (seen once: with the lattice
started at x 25 um, it stops on the VDD pad at (600, 25)). The layout is unchanged, since every
pad of either plan covers an M9 strap of its rail.

Not checked here: the sign-off's own drop check on the new feed points (it runs in the next
whole sign-off run of the top), and whether a package can take the checkerboard, which is a
matter for the chip's bump map.

On release 1.1 (runs 86 and 89)
-------------------------------

Run 89 (I11) ran ``make ir-pins`` on the power map of run 86, the top's whole sign-off run of
``make signoff`` at release 1.1 (commit 905a8c6), whose layout carries the skew buffers of T15
and whose configuration has the checkerboard's feed points. Every row of the map belongs to an
instance of the layout, and the top's cells draw 55.25 mW. The check passes at the figures of
I10: the worst top loads are the FIFO macros, 15.4 mV (2.20%) on VDD at ``g_fifo[3]`` and
14.5 mV (2.08%) on VSS at ``g_fifo[1]``, and the worst partition pins 1.78% VDD (``u_tile3``,
south-east corner) and 1.62% VSS (``u_tile1``, north-east corner), 2.18% and 2.00% with the
partition's own drop. ``make signoff`` ran the same check afterwards on the same build and
passed with the same lines.

Run 90 (I12) ran the same check on the B0 top of release 1.1, in a scratch build whose top and
partition folders link the clone's B0 databases and whose sign-off runs are runs 87 and 88. The
top's cells draw 55.26 mW by run 88's map. The figures equal run 89's but for the partition's own
drop at B0 (0.40% VDD from run 87), which gives 2.19% in place of 2.18% at the worst VDD pin: the
worst top loads 2.20% VDD and 2.08% VSS, the partition pins 1.78% and 1.62%, pass.
