Top: IR drop into the partitions
================================

The top's sign-off IR check (``signoff run --only ir``) read 7.46% on VDD and
5.77% on VSS at the freeze outline (run P0, the routed top of commit 188c9d8
with the committed feed points), against the specification's 2.4% for the top.
The runs below are named P0 to P2, runs 32 to 34 in the run table.

Where the partition's current enters
------------------------------------

The check reads each partition as one node. Its voltage file has one row per
partition, on M1 at the partition's centre, and every worst point of the
check is such a row::

  u_tile2,VDD,M1,140.1840,71.2200,0.647808
  u_tile3,VSS,M1,465.1560,71.6040,0.040359

The current file shows how that node meets the grid. It is tied, without
resistance, to the midpoint of each of the partition's 26 M6 pins of a rail,
and the partition's whole 180 mA (126.2 mW at 0.7 V) enters there. On the pin
at y 73.92 um of ``u_tile3``, 7.8 mA leaves the midpoint (x 465.156 um) along
the 0.288 um pin, and 6.6 mA of it goes up through the two M7 straps beside
it, while the pin's other 24 vias carry 1.2 mA between them::

  M6,457.4800,73.9200,M6,465.1560,73.9200,2.188e-03
  M6,465.1560,73.9200,M6,468.2800,73.9200,5.592e-03
  M6,457.4800,73.9200,M7,457.4800,73.6700,1.668e-03
  M6,468.2800,73.9200,M7,468.2800,73.6700,4.895e-03

The partition's current therefore reaches the top in one column, 26 points
high, at the partition's centre line, where a real partition draws it over
its whole area through all 676 crossings of a rail. The worst place of the
old run (x 476 um) is that column of the eastern pair.

How the drop divides
--------------------

The drop was split along the path of falling potential from the feed points
to the partition node, with each segment's I R taken from the current file
and the kit's sheet and via resistances. This reproduces the check's node
voltages to within 2 to 3 mV (5% low). In P0, at the worst node of each rail:

==================================  ============  ============
part of the path                    VDD u_tile2   VSS u_tile3
==================================  ============  ============
partition M6 pin, midpoint to via   17.7 mV       14.8 mV
M6-M7 vias                          0.7 mV        1.4 mV
M7                                  7.7 mV        1.5 mV
M8                                  22.0 mV       16.1 mV
M9 and the M8-M9 and M7-M8 vias     1.8 mV        3.5 mV
==================================  ============  ============

About 14 to 29 mV of every partition's drop lies in its own M6 pins, between
the point load and the nearest M7 via, and so does not depend on the top's
grid. Of the top's own part, most is in M8, which carries the column's current
sideways to the M9 straps that have a bump over them. The vias at the
crossings over the partitions (4 x 7 cuts at every M7-M6 crossing, 676 per
rail and partition) take about 1 mV, and M7 at 10.8 um pitch and 0.544 um
width takes up to 10 mV, because the column's current rises only through the
two straps beside it.

Changes
-------

* P1: the feed points of a bump cover the pad's whole height (eight points at
  2 um steps on each strap of its rail under the 16 um pad, instead of three
  at 6 um steps), since the pad joins the strap along all of it. Same layout
  as P0. Committed.
* P1b: the same feed points with the bump columns and rows centred on the die
  (VDD column on the vertical centre line), which was tried because the plan's
  easternmost VSS column (x 600 um) puts its pad 2.7 um beyond the die edge.
  The drop rose to 7.22% and 6.50%, so the plan's bump places stay.
* P2: M8 and M9 straps at 5.4 um pitch for each rail instead of 10.8 um (1.6 um
  wide, 1.1 um apart, within the rule deck's 1 um for wide metal), so every
  pad covers two or three straps of its rail. New layout from the floorplan
  on.

Results
-------

The top's share is the drop at the M6 via landings through which the
partitions' current enters (the worst of them), the rest of the node's drop
lies in the partition's pins. Both are from the path split, so they are
estimates about 5% low.

===================  ==============  ==============  ==============
figure               P0              P1              P2
===================  ==============  ==============  ==============
drop VDD (check)     7.46% u_tile2   6.87% u_tile2   5.19% u_tile2
drop VSS (check)     5.77% u_tile3   5.54% u_tile3   4.02% u_tile3
top share VDD        4.89%           4.48%           2.20%
top share VSS        3.96%           3.71%           1.69%
router markers       4               4               156
setup after repair   +7.5 ps         +7.5 ps         -19.8 ps
===================  ==============  ==============  ==============

P2 halves the top's own drop, but the changed grid moved the placement: a
second placement of the P0 floorplan gave the same database byte for byte,
while P2's placement differed from the start (+29.9 ps against +32.8 ps)
and ended with 156 router markers, all at the FIFO pin columns near x 316 um
(150 on M4, 6 on M5), and -19.8 ps after repair. The grid change is
therefore not committed. It should be taken again once the FIFO pin access is
fixed, when a placement change no longer costs markers there.

Not met and not checked
-----------------------

* No grid can carry a partition's 180 mA in from one column of its pins'
  midpoints within 2.4% (16.8 mV), since the pins alone take 14 to 29 mV. The check's
  figure is therefore no measure of the top's share, and the top's drop at the
  partition pins has to be shown by a check of the project's own, with the
  partition's current spread over its crossings.
* Without any partition current the spine alone reads 2.21% on VDD and 2.40%
  on VSS, worst at the candidate FIFOs (``g_fifo[3]`` and ``g_fifo[1]``, 1.6 mW
  each). A FIFO is also read as one node tied to the midpoints of its M4
  pins, which meet the M5 straps only through the FIFO grid's M4-M5 vias.
* ``make grid_filter`` writes the partition's GDS again (a new file, new
  checksum). The check then no longer matches the partition's own report and
  counts each partition at 0 W without a note, so the IR drop passes
  falsely (2.21% and 2.40% in a discarded run of P2). The P2 figures above are
  from a run with the partition's signed-off GDS copied back. Mended at commit
  9cb7ef3 (see below).
* The rule deck was not run on P2's M8 and M9 straps.

Tried again on the release 1.1 build (runs 92 and 93)
-----------------------------------------------------

The check was run again as ``signoff run signoff/grid_filter.toml --only
power,ir`` in the fresh clone of release 1.1 (commit 905a8c6) in which
``make signoff`` had built runs 84 to 88, with the same signoff 1.6d.

* Run 92, with ``--out`` outside the build folder, and run 93, with ``--out``
  beside the partition's report in ``build/signoff``: both read 55.3 mW for
  the top, where run 86 read 560 mW, because neither counted the partitions'
  126.2 mW each. Power's note named ``grid_tile`` among the macros whose power
  is only what Liberty states, and the check passed at 1.84% VDD and 1.88% VSS
  at the FIFO macros. That pass is no reading of the design.
* The cause: ``make views``, run in that clone after ``make signoff``, had
  merged the partition's GDS again at 12:53, with new time stamps in the file,
  so its checksum no longer matched the one in the partition's sign-off report
  (run 85), and the check found no report for the partition. The GDS merge was
  then a date rule; why make took the GDS as out of date at that call was not
  found, since the earlier file was gone.
* Commit 9cb7ef3 writes the GDS without time stamps and makes the merge a
  content-stamped stage at A0 and B0. In that clone the partition's GDS was
  then merged twice, with its stamp removed between, and gave the same
  checksum both times. KLayout's layout comparison found it equal, cell for
  cell, to the file of 12:53 (184 cells each). Both levels' A0 and B0 GDS were
  merged through the new stages there.
* The valid retry of the check on a partition report that matches is the whole
  run of the top in ``make signoff`` at commit 9cb7ef3 (runs 95 to 99). There
  power counted each partition with the 126.2 mW of its own run, and the check
  read 6.75% VDD at u_tile2 and 5.91% VSS at u_tile0, at the partition nodes,
  as run 86 (run 97; run 99 at B0 the same). The ``tool:`` row stays.

Later finding
-------------

The first point under "Not met and not checked" does not hold. A grid with M7 straps beside each
partition's centre line, where the pins' midpoints lie, and wider M8 and M9 straps passes the
check at 2.07% VDD and 1.86% VSS (record top_grid, runs 121 and 127). The row in
``signoff/pending`` is removed.
