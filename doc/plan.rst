Grid filter engine: specification
=================================

The engine updates a dynamic occupancy grid of 1,024 x 1,024 cells, one
super-tile of 32 x 32 cells at a time. For each super-tile it reads the
40 x 40 source cells that cover the tile and a four-cell halo, moves every
velocity mode of every source cell to its destination cell, merges what
lands in each destination into at most four modes, folds in the sensor
evidence for the cell and writes a 256-bit result record.

It is built as two levels on ASAP7 at 1.2 GHz. The partition ``grid_tile``
owns one 16 x 16-cell quarter of the super-tile and is placed four times
(``u_tile0`` to ``u_tile3``). The top ``grid_filter`` moves data between the
north edge and the partitions and holds the register block.

This document is the specification that the RTL, the reference model in
``model/`` and the testbench are written from. Every figure that a test
needs is given here once.

Cell record and mode
--------------------

A cell record is 256 bits.

============  ==========================================================
bits          field
============  ==========================================================
[56m+55:56m]  mode m, m = 0 to 3
[239:224]     occupied mass, unsigned Q0.16
[255:240]     free mass, unsigned Q0.16
============  ==========================================================

A mode is 56 bits. A mode whose existence is zero is an empty slot, and
its other fields are ignored on input and written as zero on output.

========  =======  ========================================================
bits      field    format
========  =======  ========================================================
[7:0]     E        existence, unsigned Q0.8
[19:8]    vx       velocity along x, signed, cells per frame, 8 fraction bits
[31:20]   vy       velocity along y, same format
[39:32]   sxx      variance of vx, unsigned, LSB 2^-8 (cells/frame)^2
[47:40]   syy      variance of vy, same format
[55:48]   sxy      covariance of vx and vy, signed, same LSB
========  =======  ========================================================

Cell coordinates within a super-tile run from 0 to 31, x to the east and y to
the south. The super-tile is split into four partition tiles of 16 x 16
cells: partition 0 (NW) holds x 0 to 15 and y 0 to 15, partition 1 (NE)
x 16 to 31 and y 0 to 15, partition 2 (SW) x 0 to 15 and y 16 to 31, and
partition 3 (SE) x 16 to 31 and y 16 to 31. A cell's index within its
partition is 16 (y mod 16) + (x mod 16).

Arithmetic conventions
----------------------

All arithmetic is on integers. ``a >> n`` on an unsigned value and ``a >>> n``
on a signed value both round toward minus infinity. ``sat_u8`` clamps to
0..255 and ``sat_s8`` to -128..127. "Lowest" means the lowest slot number
when values tie.

Streams
-------

All three streams are valid/ready streams on ``clk_core``. A beat transfers
at a rising edge at which valid and ready are both high. Once valid is high
the sender holds valid and data until the beat transfers. Ready may rise and
fall at any time and has no combinational path from valid.

Source stream (``src_``)
  256-bit cell records. A super-tile is 1,600 beats. Beat b (0 to 1,599) is
  source quadrant q = b mod 4 at raster index i = b div 4 within it. The
  quadrants are 20 x 20 windows of the 40 x 40 source area: NW covers
  x -4 to 15 and y -4 to 15, NE x 16 to 35 and y -4 to 15, SW x -4 to 15 and
  y 16 to 35, SE x 16 to 35 and y 16 to 35. Raster index i is
  20 row + column within the window, so the source cell of beat b has
  x = x0(q) + (i mod 20) and y = y0(q) + (i div 20). Source cells with x or
  y outside 0 to 31 are halo cells.

Evidence stream (``evd_``)
  64-bit beats, 256 per super-tile. Beat e is for partition e mod 4, cells
  4 (e div 4) to 4 (e div 4) + 3. Cell k of the beat (k = 0 to 3) is in
  bits [16k+15:16k], with the occupied evidence zo (unsigned Q0.8) in the
  low byte and the free evidence zf (unsigned Q0.8) in the high byte.

Result stream (``res_``)
  256-bit records, 1,024 per super-tile. Beat r is partition r mod 4,
  cell r div 4.

Every stream is in super-tile order, and the engine counts super-tiles on
each stream from the last reset. The source of N+1 may start before the
results of N have left, and evidence of N may arrive before, during or after
the source of N. Results of N start only after the source of N is complete,
because a partition merges a tile only once its marker has closed the bin
buffer.

The engine holds the words and evidence of two super-tiles in each
partition, so the environment must not link the streams more tightly than
that. The evidence of N must be offered without waiting for any source beat
of N+1, and the results of N must be accepted without waiting for the source
or the evidence of N+2. A sender that waits longer can deadlock the engine.

Advection
---------

Advection runs in four lanes at the top. Lane m takes mode m of every source
beat, under the configuration of the super-tile (see Configuration).

1. A mode with E = 0 is dropped.
2. Survival: E1 = (E * SURVIVAL) >> 8. If E1 = 0 the mode is dropped and the
   vanished counter is incremented, before and whatever its destination. Only the end-of-tile marker carries zero
   existence into the partitions.
3. Shift: sx = (vx + 128) >>> 8, clamped to -4..4, and sy likewise from vy.
4. Destination: x + sx and y + sy. A mode whose destination is outside
   0 to 31 on either axis is dropped without counting.
5. Process noise: sxx1 = min(255, sxx + NOISE_X), syy1 = min(255, syy +
   NOISE_Y). vx, vy and sxy are unchanged.

The result is a candidate for the destination's partition and index.

Partition words
---------------

Each partition receives a stream of 64-bit words through its candidate FIFO.
Bits [7:0] tell the kinds apart.

============  =============================================================
kind          layout
============  =============================================================
candidate     [55:0] the advected mode, with E non-zero; [63:56] cell index
prior masses  [7:0] zero; [8] one; [47:16] prior free mass of cells 4g to
              4g+3, cell 4g+k in [8k+23:8k+16]; [63:56] the index 4g;
              other bits zero
end of tile   [7:0] zero; [8] zero; [63:16] the partition's configuration
              of the super-tile (see Configuration); other bits zero
============  =============================================================

The prior free mass of a cell is the top byte of the free mass of that same
cell's source record (bits [255:248]), so it needs no advection. Every
interior source cell is in the quadrant window of the partition that owns
it, and each window presents its interior cells in cell index order. The top
therefore collects four consecutive interior cells of one quadrant and sends
one prior-mass word when the fourth arrives. Each partition gets 64 of them
per super-tile. The prior occupied mass is not used: the modes carry the
occupancy.

Order of the words
~~~~~~~~~~~~~~~~~~

Each word belongs to the source beat that made it and has a place within
the beat: candidates of lanes 0 to 3, then the prior-mass word, then the
end-of-tile marker. Each partition receives its words in beat order and, within
a beat, in that order, under any stall and across super-tile boundaries. The end-of-tile
marker follows the last source beat of the super-tile and goes to all four
partitions.

Binning
-------

Each partition has two bin buffers. Binning fills one while the merge lanes
read the other. A buffer holds, for each of its 256 cells, up to eight
candidate slots (slot k in bank k), a slot count and four prior free masses
per group of four cells.

* A candidate for cell c with count n < 8 is written to slot n of cell c and
  the count becomes n + 1. A candidate for a cell whose count is 8 is
  dropped and the overflow counter is incremented. A second candidate for
  the same cell in the next cycle sees the incremented count.
* A prior-mass word writes the four prior free masses of its group.
* The end-of-tile marker closes the fill buffer. Binning then takes no
  further word until the buffers swap.

The buffers swap when the fill buffer is closed, the lanes have finished
every cell of the read buffer, and the evidence of the tile in the fill
buffer is complete (64 beats). At the swap the closed buffer becomes the
read buffer and takes the configuration carried by its marker, and the
other buffer becomes the fill buffer with every count at zero.

Merge
-----

A merge lane takes a cell's candidates in slot order, which is arrival
order, and holds up to four modes H0 to H3, all empty at the start of the
cell. For each candidate C:

1. For each held mode j with Ej non-zero:

   * dvx = C.vx - Hj.vx and dvy = C.vy - Hj.vy (13 bits, signed),
   * Dj = dvx^2 + dvy^2,
   * Vj = Hj.sxx + Hj.syy + C.sxx + C.syy + 1,
   * mode j is inside the gate when Dj <= 16 * GATE * Vj.

   GATE is unsigned Q4.4, so the test is the squared distance against GATE
   times the summed variances.
2. If any mode is inside the gate, C is merged into the one with the lowest
   Dj (lowest j on a tie).
3. Otherwise, if a slot is empty, C is copied into the lowest empty slot.
4. Otherwise the four slots are full. Let k be the slot with the lowest
   existence (lowest k on a tie). A0 replaces Hk by C. B0 replaces Hk by C
   only if C.E > Hk.E, and else drops C.

Merging C into Hj by moment matching:

* W = Ej + C.E, and R = floor(65536 / W)
* a = (C.E * R) >> 8, b = 256 - a
* vx' = Hj.vx + ((a * dvx) >>> 8), and vy' likewise
* p = (a * b) >> 8
* sxx' = sat_u8(((b * Hj.sxx + a * C.sxx) >> 8) + ((p * dvx^2) >> 16)),
  and syy' likewise with dvy
* sxy' = sat_s8(((b * Hj.sxy + a * C.sxy) >>> 8) + ((p * dvx * dvy) >>> 16))
* E' = min(255, W)

The result replaces Hj. Slots never move: an output mode stays in the slot
where it was first placed.

The recurrence takes several cycles at the slow corner, so each merge lane
interleaves INTERLEAVE cells in rotation and cuts the loop into exactly
that many register stages. The timing study put the loop at eight stages
(the plan allowed 4 to 8), so INTERLEAVE is 8, and elaboration stops on any
other value. Step k of a cell then
follows step k-1 of the same cell by INTERLEAVE cycles, and the lane still
takes one candidate step every cycle. A cell always takes eight steps, with
slots beyond its count as bubbles.

Cell update
-----------

After its last candidate each cell is updated with its evidence (zo, zf) and
its prior free mass P, under the configuration of the super-tile. If
zo + zf > 255, zf is taken as 255 - zo.

1. Predicted masses: op = min(255, E0 + E1 + E2 + E3) and
   fp = min((P * DECAY) >> 8, 255 - op), then up = 256 - op - fp and
   uz = 256 - zo - zf.
2. Masses: occupied = op * zo + op * uz + up * zo and
   free = fp * zf + fp * uz + up * zf. Because op + fp + up = 256 and
   zo + zf <= 255, neither exceeds 65,535. The conflicting products
   op * zf and fp * zo are left to the unknown mass.
3. Existence: each mode gets E' = (E * (256 - zf)) >> 8.
4. Birth: with S = min(255, sum of the E'), if zo > S + BIRTH_THRESHOLD and a
   slot has E' = 0, the lowest such slot gets a new mode with
   E = ((zo - S) * BIRTH_FACTOR) >> 8, zero velocity, sxx = syy =
   BIRTH_VARIANCE and sxy = 0, unless that E is zero.
5. Pruning: every mode with E' = 0 or E' < PRUNE is cleared to 56 zero
   bits, a mode born in step 4 included, so PRUNE = 0 still leaves no mode with zero existence and other
   fields set.
6. The record is the four modes, occupied and free.

Precision of the prior
~~~~~~~~~~~~~~~~~~~~~~

P is the top byte of the cell's free mass from the frame before, so the low
byte is dropped in every frame and the loss can build up over a long run of
one grid. We measure it against a reference that takes the whole 16-bit free
mass F of the frame before into step 1, as fp = min((F * DECAY) >> 16,
255 - op), and is otherwise the same. The engine's fp is never above the
reference's, and the specification bounds the difference over any run:

* fp is at most 127 lower,
* the free mass of the record is at most 32,512 lower, half the range,
* the occupied mass is at most 32,385 higher.

The bound holds for every DECAY and every sequence of modes, evidence and
configuration. If the two fp differ by g, the two free masses differ by
uz * g. The next frame truncates less than one step of fp, so its gap is at
most floor(255/256 + (255 + 255 g) * DECAY / 65,536) for uz <= 255, and no
more than g for uz = 256, where the record's low byte is zero. The clamp to
255 - op lowers both alike. The first frame starts from the same source
record, with a gap of at most 1, and from there the gap never passes 127.

The bound is reached. Under DECAY = 0xFF, with no mode, zo = 0 and zf = 1,
a cell that starts at a free mass of 0x8080 keeps fp = 127 in the reference,
while the engine's fp falls by one a frame and is 0 after 127 frames. A frame
without evidence then gives a free mass of 32,512 against 0, and one with
zo = 255 an occupied mass 32,385 too high. The error is large only with DECAY
close to 0xFF:

=============  ==================  ==============  ================
DECAY at most  largest fp gap      free mass       gap the
               found (no modes)    error           induction allows
=============  ==================  ==============  ================
0xFF           127                 32,512          127
0xFE           84                  21,504          85
0xF0           14                  3,584           15
0xE6 (reset)   9                   2,304           9
0xC0           3                   768             3
0x80           1                   256             1
=============  ==================  ==============  ================

The search behind the table (``make prior-search``) iterates, frame by frame
and over every DECAY up to the ceiling and every (zo, zf), the largest
reference mass that each prior byte of the engine can meet, until no frame
raises it. The model's test of the prior holds long runs to the bound, and the
bench's long-run cases check that the RTL follows the 8-bit prior bit for bit
through the worst case.

Configuration
-------------

Software writes the configuration over APB (see the interface document).
Each super-tile is processed under one configuration, the one held by the
core at the super-tile's first source beat. The advection lanes use its
NOISE_X, NOISE_Y and SURVIVAL. The end-of-tile marker of the super-tile
carries the rest to each partition, which takes it at its buffer swap, so
no number of super-tiles in flight can mix configurations.

Marker bits: [23:16] GATE, [31:24] DECAY, [39:32] BIRTH_THRESHOLD,
[47:40] BIRTH_FACTOR, [55:48] BIRTH_VARIANCE, [63:56] PRUNE.

The core refreshes its copy from the register block by a four-phase
handshake between the clocks, over and over. The core raises its request,
the register block captures its registers into a hold register when it sees
the request and raises its acknowledge, and the core loads its copy when it
sees the acknowledge. The same round carries the status counters the other
way. After its reset the core raises a request only once it sees the
acknowledge low, so its first copy comes from a capture made after the
reset. With two-stage synchronizers a round takes at most about 130 clk_core
cycles, and a write waits at most two rounds. A request that sees no
acknowledge for 128 clk_core cycles, as while the register block is held in
its APB reset, is withdrawn and raised again after the 64-cycle guard, so
the status snapshot that it carries is taken anew.

A write that completes at least 400 clk_core cycles before a super-tile's
first source beat applies to that super-tile, unless ``rst_apb_n`` falls
within 400 clk_core cycles after it completes, when it may be lost. One that
completes before ``rst_core_n`` rises applies to the first super-tile after
that core reset. The register block takes a write at the edge that raises
``apb_pready``, one ``pclk`` cycle before the transfer completes, so a write
that completes less than 400 clk_core cycles before the first source beat, or
at most one ``pclk`` cycle after it, applies to that super-tile or to a later
one. One that completes later applies to a later one. The status registers
lag the core by at most 400 clk_core cycles.

Flow control and the ready threshold
------------------------------------

``src_ready`` is a port register. It is low when any candidate FIFO has fewer
than 8 free entries (B0: 12) or the source skid buffer cannot take two more
beats. The FIFO compare is registered beside the FIFOs and the port register
follows, so ready falls within two cycles of a FIFO reaching the threshold.
Every stage inside is elastic, so no word is lost whatever the threshold.

Ready is honoured exactly: no beat transfers in a cycle with ``src_ready``
low. The threshold only tells the fabric early that it should stop issuing
reads, and the read returns that are already in flight wait in the fabric's
own buffer until ready rises again. The B0 threshold of 12 allows for a read
return four beats deeper.

Each partition's words pass through one crossbar queue of 20 entries in
front of the FIFO's single write port. The queue takes up to five words a
beat (one from each advection lane and a prior-mass word or marker) and gives
one a cycle, in the order in which they were written. Its entries form five
banks of four, and word k of the partition goes to bank k mod 5, so the words
of a beat go to different banks and any 20 waiting words fill every bank
exactly. A beat is taken only when the queue of every partition that it
reaches has room for all of its words there, however they spread over the
lanes. Along an interior row in which every cell carries four modes that stay
in their own partition, a partition gets 17 words in 16 cycles, so about four
words build up over a 16-cell row.

``evd_ready`` is low when the evidence skid buffer is full. A partition takes
the evidence of at most two super-tiles: the one being merged and the next.

``res_valid`` is high while a result beat is waiting at the port register.

Resets
------

``rst_core_n`` and ``rst_apb_n`` are active low. Each is sampled by a
two-stage synchronizer in its own clock domain, so both its assertion and its
release take effect at clock edges. Each must stay low for at least four
cycles of its own clock, so that the synchronizer cannot miss it.

A core reset is also the fabric adapter's reset. A sender that holds a beat
when ``rst_core_n`` falls drops it, with its valid, and starts again at beat 0
of a new super-tile after the reset. The hold rule of the streams does not
apply across a core reset, and the engine likewise drops ``res_valid``
without a transfer. A result beat that transfers between the fall of
``rst_core_n`` and the edge at which ``res_valid`` clears, up to and
including that edge, is a valid record.

Core reset (``rst_core_n`` alone)
  Two clk_core edges after the reset input falls, the synchronized reset is
  high. At the next edge ``src_ready``, ``evd_ready`` and ``res_valid`` go
  low. One edge later every clk_core register behind them is reset, in the
  partitions through a pipelined synchronous reset. Every beat that was
  accepted and every result not yet transferred is discarded, the beat
  counters of all three streams return to zero, and the status counters
  return to zero. The handshake stops while the core is in reset, so the
  status registers keep their last values until the first refresh after the
  reset ends, at most 400 clk_core cycles after it. After release the core takes a fresh copy of the
  configuration from the register block, so the APB settings stay in force
  without a new write. ``src_ready`` and ``evd_ready`` rise only after that
  copy has arrived and every partition has left reset. This needs ``pclk``
  running and ``rst_apb_n`` high, and then takes at most 200 clk_core cycles
  after the later of the two releases. All three streams then restart at
  beat 0 of a new super-tile.

APB reset (``rst_apb_n`` alone)
  ``apb_pready`` and ``apb_pslverr`` go low at the edge after the synchronized
  reset rises, and the registers return to their reset values one edge later.
  ``apb_pready`` stays low while the synchronized reset is high, so an access
  that starts in the first cycles after ``rst_apb_n`` rises is held with at
  most three extra wait states until the register block has left reset.
  An access that the reset cuts off is lost, since the APB master is reset
  with the block. The one exception is a write cut off in its second access
  cycle. The register block has already taken it, so it may reach the core's
  copy, which keeps it until the first refresh after the reset.
  The core keeps processing with the copy it holds. The refresh after the
  reset ends brings the reset values to the core. They apply as a write that
  completes when the register block leaves reset, three ``pclk`` edges after
  ``rst_apb_n`` rises. The status registers read zero until that refresh.

Throughput
----------

Each partition takes at most one word a cycle, because its FIFO has one
write port. A super-tile therefore lasts at least as many cycles as the
words (candidates, 64 prior-mass words and the marker) of its busiest
partition, plus the cycles in which that partition has nothing to take. In
the stated workload (a field converging evenly on the tile centre at about
five candidates a destination) a partition takes 256 x 5 + 64 + 1 = 1,345
words in the 1,600 source cycles. We read the throughput condition of the
requirements per partition, because the single write port of each FIFO
allows no other reading: a super-tile whose candidates average five a
destination but all land in one partition would need at least 5,185 cycles.
Since a shift is at most four cells, one partition can in fact receive at
most 24 x 24 x 4 = 2,304 candidates, or 2,369 words, and each of two
partitions that share the load at most about 2,240 words. These bound words,
not cycles. A tile with its load in two partitions takes at least the words
of the busier one, and more where it waits or its words come in bursts, so
the design holds no figure in cycles for every such load. It holds 1,600
cycles where each of the two takes at most 1,345 words under the order
condition below.

The 1,600 cycles also depend on the order in which the candidates come
within the tile. A partition takes words from the beats of all four
quadrant windows, so it can receive up to five words a beat. Words beyond
one a cycle wait in its crossbar queue, and the source stops for a beat whose
words do not fit. A super-tile keeps the source at full rate while, for every
run of source beats, each partition receives at most one word a beat of the
run plus 18, counting prior-mass words and the marker. In the bench case
paced, two partitions take 1,345 words each and never get more than 8 ahead,
and a super-tile takes 1,600 cycles. The same kind of load held to 14 and 18
ahead also takes 1,600 cycles, and held to 19, 20 and 22 ahead 1,602, 1,604
and 1,607 (run 201). The stated workload meets the condition (1,600 cycles), but a tile
whose load comes in its early beats does not, even at fewer than five
candidates a destination. In the bench case front, with 2.44 candidates a
destination over the whole tile or 3.9 in two partitions, all in the first
640 to 700 beats, the source takes 1,845 cycles a super-tile (run 201).

No buffering within the requirements closes this. With one word a cycle out
of each partition's queue, a store without limit ahead of the write port
would hold at most 107 words of one partition in the first front tiles and
322 in the others, 553 words in all four at once (``make word-backlog``,
run 166). The four FIFOs hold 512 words in all and take one word a cycle
each, so they cannot stand in for that store, and 300 more queue entries of
64 bits would take about 7,000 um2 of scan flip-flops, where the top has
about 1,000 um2 left under its utilization target (run 201). Super-tiles
whose load comes early are a known limit.

A merge lane takes one candidate step a cycle and gives each cell eight
steps, empty slots included, so two lanes take 256 x 8 / 2 = 1,024 cycles a
tile plus fill and drain. One lane takes 2,048 cycles and more, which misses
the 1,600-cycle target, so MERGE_LANES = 1 is a known limit.

Clocks, modes and scan
----------------------

``clk_core`` (833.3 ps) clocks everything but the register block, which is on
``pclk`` (10 ns, asynchronous). In the ``shift`` mode both clocks run at
10 ns with ``scan_en`` and ``scan_mode`` at 1; in ``func`` both are 0. Full
scan: 16 chains at the top ports, 8 in each partition. No chain mixes clock
domains. Clock gates are ICG cells with their test enable on ``scan_en``.

B0 provisions
-------------

* Change 1 (partition): the B0 replace rule above. In A0 the lightest
  mode's existence and the candidate's existence are register outputs in
  the stage that decides the replace enable. The requirement is at least
  200 ps of setup slack on that enable at the slow corner. An 8-bit compare
  built from spare gates takes about seven gate levels plus the detours to
  its spares, so we aim at 400 ps and place a spare cluster beside each
  lane's decision registers. The change needs no signal that says whether
  the four slots are full: when a slot is empty the target is that slot,
  whose existence is zero, and a candidate's existence is never zero, so
  the B0 enable is the A0 enable ANDed with C.E > E(target) in every case.
  The only register whose input changes is the candidate write enable of
  each lane (``s5_write_candidate``).
* Change 2 (top): the ready threshold moves from 8 to 12 free entries. The
  compare sits alone in its register stage beside the FIFOs, and its
  register (``below_threshold``) then tests for more than 116 words held
  instead of 120.
* Status: a candidate that the B0 rule drops is counted in no status
  register, as the mode that an A0 replace overwrites is not. OVERFLOW
  still counts the candidates dropped at binning alone. Binning and both
  lanes of a partition can each drop a candidate in the same cycle, so an
  exact count would need more than the partition's one ``sts_overflow``
  pulse, and a metal-only respin can add neither a pin nor a register.

The B0 RTL is the frozen RTL with the two patches in ``eco/`` applied, which
``make b0-rtl`` does on a copy in the build folder.

Floorplan and sizes
-------------------

Both levels were sized from their first synthesis at full size, and their
outline was derived again at RTL freeze (below). The table gives the
figures of the current databases. Placeable area is the area of the
standard-cell rows, which leave out the macros, and at the top also the soft
blockages of the channel and the north margin, so that it is the spine's
alone. Cell area leaves out the fillers.

.. Sizes table: written by scripts/outline_table.py (make outline-table), not by hand.

Read from the final databases of grid_tile (run 19, commit 0c14242) and
grid_filter (run 31, commit 0c14242).

================================  ====================================  =============================================
item                              grid_tile                             grid_filter
================================  ====================================  =============================================
synthesized cells (registers)     72,862 (25,878)                       30,460 (11,303)
die (um)                          278.20 x 140.28                       605.34 x 302.67
die area (um2)                    39,025                                183,218
core (um)                         277.24 x 139.32                       603.18 x 300.51
macros and blocks                 16 fakeram_256x64, 1 fakeram7_128x64  4 fakeregfile_128x64, 4 grid_tile
placeable area (um2)              25,689                                11,976
standard-cell area, routed (um2)  16,016                                7,580
utilization                       62.3%                                 63.3%
band between bank rows (um)       55.27                                 .
bank rows, spine end region (um)  177.00, 100.24                        .
signal pin span (um)              east 2.5 to 58.4 from the south end   north x 242.7 to 362.5; west y 141.9 to 150.6
spine (um)                        .                                     46.78
channel, north margin (um)        .                                     9.70, 10.11
================================  ====================================  =============================================

.. End of the sizes table.

The utilization above is that of runs 19 and 31. From release 1.4 the floorplan check measures
it on the placed and the final database, with taps, spares, clock and repair cells and without
fillers: 60.1% and 62.3% in the partition, 58.0% and 61.5% in the top (run 143, record
top_area).

Partition
~~~~~~~~~

The sixteen bin banks stand in two rows of eight along the long edges,
buffer 0 in the north row and buffer 1 in the south row, with bank k of both
buffers in the same column. Banks 2j and 2j + 1 face each other across a pin
channel of 10 um, so a row is 4 x (2 x 16.72 + 10 + 1.08) - 1.08 = 177.0 um
long. Between the rows lies a band of 55.3 um, and at the spine end a region
of 100.2 um holds the rest of the lanes, the evidence macro (north-east
corner) and the port registers. Every port is on the east edge, within
58.4 um of the south-east corner.

The partition is mirrored about its x axis at the top, so its M4 pins stay on
track only if the die height less twice the M4 track offset (0.012 um) is a
whole number of M4 pitches (0.048 um). With a core margin of 0.48 um that
holds for a row count of 4 modulo 8.

The partition holds its cells at 62.3% of its placeable area, the 62% for
which the freeze outline was derived.

Top
~~~

The die height is two partitions, the channel between them, the north margin
and two core margins. The width is twice the height, and the spine takes
what the partitions leave:

  spine = 4 Hp - 2 Wp + 2 (channel + north margin + core margin)

The partitions are placed R0 (NW, ``u_tile0``), MY (NE), MX (SW) and R180
(SE), so that their port regions meet at the middle of the spine. Each
candidate FIFO stands in the spine against its partition, just beyond that
partition's port region, with its pins facing the middle of the spine. No
FIFO is mirrored about its x axis, for the same track reason as above. The
channel and the north margin are soft placement blockages outside the spine,
so they take repair buffers but no logic.

The north-edge pins span 120 um centred on the spine, on M5 and M7, in the
order of the pin order file (``flow/grid_filter/pin_order.tcl``), and take
119.8 um as placed. The west pins enter the channel between the western
partitions on M4 and M6.

Scan chains
~~~~~~~~~~~

The partition has 8 chains. The top's chain 4k + j runs through chains 2j
and 2j + 1 of partition k and then through a share of the top's core flops.
Chain 15 would then mix the clocks, so partition 3's chains 6 and 7 are
joined behind its chain 5 on top chain 14, and top chain 15 holds the pclk
flops alone. Chains are cut by location after the first placement, and none
ends on the first stage of a synchronizer.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline is derived again at freeze from the partition's routed cell area
of 16,011 um2 (sign-off run tile_signoff_2) and the top's 7,919 um2, so that
the partition holds its cells at 62% and the spine its logic at 64%. The die
of each level must be at most its goal in the specification's limits
(39,200 um2 and 183,300 um2).

At 62% the partition needs 16,011 / 0.62 = 25,824 um2 of placeable area.
The sixteen bin banks and the evidence macro take 11,597 um2, and their
halos and the rows too short to hold a cell take about 1,340 um2 as placed,
so the core is about 38,760 um2. The earlier figure of 282.8 x 142.4 um
(40,271 um2, about 59.6%) was an arithmetic slip.

Three sizes trade against each other:

* The partition's height sets the top's. The top is 2:1, so its area is
  2 H^2 with H = 2 Hp + channel + north margin + 2 x 1.08 um, and
  183,300 um2 allows H = 302.7 um. With the channel and the north margin
  near 9.5 um each, Hp can be at most 141.1 um. The M4 track rule for
  mirrored copies needs a row count of 4 modulo 8, so the core has
  516 rows (139.32 um) and the die is 140.28 um high.
* The band between the bank rows is what the height leaves after the two
  rows of 42 um banks: 55.3 um, 4.3 um less than before. The band carries
  the lanes' reads of both buffers, so it is the partition's densest
  region, and its height cannot shrink further without moving logic to the
  spine end.
* The spine is what the width leaves: spine = 2 H - 2 Wp - 2.16 um. The
  top's logic at 64% needs 7,919 / 0.64 = 12,370 um2 of placeable spine,
  and the four candidate FIFOs with their halos take about 1,480 um2, so
  with a core 300.5 um high the spine must be about 46 um wide.

We take the tallest die that the top's goal allows (1,121 rows of 0.27 um,
302.67 um), which gives the spine 2 x 1.35 um more than the partitions
need in height. The partition's core is then 5,134 sites wide, so that the
spine is 46.8 um:

=====================================  ==================  =================
item                                   partition           top
=====================================  ==================  =================
core (um)                              277.24 x 139.32     603.18 x 300.51
die (um)                               278.20 x 140.28     605.34 x 302.67
die area (um2), goal                   39,025 (39,200)     183,218 (183,300)
band between bank rows, spine (um)     55.3                46.8
channel, north margin (um)             .                   9.70, 10.11
utilization at the freeze area         62.3%               63.0%
=====================================  ==================  =================

The databases of runs 19 (partition) and 22 (top) hold this outline, and
the table in Floorplan and sizes gives their figures. The partition stands
at 62.3% as planned. The spine's rows outside the channel and margin
blockages come to 11,976 um2, less than the 12,370 um2 asked for above, and
the top's routed cells to 7,680 um2 rather than 7,919 um2, so the spine
stands at 64.1%. The channel and
the north margin are measured between the partitions' abstracts, whose box
starts at the partition's origin and not at its die (see the integration
notes, section Outline, pins and keep-outs).

The partition at exactly 62% (a core 278.2 um wide) would leave a 44.9 um
spine with the top at 66%. We keep the two levels close to their targets
instead, and take the spare area from the partition, whose router figures
had more margin (no marker at 58%) than the spine's.

Partition budgets
-----------------

A partition port budget is the time that the top spends outside the port,
counted from the mean clock arrival. It is set by the top floorplan: a top
register in the spine (SDFHx1, clock to QN 66 to 80 ps at SS with the 5%
derate) lies at most about 80 um from the pin that it serves, because the
port region is 58 um long and the spine registers sit within about 25 um of
the partition edge. Buffered wire on M4 and M5 costs about 0.8 ps/um at SS,
so a register-to-pin path takes about 80 + 65 = 145 ps. The reset and the
result ready are such paths. The candidate and evidence words also pass the
FIFO's prefetch select and the dispatch skid buffer, and the ready and valid
outputs feed the top's skid buffers and FIFO read logic before a register.

The table gives the worst time measured on the placed top at SS, with ideal
clocks, and the budget, which leaves about 5% over it.

=========================  =========  ===============  ==========
ports                      direction  top time (ps)    budget (ps)
=========================  =========  ===============  ==========
cand_valid, cand_data      in         285              300
evd_valid, evd_data        in         305              320
res_ready, scan_in         in         178              200
rst_core_n                 in         144              160
cand_ready                 out        491              500
evd_ready                  out        466              480
res_valid, res_data        out        361              380
sts_*, scan_out            out        181              200
=========================  =========  ===============  ==========

The partition then keeps 508 ps for a candidate word from its pins to its
first register, and 308 ps from its cand_ready register to the pin. The
shift mode uses the same budgets, since the same top registers drive the
ports.

Power grid and bumps
--------------------

The partition's grid has M1 and M2 rails, vertical M5 straps at a pitch of
5.565 um and horizontal M6 straps at 5.4 um. The M6 straps are its supply
pins, and the M5 straps drop onto the SRAMs' M4 supply pins. The cells in a
pin channel have no rails over the banks beside them, so they are fed only by
the M5 straps inside the channel. The M5 pitch is an eighth of a bank pair
(44.52 um), so that every channel holds two strap pairs about 2 um in from
each bank and no cell lies more than 2.8 um from one. The top adds M7 straps at a pitch of
10.8 um over the whole die, which drop onto the partitions' M6 pins, four more M7 straps on
each partition's vertical centre line, where the sign-off's drop model draws the partition's
current, and an M8/M9 mesh of 2.0 um straps at a pitch of 6.0 um for each rail.

Supply enters only at the bumps. They stand on a lattice of 25 um in x and
50 um in y, centred on the die, with the rails alternating along each row and
from row to row (a checkerboard). Each rail has a bump every 50 um along a
row, and every die edge has a bump of each rail in alternate rows:

* VDD bumps at (15 + 25 k, 25 + 50 j) um with k + j even, k = 0 to 23, j = 0 to 5
* VSS bumps at (15 + 25 k, 25 + 50 j) um with k + j odd

Each rail has 72 bumps. Every pad lies inside the die.

A bump pad is 16 um square. It feeds the M9 straps of its own rail that cross
it along the pad's whole height, which the sign-off check sees as points at
2 um steps.
The static IR-drop limit of 3% per rail is split as 2.4% for the top and
0.6% for the partition, since the drops add. The partition's share covers its
rails and M5/M6 straps from its M6 pins to its cells. The top's covers the
path from the bumps through the M8/M9 mesh and the M7 straps to the
partitions' M6 pins and to the top's own cells. The integration notes give
the drops of the released layouts.
