Partition: second whole sign-off run
====================================

The second whole ``signoff run signoff/grid_tile.toml --record`` ran on the
partition rebuilt with the spare net names fixed (commit 4dd4fa5, layout
files as committed in 3807c19), with six cores, in 32 minutes. It ended
SIGNOFF FAIL with 25 checks passed and two failed::

  FAIL  structure  fail unread_input: 1 unread inputs not listed under
                   [[allow]] what = "unread_input": scan_mode
  FAIL  ir         fail drop/VDD: 0.69943 % (at most 0.6), 4.9 mV at
                   _107901_ (70.308, 143.91)
                   fail drop/VSS: 0.65229 % (at most 0.6), 4.57 mV at
                   clkbuf_macro_3 (70.254, 144.18)

Structure: the partition has no logic for ``scan_mode`` to drive, so the
port is listed under ``[[allow]]`` with that reason (commit after this run).

IR drop: both worst points lie in the top row of the pin channel between
banks 2 and 3 of the north bank row, about 2.7 um above the last M6 strap.
Above the SRAMs the rails cannot reach the M5 straps, so the channel's
cells are fed along thin M1 and M2 rails from the few M5 straps inside the
10 um channel. The fix that follows from this is denser M5 straps (2.7 um
pitch) over the pin channels, or M6 straps placed evenly against both core
edges. It was not made in this session, because it rebuilds the partition's
views and the top after them. The row stands in ``signoff/pending``.

=============  ==============================================================
check          result
=============  ==============================================================
slack          36 of 36; setup +24.0 ps (func, SS), hold +7.9 ps (FF)
power          3 of 3; 126.1 mW on the workload (SRAM power from the
               specification's per-macro figures, an estimate)
rtl, equiv     7 of 7 and 6 of 6 (compared with scan_en and scan_mode at 0)
gatesim        24 of 24 on the synthesized and final netlists
crossings      2 of 2; structure 5 of 6
routing        6 of 6; drc 3 of 3 (45,084 markers in 12 stock rules, not
               judged); lvs 7 of 7
clocks         10 of 10; electrical 13 of 13; sdc, constrained, exceptions
bench          15 of 15; coverage 3 of 3; mutants 2 of 2 (survivors 3, 7
               and 91; the partition bench now catches 3 and 91)
=============  ==============================================================

Figures: 72,845 synthesized cells, cell area 16,011 um2, core 40,800 um2,
wire length 754,470 um. The run wrote the partition's rows of
runs/signoff.csv.

Before and after the first run:

=================  ========  ========
figure             run 1     run 2
=================  ========  ========
checks passed      19        25
setup (ps)         +23.7     +24.0
hold (ps)          +10.4     +7.9
IR drop VDD        not run   0.70%
=================  ========  ========
