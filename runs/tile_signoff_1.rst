Partition: first whole sign-off run
===================================

The first whole ``signoff run signoff/grid_tile.toml`` ran on the routed
partition of commit 147fad4 (flow files as then in the working tree), with
six cores, in 25 minutes. It ended SIGNOFF FAIL with 19 checks passed.

Every netlist check failed for one reason: the netlist that the sign-off
command writes from the database could not be read, because the spare
cells' select inverter and its output net had the same name::

  ERROR rtl  yosys exited with 1: layout/final.v:355490: ERROR: Cannot add
  cell `\spare_channel0_mux2_0_select' because a signal with the same name
  was already created at layout/final.v:86450

That stopped rtl, structure, crossings, equiv, gatesim (final netlist),
power and ir. Parasitics failed on one spare net of the same kind
(``spare_grid56_mux2_2_select``). Record failed because runs/signoff.csv had
no row yet. The spare script now names the net ``..._select_n`` (commit
b6371f4).

What passed, with its figures:

=============  ==============================================================
check          result
=============  ==============================================================
slack          36 of 36; setup +23.7 ps (func, SS), hold +10.4 ps (FF)
clocks         10 of 10
electrical     13 of 13
sdc            20 of 20; constrained 19 of 19; exceptions 3 of 3
routing        6 of 6, no router violation
drc            3 of 3 (87 of 435 windows; 45,587 markers in 12 rules that
               stock blocks break too)
lvs            7 of 7 (SRAMs as black boxes; metal traced to cell pins)
placement      4 of 4; grid 7 of 7; macros 11 of 11; corners 11 of 11
bench          15 of 15 (through the top's bench); coverage 3 of 3
mutants        2 of 2, survivors 3, 7 and 91 (the first and last caught by
               the partition bench added since)
=============  ==============================================================

Figures: 72,845 synthesized cells, cell area 15,969 um2, core 40,800 um2,
wire length 754,800 um. The SRAM paths rest on typical-only views and are
estimates.

Not judged in this run: power, IR drop, equivalence, the RTL match, the
structure and the crossings, all for the reason above.
