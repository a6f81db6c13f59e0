B0 metal-only respin, runs B1 to B14 and 150 to 156
===================================================

B0 is made on the A0 routed databases of both levels. The changed registers' cones are found by
comparing the A0 routed netlist with the synthesized patched RTL, mapped onto the spare masters
alone and wired to free spares near them, and only the touched nets are routed again.
``make grid_tile-b0`` and ``make grid_filter-b0`` build each level's B0 database and GDS, and the
partition's views for the top. The timing, base-layer, equivalence, spare-map and view targets
follow.

Runs B4 to B9 (runs 49 to 54 in the run table) ran at commit 0c14242, on the A0 databases that make builds at that commit. B6 and
B7 add the two changes to ``flow/common/eco_b0.tcl`` that are described below, which leave B4 as
it was. The partition is the same database as in B1 (setup +11.17 ps, hold +13.42 ps). The top is
layout T7 of the top timing record as make builds it at this commit, after the shift-mode hold
repair and the rerouting of the marker nets, at setup -14.71 ps and hold +3.08 ps in the flow's
final report, with no router marker. Runs B1 to B3, made from the earlier A0 top, are kept at the
end.

=====  ==================================================================================
run    command (4 threads)
=====  ==================================================================================
B4     ``make grid_tile-b0``
B5     ``make grid_filter-b0`` with the ECO script of commit 0c14242
B6     B5 with shared patch cells copied for each cone
B7     B6 with the spare reach kept, the current B0 top
B8     ``signoff run signoff/grid_filter_b0.toml -j 4 --only lock,design,bench,coverage,mutants``
B9     ``signoff run signoff/grid_tile_b0.toml -j 4 --only lock,design,bench,coverage,mutants``
=====  ==================================================================================

``make grid_tile-b0-timing grid_filter-b0-timing base-xor equivalence-b0 spare-map-b0 views-b0``
ran on B4 and B7. The A0 spare maps ran on the A0 placed and final databases
(``make spare-map-grid_tile spare-map-grid_filter``, again with ``SPARE_STAGE=final``).

Leaf choice by arrival, runs 150 to 156
---------------------------------------

At release 1.4 the top's B0 failed the sign-off on one setup path at SS (run 147), from the
core reset into the patched ready threshold of ``g_fifo[3]``. From that run's report::

  0.5562 ^ u_core_reset.logic_reset$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
  0.6784 ^ u_core_reset.logic_reset$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
  0.7067 v _32991_/Y (INVx3_ASAP7_75t_L)
  0.7756 ^ _34748_/Y (INVx2_ASAP7_75t_L)
  0.8432 ^ rebuffer4432/Y (BUFx3_ASAP7_75t_L)
  0.9426 ^ rebuffer4426/Y (BUFx10_ASAP7_75t_R)          53 loads, 76.5 fF
  1.0756 v spare_gap3_nand2_0/Y (NAND2x1_ASAP7_75t_R)
  1.1946 ^ spare_grid28_nor2_1/Y (NOR2x1_ASAP7_75t_R)
  1.2748 v spare_gap3_aoi21_0/Y (AOI21x1_ASAP7_75t_R)
  1.3805 ^ spare_grid41_nand2_2/Y (NAND2x1_ASAP7_75t_R)
  1.3888 ^ g_fifo[3].u_fifo.below_threshold$_DFF_P_/D   required 1.2489, slack -0.1398

Cause
~~~~~

* Leaf choice. The patch reads each of its leaves from an A0 net with the same function, and of
  several such nets it took the one with the strongest driver. In the release 1.4 A0 top the
  strongest copy of the core reset is ``rebuffer4426`` at the end of four stages, 931 ps at SS;
  the register's own output is at 666 ps (A0 routed database, extracted wires).
* Mapping. The patch was mapped at one period of 150 ps with every input alike, so the mapping
  had no reason to keep the late reset near the register: it entered the first of four levels in
  the cone of ``g_fifo[3]``, and each spare level then cost 80 to 133 ps on its wire.

Change
~~~~~~

* ``flow/common/eco_arrivals.tcl`` times the A0 routed database at SS on its extracted wires and
  writes the latest arrival and the worst setup slack at the driver of every A0 net that could
  stand for a leaf (120 nets at the top, 62 in the partition), and the required time of each
  changed register pin.
* ``flow/common/eco_cones.py`` then reads, for each leaf, the candidate whose arrival plus the
  delay that a spare's load adds (60 ps at drive strength 1, that share at higher strengths) is
  least, among those whose driver slack covers that added delay and 20 ps more.
* The mapping reads those arrivals and required times as constraints, under a free period aimed
  at half of what a fast build reaches, so that it maps for speed against the real arrivals.

=====  =============================================================  ===========================
run    what ran (THREADS=8)                                           result at SS (B0 setup)
=====  =============================================================  ===========================
150    ``make grid_tile-b0 grid_tile-b0-timing``, free period at the  lanes 247.6 / 281.5 ps
       fast build's own, 35 ps load, 30 ps slack floor
151    ``make grid_filter-b0 grid_filter-b0-timing``, the same        worst 199.4 ps (``g_fifo[3]``)
152    both again, free period aimed at half                          lanes 237.0 / 346.5 ps;
                                                                      top worst 192.5 ps
153    ``signoff run signoff/grid_filter_b0.toml --only slack``       FAIL, -4.1 ps on an A0 path
154    both again, 60 ps load, 20 ps slack margin (the flow now)      lanes 293.9 / 313.2 ps;
                                                                      top worst 192.9 ps
155    ``signoff run signoff/grid_filter_b0.toml --only slack``       PASS, setup +7.0 ps, hold
                                                                      +3.8 ps
156    ``signoff run signoff/grid_tile_b0.toml --only                 PASS, setup +20.1 ps, hold
       slack,electrical,frozen,routing``                              +13.3 ps
=====  =============================================================  ===========================

Run 153 failed on ``g_fifo[1].u_fifo.count[7]`` into
``u_crossbar.g_output[1].g_queue[0].g_lane.u_queue.head_entry[52]``: the leaf read the register's
QN (SDFHx1) itself, whose A0 driver slack was 57 ps, above the floor of 30 ps, and the spare's
wire took that QN from 93 to 156 ps (9.6 fF). The added delay is now counted at 60 ps for drive
strength 1 and the slack must cover it and 20 ps more; the leaf then reads the INVx2 after that
register.

Before the layouts, the patch was mapped four ways and each netlist timed alone against the
arrival constraints (OpenSTA, pins only, 4 fF on each output). The partition's worst target read
426.5 ps with the period at the fast build's own, 501.0 ps aimed at half, 483.1 ps at high effort
and 437.3 ps under the old 150 ps period; the top's read 474.9 to 475.1 ps in all four. In layout
the spares' detours outweigh these differences (runs 150 and 152, lane 0 247.6 and 237.0 ps).

Changed registers after run 154, setup at SS and hold at FF in ps
(``make grid_tile-b0-timing grid_filter-b0-timing``):

=====================================  ========  ========  =======  =======
endpoint                               setup A0  setup B0  hold A0  hold B0
=====================================  ========  ========  =======  =======
``g_lane[0]...s5_write_candidate``     585.2     293.9     35.5     70.2
``g_lane[1]...s5_write_candidate``     606.8     313.2     43.0     66.0
``g_fifo[0]...below_threshold``        503.8     404.5     51.0     52.6
``g_fifo[1]...below_threshold``        225.7     215.5     54.6     124.4
``g_fifo[2]...below_threshold``        187.7     354.7     60.3     81.2
``g_fifo[3]...below_threshold``        176.0     192.9     94.7     117.8
=====================================  ========  ========  =======  =======

Added delay at the leaves' drivers (run 164, ``make b0-leaf-delay``): the arrival at each
leaf's driver in the B0 database against A0, both at SS on extracted wires, beside the allowance
that the leaf choice counts (60 ps over the drive strength). Of the partition's 36 leaves none
exceeds it (worst 54.3 ps, an SDFHx1 output). Of the top's 33, three do, by up to 3.9 ps::

  net            driver                     strength  added ps allowed ps
  _30983_        INVx1_ASAP7_75t_R               1.0      60.3       60.0
  _11059_        SDFHx1_ASAP7_75t_R              1.0      55.8       60.0
  _11075_        SDFHx1_ASAP7_75t_R              1.0      40.7       60.0
  _11237_        SDFHx2_ASAP7_75t_L              2.4      28.9       25.0
  _13346_        INVx2_ASAP7_75t_L               2.4      26.9       25.0

The delay does not fall with the drive strength as fast as the allowance does. The 20 ps slack
margin covers these excesses, and the sign-off's slack checks of both B0 levels pass (runs 161
and 162), but the allowance is an estimate and not a bound.

The replace enable keeps 293.9 ps against the specification's 200 ps (275.5 ps before), still
106.1 ps short of the plan's aim of 400 ps. The B0 patch now uses 30 spares at the top (38 at release
1.4) and 69 in the partition; 80 and 113 nets are touched.

Shared patch cells (B5)
-----------------------

B5 reached the top's final stage with setup -75.82 ps, -70.44 ps and -68.04 ps on the ready
compare registers of ``g_fifo[1]``, ``g_fifo[2]`` and ``g_fifo[3]``. Synthesis of the patch shares
one inverter of the core reset among these three cones, and the ECO gave it a single spare, which
then drove NOR2 spares in three FIFOs far apart::

  Startpoint: u_core_reset.logic_reset$_DFF_P_
  Endpoint: g_fifo[1].u_fifo.below_threshold$_DFF_P_
  Fanout     Cap    Slew   Delay    Time   Description
      30   50.75   46.79   68.65 1001.56 v rebuffer4437/Y (BUFx16f_ASAP7_75t_L)
       3   31.76  492.09  227.71 1229.27 ^ spare_grid30_inv_3/Y (INVx1_ASAP7_75t_R)
       1    7.24  199.02  202.25 1431.52 v spare_grid42_nor2_1/Y (NOR2x1_ASAP7_75t_R)
                                 -75.82   slack (VIOLATED)

The ECO now copies a patch cell that feeds the cones of several changed registers once for each
cone, each copy with its own output net, before any spare is chosen. At the top this adds two
inverters (38 cells in place of 36). The partition's patch shares no cell between its lanes. B4
was built again after each change to the ECO script and came out the same each time, with the
figures of B1.

Spare reach (B6)
----------------

B6 met timing on the ready compare but failed the B0 spare map. It took all four NAND2 spares of
cluster ``spare_grid32``, and one placed cell was then too far from a free NAND2::

  kind    count  worst (um)  cell
  nand2     270       26.57  rebuffer3277
  FAIL rebuffer3277 is 26.57 um from the nearest nand2 spare

The ECO now takes a spare only if every cell within 25 um of it keeps another free spare of the
same master within 25 um, measured between centers as the spare map measures it. Otherwise it
tries the next nearest spare. In B7 one NAND2 was passed over (``spare_grid31_nand2_1`` in place
of ``spare_grid32_nand2_1``), and in B4 none was.

Changes by level
----------------

===============================  ==============================  ==============================
figure                           grid_tile (B4)                  grid_filter (B7)
===============================  ==============================  ==============================
changed registers                ``g_lane[0..1].u_merge_lane``   ``g_fifo[0..3].u_fifo``
                                 ``.s5_write_candidate``         ``.below_threshold``
patch                            20 gates, 38 A0 nets            12 gates, 34 A0 nets
spares used                      65: 16 INV, 17 NAND2,           38: 11 INV, 10 NAND2,
                                 18 NOR2, 14 AOI21               9 NOR2, 8 AOI21
farthest spare from plan         14.65 um                        17.58 um
nets touched (with wires)        109 (44)                        85 (47)
router violations, first pass    3                               537
router markers after ECO         0                               0
other nets with changed wires    1                               534 (10 clock nets)
base-layer XOR                   clean, 18 layers                clean, 19 layers
equivalence to patched RTL       pass, 87 s                      pass, 61 s
flow setup, A0 and B0 (ps)       +11.17, +11.17                  -14.71, -14.78
flow hold, A0 and B0 (ps)        +13.42, +13.42                  +3.08, +3.08
===============================  ==============================  ==============================

B5 used 36 spares (9 INV) with the farthest 18.15 um from its plan, and B6 used 38 with the
farthest 13.13 um. Both had no router marker after the ECO.

The top's base-layer report (``make base-xor``), B7::

  base layers of build/b0/grid_filter/final.gds against build/grid_filter/final.gds, cell grid_filter
  layer       A0 shapes    B0 shapes      XOR  first difference (um)
  1/0          2283709      2283709        0
  1/251              0            0        0
  2/0         22847720     22847720        0
  3/251              0            0        0
  7/0          8604909      8604909        0
  10/0          7490747      7490747        0
  11/0          1931387      1931387        0
  12/0          2284772      2284772        0
  13/0          2284772      2284772        0
  16/0          7758562      7758562        0
  17/0          7255182      7255182        0
  18/0         20663483     20663483        0
  19/0         11993841     11994130        0
  19/251              0            0        0
  31/0                4            4        0
  88/0          7703564      7703564        0
  98/0           416050       416050        0
  100/0          2283704      2283704        0
  235/0                5            5        0
  base layer XOR: clean (19 layers compared)

M1 holds 63 more shapes in the partition's B0 GDS and 289 more in the top's, inside A0's M1, as
in B1 and B2. The comparison still fails on a copy of each B0 GDS with one NAND2 moved by one
site (``make base-xor-fault``: 13 layers differ at both levels).

``make equivalence-b0`` proves each B0 netlist, written from the B0 database, equal to the patched
RTL with ``scan_en`` held at 0, as in B1 and B2.

Replace enable and ready compare
--------------------------------

Setup is at the slow corner and hold at the fast one, in ps, for the changed registers
(``make grid_tile-b0-timing`` and ``make grid_filter-b0-timing``). Both levels are now timed on
extracted parasitics for A0 and B0.

=====================================  ========  ========  =======  =======  ==================
endpoint                               setup A0  setup B0  hold A0  hold B0  setup B6
=====================================  ========  ========  =======  =======  ==================
``g_lane[0]...s5_write_candidate``     585.2     275.5     35.5     70.0     .
``g_lane[1]...s5_write_candidate``     606.8     295.6     43.0     79.5     .
``g_fifo[0]...below_threshold``        247.6     131.8     54.3     108.9    195.2
``g_fifo[1]...below_threshold``        381.7     182.8     49.9     42.5     183.5
``g_fifo[2]...below_threshold``        332.2     148.6     43.4     98.0     145.7
``g_fifo[3]...below_threshold``        318.2     140.1     64.7     102.6    140.7
=====================================  ========  ========  =======  =======  ==================

The replace enable is unchanged from B1 (275.5 ps against the specification's 200 ps, 124.5 ps
short of the plan's aim of 400 ps). The ready compare's worst path is the core reset into
``g_fifo[0]``. The NAND2 that the reach check moved to cluster ``spare_grid31`` costs it 63 ps
against B6::

  Startpoint: u_core_reset.logic_reset$_DFF_P_
  Endpoint: g_fifo[0].u_fifo.below_threshold$_DFF_P_
  Fanout   Cap   Slew  Delay   Time   Description
      32   53.6   47.0   66.9  999.6 v rebuffer4437/Y (BUFx16f_ASAP7_75t_L)
       1    7.2  137.2  100.2 1099.9 ^ spare_grid31_nand2_1/Y (NAND2x1_ASAP7_75t_R)
       1    1.3   42.3   44.7 1144.6 v spare_grid32_inv_0/Y (INVx1_ASAP7_75t_R)
       1    6.1  109.5   62.6 1207.2 ^ spare_grid32_aoi21_1/Y (AOI21x1_ASAP7_75t_R)
       1    1.6   41.3   40.8 1248.0 v spare_fifo0_nand2_3/Y (NAND2x1_ASAP7_75t_R)
                             131.8   slack (MET)

A0 paths in the B0 top
----------------------

The B0 top's flow report misses setup by 14.78 ps (TNS -96.19 ps against -92.29 ps in A0). The
failing paths are the A0 top's own, in the crossbar queues, worst
``u_crossbar.g_output[2].g_queue[1].g_lane.u_queue.head_entry[64]`` to
``u_crossbar.g_output[2].u_arbiter.out_word[14]`` (-14.71 ps on the A0 database). No spare or
touched net lies on them. The 0.07 ps that B0 loses there comes from extracted wire capacitances
along the path and its clock tree, which differ by 0.02 fF a stage at most, where the router moved
neighbouring wires. The flow reads 8 to 15 ps below sign-off on these layouts, and sign-off gave
the A0 top +1.5 ps (run 31). Sign-off timing of the B0 top was not run. Hold is +3.08 ps at both
revisions (``evd_data[32]`` into ``u_evidence_dispatch.port_data[32]``), so the hold miss of B2 on
the source skid buffer is gone with the new A0 top.

Other nets rerouted
-------------------

The ECO routes only the touched nets again, but the router moves other wires to make way. A net
by net comparison of the A0 and B0 DEF (a one-off script, not committed) finds one such net in the
partition. In the top, the first routing pass left 537 violations around the new wires, and the
passes that cleared them changed the wires of 534 other nets, 10 of them clock nets. In the nets
that we looked at, the changes are local jogs and tapered ends of a few um. No clock net changed
its connections, and the ECO moves no cell. With the 47 reconnected and 38 new nets, 619 nets
differ from A0, against the goal of 200 rerouted nets in ``signoff/grid_filter_b0.toml``. A partial
sign-off run of the B0 top on B7 (``--only frozen,goals``, commit a62bd7e) passes the frozen
table (ports, pins, pin order, outline, placement, base layers, clock tree) and counts the same
619 nets::

  PASS  frozen       7 of 7 items passed, 236 s
  fail nets_rerouted: 619 (at most 200)

A trial in which the router was told to route the other nets first and move them last (an option
of the layout tool, which would have to be passed from ``tools/``) changed 118 other nets, still 10
of them clock nets, so 203 in all. It was not adopted. Holding the other wires as fixed shapes
while the touched nets are routed, and splicing the result into the database, came later (runs
B10 to B13).

Spare map
---------

A0 is the final database of each level, and B0 is B4 and B7. A distance is the worst, over every
placed cell, to the nearest free spare of the kind. The A0 placed databases give the same
distances but for the partition's flop (21.17 um) and the top's AOI21 and MUX2 (22.28 and
22.25 um). Both maps pass at both revisions.

The partition (``make spare-map-grid_tile SPARE_STAGE=final``, ``make spare-map-b0``):

=====  =========  ==========  =============  =============  =============
kind   A0 spares  used by B0  free after B0  A0 worst (um)  B0 worst (um)
=====  =========  ==========  =============  =============  =============
inv    662        16          646            21.52          21.52
nand2  678        17          661            21.03          21.03
nor2   654        18          636            21.47          21.47
aoi21  654        14          640            21.20          21.20
mux2   319        0           319            21.28          21.28
flop   317        0           317            21.11          21.11
=====  =========  ==========  =============  =============  =============

The top:

=====  =========  ==========  =============  =============  =============
kind   A0 spares  used by B0  free after B0  A0 worst (um)  B0 worst (um)
=====  =========  ==========  =============  =============  =============
inv    280        11          269            22.68          24.60
nand2  280        10          270            22.06          24.25
nor2   280        9           271            22.27          22.27
aoi21  280        8           272            22.33          24.30
mux2   140        0           140            22.27          22.27
flop   140        0           140            22.30          22.30
=====  =========  ==========  =============  =============  =============

Free spare area after B0 is 387.7 um2, 2.42% of the partition's 16,016 um2 cell area (2.45% in
A0), and 166.3 um2, 2.19% of the top's 7,580 um2 (2.24% in A0). No MUX2 pair, select inverter or spare flop is used. The
spares that B0 took, by cluster, with the span of their centers:

===========  ==========  ==============  ==============  ===============================
level        cluster     x (um)          y (um)          used
===========  ==========  ==============  ==============  ===============================
grid_tile    ``lane1``   173.4 to 176.2  89.8 to 91.7    7 INV, 5 NAND2, 9 NOR2, 7 AOI21
grid_tile    ``lane0``   178.1 to 180.8  39.8 to 44.1    5 INV, 8 NAND2, 7 NOR2, 4 AOI21
grid_tile    ``grid17``  186.3 to 187.5  33.3 to 35.0    2 INV, 2 NAND2, 2 NOR2, 1 AOI21
grid_tile    ``gap15``   141.9 to 144.1  91.7 to 93.3    1 INV, 1 NAND2, 1 AOI21
grid_tile    ``grid14``  166.2 to 166.5  55.8            1 INV, 1 AOI21
grid_tile    ``grid15``  164.6           77.4            1 NAND2
grid_filter  ``grid39``  319.5 to 321.0  33.9 to 34.4    3 INV, 2 NAND2, 1 NOR2, 2 AOI21
grid_filter  ``grid32``  297.4 to 298.1  165.9 to 166.5  2 INV, 3 NAND2, 1 NOR2, 1 AOI21
grid_filter  ``gap1``    291.5 to 292.5  34.7 to 35.2    2 INV, 2 NAND2, 1 NOR2, 2 AOI21
grid_filter  ``fifo1``   312.9 to 314.1  178.9 to 179.7  1 INV, 1 NOR2, 2 AOI21
grid_filter  ``fifo0``   293.8 to 294.9  184.0 to 184.3  2 NAND2, 1 NOR2
grid_filter  ``fifo2``   294.4 to 295.3  56.8 to 57.1    2 NOR2
grid_filter  ``grid29``  297.8 to 298.6  100.0           2 INV
grid_filter  ``grid31``  297.8 to 298.6  144.0 to 144.3  1 INV, 1 NAND2
grid_filter  ``grid43``  319.6 to 319.7  165.9 to 166.5  1 NOR2, 1 AOI21
grid_filter  ``gap7``    292.2           182.7           1 NOR2
===========  ==========  ==============  ==============  ===============================

Each spare's kind, master, place and state is in ``spare_cells.csv`` beside the database, and
the free spares of each cluster in ``spare_map.csv``.

Function of the B0 RTL (B8, B9)
-------------------------------

B8 is the first run of the top's B0 configuration. Its report::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 10 s
  PASS  bench        16 of 16 items passed, 108 s
  PASS  coverage     3 of 3 items passed, 152 s
  PASS  mutants      2 of 2 items passed, 811 s
  figures: bench_supertile_cycles=1600 bench_candidates_per_cell=5.06 bench_fabric_held_beats=0 ...
  SIGNOFF PARTIAL grid_filter_b0 (not signed off): 5 passed

B9 passed the same five checks (bench 15 of 15). Lines and branches are 99.7% and 99.0% at the
top and 99.7% and 99.5% in the partition, and the mutants caught are 27 of 30 and 19 of 20 at the
top and 29 of 30 and 20 of 20 in the partition, with the survivors of A0. The bench record lists
them.

Views
-----

``make views-b0`` wrote, for each level under ``build/views/b0``: the GDS, the netlist, the LEF,
Liberty and SPEF at the slow, typical and fast corners, and the SDC of the func and shift modes.
Nothing failed. The layout tool warns, in each of the top's three timing views, that path
exceptions with ``-through`` or ``-to`` are left out of the model, so the model may be tighter than
the top itself.

What was not run
----------------

* No sign-off check of the B0 layouts ran (frozen, goals, slack, routing, drc, lvs and the rest),
  so the B0 top's sign-off slack and rerouted-net figure are not known.
* The gate-level runs of the B0 netlists were not made.
* B5 and B6 were overwritten by B7, and the router trial's database was checked for nothing but
  its router markers (none), flow slack (-14.76 ps) and changed nets.
* ``make grid_tile-b0-timing`` ran on the first build of B4. The later builds gave the same
  database.
* The first run of ``make base-xor`` merged the A0 GDS of both levels again, because the merge
  script of the checkout was newer than the GDS files. The new files equal the earlier ones record
  by record but for their dates.

Rerouted nets of the top, runs B10 to B13
-----------------------------------------

At commit 771845e, B0 made at 8 threads on the A0 layouts of run 65 passes the frozen table, but
the sign-off counts 304 rerouted nets at the top against the goal of 200 in
``signoff/grid_filter_b0.toml``. Runs B10 to B13 started from a copy of that build at the same
commit and ran at 4 threads:

=====  ===========================================================================================
run    layout ECO of the top
=====  ===========================================================================================
B10    ``make grid_filter-b0`` with the scripts of commit 771845e, the same DEF as at 8 threads
B11    touched nets routed with every other wire held, clock nets held without their spacing
B12    B11 with the clock nets' spacing kept, the current B0 top
B13    the scripts of commit 771845e, with the other nets routed first and moved last
=====  ===========================================================================================

Each was judged by ``signoff run signoff/grid_filter_b0.toml --only frozen -j 2``, the ECO
report, ``make base-xor``, ``make equivalence-b0`` and ``make grid_filter-b0-timing``.

Cause
~~~~~

The ECO touches 79 nets of the top, 48 of which had wires in A0. The router routes them against
the wires that A0 left, and its first pass ends with 309 markers:

============  ====  ====  ====  ====  ====  ====  ==============
marker        M2    M3    M4    M5    M6    M7    vias V2 to V6
============  ====  ====  ====  ====  ====  ====  ==============
short         12    75    11    42    8     48    .
spacing       11    25    14    17    1     9     36
============  ====  ====  ====  ====  ====  ====  ==============

A route stopped after that pass kept 90 markers, 73 of them on a touched net, all between
x = 292 and 316 um and y = 71 and 184 um. This is the spine between the partitions, where the
spares that B0 takes and the FIFOs' ready logic lie. The later passes clear a marker by routing
again every wire near it, so in B10 the wires of 225 other nets changed, one of them a clock net
(``_12657_``). Nine in ten of these nets changed within 0.6 um of a new wire. Their changed
segments lie on M3 (492), M2 (365), M4 (345), M5 (266), M6 (116) and M7 (40). With the 79
touched nets that makes the 304 of the 8-thread build.

Held-wire route (B11, B12)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's layout ECO now runs in three sessions (``B0_HELD_ROUTE`` in ``scripts/b0.mk``):

* ``flow/common/eco_b0.tcl`` takes and reconnects the spares as before, removes the touched
  nets' wires and saves the patched database, its DEF and the list of touched nets.
* ``flow/common/eco_b0_route.tcl`` is a scratch session from that DEF. Every other net with
  wires is made special and its wires become special wires, which the router keeps as fixed
  shapes. The touched nets are routed globally and in detail, and each of their wires is written
  out as the steps that rebuild it, with its shape count and a sum over its shapes.
* ``flow/common/eco_b0_splice.tcl`` reads the patched database, rebuilds each wire there and
  stops if its shape count or sum differs from the scratch session's (seen to stop on a copy of
  the steps with one patch made 10 nm longer). The router then runs once more as a check, and the
  final stage is saved, extracted and reported as before.

The partition keeps the single session. Its B0 database, DEF and SPEF came out the same byte
for byte as in the 8-thread build, so its 110 rerouted nets (run 55) stand.

In B11 the held clock nets were plain special wires. The new wires then passed some clock wires
closer than the double spacing of the clock tree's non-default rule, and the checking route wrote
those pieces of 38 clock nets as tapers, which changed them (117 nets in all). In B12 the scratch
session adds a copy of every clock shape from M2 up, widened on each side by the rule's extra
spacing (18 nm on M2 and M3, 24 nm on M4 and M5, 32 nm on M6 and M7). The new wires then keep the
rule's spacing, the checking route changes nothing and the clock wires keep the tapers of A0. The
widened copies also overlap pins and other held shapes, so the scratch route reports 98,148
markers between held shapes. These shapes are never written back, and only markers that name a
touched net are counted. The top's ECO report, B12::

  nets touched: 79, of which 48 had wires
  held route: 42987 nets held, 0 markers name a touched net
  wires spliced from the held route: 75
  router violations: 0, of which 0 name a touched net

The four touched nets without a wire are the old D nets of the changed registers, which keep only
their A0 driver. The sign-off's frozen check on B12::

  PASS  frozen       7 of 7 items passed, 227 s

with 0 cells added, removed, resized or moved and 79 nets rerouted, which are the touched nets
alone. B12 built again at 8 threads gives the same DEF, database and SPEF byte for byte. The
top's B0 layout stage takes 52 s at 4 threads, against 13 s for the single session.

Router option (B13)
~~~~~~~~~~~~~~~~~~~

B13 keeps the single session and hands the detailed router the 42,987 other nets as nets to route
first and move last (an option of the layout tool, which would have to be passed from
``tools/``). It still changed 43 other nets, two of them clock leaf nets, so 122 in all. It was
not adopted. Holding the touched nets to fewer layers or the router to a region was not tried,
since B12 leaves every other net as it is.

Results
~~~~~~~

Flow slack is the final B0 stage's own report, the ready compare is the worst of the four
``below_threshold`` registers (``make grid_filter-b0-timing``), and A0 is run 65's top.

=============================  ========  ========  ========  ========  ========
figure                         A0        B10       B11       B12       B13
=============================  ========  ========  ========  ========  ========
rerouted nets (frozen check)   .         304       117       79        122
other nets with new wires      .         225       38        0         43
clock nets among them          .         1         38        0         2
frozen items passed            .         7 of 7    7 of 7    7 of 7    7 of 7
router markers                 0         0         0         0         0
base-layer XOR of the top      .         clean     clean     clean     clean
flow setup WNS (ps)            -4.07     -4.14     -3.36     -4.08     -4.13
flow setup TNS (ps)            -50.44    -51.72    -36.09    -50.66    -51.66
flow hold (ps)                 +9.48     +9.47     +9.46     +9.46     +9.46
ready compare setup (ps)       271.7     148.0     195.5     116.4     129.1
ready compare hold (ps)        43.3      54.3      54.4      54.2      54.4
=============================  ========  ========  ========  ========  ========

``make equivalence-b0`` passed on B12 (74 s at the top, 108 s in the partition). B10, B11 and B13
write the same netlist as B12, line for line, since they differ only in wires. ``make base-xor``
on B12 is clean at both levels, and the top's B0 GDS holds 279 more M1 shapes than A0, inside A0's
M1 (B10 281, B11 279, B13 280, compared with the same script). ``make spare-map-b0`` passes on
B12, with the top's worst spare 24.68 um from a cell (NAND2).

The worst ready compare falls from 148.0 ps (``g_fifo[1]``) in B10 to 116.4 ps (``g_fifo[0]``)
in B12, and ``g_fifo[0]`` itself from 195.8 ps. Its path runs from the core reset through
``spare_grid31_inv_2`` and ``spare_grid32_nor2_3``, whose new nets run round the held wires: the
inverter drives 8.9 fF in B12 against 7.4 fF in B10, and the NOR2 7.0 fF against 5.8 fF. The
top's worst paths are still A0's crossbar queues.

On the A0 top of the useful skew (run 70)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

B14 makes B0 again with B12's scripts at 8 threads, on the A0 top of run 70 (T15 in the timing
record), whose ECO stage adds 30 skew buffers. The partition's B0 stages did not run again. The
top's ECO report::

  held route: 43090 nets held, 0 markers name a touched net
  wires spliced from the held route: 75
  router violations: 0, of which 0 name a touched net

===================================  ==================  ==================
figure                               B12 (A0 of run 65)  B14 (A0 of run 70)
===================================  ==================  ==================
rerouted nets (frozen check)         79                  79
frozen items passed                  7 of 7              7 of 7
flow setup WNS, TNS (ps)             -4.08, -50.66       +1.87, 0.00
flow hold (ps)                       +9.46               +3.20
ready compare setup, SS (ps)         116.4               123.0
ready compare hold, FF (ps)          54.2                54.2
===================================  ==================  ==================

``make base-xor`` is clean at both levels, ``make equivalence-b0`` passes (63 s at the top, 108
s in the partition) and ``make spare-map-b0`` passes, with the top's worst spare 24.68 um from a
cell (NAND2). The A0 ready compare is 271.0 ps at SS and 43.2 ps at FF on this layout.

Not checked in runs B10 to B14
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Only the frozen check of the sign-off ran. The goals, routing, antenna, slack, drc and lvs
  checks of B12 were not run, so its sign-off slack and the antenna ratios of its new wires are
  not known.
* The 98,148 markers between held shapes in the scratch route of B12 were not looked at one by
  one. The checking route on the spliced database found none.
* The held-wire route was not tried on the partition, whose plain route meets the goal.
* B11 and B13 were made by hand in a scratch folder and are not kept. Their equivalence was
  judged through the netlist alone, and B10's base layers from the GDS of the 8-thread build.

Runs B1 to B3 (earlier A0 top)
------------------------------

B1 to B3 started from the A0 routed databases of that time (partition at setup +11.2 ps and hold
+13.4 ps, top routed with 4 router markers on one FIFO pin net). Runs B1 and B2 are
``make grid_tile-b0`` and ``make grid_filter-b0`` with ``A0_FINAL=final.odb``, followed by the
timing, base-layer and spare-map targets. Run B3 is
``signoff run signoff/grid_tile_b0.toml --only lock,design,frozen,placement,routing,slack``.

Changes by level in B1 and B2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===========================  ==============================  ==============================
figure                       grid_tile (B1)                  grid_filter (B2)
===========================  ==============================  ==============================
changed registers            ``g_lane[0..1].u_merge_lane``   ``g_fifo[0..3].u_fifo``
                             ``.s5_write_candidate``         ``.below_threshold``
patch                        20 gates, 38 A0 nets            12 gates, 34 A0 nets
spares used                  65: 16 INV, 17 NAND2,           31: 7 INV, 7 NAND2,
                             18 NOR2, 14 AOI21               9 NOR2, 8 AOI21
farthest spare from plan     14.65 um                        17.44 um
nets touched (with wires)    109 (44)                        78 (47)
router markers after ECO     0                               0
base-layer XOR               clean, 18 layers                clean, 19 layers
moved-cell XOR test          fails on 13 layers (seen)       fails on 13 layers (seen)
equivalence to patched RTL   pass, 101 s                     pass, 73 s
===========================  ==============================  ==============================

The top's ECO route also cleared the 4 markers that the A0 top carried, so its B0 database
has no router marker and its extraction was accepted. The base-layer XOR of the top still
comes out clean, so that repair stayed on V1 and above.

The top's base-layer report (``make base-xor``), B2::

  base layers of build/b0/grid_filter/final.gds against build/grid_filter/final.gds, cell grid_filter
  layer       A0 shapes    B0 shapes      XOR  first difference (um)
  1/0          2280975      2280975        0
  1/251              0            0        0
  2/0         22820700     22820700        0
  3/251              0            0        0
  7/0          8605015      8605015        0
  10/0          7483623      7483623        0
  11/0          1933651      1933651        0
  12/0          2282070      2282070        0
  13/0          2282070      2282070        0
  16/0          7757537      7757537        0
  17/0          7268639      7268639        0
  18/0         20676325     20676325        0
  19/0         11996526     11996805        0
  19/251              0            0        0
  31/0                4            4        0
  88/0          7716974      7716974        0
  98/0           419728       419728        0
  100/0          2280970      2280970        0
  235/0                5            5        0
  base layer XOR: clean (19 layers compared)

M1 holds 63 more shapes in the partition's B0 GDS and 279 more in the top's, with an empty
XOR. They lie wholly inside A0's M1, so the M1 mask is unchanged. We take them for the bottom
enclosures of the new V1 vias, which was not checked shape by shape.

``make equivalence-b0`` proves each B0 netlist, written from the B0 database, equal to the
patched RTL with ``scan_en`` held at 0. The checker pairs no registers one to one and lets the
RTL start from any state, and at the top the clock and reset glitch rule is off, as in A0.

Replace enable and ready compare in B1 and B2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup is at the slow corner and hold at the fast one, in ps, for the changed registers
(``make grid_tile-b0-timing`` and ``make grid_filter-b0-timing``). The partition is timed on
extracted parasitics for both A0 and B0. The A0 top has no SPEF, because the layout tool's
extraction refuses it while router shorts remain, so its A0 figures are placement estimates.

=====================================  ============  ============  ===========  ===========
endpoint                               setup A0      setup B0      hold A0      hold B0
=====================================  ============  ============  ===========  ===========
``g_lane[0]...s5_write_candidate``     585.2         275.5         35.5         70.0
``g_lane[1]...s5_write_candidate``     606.8         295.6         43.0         79.5
``g_fifo[0]...below_threshold``        298.4 (est.)  407.4         57.3 (est.)  76.1
``g_fifo[1]...below_threshold``        441.4 (est.)  225.5         35.9 (est.)  84.4
``g_fifo[2]...below_threshold``        494.3 (est.)  368.2         42.1 (est.)  82.5
``g_fifo[3]...below_threshold``        295.8 (est.)  234.2         70.3 (est.)  136.1
=====================================  ============  ============  ===========  ===========

The replace enable keeps 275.5 ps against the specification's 200 ps, but misses the plan's
aim of 400 ps. The worst path starts at ``s4_cand_mode[4]`` (clock to output 144.5 ps into four
loads, then an A0 inverter of 65.0 ps), runs through eight spares in ``spare_lane0`` and ends
in ``spare_grid14_aoi21_4``. Its launch leaf arrives about 48 ps after the capture leaf, and the
clock tree may not change. Synthesis of the patch alone gave 304 and 358 ps.

Worst slack of the whole level after the ECO:

===========  ==================  ==================
level        setup               hold
===========  ==================  ==================
grid_tile    +11.17 ps           +13.42 ps
grid_filter  -5.64 ps            -2.51 ps
===========  ==================  ==================

The top's failing paths are A0 paths in the crossbar queues (setup, worst
``u_crossbar.g_output[3].g_queue[0]`` to ``g_queue[4]``) and the source skid buffer (hold,
``u_source_port.port_data[32]`` to ``u_skid.spare_data[32]``). None of them passes a spare that
B0 uses. The A0 top measured no routed slack, so they are seen here first.

Sign-off of the B0 partition (B3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

  PASS  lock         1 of 1 items passed
  PASS  design       14 of 14 items passed
  PASS  placement    4 of 4 items passed
  PASS  frozen       7 of 7 items passed
  PASS  slack        36 of 36 items passed
  PASS  routing      6 of 6 items passed
  figures: ... setup_slack_ns=0.020151 hold_slack_ns=0.013256
  SIGNOFF PARTIAL grid_tile_b0 (not signed off): 6 passed

Spare map after B1 and B2
~~~~~~~~~~~~~~~~~~~~~~~~~

Every kind stays within 25 um of every placed cell after the spares are taken (worst 21.52 um
in the partition and 24.68 um in the top, both INV). Spare area left is 2.42% of the
partition's cell area and 2.17% of the top's. No MUX2 pair and no spare flop is used.

Not run at the time
~~~~~~~~~~~~~~~~~~~

* The A0 spare map was not run again on these databases.
* The top's B0 sign-off configuration was not run. Its A0 database is being replaced to
  remove the FIFO pin markers, so B2 and its figures must be made again from the new A0 top.
* The replace enable misses the 400 ps aim by 124.5 ps. No other mapping was tried.
