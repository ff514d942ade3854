Two lanes
=========

At four lanes synthesis gave 112,833 to 116,544 cells, above the statement of
work's single-level figure of about 110,000 cells, and the committed RTL
(134cd26) sets ``NUM_LANES`` = 2. That build has 64,490 cells, 22,353 of them
registers, 10,792 um2 of standard cells and 30 macros (16 banks, 4 context
macros, 8 region caches and 2 page caches, 7,009.6 um2).

Outline
-------

The scan swap adds 1,928 um2, so the scan-inserted cells take 12,720.4 um2. At 57%
that is 22,316.5 um2 of free area in B, and 29,326.1 um2 with the macros. With
B's height at 0.93 of A's and A at 3:2, A's height is 145.26 um (538 rows), its
width 217.944 um, and B is 217.944 by 135.000 um after a strip of 38 rows.

The bank row no longer fits at its planned channel width. Eight pairs of 8.36 um
banks around 9 um channels, with the 18 um centre gap, need 223.8 um. The
floorplan now takes the widest channel that leaves 1.08 um between pairs, here
7.02 um, and stops below 6 um. The row then spans the core from edge to edge, with
1.12 um between pairs. Lane 0's memories are on the west edge and lane 1's on the
east, each at the bottom, and the side pins sit above them.

Congestion
----------

The first trial put the context pairs at an eighth of the width from the centre,
in the middle band under the bank row. The overflow gathered between the west
context pair and the centre gap::

  M6               487953        268184           54.96%             2 /  0 / 514
  [INFO GRT-9011] Tightest area (88.9, 84.4) (91.2, 86.6) um: 108% of what detailed routing can fill; 0.9% of the die is above 100%.

With the pairs moved out to a quarter of the width the overflow halved. A lower
placement density (0.60) spread the hot spots but raised the overflow and cost
20 ps of slack, so the density stays at 0.68. The south band carried almost no
overflow in any run.

============================= ============ ============ ================ =========
run                           south band   elsewhere    above 100% (die)  WNS (ps)
============================= ============ ============ ================ =========
context pairs at W/8          0            848          0.9%              +22.4
context pairs at W/4          2            413          0.5%              +20.8
the same, density 0.60        0            563          0.2%              +1.1
============================= ============ ============ ================ =========

Variation
---------

A later edit of ``sgl_regs`` (64,395 cells) placed with the same settings gave 758
tracks of overflow and 2.1 ps of slack, so the figures above move by more than the
settings do. Two more placement seeds at each context offset:

============================ =========== =========== =========== ==========
context pairs                seed 1      seed 2      seed 3      mean
============================ =========== =========== =========== ==========
at W/4, overflow             758         544         465         589
at 0.35 W, overflow          470         676         364         503
============================ =========== =========== =========== ==========

The difference between the offsets is within the spread, so W/4 and seed 1 stay.
The south band stayed below 3 tracks in every run.

Placed timing
-------------

At the slow corner, with the functional constraints, 5% derates, 10% on the
macros, 20 ps of setup uncertainty and ideal clocks, the placed design meets
setup in every run, by 1.1 to 30.5 ps (TNS 0). The worst paths are the
segmenter's one-cycle loop (``u_segmenter.element_remain``, ``page_remain`` and
``offset`` from ``packet_remain``), the key check's bound compare
(``u_key_check.va_last``) and the request-info count. On the current netlist the
cell area after repair is 13,297 um2 (72,828 cells, 4.4% SLVT), 54.8% of B's free
area and 64.9% of the core with macros and taps, and the slack is 2.1 ps.

Checks
------

The placed, stitched netlist is equivalent to the RTL (20 s, with ``scan_en``
and ``test_mode`` at 0, from reset)::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free

The floorplan check passes on the placed DEF, and fails as it should on a copy in
which ``pl_data[5]`` was moved out of the south order::

  FAIL: 1425 south pins in the host-DMA block's order; out of order: pl_data[5]

The early sign-off run on the placed DEF fails on the scan ports in ``func``
alone. The locked limits give them no budget in that mode, so a delay on them
fails the ``sdc`` check, and without one the ``constrained`` check fails::

  fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 28 more: no [[timing.port]] gives input_ns
  fail input_delay/func: 32 inputs have no set_input_delay: scan_in[0], scan_in[10], ...

The constraints keep the delays (half a period of the chain's clock), which the
limits need an entry for.

Not done: the clock tree, detailed routing and a DRC count, and any timing with
parasitics or at the fast corner. The overflow of 415 tracks must come down
before detailed routing is tried, and the bank row that spans the whole width is
the likely cause. The whole sign-off has not been run.
