Top: a supply grid for the partitions' current
==============================================

Up to release 1.2 the sign-off's drop check of the top read 6.75% VDD and 5.91% VSS at the
partition nodes, against the specification's 2.4%, and stood in ``signoff/pending`` as a fault
of the check (record top_power). This record shows that the top's grid, not the check, was at
fault, and how the grid was changed. Runs 100 to 108 are the grid trials G0 to G8, and runs 109
to 123 the layouts and sign-off runs that followed, in the run table.

What the check loads
--------------------

Two programs analyse the top's supply, and they load a partition in two ways.

* The sign-off's drop check runs OpenROAD on a script of its own. Its command line, in
  ``build/signoff/grid_filter/ir/VDD.log.cmd``, is ``openroad -no_splash -no_init -threads 1
  -exit .../ir/VDD.tcl``, and the script gives each instance its power with
  ``psm::set_inst_power``, the partitions their own run's 126.2 mW. OpenROAD ties such a
  macro to one node at the midpoint of each of its pin shapes. The voltage file then holds one
  row a partition (``u_tile2,VDD,M1,140.1840,71.2200,...``), and the current file shows the
  partition's current leave each midpoint along its pin to the nearest via of the rail (run
  121, VDD pin of ``u_tile2`` at y 73.92 um)::

    M6,140.1840,73.9200,M6,140.5840,73.9200,1.027e-02
    M6,133.4800,73.9200,M6,140.1840,73.9200,1.237e-03

* The project's own drop check (``make ir-pins``, record top_ir_pins) and the grid trial below
  run the layout tool's analysis. Given a partition's power, it spreads the current evenly over
  every node of the partition's pins: with 126.2 mW on ``u_tile0`` its network held 22,516
  current sources of 8.007 uA (180.3 mA together), and its voltage file one row for the whole
  partition. The own check loads the partitions itself, by their current maps.

Cause
-----

The partitions' centre lines at x 140.184 and 465.156 um had no M7 strap of either rail over
them: the top's M7 straps (10.8 um a rail, offset 2.0 um) met the midpoints 3.1 to 7.7 um away.
The M6 pins are 0.288 um wide (1.4 ohm a um), and each carries 7 mA from its midpoint, so about
21 mV of the 47.6 mV at ``u_tile2`` lay in the pins between the midpoint and the first via. Most
of the rest lay in M8, which carried the column's current sideways to the M9 straps under a
bump, with one 1.6 um strap a rail every 10.8 um on layers that carry no signal. The bump plans
tried before (I8 to I10, record top_ir_pins) moved where the current enters the die, not this
path. The checkerboard already puts bumps of both rails, alternating from row to row, on both
centre lines (lattice columns x = 140 and 465 um), so no bump change was tried.

Grid trials on the floorplan
----------------------------

``make grid-trial GRID_FILE=...`` builds a grid script on the floorplan database in place of its
own grid, writes its feed points with ``scripts/bump_sources.py``, and loads each partition as
the sign-off's check does: a node tied without resistance to the midpoint of every pin of its
rail, drawing the power of the partition's own sign-off run. The candidate FIFOs draw 8.2 mW
each and nothing else draws, so no placement enters. The circuit simulator solves the network.
On the release 1.2 grid it read 6.79% VDD at ``u_tile2`` and 5.95% VSS at ``u_tile0``, where
the sign-off read 6.75% and 5.91% at the same nodes with the top's cells loaded too.

=====  ==================================================  ==========  ==========
trial  grid                                                VDD         VSS
=====  ==================================================  ==========  ==========
G0     release 1.2                                         6.79%       5.95%
G1     one M7 pair beside each centre line, one strap      3.81%       4.01%
       over the midpoints
G2     one M7 pair, each strap 0.4 um from the line        4.16%       3.79%
G3     M8 and M9 straps 2 um wide at 6 um a rail (the      4.79%       4.45%
       deck's widest metal at its wide-metal spacing)
G4     G2 and G3                                           2.20%       1.98%
G5     G4 with centre straps 0.64 um wide (the deck's      2.16%       1.96%
       widest M7)
G6     G4 and a second pair 1.6 um east                    2.14%       1.75%
G7     G4 with every M7 pair at 5.4 um                     1.91%       1.88%
G8     G4 and a second pair on the other side: two         2.08%       1.86%
       straps of each rail, 0.4 and 1.2 um from the line
=====  ==================================================  ==========  ==========

The centre straps remove the pins' share (the mean drop at the via nearest each midpoint is
12.3 mV at ``u_tile2`` VDD in G8, against 26.3 mV in G0, with the node at 14.5 mV against
47.6 mV), and the wider M8 and M9 halve the mesh's share. G8 is committed in
``flow/grid_filter/pdn.tcl``. G7 reads lower, but it doubles the M7 straps in the spine, where
the top's routes run, and was not taken. G5 puts M7 at the deck's width limit and was not taken
for 0.04 points.

Rule deck on clips
------------------

The kit's rule deck ran on three clips of the floorplan's GDS (the west centre line over
``u_tile2``, the east one over ``u_tile1``, and the spine round ``g_fifo[3]``), on the release
1.2 grid and on G8. On M6 to M9 and their vias the new grid adds markers of V7.M8.AUX.2 (189
against 147 on the west clip) and V8.W.1 (70 against 0), and seven V7.W.1 markers.

An earlier version of this record said that every via under a wide M8 or M9 strap breaks
V8.W.1 and that the sign-off counts it as a rule that stock blocks break. Both were wrong. The
deck's V8.W.1 marks any V8 edge that is neither 40 nm nor 120 nm long, and the sign-off's list
of rules that stock blocks break holds V7.M8.AUX.2 (the platform's via arrays under wide
straps) but not V8.W.1, so a window of its sample that held one would fail. A count of every
cut in the final GDS of release 1.4 (``scripts/via_cuts.py``, flattened top cell) reads::

  V6: 208958 cuts: 208958 of 32 x 32 nm
  V7: 1096991 cuts: 1096991 of 32 x 32 nm
  V8: 3075300 cuts: 3075300 of 40 x 40 nm

Every V8 cut is 40 x 40 nm and every V7 cut 32 x 32 nm, so the V8.W.1 and V7.W.1 markers of
the clips come from cuts that the clip's edge cut short, not from the layout. The supply grid
of release 1.4 is that of release 1.3. The V7.M8.AUX.2 markers are the platform's own, and the
sign-off does not judge them.

The whole top on the new grid
-----------------------------

A grid change moves the placement, as in P2 (record top_power), and the top's timing moved with
it. The first layout on G8 (run 110) ended the flow at -23.1 ps with its port registers up to
57 ps ahead of the mean clock arrival, against the sign-off's 41.7 ps. The fix for the status
refresh (design review, row 13) then gave a new netlist and placement (run 118). Four changes
closed it, each read from the failing paths:

* The ECO clocks a port register that the tree reaches over 25 ps ahead of the mean through a
  skew buffer of its own leaf, on the terms of the queue heads' useful skew (run 111). Arrivals
  and mean are those of the port budgets. The scan input is left out of the hold terms, since
  the shift mode's hold repair pads it afterwards (run 113: port skew 34.6 ps).
* The ECO runs up to four rounds, each on the extracted wires of the round before, and keeps the
  round that ends best. Routing the changed nets again can lose what a round's repair won: in
  run 119 the rounds ended at -22.5, -17.3, -26.4 and -17.4 ps.
* On global routes hold is repaired ahead of the setup repair as well as after it. The setup
  repair is undone whole where it leaves hold worse. In runs 110 and 118 it was, in run 118
  after it had taken setup from -52.0 to -15.9 ps, because the tree stage left hold misses of up
  to 10 ps at the source port. With hold first, extracted setup started the ECO at -33.8 ps in place of -47.0 ps, and
  the rounds ended at -7.8, -20.9 and +1.3 ps (run 120).
* Flat timing across the levels counts port budgets from the mean of every register, the
  partitions' included, about 12 ps ahead of the top's own, and read -2.3 ps at
  ``res_data[141]`` (run 122). The ECO's setup repair now takes the stream outputs' 330 ps as
  345 ps (run 123: flat timing +5.4 ps setup, +1.6 ps hold).

===================================  =====================  =====================
figure                               release 1.2 (run 97)   run 121
===================================  =====================  =====================
sign-off drop, VDD                   6.75% at u_tile2       2.07% at u_tile2
sign-off drop, VSS                   5.91% at u_tile0       1.86% at u_tile0
own drop check, top loads            2.20% / 2.08%          1.47% / 1.59%
own drop check, partition pins       1.78% / 1.62%          0.83% / 0.70%
setup, SS                            +7.2 ps                +7.4 ps
hold, FF                             +6.2 ps                +2.9 ps
port skew                            36.3 ps                20.0 ps
cell area                            7,461 um2              7,922 um2
===================================  =====================  =====================

Run 121 is the whole sign-off run of the layout of run 120, which differs from the release's
layout (run 123) only in the ECO's output budget. It failed only its record check, on a cell
area 6% above the recorded one, because the ECO now adds more skew and hold buffers. The
release's own figures are in record signoff_1_3.

Not checked
-----------

* The grid trials load no top cells, so their figures are those of the partitions and FIFOs
  alone. They agreed with the sign-off within 0.05 points on the release 1.2 grid and within
  0.01 points on G8 (run 121).
* Current density in the new straps and vias is not judged.
* The rule deck ran on clips of the floorplan and, in the sign-off, on a sample of the die's
  windows, not on the whole routed top.
* The trials G1 to G7 ran on the floorplan alone, not through a whole layout.
