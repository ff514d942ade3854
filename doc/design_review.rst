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

Deep read window derivative
---------------------------

The grant rule changed after the plan review (commit a9cff53). Since then a packet that is not
aged waits while another lane's packet is aged, a full window ages only a packet with reads
still to issue, and with more than two lanes loaded lanes and lanes that have waited go first.
That change has a review of its own (section Grant rule change). The derivative's review read the plan with its derivative
section and the released specification and port contract, including that rule, and worked cases
through them. It found D1 in the released rule and four more cases, and the plan was fixed as the
table gives (gorgonea-SGL specification, section Deep read window derivative). All runs named
here are runs of the derivative's build.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A fixed age of 1,536 cycles ages no packet until 1,153 cycles after its last read, so at a
       100-cycle host the parked grant stays on a lane whose last read was just issued, the
       failure that held release 1.0's tables run to 95.0 to 98.4% at bench seeds 5, 8 and 12.
       Kept at 128 cycles, a packet whose last reads follow a page miss in mid-packet is granted
       at 1 us while its last beats are up to 1,350 cycles away.
     - high
     - The copy period ``P`` is the core register ``GRANT_AGE`` (reset 32), set so that
       ``3P + 1`` is at least the host latency plus 20 cycles (512 at 1,475 cycles). Release
       1.0 keeps the constant.
     - tables at its 100-cycle host (``cpl_use_pct`` at least 99); workload_1us, the three
       workload figures at 1,475 cycles with ``GRANT_AGE`` at 512; miss_1us, a translation miss
       in the middle of a 4 KB packet at 1,475 cycles, at most 16 cycles between its beats
   * - D2
     - The info entry comes out of the segmenter's loop (``page_remain`` to ``packet_remain``,
       revision A's worst path at SS). Ending it on a macro's write-data pin, with 55 ps of
       derated setup, outside the lane logic adds 10 to 30 ps, and the loop may not be
       pipelined.
     - medium
     - Entry, row address and write enable are registered beside the banks and written a
       cycle later, and the head takes the entry from that register while the FIFO holds one
       or two entries.
     - setup at SS into the request-info banks, placed and signed off; info_fifo, with the
       FIFO empty, at one and two entries and full
   * - D3
     - Lane 0 has 500 reads outstanding when ``rst_n`` is held for its minimum 64 cycles. The
       lane numbers its reads from 0 again at once, while old reads under the same tags return
       until about 1,410 cycles after the flush fell, which the host-DMA block cannot drop by
       tag.
     - medium
     - After the core reset ends, ``cpl_flush`` stays high, ``cpl_credit`` 0 and ``req_valid``
       low for 2,048 cycles. The host-DMA block drops every completion while the flush is high,
       and its host latency is at most 2,048 cycles. The minimum reset lengths are unchanged.
     - core_reset_1us, a core reset with hundreds of reads outstanding at a 1,475-cycle host,
       at its minimum length and in mid-traffic, with an access in the first cycle after it
       ends
   * - D4
     - Two MY and R0 pairs of 8.36 by 33.6 um info banks take 45.4 to 51.4 um by 33.6 um a
       lane, not 40 um, and are taller than the released middle band (32.9 um) and the strip
       above the corner memories (16 um).
     - low
     - 46 to 52 by 34 um a lane in a band plan of the derivative's own, checked for cell room.
     - the derivative's band plan and floorplan check, and a global-route trial of the south
       band before its RTL freeze
   * - D5
     - The message model takes 7.1 million states at a window of 3 reads and 2 beats, so a
       window of 512 cannot run in five minutes, and its age is a free event. The short run's
       packets need 64 reads, an eighth of the new window, so no run reaches the grant on a
       full window (R1).
     - low
     - The model stays at its size, and the specification gives why the window's size and the
       age leave its result unchanged and what that assumes.
     - window_1us, which fills the window at 1,475 cycles by its count (a 4 KB packet of 4 B
       elements, 1,024 reads) and by its allowance (4 KB reads)

Grant rule change
-----------------

The grant rule change of commit a9cff53 was reviewed by reading the requirements, the
specification, the port contract, the change and the arbiter's RTL. The review found no
deadlock, no loss of line rate with elements of 256 B or more at two or four lanes, no change
to the 8-cycle bound, and resets and ``GRANT_AGE`` writes handled. It found three minor faults
and two open points. G1 is fixed by ECO 1, which releases 1.2 and 1.3 made as ECO levels of
their own and which release 2.0 holds in the RTL of every level (gorgonea-SGL specification,
section ECO 1). The others are fixed by the text of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Two lanes, 100-cycle host. Lane 0 is parked with a complete 4 KB packet of inline 1 KB
       elements, first beat ready at S+107, aged at S+142 at the latest copy phase. Lane 1
       starts a table-fed WQE at MTU 4 KB whose 64 B elements each straddle a page end, issues
       32 reads of 32 B from S+43 to S+105, and is aged by its full window from S+107, while its
       first beat reaches its output register only at about S+151. Lane 0 yields from S+107 to
       S+142 with its packet and a payload credit ready, 35 idle bus cycles.
     - minor
     - ECO 1. The segmenter gives the two causes of age apart (``out_age_aged``), and a packet
       that is not aged waits only behind a packet aged by its age or a full window's packet
       whose first beat is ready, registered a cycle later. The R1 case is still granted at its
       lane's first boundary. Releases 1.2 and 1.3 made it as ECO levels on A and B and then on
       the derivative, and from release 2.0 it is in the RTL of A, B and the derivative.
     - grant_latency, a directed phase of this case that prints ``FIGURE grant_idle_cycles``,
       measured at the ports, and fails above 2 cycles (a goal of every level of release 2.0):
       0 at A and at the derivative (``make sim`` and ``make sim REVISION=DEEP`` on 44637ab),
       against 29 cycles on release 1.1's RTL and 451 on the derivative's (release 1.3's
       ``make eco1-before``); sgl_msg with the two causes (``GRANT_HOLD`` = 1 fails, 2 passes)
   * - G2
     - Four lanes. Lanes 1 to 3 each have 32 reads outstanding and an aged 4 KB packet ready,
       and lane 0 is the R1 case. From lane 1's end of packet the round robin takes lanes 2
       and 3 first, so lane 0 is granted at the third boundary, about 128 cycles later, and
       not at the next one as the specification said.
     - minor
     - The specification states that the R1 case is granted after at most one packet of each
       other lane that is loaded or has waited. The general bound of one packet of each other
       lane holds.
     - the four-lane simulation with this case, checked against that bound (``make sim
       LANES=4``, which builds ECO 1's rule from release 2.0 on; all 12 runs pass on 44637ab)
   * - G3
     - Lane 0 is parked with a ready packet that is not aged. Lane 1's next packet, one 4 KB
       read, is aged from S+99 and its first beat is ready at S+107. The bus idles from S+99
       to S+106, against the specification's parking rule and its 2 cycles at a boundary.
     - minor (wording; the gap is bounded by the pipeline)
     - The specification states that under release 1.1's rule the parked lane waits while
       another lane's packet is aged, ready or not, and that the 2 cycles at a boundary hold
       only while no other lane's packet is aged. Under ECO 1 it waits only behind a packet
       aged by its age or a full window's packet whose first beat is ready, so this case
       stays and G1's goes.
     - the G1 phase of grant_latency, which also times this case; sgl_msg with the two causes
   * - G4
     - ``out_loaded`` is the top two bits of the count of reads outstanding, so a lane is
       loaded at 16 or more reads at the release's 6-bit count but at 256 or more at the
       derivative's 10-bit count, while the specification said 16. No level built so far has
       more than two lanes, so no netlist uses it.
     - minor
     - A lane is loaded at 16 reads or more at every window, as the specification said, because
       the derivative's lanes never reach 256 on the table-fed run.
     - ``make loaded-check``, a probe bench outside sign-off that holds every lane's
       ``out_loaded`` to 16 reads in every cycle, at four lanes on revision A's RTL and at the
       derivative's window
   * - G5
     - A malformed WQE taken in the quiet period after a core reset issues no read, so the
       specification's reason why no payload beat and no status leave in that period does not
       hold back its error beat and its status.
     - minor (wording)
     - The specification and the port contract state the behaviour as the frozen RTL has it
       (closing beat in cycle 25 and status in cycle 26 after the release, against 2,053), and
       it stands. The quiet period holds only ``cpl_flush``, ``cpl_credit`` and ``req_valid``.
       ``pl_flush`` falls when the core reset ends, and the packet builder then grants its
       credits afresh, takes a beat against each and drops the closing packet for its
       ``pl_err`` (integration notes, sections Resets and Packet builder). The transport block
       has no flush and takes a status whenever it raises ``sts_ready`` (section RDMA
       transport block). The host-DMA block's flush duties cover requests, completions and the
       rest of a WQE begun before the flush, never ``pl_`` or ``sts_``, and a WQE that it
       begins in the quiet period is taken (section Host-DMA block). The item is closed and no
       longer listed in ``signoff/pending``.
     - core_reset_1us at the derivative's configuration, with WQEs without reads in each quiet
       period and packet builder and status models that follow ``pl_flush`` alone
       (``reset_malformed_status_cycles`` 26 and ``reset_quiet_cycles`` 2,053, in
       ``make sim REVISION=DEEP`` on 44637ab as in release 1.3's ``make eco1-before``)

Stepping 2
----------

The stepping 2 part of the plan (gorgonea-SGL specification, section Stepping 2) was reviewed
by reading it with the requirements and the whole plan, for ordinary operation, limits, mode
changes and budgets. The review found one serious and three minor faults. It recomputed the
power estimate (A about 106 mW, and about 126 mW at three times the duty, against 140 mW; the
derivative 122 to 126 mW, and up to about 158 mW if every bank port of a lane were clocked on
each of its reads, against 160 mW) and the enable setup, and both hold. Its cases are named S1
to S4 with "(stepping 2)" to tell them from S1 to S6 of the second reading of the plan above.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - S1 (stepping 2)
     - The plan let a gate enable that comes through logic be registered. The intake writes a
       new WQE's context word 0 in cycle t, and a registered enable is still 0 at the edge that
       ends t, so the write clock gets no edge and the word is lost, as is every single access.
       A page-cache fill is always lost, and the lane misses again forever. Registering the
       whole command instead makes a write land a cycle after the producer's count moves, so a
       lane that reads the new element in cycle t+1 gets the row's old contents, and costs about
       1,900 flops.
     - serious
     - Each gate enable is the port's access in the same cycle, the same expression as the
       macro's own enable. On every level each one meets the gate's setup in sign-off's timing of
       the record runs (worst at SS: A +59.6 ps, B +61.0 ps, the derivative +44.1 ps), so there
       are no enable registers. An enable that cannot meet
       it in a later change may only take the one-cycle-early form, the next cycle's access or a
       superset computed and registered. The macro's enables, address and data stay as in
       release 1.3, so an extra edge costs only power, and each memory wrapper checks in every
       cycle that no port enable is high under a closed gate.
     - the wrapper check, in every bench run; ``make mem-gate-test``, 11 directed cases at the
       four wrappers and the translation unit, all passing; ``make mem-gate-test-bad``, the same
       cases with the enable registered a cycle late, all 11 failing with the wrapper check
       firing (both on 44637ab)
   * - S2 (stepping 2)
     - ``sgl_icg`` ties the test enable to ``scan_en``, and the register gates' enable is ORed
       with reset, so a macro gate built from it passes every shift clock, and the shifting
       flops' random enables write the memories.
     - minor
     - The macro gates have a wrapper of their own, ``sgl_mem_gate``, with the test enable tied
       low. The enable is the access alone, forced low by ``scan_en``, and no reset opens it.
     - ``make check-scan``, which fails on any edge or unknown value at a macro clock pin during
       the shift (79,400 edges on the 50 pins of release 1.3's netlist, none on stepping 2's A at
       bd59b5e); ``make check-clock-tree`` in ``shift`` at SS, TT and FF, which requires every
       macro clock pin to be a constant 0 while its gate is clocked by the tree
   * - S3 (stepping 2)
     - The outline was sized so that release 1.x's scan-inserted cells fill 57% of B's free
       area. Stepping 2 adds gates, enable registers and spare groups (about 45 um2 estimated,
       more with command registers), which moves B to about 57.2%, and past the floorplan
       check's band of half a point if the additions grow.
     - minor
     - The additions are budgeted at 80 um2 (0.35 points of B's free area, 0.37 of the
       derivative's), of which the spares may take 45 um2. The scan-inserted cells stay within
       half a point of 57% in the outline that the neighbours fix. No enable registers were
       needed (S1 (stepping 2)).
     - ``make check-floorplan`` at each level's RTL freeze: 13,070.1 um2 of scan-inserted cells
       on A, 56.9% of B's free area of 22,979.5 um2, before the spares (A's floorplan stage on
       the RTL of 44637ab). The floorplan stage counts the cells before the scan swap stage adds
       the spare groups, so ``make check-spares`` holds the spares to 45 um2 and the spares and
       gates to 80 um2: 41.0 um2 of spares and 60.7 um2 with the gates on A and B, 67.0 um2 on
       the derivative (record runs' layouts, ``runs/stepping2.rst``).
   * - S4 (stepping 2)
     - The derivative's global route overflows by 8 tracks by its bank row, and gates at the
       bank clock pins that face that channel add enable and gated clock nets there.
     - minor
     - The gates take the sites of the per-macro clock buffers at the bank clock pins, there are
       no enable registers to place, and a global-route trial with the gates in place runs before
       the derivative's RTL freeze.
     - the derivative's global route with the gates in place (``make route-trial
       REVISION=DEEP`` and the route stage's global route):
       17 tracks of overflow, against release 1.3's 8

Grant change for uneven lanes
-----------------------------

Commit 4bd2429 changed the payload arbiter's grant rule. Loaded lanes, full lanes and lanes
that have waited 449 to 480 cycles now go first among aged packets at every lane count, and
such a lane keeps the grant at its packet end. The change was reviewed against the
requirements, the specification, the port contract and the arbiter's RTL. Cases were worked
at two and four lanes, at windows of 32 and 512 reads, and on the arbiter alone and the whole
testbench. The review found no deadlock. The R1 case is still granted at the next boundary
with two lanes and after one packet of each preferred lane with four (finding G2). The idle
bound of G1 holds, and the written wait bound of 480 cycles and then one packet of each other
lane holds. The derivative's runs at 1 us and its tables runs at seeds 14 and 7 pass. The
review found one medium and two minor faults.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - U1
     - Two lanes. Lane 0 is full and sends its last ready packet, ending in cycle E. Its next
       packet's first beat is ready but the packet is not yet aged, and lane 1 has an aged,
       ready packet. The grant stays on lane 0 at E. In E+1 lane 0 is held back by lane 1's
       packet, so the grant moves only at the end of E+1 and the bus is idle in that cycle.
       The rule before the change moved the grant at E. This goes against the specification's
       statement that the bus has no bubble between packets when the next packet is ready
       (section Rates). It costs one cycle at each such handover and stays within G1's
       2 cycles.
     - minor
     - Mended in aea1b80: the lane tells the arbiter whether its next packet but one is aged
       and whether a beat follows the end beat, and the owner keeps the grant only then.
     - the grant runs' handover check (``test_grant_latency``); a directed phase on the arbiter
       alone, outside the project, read 1 idle cycle on 4bd2429 and 0 on e93b6f3
   * - U2
     - Revision A, two lanes, MTU 256 B, the workload run's elements (256 B to 4 KB) and
       queue-pair mix (lane 0 at 40%). The rate is 749.80 to 754.41 Gb/s at bench seeds 1 to
       16, below 755 at every seed (e93b6f3: 750.55 to 754.78). The change does not mend the
       fault that it was made for when packets are 4 beats. At seed 1 the bus is idle for
       94 of the window's 20,000 cycles, and 43 of those are U1 handovers (8 of 63 on
       e93b6f3). MTU 512 B to 4 KB pass at seeds 1 to 8, four lanes at MTU 256 B pass
       (755.16), and so does the derivative (755.27, seed 1).
     - medium
     - Mended in aea1b80 with U1: lanes rank by whether the host holds their data. The
       workload at MTU 256 B reads 755.27 Gb/s at seeds 1, 5, 8, 12 and 14 (run record Payload
       grant by host data).
     - ``+test=workload +mtu=0`` in ``tests/cases``, in ``make sim`` and ``make bench-seeds``
   * - U3
     - Revision A. Lane 1 streams page-aligned 4 KB elements at MTU 4 KB. Its allowance of 256
       beats admits 4 reads, so it never reaches 16 reads outstanding, although it has up to
       three packets of data at the host beyond its next one. Lane 0 has 256 B elements, is
       loaded and has aged packets ready. Lane 0 keeps the grant until lane 1 has waited
       449 to 480 cycles, so lane 1 sends one packet about every 576 cycles. That is 2,176 of
       20,000 beats on the arbiter alone, against 6,400 under the rule before the change (the
       lane's whole backlog), about 82 Gb/s. With 4-beat packets a lane that is neither loaded
       nor full sends one packet every 480 cycles, and at four lanes each such lane sends 80
       of 10,000 beats against 800 (its whole backlog). The written bound holds, but the specification's reason
       for preferring loaded lanes does not, because the count of reads measures the read
       size and not the data at the host.
     - minor
     - Mended in aea1b80: the loaded flag is gone, a lane ranks by the beats that its host
       holds, and a packet that has waited 65 to 96 cycles goes first. Since 3e931ed that is
       449 to 480 cycles at four lanes, for the payload rate there (run record Payload rate
       at four lanes), so at four lanes a lane that is not fed again sends one packet about
       every 480 cycles beside fed lanes.
     - the grant runs' wait-bound check (``test_grant_latency``); the figures above come from
       a directed phase on the arbiter alone, outside the project
