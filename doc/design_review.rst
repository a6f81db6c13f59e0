Design review
=============

The plan was reviewed before any design work by reviewers who had no part
in it, working concrete cases through it. A second set of cases came from a
later reading of the plan, and the specification that replaced the plan was
reviewed again the same way. Each row gives the failing case, its severity,
the fix now in the specification and the design, and the test or run that
covers it. Bench runs are named by their plusargs (see the testbench notes).

First review of the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A mode of existence 1 times a survival of 0.95 truncates to 0 and
       would reach binning as an end-of-tile marker, so one partition runs a
       tile ahead.
     - high
     - Lanes drop every mode whose existence is zero after survival and
       count it (VANISHED). Only the marker carries zero existence.
     - ``+test=survival``, with VANISHED checked
   * - 2
     - An order key of the beat number within a super-tile lets beat 3 of
       tile N+1 overtake beat 1,596 of tile N held in a stalled queue.
     - high
     - Each partition's words pass through one crossbar queue in the order
       in which they were written, so no word can overtake an older one of
       its partition and no order key is needed.
     - ``+test=stalls`` (result ready held low across a tile boundary)
   * - 3
     - Lanes stalling one at a time write mode 1 of a beat before mode 0
       when both land in one cell, so the merge order differs from the
       model.
     - high
     - The four lanes advance in lockstep: a beat leaves only when all its
       words have room.
     - ``+test=sametwo`` with random stalls
   * - 4
     - Converging motion into one partition, or all load in two, exceeds
       1,600 cycles, because each partition takes one word a cycle.
     - high
     - None within the four single-write FIFOs. The specification states the
       bound (at most 2,369 words into one partition, since a shift is at
       most four cells), and both cases are measured and listed as known
       limits.
     - ``+test=converge_one`` and ``+test=skewed``, which print their cycles
   * - 5
     - A reset that asserts just before an edge at which a transfer
       completes loses the beat, because the logic behind the port resets on
       the same edge.
     - high
     - Superseded by second review case 2: the reset is synchronized on
       assertion, the port handshakes are cleared one edge before the logic
       behind them, and the streams restart at beat 0.
     - ``+test=reset_core`` and ``+test=reset_apb``
   * - 6
     - ASAP7 has no MUX2 cell, so the planned spare cluster cannot be built.
     - high
     - The MUX2 spare is an AO22x1 with an INVx1 on its select, placed
       together.
     - spare map (``make spare-map-grid_tile``, ``make spare-map-grid_filter``),
       which counts the pair
   * - 7
     - A 32 um spine holds the top's registers at about 72 to 80% once taps,
       spares and repair are added.
     - medium
     - The spine is sized from the first synthesis.
     - floorplan check script on the placed top
   * - 8
     - A 240 x 120 um partition leaves a lane band that cannot hold two lanes
       at 62%.
     - medium
     - The partition is sized from its cells at 62%.
     - floorplan check script, placed congestion map
   * - 9
     - One merge step in series takes about 3.9 ns at SS, so a four-deep
       loop cannot close at 833 ps.
     - medium
     - The interleave depth is a parameter, set to the loop's stage count.
     - merge lane timing study, placed partition timing
   * - 10
     - A top fed at one point per bump on a 50 um pitch drops close to 3%.
     - medium
     - The drop is split 2.4% top and 0.6% partition, and the specification
       states the bump pitch and feed points.
     - ``signoff run`` ir at both levels: 0.70% in the partition and 6.2% at
       the top, both open
   * - 11
     - A configuration written after beat 1,599 of tile N lands on merge N or
       in the middle of it.
     - medium
     - Superseded by second review case 3: the end-of-tile marker carries the
       partition's configuration, which the partition takes at its swap.
     - ``+test=config``
   * - 12
     - In shift, chain links between pclk and clk_core flops are crossings
       with false hold, so a late leaf breaks hold unseen.
     - medium
     - No chain mixes clock domains, and in shift the two clocks are timed
       as related.
     - shift-mode hold in ``signoff run`` (the top misses by 83 ps on the
       configuration handshake, open) and the scan shift simulation, which
       passes
   * - 13
     - A 35 um spare grid leaves cells at the end of a deep pin channel
       farther than 25 um from a spare.
     - medium
     - Distance is routing length from every placed cell. Grid of about
       25 um, a cluster in each pin channel and beside each FIFO compare.
     - spare map, which measures every placed cell's Manhattan distance to
       each kind
   * - 14
     - A grid consistent from tile to tile averages at most four candidates
       per destination, so it never reaches the stated five.
     - medium
     - The workload is generated per super-tile with a converging field.
     - ``+test=workload`` prints ``FIGURE candidates_per_cell``
   * - 15
     - The requirements put one lane at about 2,800 cycles a tile, so two
       take about 1,450, not 1,024.
     - medium
     - Each lane takes one candidate step a cycle with eight steps a cell,
       so two lanes take about 1,024 cycles plus fill and drain.
     - ``+test=workload`` prints ``FIGURE supertile_cycles``

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A hidden cell with no modes and free mass 0.9 loses its free mass in
       one frame, because no prior mass reaches the partition.
     - high
     - The top sends each cell's prior free mass in prior-mass words, four
       cells a word, and the cell update decays it.
     - ``+test=workload`` and ``+test=empty``
   * - 2
     - Clearing the handshake outputs asynchronously changes them inside the
       fabric's setup window and needs scan flops with an asynchronous
       reset, which ASAP7 lacks.
     - high
     - Both resets are synchronized on assertion too. The port handshakes
       are cleared one edge before the logic, and rise again only after the
       configuration has arrived and every partition has left reset.
     - ``+test=reset_core``
   * - 3
     - With evidence or result ready held off, empty super-tiles keep the
       source running for about 120 tiles, each with a configuration
       snapshot that a small store would overwrite.
     - high
     - The snapshot travels in each tile's end-of-tile marker, so no store
       exists to overflow.
     - ``+test=empty`` with stalled evidence and a new configuration on
       every tile
   * - 4
     - A core reset alone returns the core's copy of the configuration to
       its reset values while the APB registers keep the programmed ones.
     - medium
     - After a core reset the core fetches the configuration again before
       ``src_ready`` rises, and every stream restarts at beat 0. An APB reset
       alone reaches the core at its next refresh.
     - ``+test=reset_core`` and ``+test=reset_apb``

Review of the specification
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A sender that holds the evidence of N until the source of N+1 is
       complete, or the results of N until the source of N+2 is sent,
       deadlocks the engine, since each partition holds two tiles.
     - high
     - The specification states the window that the environment must keep:
       evidence of N never waits for source of N+1, and results of N never
       wait for source or evidence of N+2.
     - stated as an obligation of the fabric adapter; not tested, since the
       deadlock is the expected outcome
   * - 2
     - One candidate step a cycle cannot close the recurrence in 833 ps.
     - medium
     - The specification now gives the C-slow interleave of eight cells and
       a loop of exactly eight stages, and lists one merge lane as a known
       throughput limit.
     - merge lane timing study, ``+test=workload``
   * - 3
     - 200 ps of slack leaves about 28 ps per gate for a seven-level
       comparator built from spares 25 um away.
     - medium
     - The design aims at 400 ps on the replace enable and puts a spare
       cluster beside each lane's decision registers.
     - placed partition timing of the replace enable
   * - 4
     - A sender holding beat 700 when the core reset falls cannot both keep
       its valid and restart at beat 0.
     - medium
     - A core reset is also the fabric adapter's reset, and the hold rule
       does not apply across it.
     - ``+test=reset_core``
   * - 5
     - A handshake left mid-round by a core reset can hand the core a copy
       captured before the reset, so a later write misses tile 0.
     - medium
     - After its reset the core raises its request only once it sees the
       acknowledge low, so the first copy is captured after the reset.
     - ``+test=reset_core`` (write during reset, check tile 0)
   * - 6
     - The throughput condition read per super-tile allows all candidates in
       one partition, which needs 5,185 cycles.
     - low
     - The condition is read per partition, and the crossbar queue depth is
       derived for interior rows of four modes a cell.
     - ``+test=converge_one`` and ``+test=skewed``
   * - 7
     - Results of N cannot start before the source of N is complete.
     - low
     - The statement was corrected.
     - none needed
   * - 8
     - With PRUNE = 0 and full free evidence, modes of zero existence would
       keep their other fields.
     - low
     - Pruning clears every mode whose existence is zero.
     - ``+test=stalls`` (the random case, with random PRUNE and evidence)
   * - 9
     - An APB access right after the reset ends, and reset pulses shorter
       than a clock, were not specified.
     - low
     - ``apb_pready`` stays low while the synchronized reset is high, and each
       reset must last four cycles of its clock.
     - ``+test=reset_apb``
   * - 10
     - Ready semantics did not match the reason for change 2.
     - low
     - Ready is honoured exactly, and the threshold only warns the fabric to
       stop issuing reads.
     - ``+test=threshold``
   * - 11
     - With the pclk flops on a chain of their own, 32 partition chains and
       the top's flops share 15 chains, so two carry three partition chains.
     - low
     - Accepted: shift time grows by about half, which the scan shift at
       100 MHz allows.
     - scan shift simulation, which checks every chain's length
   * - 12
     - The figures of the handshake and the status lag were not derived.
     - low
     - The specification derives the round time and bounds the status lag at
       400 cycles.
     - ``+test=config``

Found in verification
---------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 13
     - A request that the register block does not acknowledge, because its
       APB reset holds it, keeps the status snapshot taken as the request
       rose. After an APB reset of more than about 400 cycles the first
       refresh then carries counts thousands of cycles old, past the
       400-cycle status lag.
     - medium
     - A request left without an acknowledge for 128 clk_core cycles is
       withdrawn, and raised again after the 64-cycle guard with a new
       snapshot.
     - ``+test=reset_apb`` (a long APB reset in mid-traffic)
   * - 14
     - The crossbar queues were sized for an interior row of even load. A
       tile whose candidates come in its early beats sends a partition more
       than one word a cycle for hundreds of cycles, and the source stops
       once 20 words wait. Front-loaded tiles at 2.44 candidates a
       destination, or 3.9 in two partitions, take 1,845 cycles a super-tile
       against 1,600 (run 201).
     - high
     - None within the requirements. An unlimited store ahead of the write
       ports would hold up to 322 words of one partition and 553 of all
       four, more than the four FIFOs' 512 and far more than the top's area
       allows in flip-flops. The specification (Throughput) states the order
       condition, and the figure stands as a miss in ``signoff/pending``.
     - ``+test=converge_one`` (case front, ``FIGURE
       front_supertile_cycles``); queue depth trials, run 166
   * - 15
     - The floorplan check failed only above the target plus 0.4 points, so
       the partition's final 62.35% passed against 62%.
     - medium
     - The check fails over the target, and the partition's 62.35% stands
       as a miss in ``signoff/pending``. A partition flow that meets 62%
       (61.88%) moved the partition's insertion delay and left the top
       6.5 ps short at 65.74% (record tile_area).
     - ``make check-grid_tile``; run 167 shows the check failing on the
       release 1.4 partition
   * - 16
     - Each lane had its own queue of four entries to each partition, and a
       beat stopped once one queue that it needed was full. A partition then
       absorbed only four words that came through one lane, however empty
       its other queues were. Two partitions at 1,345 words each, never more
       than 8 words ahead of one a beat, took 1,604 cycles a super-tile
       (run 200).
     - high
     - One queue of 20 entries for each partition, in five banks of four
       that take the words of a beat in turn, so any 20 words fit whatever
       lanes they come through. The same loads take 1,600 cycles, and
       front-loaded tiles 1,845 (run 201).
     - ``+test=survival`` (case paced, ``FIGURE paced_supertile_cycles``),
       ``+test=converge_one`` (case front)

Review of release 1.3 and the speed grade's plan
------------------------------------------------

The rows S1, S4 and S5 bear on a speed grade at 750 ps, which is a later job. Release 1.4
takes up S2 and S3, which hold for the 1.2 GHz design too. Row S6 was found by the first
release 1.4 run.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The port budgets scaled with the period would let the evidence and
       stream paths miss in the chip at 750 ps.
     - high
     - The speed grade keeps the 1.2 GHz budgets (330 ps and 420 ps).
     - open, for the speed grade
   * - S2
     - Utilization was measured on the placed database alone. The top of
       release 1.3 reads 58.0% there and 67.0% on its final database, so a
       miss of 64% passed.
     - high
     - The floorplan check measures the placed and the final database of
       each level, and each B0 final database, and fails over the target.
       The top's repairs were changed so that it meets 64% (record
       top_area).
     - ``make check-LEVEL`` and ``make check-b0`` in ``make signoff``; run
       137 shows the check failing on the release 1.3 top
   * - S3
     - A later job that edits a shared flow file can change the released
       databases without notice.
     - medium
     - The SHA-256 of the A0 and B0 DEF and GDS of both levels stands in
       ``release/layouts.sha256``, and ``make signoff`` compares the rebuilt
       files with it.
     - ``make check-layout-hashes`` in ``make signoff``
   * - S4
     - The merge lane's loop, the partition's worst path, cannot be made
       faster by a parameter.
     - medium
     - A stage that swaps of threshold voltage cannot close is cut again by
       hand in the speed grade's patch set.
     - open, for the speed grade
   * - S5
     - The grid's fallback doubles M7 in the crowded spine.
     - medium
     - The grid is settled by the grid trial before the speed grade's first
       whole layout, with extra metal over the partitions.
     - open, for the speed grade
   * - S6
     - The B0 patch read each leaf from the A0 net with the strongest driver
       and was mapped with every input arriving alike. On the release 1.4 A0
       top the strongest copy of the core reset came 265 ps after the
       register's own output, the mapping put it at the first of four spare
       levels, and the top's B0 missed setup by 139.8 ps (run 147).
     - high
     - Each leaf reads the A0 net that comes first at SS once a spare's load
       is counted, among those whose driver keeps the slack for it, and the
       mapping reads the leaves' A0 arrivals and the registers' required
       times as constraints (record b0, runs 150 to 156).
     - the sign-off's slack check of the B0 configurations (runs 155 and
       156, and the release 1.4 runs 161 and 162)
