gorgonea-SGL integration
========================

gorgonea-SGL is one flat hard block, ``gorgonea_sgl``, in ASAP7 at 1.475 GHz, built with two
lanes (``NUM_LANES`` = 2) and 30 SRAM macros. It abuts the host-DMA block on its south edge,
the RDMA transport block on its north edge and the translation agent on its west edge, and
hangs on the APB on its east edge. The port contract is the interface document
(gorgonea-SGL interface), and the rules below are those that the neighbours and the chip must
keep for the engine to meet its rates and stay free of deadlock.

The deep read window derivative, ``gorgonea_sgl_deep``, is the same RTL with a read window for
a host read latency of 1 us (specification, section Deep read window derivative). It has the
ports, clocks and budgets of release 1.0 with 12-bit tags, and 38 SRAM macros. Where its duties
for the neighbours differ, the sections below give them beside release 1.0's. Its outline, pins,
supplies and views come from its own layout and are not yet part of these notes.

Figures are revision A's unless a table gives both. They come from the whole sign-off runs
of both revisions on commit c5463cf (``runs/signoff_release.rst``) and from the views of
the final layouts of that commit (``make views``), unless they name another run.

Release 2.0, stepping 2, implements A, B and the derivative again from one RTL. It keeps every
pin where release 1.3 placed it, and the outline, clocks, port budgets and the neighbours'
duties of these notes. It differs in its power, since every SRAM clock pin is gated (section Power), and in the
spare cells that it holds for metal-only changes (section Spare cells).

Outline
-------

Both revisions are rectangles with the long edge south and the origin at the south-west
corner. Revision B is revision A less a strip along the north edge, 7% of A's height rounded
to whole rows of 0.27 um. The core stands 0.54 um inside the die on every side.

============================ ================== ==================
item                         revision A         revision B
============================ ================== ==================
outline, um                  219.942 x 146.61   219.942 x 136.35
die area                     32,245.7 um2       29,989.1 um2
strip along the north edge   10.26 um, 38 rows  none
============================ ================== ==================

In revision A the strip holds standard cells only. Every macro and every east and west pin
lies below revision B's north edge, so revision B keeps them and the south pins at A's exact
coordinates. Only the north edge and its pins move, down by 10.26 um.

Pins
----

Every signal pin is a rectangle that touches the die edge. Every port is driven from, or
captured in, a register next to its pin, and each port whose net reaches other logic has a
buffer of its own beside the pin.

====== ===== ============ ==================== =================================================
edge   pins  layers       span, um             contents
====== ===== ============ ==================== =================================================
south  1,425 M5 and M3    x 42.92 to 176.99    ``wqe_``, ``req_``, ``cpl_``, ``pl_``
west   141   M4 and M6    y 48.30 to 89.82     ``xlt_``
east   84    M4 and M6    y 48.40 to 89.68     ``apb_``, with ``apb_clk`` and ``apb_rst_n``
north  129   M5           x 97.16 to 123.56    ``sts_``, ``rst_n``, ``clk``, test ports
====== ===== ============ ==================== =================================================

South pins follow the order of the interface document (South pin order) from west to east,
alternating between M5 and M3 with the first on M5, at a mean step of 0.094 um. They sit
between the lanes' corner memories, so no pin is under a macro. West and east pins alternate
between M4 and M6 and run from south to north. The west edge carries the ``xlt_`` ports in
the order of the interface document's table, and the east edge ``apb_clk``, ``apb_rst_n`` and
then the APB ports in the order of theirs. Bits of a bus follow in rising index.

North pins are on M5 at a pitch of 0.192 um. From west to east they are ``sts_valid``,
``sts_ready``, ``sts_wqe[0]`` to ``[15]``, ``sts_qp[0]`` to ``[7]``, ``sts_code[0]`` to
``[2]``, ``sts_bytes[0]`` to ``[31]`` and ``rst_n``, then ``clk`` at x = 109.98 um, then
``test_mode``, ``scan_en``, ``scan_in[0]`` to ``[31]`` and ``scan_out[0]`` to ``[31]``.
Their centres are 0.042 um below the north edge (146.568 um in A), and in revision B they keep
their x and layer on B's edge.

The pin order file of each revision (``gorgonea_sgl_pins.txt`` in its views) gives every
signal pin's name, edge, layer and centre in um. ``make compare-pins`` compares the two
revisions' final DEFs and fails on any difference in these rules:

=========== ============================================================================
pins        rule from revision A to revision B
=========== ============================================================================
south       same name, direction, layer and rectangle, to the database unit
east, west  same name, direction, layer and rectangle, to the database unit
north       same name, layer and x span, same order, and touching B's north edge
supply      same nets and layers, and the same x span for every strap
=========== ============================================================================

Port timing
-----------

Each figure is the time that the constraints give to the neighbour's side of a port's path,
as input or output delay, counted from the mean clock arrival at the block's registers. The
engine's side is the rest of the period less the clock uncertainty, and holds only the pin
buffer and the port register.

=============================== ======= ======================= ====================
ports                           edge    ``func``                ``shift``
=============================== ======= ======================= ====================
``wqe_``, ``req_``, ``cpl_``,   south   270 ps                  5 ns
``pl_``
``xlt_``                        west    340 ps                  5 ns
``sts_``                        north   270 ps                  5 ns
``apb_``                        east    4 ns on ``apb_clk``     4 ns on ``apb_clk``
``scan_in``, ``scan_out``       north   339 ps, chain 31 5 ns   5 ns
                                        on ``apb_clk``
=============================== ======= ======================= ====================

Clocks
------

=========== ========= ============ ============ ==================== ======================
clock port  edge      ``func``     ``shift``    uncertainty          relation
=========== ========= ============ ============ ==================== ======================
``clk``     north     0.6779 ns    10 ns        20 ps setup, 8 ps    asynchronous to
            (centre)  (1.475 GHz)               hold                 ``apb_clk``
``apb_clk`` east      10 ns        10 ns        20 ps setup, 8 ps    asynchronous to
                                                hold                 ``clk``
=========== ========= ============ ============ ==================== ======================

Each clock is built as one balanced tree from its pin. The SRAM clock pins hang on the
register tree, and from release 2.0 on each of them through a clock gate of its own that passes
an edge only in a cycle in which its port is accessed. The timing models give the insertion
delay from the clock pin to the registers, at an input transition of 0 and without OCV derates
(release 1.0's views):

====== ==================== ====================
corner ``clk``, ps          ``apb_clk``, ps
====== ==================== ====================
SS     294.7 to 346.7       110.6 to 116.8
TT     220.6 to 259.7       81.0 to 85.5
FF     176.6 to 210.6       63.9 to 67.8
====== ==================== ====================

The two clocks meet only in the block's synchronizers. Every crossing wire is bounded to one
core period, so the chip needs no constraint between them beyond declaring them
asynchronous.

Resets
------

Both resets are active low and asynchronous at the pins. Each enters a synchronizer of three
flops on its own clock, so the logic sees it asserted and released on a clock edge. Either
reset may come alone and at any time, and both clocks must run while it is asserted.

============= ========================= ==================================================
reset         minimum assertion         reason
============= ========================= ==================================================
``rst_n``     64 ``clk`` cycles         the synchronizer, one gated clock edge and the
                                        three-flop crossing that tells the APB side the
                                        core is in reset
``apb_rst_n`` 8 ``apb_clk`` cycles      the synchronizer, the register handshake's return
                                        to idle and its three-flop crossing back
============= ========================= ==================================================

Inside the block the wire from each reset pin to its synchronizer's first stage is bounded
to one core period. While the core is in reset the engine drives ``cpl_flush``, ``pl_flush``
and ``xlt_flush`` high, holds ``cpl_credit`` at 0 and holds every valid and ready output low.
A reset of the minimum length keeps the flushes high for at least 61 cycles. In the
derivative ``cpl_flush`` stays high for a quiet period of 2,048 more cycles, at least 2,109
in all, with ``cpl_credit`` at 0 and ``req_valid`` low, while ``pl_flush`` and ``xlt_flush``
fall as in release 1.0. The minimum lengths are the same in both. An APB reset alone leaves the
datapath running with its last configuration.

Neighbours
----------

Host-DMA block
~~~~~~~~~~~~~~

The block takes read requests on ``req_`` and must never make ``req_ready`` depend on the
space in a destination's completion queue. Because the engine keeps each destination within
its read-data allowance, the block must be able to buffer, apart for each destination:

=================== ================== ===================== ======================
destination         allowance, beats   buffer at two lanes   derivative's buffer
=================== ================== ===================== ======================
each lane (0, 1)    256 (2,048)        2 x 16 KB             2 x 128 KB
prefetcher (4)      32                 2 KB                  2 KB
total                                  34 KB (544 beats)     258 KB (4,128 beats)
=================== ================== ===================== ======================

At two lanes destinations 2 and 3 are never used, and ``cpl_credit[3:2]`` stays 0.

Each destination's completions return in its request order, packed per request. Beats of
different destinations may interleave beat by beat. The block must keep one queue per
destination and never hold one destination's beats behind another's, because the engine
grants credits to one destination while another waits for the payload bus. A failed read
returns all its beats with ``cpl_err`` set.

The block sends a beat for destination ``d`` only against a credit on ``cpl_credit[d]``, and
must be able to send it in the cycle after it sees the credit. The engine's credit loop is
exactly four cycles with four credits per lane, so each added cycle of turnaround lowers a
lane's rate to 4/5, 4/6 and so on of line rate. The block holds at most 4 credits for a lane
and 2 for the prefetcher.

The block offers WQE beats on ``wqe_``, one to three per WQE, with ``wqe_last`` on the last.
``wqe_ready`` stays low while the lane of the WQE being taken has no free slot, so a busy
lane blocks later WQEs of every lane.

While ``cpl_flush`` is high the block must drop every request of the engine that it has
taken, every completion beat it holds for it and the rest of any WQE that it had begun to
send before the flush rose, and set all five credit counts to zero. It must have done so by the cycle after the
flush falls, when the engine starts to grant credits afresh. A WQE whose first beats were
taken before the flush is sent again in full, or not at all.

In the derivative the flush also covers the quiet period after a core reset, in which the
engine takes WQEs but issues no read. The block must drop every completion for the engine while
``cpl_flush`` is high, including those of reads from before the reset that come back from host
memory during the quiet period. Once the flush has fallen it must return no completion of a read
that it took before the flush rose. Its host read latency must therefore stay at most 2,048
cycles, the length of the quiet period. A WQE that it begins to send while the flush is high in
the quiet period is taken and must be sent in full.

Packet builder
~~~~~~~~~~~~~~

The packet builder grants payload credits as one-cycle pulses on ``pl_credit``, one per beat
of buffer space, and the engine counts up to 255. It receives packets whole and in order per
queue pair, interleaved between lanes at packet boundaries only, and must drop a packet whose
last beat has ``pl_err``. A packet closed by a fault may end with a zero-byte beat. Its buffer
must cover the engine's bound of 8 cycles from a completion beat to its payload beat (6 cycles
measured in the whole sign-off run on c5463cf).

While ``pl_flush`` is high the builder must drop the partial packet that it holds from the
engine and zero its credit count. It grants its credits afresh after the flush falls, and
credits sent while the flush is high are ignored.

In the derivative ``pl_flush`` falls when the core reset ends, not at the end of the quiet
period. A WQE that needs no read (malformed, or its first element faulting) can end in the
quiet period, so the builder grants its credits and takes that WQE's zero-byte closing beat as
at any other time, and drops the packet for its ``pl_err``.

Translation agent
~~~~~~~~~~~~~~~~~

The engine raises ``xlt_req_valid`` without waiting for ``xlt_req_ready``, so the agent may
hold ``xlt_req_ready`` low until it sees a request. It takes at most one miss per lane at a
time (two at two lanes) and answers each with exactly one fill, in any order between lanes. A
key fill is two beats (base, then length) and a page fill one beat. A fill with
``xlt_fill_err`` is one beat of either kind. The engine holds ``xlt_fill_ready`` high whenever
it is out of reset, so a fill never waits on the engine.

Software changes the key or page tables first and then writes ``INVALIDATE``. Every miss sent
after that write must be answered from the new tables. A fill for a miss sent before the write
may carry the old entry. While ``xlt_flush`` is high the agent must drop every request of the
engine and every fill it holds for it.

RDMA transport block
~~~~~~~~~~~~~~~~~~~~

The transport block takes WQE statuses on ``sts_`` (valid/ready). Statuses of one lane come
in that lane's WQE order. The status port holds two statuses and each lane two more, so while
``sts_ready`` is low up to four statuses of one lane wait, and then that lane sends no further
eom beat. A transport block that holds ``sts_ready`` low for long therefore stops the payload
bus. In revision B the transport block takes the 10.26 um strip, and the north pins move with
the edge.

The transport block has no flush. In the derivative it takes statuses in the quiet period
after a core reset as at any other time, because a WQE that needs no read ends there with its
fault's code and ``sts_bytes`` = 0.

Host read latency
-----------------

A lane keeps at most 32 reads in flight (the 5-bit sequence number of the 8-bit tag) and at
most 256 beats (its allowance). One lane therefore streams one beat per cycle while the host
read latency plus the engine's own 8 cycles stays within its window: 128 beats at 256 B reads
(a host latency of about 120 cycles, 81 ns) and 256 beats at 4 KB reads (about 248 cycles,
168 ns). The second lane adds to this only while both lanes have packets ready.

=================================== ====================== =====================================
host read latency                   payload rate           source
=================================== ====================== =====================================
100 cycles (68 ns)                  755.27 Gb/s            workload run, 256 B to 4 KB elements
400 cycles (271 ns)                 625.36 Gb/s            allowance run, 2 to 4 KB elements
1 us (1,475 cycles)                 not covered            derived: at most about 260 Gb/s
=================================== ====================== =====================================

The first two rows were measured by the testbench in the whole sign-off run on c5463cf. At
1 us the two lanes' allowances (32 KB) bound the rate at about 260 Gb/s, and at 256 B reads
the tag bounds it at about 130 Gb/s. Covering 1 us at line rate needs a wider tag and a larger
allowance, which release 1.0 does not have.

The derivative keeps up to 512 reads and 2,048 beats in flight a lane, so one lane covers a
host read latency of about 1,950 cycles at 256 B and at 4 KB reads. Its targets at 1,475 cycles
are 755 Gb/s for the workload traffic over many queue pairs, over one queue pair and with 1 KB
WQEs of 256 B elements. Software must set ``GRANT_AGE`` for the system's host read latency
(interface, section APB slave), and must write it again after every core reset. Table-fed
traffic at 1 us is bound by the table walkers and has no target.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 0.7 V typical (0.63 V at SS). Signals
route on M1 to M7, and M8 and M9 carry supply only.

============ ============ =========== ==========================================================
layer        direction    width um    pitch um (one VDD and one VSS strap per pitch)
============ ============ =========== ==========================================================
M1, M2       horizontal   0.018       0.54, on the cell rails
M5           vertical     0.216       10.8, and 1.2 over each SRAM and its halo
M6           horizontal   0.288       5.4
M7           vertical     0.544       10.8
M8           horizontal   1.6         5.4
M9           vertical     1.6         5.4
============ ============ =========== ==========================================================

The supply pins are the M9 straps, 40 of ``VDD`` and 41 of ``VSS``, from y = 0.531 um to
0.531 um below the north edge, and the chip grid must connect to them. The LEF abstract also lists the M8 straps as ports of their nets, so that the chip's router sees
every supply wire with its net.

The whole sign-off run read a static drop of 2.63% on ``VDD`` (18.4 mV, at a context macro)
and 2.38% on ``VSS``, with the block fed over its M9 straps, at 298.8 mW on the workload run
at TT. Stepping 2's A read 2.48% on ``VDD`` (17.4 mV, at a port buffer of the south edge) and
1.30% on ``VSS`` at 100.8 mW (the whole sign-off run of 88e6a70's RTL before the spare cells,
``build/signoff/gorgonea_sgl``). The statement of work allows 3% per rail. The drops of the
block and the chip grid add, so the chip must share the limit between its levels. If 3% is to hold from the chip's
bumps, the chip grid may drop no more than 0.37% on ``VDD`` and 0.62% on ``VSS`` at the
block's M9 straps of release 1.0. Release 2.2's record runs, and release 2.3's release runs of
the same layouts, read 1.16% and 1.52% on A, 1.35% and 0.96% on B and 1.18% and 1.54% on the
derivative (``VDD`` and ``VSS``), so the chip grid may drop
no more than 1.65% on ``VDD`` and 1.46% on ``VSS`` at the block's straps for the worst level.

Power
-----

Power is sign-off's figure for the workload run at TT in ``func`` mode, averaged over the run
with reset included, with each SRAM macro's Liberty power and the 2 mW that the IR-drop target
takes for each macro, all active. In release 1.x every macro clock pin took every clock edge,
and each edge costs the macro's Liberty power whether the port is accessed or not. Release 2.0
gates each macro clock pin with the port's access, so the macros draw little beyond leakage and
their allowance (specification, section Power).

=============== ============ ============ ============ ============ ============ ========
level           release 1.3  release 2.0  release 2.1  release 2.2  release 2.3  goal
=============== ============ ============ ============ ============ ============ ========
revision A      298.6 mW     101.5 mW     103.8 mW     102.9 mW     102.9 mW     140 mW
revision B      298.8 mW     100.6 mW     103.9 mW     103.5 mW     103.5 mW     140 mW
derivative      376.9 mW     115.7 mW     119.4 mW     119.3 mW     119.3 mW     160 mW
=============== ============ ============ ============ ============ ============ ========

Release 1.3's figures come from its sign-off run on 6061fae (``runs/signoff_release_1_3.rst``),
release 2.0's from the record runs of its final layouts (``runs/stepping2.rst``,
``runs/power_stepping2.rst``) and release 2.1's from the record runs of its layouts
(``runs/signoff_release_2_1.rst``), whose workload run loads the lanes unevenly, and release
2.2's from the record runs of its layouts (``runs/signoff_release_2_2.rst``), and release 2.3's
from the release runs of the same layouts (``runs/signoff_release_2_3.rst``). Revision A by
part, in mW, from the whole sign-off run of 88e6a70's RTL on A's layout before the spare cells
(100.8 mW in all):

======================================== ============ ============
part                                     release 1.3  release 2.0
======================================== ============ ============
SRAM macros, allowance                   60.00        60.00
SRAM macros, Liberty power               202.25       5.24
standard cells                           36.31        35.58
total                                    298.56       100.82
======================================== ============ ============

Spare cells
-----------

From release 2.0 on each layout holds groups of spare cells for metal-only changes: scan flops,
NAND2, NOR2, inverters, AOI and OAI gates, a multiplexer and buffers, with every input tied and
every output open, and each group beside the unit that it serves (specification, section Spare
cells). A change made on them moves no cell and changes only the metal layers and their vias,
so the base layers of the block stay as they are. The spare cells are part of the netlist and
the GDS. The spare flops are on the scan chains, clocked by ``clk``, with their data input tied
low until a change uses them, so they shift like every other flop.

Free spares by region in each level's final layout (``make check-spares``):

============== ====== ====== ====== ======================================
region         groups cells  flops  free
============== ====== ====== ====== ======================================
intake         1      26     2      all 26
prefetch       1      26     2      all 26
req_arb        1      26     2      all 26
pl_arb         3      98     6      all 98
segmenter0     3      98     6      all 98
segmenter1     3      98     6      all 98
align0         1      26     2      all 26
align1         1      26     2      all 26
============== ====== ====== ====== ======================================

Test
----

In functional mode ``test_mode`` and ``scan_en`` must be 0. In scan test both are 1, both
clocks run at 100 MHz and every port has half the shift period. ``scan_en`` reaches its
22,700 pins through a buffer tree inside the block. In ``test_mode`` the reset pins drive the
logic directly, bypassing the synchronizers.

The block has 32 scan chains from ``scan_in[i]`` to ``scan_out[i]``, one clock domain each.
Every scan flop has only an inverting output, so a chain with an odd number of flops delivers
the complement of what was shifted in. The SRAM macros are not scanned, but their inputs and
the registers after them are. From release 2.0 on the macros' clock pins stay at 0 while
``scan_en`` is 1, so the memories take no write during the shift.

========== =========== =================== ======================== =========================
chains     clock       flops per chain     inverting                shift time at 100 MHz
========== =========== =================== ======================== =========================
0 to 30    ``clk``     729 or 730, 22,616  0, 2, 4, 6, 8, 11, 13,   7.3 us
                       in all              15, 17, 19, 22, 24, 26,
                                           28 (729 flops)
31         ``apb_clk`` 62                  no                       0.6 us
========== =========== =================== ======================== =========================

Each revision's views hold the chain list (``gorgonea_sgl_scan_chains.txt``) with every
chain's length, inversion and first and last flop. Revision B's netlist is proved equal to
A's with registers paired one to one and with ``scan_en`` and ``test_mode`` left free, which
covers the chains in both modes. The own scan shift simulation passed all 32 chains of both revisions (2,762 bits
each, none wrong) on the layouts of c5463cf. In release 2.0 the chains also hold the spare
flops: 22,710 flops in 32 chains of up to 731 on A and B, 20,587 in chains of up to 662 on the
derivative, and the scan shift simulation passed every chain of A (2,762 bits, none wrong).

Hand-off views
--------------

``make views`` writes each revision's views into ``build/views/A`` and ``build/views/B``.
Each part is written in a session of its own, so that no corner or mode leaks into another.

================================ ===============================================================
file                             contents
================================ ===============================================================
``gorgonea_sgl.gds``             the final layout, in which the SRAM stand-ins are empty cells
                                 that the chip must fill with the real memories' layout
``gorgonea_sgl.lef``             abstract: outline, signal pins, M1 to M7 blocked over the whole
                                 die, ``VDD`` and ``VSS`` ports on the M8 and M9 straps
``gorgonea_sgl_SS.lib``,         timing models at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF
``_TT.lib``, ``_FF.lib``         (0.77 V, 0 C), functional mode, on the extracted wires
``gorgonea_sgl.v``               the final netlist, without tap and filler cells
``gorgonea_sgl.spef``            parasitics of the final layout
``gorgonea_sgl_func.sdc``,       the constraints of each mode as the layout was timed, with
``gorgonea_sgl_shift.sdc``       propagated clocks
``gorgonea_sgl_pins.txt``        pin order: name, edge, layer and centre of every signal pin
``gorgonea_sgl_scan_chains.txt`` the scan chains
================================ ===============================================================

The timing models are written from the functional constraints without their driving cell and
without the 5% OCV derates, because the writer counts a driving cell into every arc and the
chip applies its own derates. The 10% derate of the SRAMs' typical-only views stays in. The
model writer leaves out path exceptions that name ``-to`` or ``-through``, which here are the
one-period bounds between the two clocks, so a model is tighter than the block on those
paths. ``work/timing_model.sdc`` in the views holds the constraints that the models were made
from.

The extraction rules of the kit hold a single, typical model, so the one SPEF file serves
every corner, as it does for the flow's own timing.

Estimates
---------

The SRAM macros have a typical timing view only, which sign-off derates by 10%. Every figure
that rests on them is an estimate: setup and hold slack at SS and FF on paths through an SRAM,
the clock insertion delays of the timing models, every power figure and the IR drop. The
payload rates and cycle counts come from the simulator on behavioural SRAM models and do not
depend on the SRAMs' timing.
