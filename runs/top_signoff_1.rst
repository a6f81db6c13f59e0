Top: first whole sign-off run
=============================

The first whole ``signoff run signoff/grid_filter.toml`` ran on the routed
top of commit 6e03207 (the partition as a hardened block, from its run
tile_signoff_2), with six cores, in 58 minutes. It ended SIGNOFF FAIL with 17 checks
passed::

  SIGNOFF FAIL grid_filter (not signed off): 17 passed; failed: gatesim,
  structure, crossings, routing, ir, drc, lvs, parasitics, slack,
  electrical, sdc, levels, record

===========  =================  ==============================================
check        result             cause and action
===========  =================  ==============================================
lock, design pass               
bench        16 of 16           
coverage     3 of 3             
mutants      2 of 2             
equiv, rtl   6 of 6, 7 of 7     
size, grid   pass               
placement    4 of 4             
macros       11 of 11           
corners      11 of 11           
clocks       16 of 16           latency and port-register skew within limits
constrained  19 of 19           
exceptions   3 of 3             
power        4 of 4             each partition counts with its own 126.1 mW
structure    5 of 6             34 unread inputs that the interface ignores;
                                listed under [[allow]] after this run
crossings    1 of 2             handshake, reset and hold-register crossings
                                unlisted; listed after this run, and a run of
                                these checks alone then passed 5 of 5
sdc          19 of 21           the functional scan ports had no port entry;
                                given a token budget after this run, and the
                                early run then passed 21 of 21
slack        32 of 36           setup -78.6 ps (func, SS), shift hold -83 ps
electrical   7 of 13            slew 0.68 ns on scan_en loads
parasitics   0 of 3             3 open nets
routing      3 of 39            2,171 router markers, 3 opens
lvs          5 of 7             101 shorts, 3 opens (the router's markers)
ir           0 of 2             6.19% VDD, 6.47% VSS against 2.4%
gatesim      0 of 24            partition RTL assertions under random start
drc          3 of 14            219 spacing markers on M2 to M6 in the spine
                                (M4.S.2 114, M5.S.2 96), at the router's places
goals        2 of 2             supertile_cycles 1,600, candidates 5.06
levels       0 of 1             the partition's run says FAIL (IR drop) and its
                                bench changed since with the evidence port fix
record       error              no top row in runs/signoff.csv yet
===========  =================  ==============================================

Figures: 30,276 synthesized cells, cell area 7,919 um2, core 190,150 um2,
wire length 655,130 um, power 561 mW on the workload (the four partitions
at 126.1 mW each from their own run, SRAM power from the specification's
per-macro figures, an estimate).

The worst setup path runs from a prior-mass queue head to the arbiter's
output register of partition 1, through about 20 gates of sequence compare
and word select. Its launch clock arrives at 720 ps and its capture clock at
636 ps, so 84 ps of the miss is skew between two leaves of one crossbar
output::

  fail setup/func/SS: -0.078602 ns, u_crossbar.g_output[1].g_queue[4]
  .g_aux.u_queue.head_entry[56]$_DFFE_PP_/QN to u_crossbar.g_output[1]
  .u_arbiter.out_word[34]$_DFFE_PP_/D; 568 of 23691 endpoints miss

Shift-mode hold fails on the configuration handshake, where pclk registers
feed clk_core registers and the two trees, both at 10 ns in that mode, are
balanced only to 30 ps at the slow corner::

  fail hold/shift/FF: -0.082745 ns, u_register_block.config_hold[66]
  $_DFFE_PP_/QN to u_config_refresh.config_copy[66]$_DFFE_PP_/D

IR drop is worst inside the partitions (u_tile1 and u_tile3 at x 476 um),
which the top feeds only through its M7 straps onto their M6 pins. The drop
of the top's own mesh is not separated from the partitions' in this check.

The gate-level runs simulate the partitions as RTL, and three assertions in
``grid_tile`` fire at the first clock edge from a random start state, before
the top's pipelined reset reaches the partition. The partition's own
gate-level check, on its netlists, passed 24 of 24 (tile_signoff_2).

Next steps, in order: a clock tree for the crossbar that keeps one output's
leaves together, or a pipelined arbiter; shift-mode hold repair at the top;
a denser drop from M7 into the partitions; a register file abstract whose
rails keep clear of its pins, or pin access from M5; and assertions that
wait for a reset to be seen.
