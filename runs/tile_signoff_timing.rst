Partition: sign-off timing against the flow
===========================================

We ran the sign-off command's slack, electrical and clocks checks on the routed partition to
compare its timing with the flow's own extracted figures.

First run
---------

Slack and clocks passed. Electrical failed on one item::

  port_buffers fail 4 ports meet logic with no buffer or pad between: cand_valid, scan_out[0],
  scan_out[1], scan_out[4]

The chains are stitched again after the tree, and each chain's last flop then drove its scan
output port on the same net as its functional loads. ``cand_valid`` had lost its input buffer to
the setup repair. The clock, route and ECO stages now end their repair by giving every port that
switches a buffer of its own (226 were added in the partition at the clock stage, most of them on
``res_data``, whose port registers drove the pins directly).

Second and final runs
---------------------

All three checks passed in both. The final run is on the partition as it stands now, with slew
also repaired on the global routes.

======================================  ==========  ==========  ==========  ==========
figure                                  flow 2      sign-off 2  flow 3      sign-off 3
======================================  ==========  ==========  ==========  ==========
setup WNS, func, SS                     +15.3 ps    +24.3 ps    +18.2 ps    +24.0 ps
hold WNS, func, FF                      +13.2 ps    +10.5 ps    +10.6 ps    +7.9 ps
clock latency, SS (mean)                            339.5 ps                338.4 ps
clock skew                                          40.9 ps                 40.7 ps
port register skew (limit 41.7 ps)                  17.5 ps                 16.6 ps
clock slew at registers, TT                         32.1 ps                 31.6 ps
======================================  ==========  ==========  ==========  ==========

The flow's setup reads 6 to 9 ps pessimistic and its hold 2.7 ps optimistic against sign-off.
The hold margin of 10 ps in the partition covers that, and leaves the 4 to 6 ps that flat timing
adds to hold inside a block only partly covered: the final worst hold, into the evidence SRAM's
address (``u_evidence.address_q[5]`` to ``addr_in[5]``), has 7.9 ps. The worst setup is in the
merge lane's cell update (``s8_info[23]`` to ``u_update.u1_modes[0][7]``).

The SRAM paths rest on typical-only views and are estimates. Not run here: routing, DRC, LVS,
power and IR of the partition, and flat timing across the hierarchy.
