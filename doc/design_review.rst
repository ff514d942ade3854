gorgonea-SGL design review
==========================

The plan was reviewed by reading, against the statement of work, before design work began
(findings R1 to R10 of the plan review). A second reading of the plan added six cases (S1 to
S6). The table keeps each failing case, its severity, the fix or the reason for none, and the
run that covers it. Run names are those of the testbench and of the protocol models
(gorgonea-SGL specification, sections Verification and Protocol models).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - MTU 4 KB with 64 B elements needs 64 reads per packet. A lane with 32 tags stops near
       36 reads, and a grant that waits for every read never comes.
     - high
     - Grant when every read of the packet is issued or the window is full.
     - short; sgl_msg with GRANT_ON_FULL_WINDOW off
   * - R2
     - Credits equal to the stalled stages (2 to 4 beats) against a loop of 5 to 7 cycles
       hold one lane to 302 to 443 Gb/s.
     - high
     - A 4-beat landing FIFO per lane and a credit loop of exactly 4 cycles.
     - workload, one lane alone
   * - R3
     - Address-aligned completions need 5 beats for a 256 B element at host offset 32, and
       table beats share the port, so the port bounds the rate below 755 Gb/s.
     - high
     - Completions packed per request. The bound is derived in the specification, the payload
       figure is measured on aligned inline traffic, and ``cpl_use_pct`` on the rest.
     - workload; tables
   * - R4
     - Clock gates close at the first reset edge, so gated stages keep an old WQE's beat
       through reset.
     - high
     - Every clock gate is enabled in reset.
     - core_reset; four-state simulation; gate simulation from all ones
   * - R5
     - A core reset alone leaves the host-DMA block sending against old credits and the
       packet builder holding an old partial packet.
     - high
     - ``cpl_flush``, ``pl_flush`` and ``xlt_flush`` while the core is in reset.
     - core_reset
   * - R6
     - An asynchronously asserted reset reaches about 30,000 synchronous-reset flops between
       edges, and a half-reset request can leave.
     - medium
     - Three-flop synchronizers that assert and release on the clock.
     - resets; sign-off crossing check
   * - R7
     - At ``NUM_LANES`` = 2 per-lane memories give 8 banks and 32 slots and move the macros.
     - medium
     - Four fixed groups, assigned to lanes by ``NUM_LANES``.
     - every run at both lane counts (``make sim LANES=4`` in CI; the design builds with 2)
   * - R8
     - Macros with west pins cannot face a north row's logic, and R90 needs 605 um of edge.
     - medium
     - Eight R0 and MY pairs around 9 um channels, context macros in the middle band.
     - floorplan check in CI; global-route trial
   * - R9
     - A shifter crossbar needs 1,008 tracks across a 19 um slab that offers about 700.
     - medium
     - One-hot 8:1 word multiplexers, 24 um slabs, request buses outside the slabs.
     - global-route trial of the south band
   * - R10
     - A lane's own page miss keeps accepted beats in its stages for about 165 cycles.
     - medium
     - Credits are returned only while the next packet meets the grant rule.
     - latency
   * - S1
     - Four lanes with one WQE each and 16-beat reads keep too few reads in flight for
       755 Gb/s at a real host latency.
     - high
     - Each lane's requester runs ahead across its WQEs within 32 reads and 256 beats, which
       covers about 120 cycles for one lane and 347 ns for four at 256 B reads. A latency of
       1 us is not covered by the 8-bit tag and stays an open limitation.
     - workload and tables with the host model at 100 cycles; allowance at 400 cycles
   * - S2
     - A lane holds the bus with a packet longer than its window while another lane's data
       fills its host queue, and the host stops taking requests, so the shared request port
       deadlocks.
     - high
     - Each destination stays within a read-data allowance that the host-DMA block always
       buffers, and ``req_ready`` never depends on queue space.
     - credits; sgl_msg with KEEP_ALLOWANCE and HOST_ALWAYS_READY off
   * - S3
     - After a core reset the host-DMA block sends the rest of a partly sent WQE, and old
       translation fills are taken as new.
     - high
     - ``cpl_flush`` also drops a partly sent WQE, and ``xlt_flush`` drops requests and fills.
     - core_reset; sgl_msg with HOST_DROPS_WQE or AGENT_DROPS off
   * - S4
     - WQEs of one send queue in different lanes overtake or interleave on the payload bus.
     - high
     - Lane is ``qp`` mod ``NUM_LANES``, and a lane serves its WQEs in arrival order.
     - order_invalidate; sgl_msg order check
   * - S5
     - Cached keys and translations cannot be dropped after software changes its tables.
     - medium
     - ``INVALIDATE`` with busy and an interrupt, applied at an element boundary with no miss
       outstanding, discarding results for elements not yet in the segmenter.
     - order_invalidate; sgl_pipe with each of its three switches off
   * - S6
     - The bus is granted to a lane whose first beat is still a full host read away, and
       stays idle for that time.
     - medium
     - The grant also needs the packet's first beat in the lane. Round robin still granted
       packets whose last read had left a few dozen cycles earlier, so the arbiter now prefers
       a packet whose last read is 97 to 128 cycles old or whose window is full, and the
       prefetcher has four table walkers at either lane count.
     - tables (``cpl_use_pct``); latency; workload rate
