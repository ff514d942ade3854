gorgonea-SGL integration
========================

gorgonea-SGL abuts the host-DMA block on its south edge, the RDMA transport block on its
north edge and the translation agent on its west edge, and hangs on the APB on its east edge.
The port contract is in the interface document (gorgonea-SGL interface). This document lists
what each neighbour must do for the engine to meet its rates and stay free of deadlock, and
what chip integration must provide.

Host-DMA block
--------------

Requests. The block takes read requests on ``req_`` and must never make ``req_ready`` depend
on the space in a destination's completion queue. The engine keeps each destination within
its read-data allowance, so the block can always store the data of every request it has
taken. It must buffer, apart for each destination:

=================== ================== ====================== ======================
destination         allowance, beats   ``NUM_LANES`` = 4      ``NUM_LANES`` = 2
=================== ================== ====================== ======================
each lane (0 to 3)  256                4 x 16 KB              2 x 16 KB
prefetcher (4)      32                 2 KB                   2 KB
total                                  66 KB (1,056 beats)    34 KB (544 beats)
=================== ================== ====================== ======================

Completions. Each destination's completions return in its request order, packed per request
(the request's first byte in byte 0 of its first beat, every beat but the last full). Beats of
different destinations may interleave beat by beat. The block must keep one queue per
destination and never hold one destination's beats behind another's, because the engine
grants credits to one destination while another waits for the payload bus. A failed read
returns all its beats with ``cpl_err`` set.

Credits. The block sends a beat for destination ``d`` only against a credit on
``cpl_credit[d]``. It must be able to send a beat in the cycle after it sees the credit. The
engine's credit loop is exactly four cycles with four credits per lane, so each added cycle
of turnaround lowers one lane's rate to 4/5, 4/6 and so on of line rate. The block may hold
at most 4 credits for a lane and 2 for the prefetcher.

WQEs. The block offers WQE beats on ``wqe_``, one to three per WQE, with ``wqe_last`` on the
last. ``wqe_ready`` stays low while the lane of the WQE being taken has no free slot, so a
busy lane blocks later WQEs of every lane.

Flush. ``cpl_flush`` is high while the engine's core is in reset, for at least 61 cycles.
While it is high the block must drop every request of the engine that it has taken, every
completion beat it holds for it, and the rest of any WQE that it had begun to send on
``wqe_``, and set all five credit counts to zero. It must have done so by the cycle after the
flush falls, when the engine starts to grant credits afresh. A WQE whose first beats were
taken before the flush is sent again in full, or not at all.

Packet builder
--------------

The packet builder grants payload credits as one-cycle pulses on ``pl_credit``, one per beat
of buffer space, and the engine holds at most 255. It receives packets whole and in order per
queue pair, interleaved between lanes at packet boundaries only, and must drop a packet whose
last beat has ``pl_err``. A packet closed by a fault may end with a zero-byte beat. Its buffer
is sized for the engine's bound of 8 cycles from a completion beat to its payload beat.

While ``pl_flush`` is high the builder must drop the partial packet that it holds from the
engine and zero its credit count, and after the flush falls it grants its credits afresh.
Credits it sends while the flush is high are ignored.

Translation agent
-----------------

The agent takes at most four misses at a time, one per lane, and answers each with exactly
one fill, in any order between lanes. A key fill is two beats (base, then length) and a page
fill one beat. A fill with ``xlt_fill_err`` is one beat of either kind. The engine takes fill
beats whenever it is out of reset.

Software changes the key or page tables first and then writes ``INVALIDATE``. Every miss sent
after that write must be answered from the new tables. A fill for a miss sent before the write
may carry the old entry. A lane applies the command only when it has no miss outstanding,
and clears every entry filled before that.

While ``xlt_flush`` is high the agent must drop every request of the engine and every fill it
holds for it.

RDMA transport block
--------------------

The transport block takes WQE statuses on ``sts_`` (valid/ready). Statuses of one lane come in
that lane's WQE order. Each lane holds two statuses, and while both are held it sends no
further eom beat, so a transport block that holds ``sts_ready`` low for long stops the
payload bus. The transport block grows into a strip of 7% of the block's height in revision
B. The north pins then move with the north edge, and no other pin moves.

Pins
----

The south pins follow the order given in the interface document, from west to east, at a
pitch of 0.144 um. South, east and west pin coordinates are identical in revisions A and B,
and each revision ships a pin comparison that shows it. The ``xlt_`` pins sit beside lanes 0
and 1 on the west edge, the ``apb_`` pins on the east edge, and ``sts_``, the clocks, the
resets and the test ports at the centre of the north edge. All pins are below B's north edge
except those on the north edge.

Clocks, resets and test
-----------------------

``clk`` (1.475 GHz) enters at the centre of the north edge and ``apb_clk`` (100 MHz) on the
east edge. They are asynchronous. ``rst_n`` must be held low for at least 64 ``clk`` cycles
and ``apb_rst_n`` for at least 8 ``apb_clk`` cycles, with both clocks running. Either reset
may come alone and at any time. Both reset pins are asynchronous at the pins and are
synchronized inside.

In scan test ``test_mode`` and ``scan_en`` are 1 and both clocks run at 100 MHz. The 32 scan
chains run from ``scan_in[i]`` to ``scan_out[i]``. Chain 31 holds the ``apb_clk`` flops and
the others hold the ``clk`` flops. In functional mode ``test_mode`` and ``scan_en`` must be 0.

The block meets its IR drop limit of 3% per rail by itself. Where it sits under a chip grid
the integrator must share that limit between the levels, because their drops add.
