Grid filter engine: integration notes
=====================================

The engine is one hard block, ``grid_filter``, a 2:1 rectangle whose north
edge faces the memory fabric adapter. Inside it the four copies of the
partition ``grid_tile`` stand two by two, with the top's own logic and the
four candidate FIFOs in a vertical spine between the western and eastern
pair. Every stream pin is on the north edge, and the clocks, resets, APB and
scan pins are on the west edge. The block is fed from bumps on M9 and has
no supply ports at its edge.

.. image:: images/grid_filter.png
   :width: 480

The partition (``u_tile0`` NW in R0, ``u_tile1`` NE in MY, ``u_tile2`` SW
in MX, ``u_tile3`` SE in R180) holds sixteen bin banks in two rows along its
long edges, the evidence macro in one corner and its ports on the edge that
faces the spine.

.. image:: images/grid_tile.png
   :width: 480

Both pictures are drawn from the final GDS of each level of release 1.4
(commit 67a1860) by ``make readme-picture`` and ``make partition-picture``,
with standard cells in green, SRAMs in blue and the routing left out. The
partition's picture is the same, pixel for pixel, as the one drawn at commit
0c14242.

The figures below come from the layouts that the committed flow builds at
commit 0c14242: the partition of run 19 and the top of run 31 (record
top_timing), both rebuilt with the same results. Where a figure comes from an
older layout, its run says so.

Outline, pins and keep-outs
---------------------------

The chip places the block unrotated, with its north edge towards the fabric
adapter. The outline follows from the partition: the die height is two
partitions, the channel between them, the north margin and two core
margins, and the width is twice the height (see the specification,
section Floorplan and sizes). The table below is generated from the final
databases by ``make outline-table`` and names the runs that it read.

The partition's abstract (``grid_tile.lef``) has a SIZE of 278.202 x
140.34 um, while its die is 278.196 x 140.28 um. The die starts at
(0.006, 0.060) um from the partition's origin, because the core was snapped
to the site and row grid, and the abstract's box starts at the origin. The
top places the partition by this same abstract, so the strip of 0.006 um
on the west and 0.06 um on the south lies inside the top's channel and
margins and is harmless.

.. Outline table: written by scripts/outline_table.py (make outline-table), not by hand.

Read from the final databases of grid_tile (run 19, commit 0c14242) and
grid_filter (run 31, commit 0c14242).

================================  ====================================  ===================================================
item                              grid_tile                             grid_filter
================================  ====================================  ===================================================
die (um)                          278.20 x 140.28                       605.34 x 302.67
die origin (um)                   0.006, 0.060                          0.000, 0.000
core margins W, S, E, N (um)      0.48, 0.48, 0.48, 0.48                1.08, 1.08, 1.08, 1.08
macros and blocks                 16 fakeram_256x64, 1 fakeram7_128x64  4 fakeregfile_128x64, 4 grid_tile
macro halos (um)                  none                                  none
signal pins (edge, count, layer)  east 412 on M4                        north 367 on M5, 215 on M7; west 65 on M4, 54 on M6
supply pins (shapes)              VDD 26 on M6; VSS 26 on M6            none
placement blockages               none                                  4 soft, 10,967 um2
================================  ====================================  ===================================================

.. End of the outline table.

The pins of the top, in order and with their positions, are listed in the
interface document, section Pin order of the top. The north edge carries
the source, result and evidence streams in the fabric adapter's order,
centred on the spine. The specification gives them 120 um on M5 and M7, and
in run 31 the 582 pins take 119.8 um, 367 on M5 and 215 on M7. The west
edge carries the APB, clock, reset and scan pins on M4 and M6 inside the
channel between the western partitions. The fabric adapter's owner has not
accepted the pin order yet.

Keep-outs for the chip:

* The abstract (``grid_filter.lef``) blocks every layer from M1 to M9 over
  the whole die, so the chip routes nothing across the block. The block
  routes its signals on M2 to M7 and its supply on M1, M2 and M5 to M9,
  with supply vias through M3 and M4.
* The abstract lists the top's whole supply wiring as the shapes of two
  pins, VDD and VSS, although the database has no supply ports. The chip
  connects the supply at the bumps only.
* The soft placement blockages in the table are the block's own channel and
  north margin. They are internal and need nothing from the chip.

Supply and IR drop
------------------

Supply enters at the bumps only. The bumps stand on a lattice of 25 um in x
and 50 um in y, centred on the die, with the rails alternating along each row
and from row to row (a checkerboard). Coordinates are the bump centres from
the block's origin (south-west corner):

* VDD bumps at (15 + 25 k, 25 + 50 j) um with k + j even, k = 0 to 23, j = 0 to 5
* VSS bumps at (15 + 25 k, 25 + 50 j) um with k + j odd

Each rail has 72 bumps, one every 50 um along a row, and every pad lies
inside the die (605.34 x 302.67 um). A bump pad is 16 um square. The top's
M9 and M8 straps are 2 um wide at a pitch of 6 um for each rail, the widest
metal that the rule deck allows at its wide-metal spacing, so every pad
covers two or three M9 straps of its own rail. The mesh drops through M7
straps onto the partitions' M6 supply pins, with four more M7 straps on
each partition's vertical centre line, where the pins' midpoints lie. A pad
joins each strap of its rail that lies wholly under it along the pad's
whole height, so the sign-off configuration feeds such a strap at eight
points, 2 um apart, over the 16 um of the pad.
``scripts/bump_sources.py`` writes these points into
``signoff/grid_filter.power.toml`` from the top's final DEF (1,344 points
a rail, two or three straps under each pad), and fails when a pad reaches beyond the
die or covers no strap of its rail.

The static IR-drop limit of 3% per rail is shared between the levels,
because their drops add: 2.4% for the top (bump to partition pin) and 0.6%
inside the partition. Both levels meet their shares in the sign-off and in
the own check:

===========================  =====  ======  ======  ====================================
drop                         share  VDD     VSS     run
===========================  =====  ======  ======  ====================================
grid_tile, inside            0.6%   0.40%   0.38%   run 209 (sign-off)
grid_filter, sign-off check  2.4%   2.07%   1.86%   run 210 (sign-off, partitions at
                                                    their pins' midpoints)
grid_filter, at the          2.4%   0.83%   0.70%   run 208 (own check, partitions by
partition pins                                      their current maps)
grid_filter, top cells       2.4%   1.25%   1.36%   run 208 (own check)
===========================  =====  ======  ======  ====================================

The sign-off check loads each partition at the midpoints of its M6 pins,
which lie on the partition's vertical centre line, so the top carries four
extra M7 straps on each centre line (record top_grid). The project's own
check, ``make ir-pins``, solves the top's supply network with each
partition's current spread over its M6-M7 crossings by the partition's own
current map and the top's cells loaded by the top's sign-off power map
(record top_ir_pins).

Power on the workload is 126.2 mW for one partition (run 209) and
555.6 mW for the block (run 210).
Both take the SRAMs at the specification's per-macro figures, so they are
estimates.

Clocks and resets
-----------------

=============  =========  ===================================================
clock          period     use
=============  =========  ===================================================
``clk_core``   833.3 ps   everything but the register block; 10 ns in shift
``pclk``       10 ns      APB register block, asynchronous to ``clk_core``
=============  =========  ===================================================

Uncertainty is 25 ps for setup and 8 ps for hold in both modes, with 5% OCV
derates and 10% on the typical-only SRAM views. The two clocks are
asynchronous in ``func``. Every crossing is a synchronized handshake, bounded
by one ``clk_core`` period and free of hold checks. In ``shift`` both clocks
run at 10 ns and are timed as related, with no exception between them.

Each port budget counts from the mean clock arrival at the port registers,
so the chip sees the block's clock insertion delay in the timing views
rather than in the budgets. The insertion delays below were measured with
``make clock-report-grid_tile clock-report-grid_filter`` on the final
databases and parasitics of release 1.6 (run 208). Port registers are the
registers behind the ports, and their spread is the widest distance from the
mean, against a limit of 41.7 ps.

=============================  ======================  ======================  =================
tree                           slow: min, mean, max    fast: min, mean, max    port registers
                               (ps)                    (ps)                    slow, fast (ps)
=============================  ======================  ======================  =================
partition ``clk_core``,        302.7, 340.7, 390.1     170.8, 198.8, 226.8     426 within 12.3,
26,212 registers                                                               10.7
top ``clk_core``,              471.4, 547.4, 627.0     279.5, 324.6, 367.8     844 within 10.9,
10,328 registers                                                               10.8
top ``pclk``, 280 registers    493.5, 535.6, 580.9     291.0, 319.1, 345.9     108 within 8.0,
                                                                               7.6
=============================  ======================  ======================  =================

The top's ``clk_core`` row counts the top's own registers. Its tree is
balanced against the partitions' insertion delay: at the slow corner the
clock reaches the four partition pins at 198 to 227 ps, and the partitions'
registers at 495 to 577 ps, with their means 10.9 to 12.1 ps ahead of the
top's registers (3.6 to 4.6 ps ahead at the fast corner). The sign-off
command's port skew check reads 12.2 ps on the top (run 210) and 12.1 ps on
the partition (run 209), against 41.7 ps.

``rst_core_n`` and ``rst_apb_n`` are active low and asynchronous at the
pins. Each is sampled by a two-stage synchronizer in its own domain and must
stay low for at least four cycles of its own clock. Two edges after the pin
falls the synchronized reset is high, the handshake port registers clear at
the next edge and every register behind them one edge later. The partitions
get ``rst_core_n`` as a pipelined synchronous reset. The reset pins are timed
with a maximum delay of 833.3 ps and no hold check. The specification,
section Resets, gives what each reset alone does to the ports. The core does
not restart after its reset while ``pclk`` is stopped or ``rst_apb_n`` is
low.

Port budgets
------------

The block's budgets are the time spent outside the port, counted from the
mean clock arrival at the port registers, with a minimum of zero. Every port
is registered at the boundary.

=========================  ============  =====  =================
ports                      clock         mode   budget
=========================  ============  =====  =================
``src_*``, ``res_*``       ``clk_core``  func   330 ps in and out
``evd_*``                  ``clk_core``  func   420 ps in and out
``apb_*``                  ``pclk``      func   5 ns in and out
``scan_in``, ``scan_out``  ``clk_core``  func   10 ps (token)
every port                 both          shift  5 ns
=========================  ============  =====  =================

Chain 15 (``scan_in[15]``, ``scan_out[15]``) holds the pclk flops and takes
the pclk budget in ``func``. The scan ports drive only deselected scan
inputs in ``func``, so they carry a token budget there. Inputs are taken as
driven by a ``BUFx4_ASAP7_75t_R`` and outputs as loaded with 4 fF. The
partition's own budgets (the time that the top spends outside a partition
port) are in the specification, section Partition budgets.

Scan and test modes
-------------------

Two modes are signed off. In ``func`` ``scan_en`` and ``scan_mode`` are 0.
In ``shift`` both are 1 and both clocks run at 10 ns (100 MHz). A capture
mode (``scan_mode`` 1, ``scan_en`` 0) has no constraints of its own and is
not timed.

The block has 16 chains between ``scan_in[k]`` and ``scan_out[k]``. Top
chain 4k + j runs through chains 2j and 2j + 1 of partition k and then
through a share of the top's core flops. Partition 3's chains 6 and 7 are
joined behind its chain 5 on top chain 14, so chain 15 holds the pclk flops
alone and no chain mixes the clocks. The chain lengths below are from the
stitching reports of the placed top of top_signoff_1, at the earlier
outline, and have not been taken again from the current top. ``make
scan-shift-grid_filter`` shifts a pattern through every chain of the placed
netlists.

==========  ===============  ==================================
chains      length (flops)   content
==========  ===============  ==================================
0 to 13     7,293 to 7,294   two partition chains and top flops
14          13,843           three partition chains and top flops
15          280              pclk flops
==========  ===============  ==================================

Chain 14 sets the shift time, 13,843 cycles or 138 us a load at 100 MHz.
Clock gates are ICG cells whose test enable is ``scan_en``.

Views
-----

``make views-a0`` writes the views of A0, and ``make views-b0`` those of B0,
under ``build/views/REVISION/LEVEL`` (``make views`` does both). A0 comes
from each level's final stage and B0 from its ECO stages under ``build/b0``.
Each view waits for the stage that writes its files, so make brings the
layout up to date first, and ``make views-b0`` runs the B0 ECO stages
(``make grid_tile-b0 grid_filter-b0``). With ``A0_FINAL=final.odb`` the
A0 databases are taken as they stand, and a missing one fails its view.
Each view is written again only when its inputs change.

=====================  ==========================================================
file                   how it is made
=====================  ==========================================================
LEVEL.gds              the level's final GDS, with the kit's cell layouts and
                       the partition's GDS merged in. The SRAMs have no layout
                       in the kit and stay empty cells
LEVEL.lef              abstract of the final database, every used layer blocked
                       over the die, with the supply pins (the partition's M6
                       straps; the top's whole supply wiring)
LEVEL.v                the final netlist as the layout tool wrote it
LEVEL_CORNER.spef      the final stage's extraction, one file a corner
LEVEL_CORNER.lib       timing model of the final database at the slow, typical
                       and fast corner, one layout session a corner
LEVEL.MODE.sdc         the constraints of ``func`` and ``shift``, as the layout
                       tool reads them on the routed database
=====================  ==========================================================

Points to note:

* Each corner's timing model is written in a session of its own, because with
  several corners loaded the fast view would take the slow clock-to-output.
* The timing models are written from a copy of the functional constraints
  without ``set_driving_cell``, because the model would count a clock port's
  driving cell into every arc. The SDC views keep the drivers and loads.
* The top's timing models read the partition's models of the same revision
  and corner.
* The timing model leaves out exceptions given with ``-to``, here the
  maximum delays and hold exceptions between ``pclk`` and ``clk_core``, so
  it can be tighter than the constraints. This was not checked further.
* The kit's extraction rules hold one model, so the three SPEF files carry the
  same wires. The corners differ in the cell libraries only.
* The SDC views resolve each port budget against a reference clock pin of
  the routed tree (``-reference_pin``), where the constraints ask for the
  mean arrival at the port registers.
* Every timing figure rests on the SRAMs' typical-only views and is an
  estimate.

The SPEF and timing views need the final stage's extraction. A final stage
whose extraction was refused keeps any SPEF of an earlier layout, so these
views read the stage's log and fail when it records a refusal, rather than
take the older file.

At release 1.6, ``make views`` wrote every view of A0 and B0 at both
levels (GDS, LEF, netlist, the ``func`` and ``shift`` SDC, and SPEF and
Liberty at the slow, typical and fast corners) in 75 s, in the release clone
after its ``make signoff`` (run 213). The partition's models have 412 pins
and the top's 701. The top's three timing models warn that exceptions given
with ``-through`` or ``-to`` are left out of the model.

Sign-off state
--------------

At release 1.6 (commit daa6ee2, ``make signoff`` from a fresh clone, runs
208 to 212) the partition ends SIGNOFF PASS at A0 (run 209) and B0 (run
211), and the top SIGNOFF OPEN at A0 (run 210) and B0 (run 212), on the
throughput of front-loaded super-tiles alone. The partition's final
utilization, 62.35% against 62%, is the other listed miss, so the block is
not signed off. The A0 and B0 DEF and GDS of both levels equal
``release/layouts.sha256``. The top's A0 and B0 and the partition's B0 are
new at this release, and the partition's A0 is that of release 1.5. ``signoff/pending``
gives each miss with its figure and cause. What the block still needs from outside:

* The fabric adapter's owner has not accepted the pin order.
* Whether a package takes the checkerboard bump plan is for the chip's bump
  map to settle.
* Every timing figure and timing model rests on the SRAMs' typical-only
  views, and the power figures on the specification's per-macro estimates.
