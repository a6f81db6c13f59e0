Partition: hold buffers on scan links
=====================================

The first clock tree of the partition was followed by hold repair that inserted 12,747 buffers
at the fast corner, against 7,607 endpoints that missed hold by up to 80 ps. Almost all of them
were scan inputs (SI) of flops on short chain links.

Diagnosis
---------

The chains were stitched by location after the first global placement, along a serpentine of
10 um strips, before the tree existed. The tree then clustered the same flops in its own way, so
that a link rarely stayed on one leaf. On the tree built from that placement we classified every
link by the clock nets of its two flops and read the hold slack at the SI pin (fast corner,
placement parasitics, 5 ps margin not yet applied):

==========================  ======  =============  ===============
link                        links   under 5 ps     negative
==========================  ======  =============  ===============
both flops on one leaf      7,342   0              0
flops on different leaves   17,896  7,228          4,426
port to first flop          4       4              4
==========================  ======  =============  ===============

A typical failing link runs between two prior-mass registers behind two clock gates. The launch
leaf arrives 50 ps before the capture leaf, and the flop's own clock-to-QN of 36 ps cannot cover
that and the SI hold time of 8 ps::

  u_binning.g_prior_buffer[1].g_group[23].masses[14]$_DFF_P_/CLK   239.80
  u_binning.g_prior_buffer[1].g_group[23].masses[14]$_DFF_P_/QN    276.28
  u_binning.g_prior_buffer[1].g_group[16].masses[14]$_DFF_P_/CLK   289.48
                                                            slack  -10.19 (VIOLATED)

Fix
---

The clock stage now stitches the chains again once the tree stands. The flops are taken in the
order of a walk through the tree, nearest branch first, so that consecutive flops share a leaf
wherever they can and the rest join neighbouring branches. Each chain keeps its head, its output
port and an equal share of the flops, and no chain ends on the first stage of a synchronizer.
Buffers that drove only the old links are removed. The hold margin stays at 10 ps in the
partition, which covers the 4 to 6 ps by which hold inside a block reads worse in flat timing.

Result
------

=================================  ==============  ==============
clock stage                        before          after
=================================  ==============  ==============
hold endpoints before repair       7,607           603
hold buffers inserted              12,747          1,737
setup WNS (SS, placement wires)    +4.0 ps         +13.8 ps
hold WNS (FF, placement wires)     +6.5 ps         +11.5 ps
=================================  ==============  ==============

With the LVT tree and the SRAMs' own clock buffers that came later (run 4), the clock stage
finds 348 hold endpoints and inserts 920 buffers. The shift-mode hold at the SI pins is the same
check at a longer period, so it is covered too.
Sign-off later read the worst hold of the partition on an SI pin at +12.9 ps (fast corner,
extracted wires).
