Top: setup after the clock tree
===============================

The top met setup at placement (+10 ps with ideal clocks), and its first clock tree left it at
-54 ps and -19.2 ns of total negative slack at the slow corner, with 1,525 failing endpoints
before repair. Repair after the tree ended at -61 ps.

Diagnosis
---------

Two causes were found in the worst paths.

* The FIFO clock pins (wclk and rclk, 25 fF each) had been hung on the nearest register leaf.
  One leaf then drove 63 fF instead of 10 and arrived 60 ps late, and the crossbar registers on
  it launched late into the arbiter::

    clkbuf_leaf_138_clk_core/Y    fanout 20   63.42 fF   101.98 ps
    clkbuf_leaf_258_clk_core/Y    fanout 19    9.97 fF    40.77 ps

* The tree is balanced against the partitions' insertion delay, so the top's registers sit
  behind about 730 ps of tree (RVT buffers) while the partitions' clock pins are reached at
  264 ps. The 5% derate on the uncommon part of that tree costs each register-to-register path
  some 25 to 30 ps, and a port path, which has no common part, about 10% of the whole latency.

Fix
---

* Each SRAM or FIFO gets a clock buffer of its own, driven by the net that feeds the nearest
  leaf buffer, so that it is clocked with the registers and loads no register leaf.
* The trees of both levels are built from LVT buffers (BUFx4f, BUFx6f, BUFx12f). The partition's
  insertion delay in its slow view fell from 343 to 395 ps to 290 to 336 ps, and the top's
  registers moved earlier with it.

Result
------

=======================================  ==============  ==============  ==============
top, clock stage, slow corner            first tree      macro buffers   LVT trees
=======================================  ==============  ==============  ==============
WNS before repair                        -101.6 ps       -73.2 ps        -41.6 ps
TNS after repair                         -19,159 ps      not run         -1,737 ps
latency of the top's registers           264 to 736 ps   264 to 736 ps   215 to 571 ps
=======================================  ==============  ==============  ==============

What remains are port paths from ``evd_valid`` into the evidence skid buffer (68 endpoints) and
the crossbar's queue and arbiter logic (30 endpoints), each 30 to 40 ps short. The port paths pay
about 10% of the tree's latency in derate, since an input delay counts from the mean arrival with
no common clock path to credit. This is not closed; see the route record.
