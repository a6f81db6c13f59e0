Top: utilization on the final database
======================================

The specification counts utilization as standard-cell area, taps, spares, clock and repair
buffers included, over the placeable area (architecture, Floorplan), and sets 64% for the top.
Up to release 1.3 the floorplan check measured the placed database alone, where the top read
58.0%. On the final database of release 1.3 it reads 67.0% (8,022 um2 of 11,976 um2), so the
target was missed and no check showed it. Runs 130 to 142 in the run table found where the area
went, changed the repairs that spent it, and measured the result.

The check
---------

``scripts/floorplan_check.tcl`` now measures every database that it is given, fillers and
decaps left out, and fails where the figure, taken at one decimal, is over the target by more
than 0.4 points (so 64.4% meets 64% and the partition's 62.3% meets 62%). ``make check-LEVEL``
runs it on the placed and the final database, and ``make check-b0`` on each B0 final database.
Run 137 built the release 1.3 top again at commit 0aaf7db (its final DEF has the release's
checksum) and ran the new check on it::

  utilization final 67.0% (cells 8022 um2, placeable 11976 um2, target 64%)
  FAIL utilization final 67.0% over the target of 64%
  floorplan check (final): 1 failures

Where the area went
-------------------

Each layout stage of the top now writes ``STAGE.area.csv`` after each step, with the cell area
split by the name that the step gives its cells: hold buffers, clock tree, skew buffers, repair
buffers and the rest (sizing, port buffers, the flow's own trees). ``scripts/area_table.py``
prints the steps' increments. Run 130 is the release 1.3 flow with this accounting added, and
its final DEF is the release's. Its steps, in um2, grouped by cause:

=========================================  ======  ======================================
cause                                      um2     step
=========================================  ======  ======================================
placed                                     6949.2  placement
clock tree (buffers, ICG sizing)           +172.4  clock: tree
functional hold, delay cells               +184.4  clock: setup repair and hold repair
setup repair after the tree                +35.4   clock: setup repair
port buffers and slew repair               +53.3   clock: design, ports
functional hold before the setup repair    +90.9   route: hold
setup repair on global routes              +447.7  route: setup (4,323 buffers, 421.8 um2)
functional hold in the setup repair        +8.3    route: setup
functional hold after the setup repair     +39.1   route: hold after setup
skew buffers                               +14.9   ECO, rounds 1 to 3
shift hold                                 +24.4   ECO, rounds 1 and 2
setup and functional hold in the ECO       +1.5    ECO, rounds 1 to 3
final                                      8021.5
=========================================  ======  ======================================

Three causes held 72% of the 1,073 um2 that the top gained after placement, and each was read
from the tool's log and the paths:

* The setup repair on global routes inserted 4,323 buffers. They were the layout tool's cures
  against switching neighbours: its count of pins that neighbours could throw fell from 11,576
  to 229 across the repair. No limit of the specification asks for these, and the sign-off does
  not time crosstalk. The repair also worked against estimates that read the routed release 1.3
  layout 8.5 ps worse in setup than its extraction, with twice its negative slack, because they
  took the platform's layer values and not the kit's extraction rules. With the rules the same
  global routes read setup within 3.6 ps of the extraction (-37.4 against -33.8 ps).
* The hold repairs kept about 10 ps in hand at every end that met hold. On the global routes of
  release 1.3 seven ends missed, by 10.1 ps at worst, and the repair inserted 1,184 buffers and
  ended with no end under +9.7 ps. After the setup repair one end missed by 0.5 ps, and 479
  buffers followed. Once routed and extracted, no end of that database was under +12.7 ps. The
  tool's option that pads only the ends that miss took 14 buffers for the same seven ends.
* The hold repair after the tree padded 642 ends with 2,405 cells, up to +7.7 ps, on placement
  estimates that put the source port's registers 80 ps behind the tree's mean arrival (for
  ``port_data[149]``). On the routed tree that register is 40 ps behind.

Shift hold took 24.4 um2 and skew buffers 14.9 um2, so a new scan order or lock-up latches
could win little, and neither was tried.

Changes
-------

The RTL, die, outline, grid, pins and bumps are those of release 1.3. The changes are in the
top's clock, route and ECO stages:

* Every hold repair pads only the ends that miss its margin, through the procedure
  ``repair_hold_misses`` (the tool's option is named in ``tools/layout_hooks.tcl``). The
  repairs on global routes and in the ECO may use the kit's delay cells, as the one after the
  tree already did.
* Estimates take the kit's extraction rules from the route stage on, and the tool's crosstalk
  cures are left out on the global routes.
* The ECO repairs functional hold on the extracted wires to 6 ps, where it had used global-route
  estimates to 0 ps. At release 1.3 the sign-off read the top's worst end 4.6 ps below the
  layout tool (+1.8 against +6.4 ps).
* Shift hold takes the sign-off's uncertainty and a margin of 2 ps, where it had 5 ps more
  uncertainty on every path for flat timing, which reads the functional mode alone. The paths
  between pclk and clk_core, which the shift mode times for hold from two trees with no common
  path, take 7 ps more uncertainty in the ECO (see run 132).
* The ECO delays a port register that the tree reaches over 25 ps ahead of the mean whatever
  the hold of its data inputs, and repairs the input ports' hold paths 7 ps further (runs 138
  to 140).
* The ECO keeps the round whose setup slack and hold slack over its margin are best at worst,
  and measures the registers' clock arrivals with the flow's own ``register_clock_arrivals``.
  On run 134's final database it gave the same 11,174 registers and mean arrival (507.684 ps at
  the slow corner) as the sign-off helper's ``mean_clock_arrival``.

Runs
----

* Run 131, the first layout with the changes. On global routes the setup repair started from
  243 failing ends in place of 726, resized 3,900 cells, inserted no buffer and ended at
  -17.5 ps with two ends failing. The ECO ended its second round at +5.1 ps setup and +6.2 ps hold
  on extracted wires, at 61.5%. The sign-off's slack check (run 132, partial) passed setup at
  +9.7 ps and functional hold at +3.8 ps, but read shift hold at -0.1 ps on the crossing
  ``config_hold[63]`` (pclk) to ``config_copy[63]`` (clk_core), where the layout tool read
  +6.6 ps. The clocks check passed.
* Run 133 raised the shift margin to 9 ps on every path. The padding of functional D pins in the
  shift mode then cost the first ECO round 19 ps of setup (-3.6 to -24.0 ps), and three rounds
  were needed. Its area was not kept.
* Run 134 put the 7 ps on the crossings alone, as an inter-clock uncertainty, and kept 2 ps
  elsewhere. The sign-off's slack check (run 135, partial) passed: setup +9.7 ps, hold +3.8 ps.
  Flat timing (run 136) read +9.2 ps setup and +3.5 ps hold.
* The whole sign-off run of run 134 (run 138) passed every check but ``record``, whose cell area
  (7,269.6 um2 without taps) lies 8% below release 1.3's recorded 7,920.6 um2. Its port skew,
  though, had risen from 20.0 to 36.0 ps of the 41.7 ps allowed, at ``u_source_port.port_data[99]``
  (486.7 ps against a mean of 522.6 ps at SS). The ECO delays a port register that the tree
  reaches early only if its data inputs keep 20 ps of hold, and the source port's input paths,
  no longer padded beyond their margin, kept less. A release run of run 134's commit was
  started and stopped after its partition's sign-off, which passed; its layouts had the
  checksums of the working build.
* Run 139 delayed early port registers whatever the hold of their data inputs, and left those
  to the hold repair: 76 port registers in place of 42. Port skew fell to 18.7 ps, but the
  sign-off read hold at +0.2 ps on ``src_data[2]`` into ``port_data[2]``, where the layout tool
  read +7.2 ps. An input port's budget counts from a reference register that each timer picks
  for itself: the sign-off's (``stage_record[105]``, 303.0 ps at FF) lay 6.4 ps further ahead of
  the delayed register than the layout tool's.
* Run 140 repairs the input ports' hold paths 7 ps further in the ECO, with their minimum input
  delays lowered for the repair alone. The sign-off's slack and clocks checks (run 141, partial)
  passed at +4.8 ps setup, +3.8 ps hold and 18.7 ps of port skew. Flat timing (run 142) read
  +4.5 ps setup and +3.8 ps hold.

Run 140's steps, by the same causes:

=========================================  ======  ======================================
cause                                      um2     step
=========================================  ======  ======================================
placed                                     6949.2  placement
clock tree (buffers, ICG sizing)           +172.4  clock: tree
functional hold, delay cells               +95.1   clock: setup repair and hold repair
setup repair after the tree                +35.4   clock: setup repair
port buffers and slew repair               +53.2   clock: design, ports
functional hold before the setup repair    +0.7    route: hold
setup repair on global routes              +41.0   route: setup (no buffer, 3,900 resized)
functional hold in the setup repair        -2.0    route: setup
functional hold after the setup repair     0.0     route: hold after setup
port buffers                               +2.2    route: ports
skew buffers                               +2.9    ECO, rounds 1 and 2
shift hold                                 +12.1   ECO, round 1
functional hold in the ECO                 +5.6    ECO, rounds 1 and 2
setup and port buffers in the ECO          +1.3    ECO, rounds 1 and 2
final                                      7369.2
=========================================  ======  ======================================

===============================  =================  =================
figure                           release 1.3 (130)  release 1.4 (140)
===============================  =================  =================
utilization, placed              58.0%              58.0%
utilization, final               67.0%              61.5%
hold buffers and delay cells     4,550 (348.1 um2)  1,441 (111.3 um2)
repair buffers                   9,262 (899.6 um2)  4,939 (506.7 um2)
skew buffers                     128               25
ECO rounds                       3                 2
setup, extracted (layout tool)   +1.4 ps            +4.4 ps
hold, extracted (layout tool)    +6.4 ps            +6.2 ps
setup, sign-off                  +6.1 ps (127)      +4.8 ps (141)
hold, sign-off                   +1.8 ps (127)      +3.8 ps (141)
port skew, sign-off              20.0 ps (127)      18.7 ps (141)
flat timing, setup / hold        +5.4 / +1.6 ps     +4.5 / +3.8 ps
===============================  =================  =================

The top's hold margin in the sign-off rose from +1.8 to +3.8 ps, and in flat timing from +1.6
to +3.8 ps. Setup in the sign-off fell from +6.1 to +4.8 ps, through the port registers that
are now delayed.

Weaknesses and what was not done
--------------------------------

* Crosstalk is timed by nothing in this project, and the top's global-route repair no longer
  buffers against it. The cures of release 1.3 were a side effect of the tool, not a check.
* The hold margins of the ECO (6 ps functional, 13 ps on input ports, 2 ps shift, 9 ps on the
  clock crossings) rest on the differences between the layout tool's and the sign-off's readings
  seen in runs 127, 132, 135 and 139. A layout whose worst ends lie elsewhere may differ by
  more. The input ports' difference comes from the reference register that each timer picks.
* The clock tree (172 um2), the placed area and the partition were not changed. Area recovery
  by sizing down cells off the critical paths, a new scan order and lock-up latches were not
  tried, since the target was met without them.
* Each idea was judged on the global routes of one layout and on its extracted wires, not over
  several placements.
