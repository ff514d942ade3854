Payload grant by host data
==========================

Release 2.1 (f16b8e0) gave the payload bus first to loaded lanes (16 reads outstanding), full
lanes (every WQE slot in use) and lanes that had waited 449 to 480 cycles, and let such a lane
keep the grant at its packet's end. That mended the workload run at MTU 4 KB on an uneven
queue-pair mix, but three faults stayed: the payload rate at MTU 256 B and the completion port
on table-fed 256 B elements were short of the specification's figures, a loaded or full owner
whose next packet was not aged handed the grant over a cycle late, and an aged, ready packet
could wait up to 480 cycles behind such a lane. Commit aea1b80 mends the three in the payload
arbiter and the lanes' signals to it. The grant rule as built is stated in the specification
(section Rules between units) and the interface (section Payload bus); this record gives the
causes and the runs.

Causes
------

Each was read from the simulator with a scratch monitor of the arbiter's and the host model's
state, every cycle of the rate window, on release 2.1's RTL (the monitor is not in the tree).

* Rate. In every lost stretch of the workload run at MTU 256 B the completion port idled
  while the lane with the bus had returned its credits with nothing at the host and the other
  lane had beats at the host and no credit. Most were one-cycle handovers (below); the rest came
  from an owner whose next data was still a host latency away. Outstanding reads, which the
  loaded flag counted, say nothing of whether their data has reached the host.
* Handover. ``owner_stays = preferred[owner] && !others_preferred`` kept the grant at the end of
  a packet on a loaded, full or waiting owner whatever its next packet's age. When that packet
  was not aged and another lane's aged packet was ready, the hold on packets that are not aged
  held it back, and the grant moved only at the next edge, through the branch for an owner that
  is not ready, so the bus idled a cycle.
* Wait bound. The arbiter counted waited ticks in 4 bits, 15 ticks of 32 cycles, and a loaded or
  full owner kept the grant until another lane of those kinds had an aged, ready packet.

Mend
----

* Each lane now tells the arbiter whether it is fed (``out_fed``): the packet after its next
  one is aged and, in A and B, its host holds 8 beats or more of reads issued before the oldest
  of the segmenter's four packet copies and not yet landed. The segmenter counts the beats that
  it issues and the beats that land, and takes a copy of the issued count with each packet
  copy. In the derivative, whose copy periods reach 4,096 cycles, those counts took 17 bits and
  204 registers at two lanes, and its scan-inserted netlist grew to 58.1% of the free area
  against the 56.5 to 57.5% band of its outline, fixed at RTL freeze; there the packet after the
  next one alone makes a lane fed (commits 97b8c1e and cf1fa92), and the netlist has 20,565
  registers, as in release 2.1.
  The lane also gives the age of the packet after its next one (``out_next_aged``) and whether
  a beat stands in its byte stage (``out_next_beat``). ``out_loaded`` is gone, with the probe
  bench that checked it (``make loaded-check``).
* Other lanes' aged, ready packets rank at a boundary: a lane that has waited 3 ticks (65 to 96
  cycles) first, then a fed lane with every slot in use, then a fed lane, then any, round robin
  within a rank. The owner keeps the grant at its packet's end only while it outranks them all
  and its own next packet is aged with a beat right behind the end beat; otherwise the grant
  moves in the cycle of the end beat.

Runs
----

The derivative's figures below are on aea1b80's fed flag (the beat counts); on the packet-count
flag of cf1fa92 its table-fed 256 B runs on the uneven mix read 99.73, 99.30, 99.27, 98.60 and
99.63% at seeds 1, 5, 8, 12 and 14, on the uniform mix 99.70% or more, and every workload,
MTU 256 B and 1 us run 755.27 Gb/s.

The new runs stand in ``tests/cases``: the workload at MTU 256 B (``+test=workload +mtu=0``)
and table-fed 256 B elements, 64-byte aligned, in tables of 4 to 16 entries, 30% of them ending
in a chain entry, at MTU codes 0 to 4 (``+test=tables_short``, with ``+mix=uniform`` for a
uniform queue-pair mix). ``make bench-seeds`` adds ``tables_short``. The derivative's
``workload_1us`` run now takes the uneven mix, a 3,000-cycle lead-in and a 20,000-cycle window
for its workload and short-WQE figures. Every figure below is from ``scripts/run_bench.py``
through the simulator at the built lane count (two), one run per bench seed, on release 2.1's
RTL (f16b8e0's ``rtl/`` under aea1b80's testbench) and then on aea1b80.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - run (figure)
     - level
     - release 2.1, seeds 1, 5, 8, 12, 14
     - aea1b80, seeds 1, 5, 8, 12, 14
   * - workload at MTU 256 B (Gb/s)
     - A
     - 751.72, 754.41, 751.42, 753.95, 751.38
     - 755.27 at every seed
   * - workload at MTU 256 B (Gb/s)
     - derivative
     - 755.27, 755.27, 755.27, 754.74, 755.01
     - 755.27 at every seed
   * - workload at MTU 4 KB (Gb/s)
     - A, derivative
     - 755.27 at every seed
     - 755.27 at every seed
   * - workload_1us, workload / short WQEs (Gb/s)
     - derivative
     - 754.74/755.27, 754.74/755.27, 754.48/755.27, 755.27/755.27, 754.59/755.27
     - 755.27 for both at every seed
   * - tables_short, uneven mix (%)
     - A
     - 96.84, 99.24, 98.39, 99.56, 96.23
     - 99.45, 98.00, 99.43, 99.32, 99.03
   * - tables_short, uneven mix (%)
     - derivative
     - 99.40, 99.38, 97.32, 99.77, 98.86
     - 99.86, 99.83, 97.52, 96.45, 98.67
   * - tables_short, uniform mix (%)
     - A
     - 98.28, 99.42, 98.63, 99.77, 99.50
     - 99.29, 99.09, 99.59, 99.52, 99.36
   * - tables_short, uniform mix (%)
     - derivative
     - 99.95 or more
     - 99.88 or more

Revision A's RTL at four lanes, which ``make sim LANES=4`` runs at seed 1 and no level builds,
read 755.27 Gb/s on the workload at MTU 4 KB at seeds 1, 5, 8 and 12 on release 2.1, and now
reads 754.22, 753.16, 752.37 and 751.57. At MTU 256 B it read 755.05 to 755.16 and now reads
755.27.

Misses left
-----------

* Four lanes, MTU 4 KB, lane 0 at 15% of the WQEs. When the lane that is short of WQEs sends its
  last packet, its returned credits find nothing at the host while every other lane's landing
  FIFO is full: about 7 idle completion-port cycles each time (17 such stretches, 119 cycles, in
  the window at seed 5). Under the 96-cycle bound that packet waits at most that long, and then
  one packet of each other lane, for the lane's next WQE, which would make it no longer the
  last. In a scratch trial with the waited rank removed every workload run, at two and four
  lanes and in the derivative, read 755.27 Gb/s, so the bound costs the rate here and the
  specification keeps both.
* tables_short on the uneven mix (A at seed 5, the derivative at seed 12 on the released RTL).
  In the longest stretch at the derivative's seed 12 on aea1b80 (92 cycles) lane 1 has every slot in use and its packet waits a table level after a chain entry,
  its credits held by the credit rule although the host has its beats, while lane 0 has no WQE
  because the offered WQE is lane 1's. The grant order cannot change that; the intake and the
  credit rule decide it. Of the 675 cycles in that window in which the host had a beat and sent
  none, 648 had only lanes' beats waiting, 13 only the prefetcher's and 14 both (the host
  model's trace, ``+trace``).

Checks of the handover and the wait bound are in the grant runs (see the testbench's
``test_grant_latency``).

Layouts
-------

The layouts of this RTL took three changes of the flow, each from a trial build in a scratch
checkout whose results are quoted in the commit that made it:

* Revision B's global route of aea1b80's netlist ends 162 tracks over the adjusted capacity,
  above the prefetcher's hold registers beside the second context pair, against the 150 at
  which detailed routing had started. With the limit at 200 the router cleared it to no
  violation, and B's flow gate passed (commit 7d0835b). A stitched netlist with other register
  names (the beat counts in a generate block) gave B 141 tracks and 78 violations left after
  detailed routing, so the counts keep their released names (cf1fa92).
* Revision A's tree put 9 SRAM clock gates on one BUFx16f net above five leaves, and its port
  registers' late end 54 ps after their mean at SS (own clock tree check, 68.7 ps skew, limit
  33.9 ps). A now puts groups of 6 or more gates behind feed buffers, where release 2.1 had
  found that groups of 2 cost its bank write paths 111 ps of setup; the trial build, on the
  netlist with the beat counts in a generate block, passed the own check at 15.1 ps from the
  mean and the flow gate at +5.28 ps setup (cd912c1). On the released netlist (cf1fa92) A's port
  registers end 29.7 ps from their mean at SS, but 9 gated SRAM clock pins of the prefetch banks
  35.1 to 42.4 ps after it, over the own check's 33.9 ps (TT and FF pass); its flow gate passes
  at +4.66 ps setup (SS) and +6.82 ps hold (FF). A further trial that aimed A's pins 15 ps early,
  as B and the derivative do, left 3 pins at 34.5 to 36.2 ps and the port registers at 27.7 ps,
  so the layout keeps the aim of 0 ps and the miss is open.
* The derivative's south band was placed at 87.1% of its free rows, against the ceiling of
  87% that its 86.2% placement of release 1.x had set, and routed with 10 tracks of overflow,
  no violation and +16.0 ps setup at SS; the ceiling is 88% (cd912c1).
