First placement at four lanes
=============================

The first complete RTL (four lanes) synthesized to 116,544 cells, 39,172 of them
registers, and 19,489 um2 of standard cells beside 9,116 um2 of macros. Synthesis
estimated the clock missed by 108 ps, on a path from the alignment crossbar into
the request-info FIFO::

  Note: [FLOW-040] 116544 cells, 39172 of them registers, area 28605.8; the clock of 678 ps is missed by 108 ps

The outline was derived from that netlist. With every flop counted at the area of
its scan twin the cells take 22,773 um2, which at 57% of B's free area gives
revision A as 281.502 by 187.650 um and B as 281.502 by 174.420 um.

The first placement closed to -26.6 ps at the slow corner, with the prefetcher's
address arithmetic (``u_prefetch.req_addr``, ``walk_remaining``,
``walk_address``) on the worst paths. Repair had resized scan flops to RVT and
SLVT twins, against the rule that flops and clock cells are LVT. The flow's
dont-use list now holds ``SDFH*_R`` and ``SDFH*_SL``. The next run lost 38 ps of
WNS to that rule, and the run after it, with the core drawn 0.54 um inside the die
so that only M9 straps become supply pins, met setup at +0.6 ps. The difference
between these runs is within the placer's variation from one netlist to the next
and was not separated from it.

============================= ========= ========== ========== ==============
run                           WNS (ps)  TNS (ps)   hold (ps)  cell area um2
============================= ========= ========== ========== ==============
flops free in Vt              -26.6     -286.8     -10.8      23,869.6
flops held to LVT             -64.3     -3,407.5   -7.9       23,667.5
core inside the die           +0.6      0.0        -7.6       not recorded
============================= ========= ========== ========== ==============

Utilization in the run table counts cells, taps and macros over the core. Hold
is before the clock tree, with ideal clocks, and means nothing yet. The RTL of
these runs was uncommitted, over 1725050, and was replaced by the two-lane build.
