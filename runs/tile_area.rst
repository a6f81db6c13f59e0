Partition utilization on the final database
===========================================

The floorplan check failed only above the target plus 0.4 points, so the release 1.4 partition
passed at 62.35% on its final database against the specification's 62%. With the check failing
over the target itself, the same build fails (run 167)::

  utilization placed 60.07% (cells 15431 um2, placeable 25689 um2, target 62%)
  floorplan check (placed): pass
  utilization final 62.35% (cells 16016 um2, placeable 25689 um2, target 62%)
  FAIL utilization final 62.35% over the target of 62%

The target needs 89 um2 less cell area. The placed database holds 15,431 um2. The clock stage
adds 538 um2 (the tree's 1,753 buffers, 320 um2, its setup repair with a 10 ps margin and 844 hold
buffers) and the route stage 47 um2 (1,049 setup buffers and 374 hold buffers). The layout tool
reads +11.2 ps setup and +13.4 ps hold on the extracted wires, and the sign-off +20.2 ps and
+13.3 ps, so the partition keeps slack that it does not need. The spares take 2.55% of the final
cell area where the specification asks for 2%.

Runs
----

Runs 168 to 190 were judged on the final database of a layout at eight threads, each from the
placed or clocked database of the one before where that stage was unchanged. Slack is the layout
tool's on extracted wires, setup at SS and hold at FF.

=====  ==========================================================  ===========  ======  ======
run    change against release 1.4                                  utilization  setup   hold
=====  ==========================================================  ===========  ======  ======
168    clock setup margin 5 ps, route hold margin 6 ps              62.19%       .       .
169    hold repaired only at ends that miss, crosstalk cures off    62.40%       .       .
170    hold repaired only at ends that miss                         62.40%       .       .
171    170 and power recovery with a 10 ps margin                   62.40%       .       .
172    170 and power recovery alone                                 62.40%       +17.1   +6.3
173    170 and setup slack given back for area                      61.99%       +16.7   +6.0
174    173 with the setting made before the placement's repair      62.12%       +17.7   +3.8
175    173 with a 5 ps clock-stage setup margin                     62.05%       +15.3   +5.7
176    clock slew aim 0.07 (read as ps: 21,246 tree buffers)        failed       .       .
177    clock slew aim 70 ps (2,532 tree buffers)                    62.53%       +15.9   +0.9
178    BUFx2 and BUFx3 added to the tree's cells                    62.25%       +17.4   +4.7
179    setup slack given back for area alone                        62.15%       +13.3   +13.3
180    179 without BUFx12f in the tree                              62.27%       +12.2   +8.9
181    179, hold at misses only, 14 ps on global routes             62.01%       +16.3   +6.0
182    179 and hold padded with the kit's delay cells               62.07%       +16.4   +13.4
183    182, hold at misses only on global routes                    61.99%       +15.4   +10.9
184    182, hold at misses only after the tree                      62.05%       +15.0   +13.7
185    183 and spares at 2.4% of the cell area                      61.79%       +17.9   +4.9
186    185 and an ECO hold repair to 8 ps                           61.64%       +12.9   +4.8
187    182 and spares at 2.4% of the cell area                      61.87%       +17.3   +13.2
188    run 187 in the sign-off's slack, clocks and electrical       .            pass    pass
189    187 with the scan enable's port nets buffered on routes      61.88%       +17.3   +13.2
190    187 with the scan enable's tree slew-repaired, case off      61.88%       +16.9   +13.2
=====  ==========================================================  ===========  ======  ======

* Hold at the misses alone (runs 169, 170) saved buffers, but the setup repair on global routes
  then sized 7,205 cells for five failing ends and took 69 um2, so the area rose. Without the
  tool's padding the partition's worst hold fell to about +6 ps on an input port path
  (``cand_data[63]`` into ``u_binning.word_data[63]``). The comment in the clock stage keeps
  10 ps for flat timing, which reads hold inside the partition up to 6 ps worse, so these
  settings were not kept.
* Power recovery (runs 171, 172) ran as a setup repair and changed nothing.
* The tree's slew aim and cells (runs 176 to 178, 180) gave more tree buffers or more repair, not
  less area. These were tries of settings rather than of a cause, and none was kept.
* Setup slack given back for area (``spend_slack_on_area``, a layout hook) saved 50 um2 at
  unchanged hold (run 179), and the kit's delay cells (HB1xp67 to HB4xp67, kept out of every
  other step) took 858 hold cells where buffers took 1,218 (run 182).
* The spares were sized to stay above 2% while the repairs added up to 35% to the area. The
  partition grows by 9% from their insertion to its final database, so 2.4% at insertion keeps
  2.2% at the end (279 sets in 79 clusters, 349.6 um2). The change sites of the B0 replace rule
  keep their own clusters.
* The ECO's hold repair (run 186) times the changed nets on global-route estimates, which read
  the worst end above 8 ps, so it added nothing where the extracted wires read +4.8 ps.

Sign-off of run 187
-------------------

The sign-off's slack and clocks checks passed, but its electrical check failed on the scan
enable (run 188)::

  fail slew/func/SS: 13 pins over; worst u_result.g_entry[11].u_entry_gate.u_icg/SE 0.3397 ns (at most 0.32)

The 28 loads of one branch of the scan enable's tree (ICG SE pins of the result buffer and scan
flop SE pins, 49 to 54 fF) hang on a BUFx3 from the placement's repair. The layout tool reads
177 ps there, because case analysis holds ``scan_en`` at 0 and the timer gives its nets no
slew. With the case taken off, the tool reads 354 ps. Buffering the case ports on global routes
(``repair_design -case_ports``, run 189) reaches only the port nets. The route stage now repairs
slew with the case analysis of ``scan_en`` and ``scan_mode`` taken off and set again after it
(run 190), and the tool then reads no slew over the limit with the case off.

The partition's whole sign-off run on run 190's layout (run 192) failed only the record of figures, since
the new bench figure was not yet recorded (``--record`` writes it): setup +22.5 ps, hold
+13.0 ps, mutants, coverage, electrical and every layout check passed.

The top on the new partition
----------------------------

Run 191 built the top from synthesis on run 190's partition views, with the top's flow as
released. It failed::

  utilization final 65.74% (cells 7873 um2, placeable 11976 um2, target 64%)
  eco: setup -64.6 ps on extracted wires
  worst slack max -6.54   (u_crossbar.g_output[2].g_queue[4].g_aux.u_queue.head_entry[53]
                           to u_crossbar.g_output[2].g_queue[1].g_lane.u_queue.head_entry[5])

A rebuild of release 1.4 on the same machine repeats the released top exactly, so the
difference comes from the partition's views alone:

==================================  ====================  ====================
top figure                          release 1.4 views     run 190 views
==================================  ====================  ====================
partition tree latency, SS          373.7 to 389.2 ps     328.2 to 348.2 ps
synthesized cells                   30,240                29,953
utilization, placed                 58.03%                59.45%
clock tree buffers                  763                   1,502
setup after the tree                -26.1 ps              -35.5 ps
setup on global routes              -41.7 ps              -84.3 ps
setup on extracted wires            -3.6 ps               -64.8 ps
setup, final                        +4.4 ps               -6.5 ps
utilization, final                  61.53%                65.74%
==================================  ====================  ====================

The top's tree is balanced against the partitions' insertion delay, and with the partition's
delay some 40 ps shorter it was built anew with twice the buffers. Its placement and its
crossbar queue compares, the top's hardest paths, came out 20 to 60 ps worse. Closing the top
again on the new views would take a round of top runs like those of record top_area, which
this round did not have. The partition flow returns to release 1.4, whose layouts both levels
keep, and the partition's final utilization of 62.35% stands in ``signoff/pending`` as a miss.

Figures
-------

==========================  ====================  ====================
figure                      release 1.4 (167)     run 190
==========================  ====================  ====================
utilization, placed         60.07%                59.97%
utilization, final          62.35%                61.88%
cell area, final            16,016 um2            15,895 um2
hold cells                  1,239 buffers         716 (699 delay cells)
spares at insertion         393.1 um2 (2.70%)     349.6 um2 (2.40%)
setup, extracted            +11.2 ps              +16.9 ps
hold, extracted             +13.4 ps              +13.2 ps
sign-off setup, hold        +20.2, +13.3 ps       +22.5, +13.0 (192)
top, final setup            +4.4 ps               -6.5 ps (run 191)
==========================  ====================  ====================

Weaknesses and what was not done
--------------------------------

* The released partition misses its utilization target by 0.35 points on its final database,
  at A0 and at B0, which keeps A0's cells.
* Runs 168 to 190 were judged on one layout each, not over several placements. Several of them
  (176 to 178, 180) tried settings of the tree builder rather than a found cause.
* The layout tool gives no slew to nets that case analysis holds constant, where the sign-off
  reads one (run 188). The released partition passes the sign-off's slew check, but its flow
  does not repair these nets by itself.
* The top was not re-closed on the new partition, and the partition's insertion delay was not
  held to that of release 1.4.
