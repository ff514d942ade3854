Payload rate at four lanes
==========================

Release 2.2 ranked a packet that had waited 65 to 96 cycles at a boundary above every fed lane.
At four lanes that took the workload traffic below 755 Gb/s, and the table-fed 256 B run on the
uneven queue-pair mix stayed below 99% at some seeds at every lane count. Commit 3e931ed mends
the first in the payload arbiter. The second is not mended: its mend does not fit the outline
fixed at RTL freeze. The grant as built is stated in the specification (sections Rules between
units and Rates) and the interface (section Payload bus).

Every run below is the project's testbench in the simulator at the bench seeds named, on the
common traffic of the rate runs (caches warm, host read latency 100 cycles for lane and table
reads, ``pl_credit`` and ``sts_ready`` always given, WQEs back to back, a 20,000-cycle window
after 3,000 cycles of traffic). Causes were read with a scratch monitor of the arbiter, the
intake and the host model, every cycle of the window (not in the tree).

Four-lane workload
------------------

At four lanes lane 0 takes 15% of the WQEs on the uneven mix and the intake blocks on the other
three, so lane 0 is often down to its last WQE. Its last packet, with nothing behind it at the
host, waited 65 to 96 cycles and then took the bus from fed lanes. At its end the completion
port idled about 7 cycles, because the three other landing FIFOs were full and the next owner's
first credit reached the host only after its own first beat had left. The runs lost up to 0.5%
of the rate, against a margin of 0.04% between 755 Gb/s and the bus's 755.27.

At four lanes the arbiter now counts 15 ticks of 32 cycles (449 to 480 cycles) before that rank
(``WAIT_BITS = NUM_LANES > 2 ? 4 : 2`` in ``rtl/sgl_pl_arb.sv``). Two lanes keep 3 ticks, and A
and the derivative synthesize to the same netlists as release 2.2's. Workload at MTU 4 KB, A's
RTL at ``NUM_LANES`` = 4, in Gb/s:

========================= ============================ ====================== ==============
queue-pair mix            65 to 96 cycles (4ba7949),   193 to 224 cycles      449 to 480
                          seeds 1 to 16                (trial), seeds 1 to 16 (9bcdb3d),
                                                                              seeds 1 to 24
========================= ============================ ====================== ==============
uneven (lane 0 at 15%)    751.57 to 754.74, 16 below   753.54 and 754.48 at   755.27
                          755                          seeds 9 and 12, else
                                                       755.27
uniform                   752.44 to 755.27, 11 below   755.27                 755.27
========================= ============================ ====================== ==============

On 9bcdb3d the workload reads 755.27 Gb/s on both mixes at seeds 1 to 24 at two lanes, at four
lanes and in the derivative at two and four lanes, and the derivative's 1 us workload runs read
755.27 as well. The uniform mix is a run of its own now (``+test=workload +mix=uniform`` in
``tests/cases``), which ``make sim LANES=4`` runs at seed 1: 753.42 Gb/s with the 96-cycle
bound, 755.27 with 480.

The bound costs waiting time at four lanes. Grant runs at seed 1 (``test_grant_latency``):

============================================== ============= ============= ============
figure                                         4ba7949, four 9bcdb3d, four 9bcdb3d, two
                                               lanes         lanes         lanes
============================================== ============= ============= ============
longest wait of an aged, ready packet, cycles  193           542           128
lane 0's full window behind loaded lanes,      167, 2        423, 6        (four lanes
cycles and packets ahead                                                   only)
handover bubbles, workload bubbles             0, 0          0, 0          0, 0
============================================== ============= ============= ============

The phase behind loaded lanes had checked one packet of each other lane from the release, which
only the 96-cycle bound gave. It now checks at most one packet of each other lane that starts
past the bound (lane 0 is ready from the release), and on an arbiter with a 992-cycle bound it
failed with 3 packets of one lane past 480 cycles. The 480-cycle bound brings back at four lanes
the second case of the review's finding U3 (a lane that is not fed sends one packet about every
480 cycles beside fed lanes).

Table-fed 256 B elements
------------------------

The run ``tables_short``: every WQE a table pointer, tables of 4 to 16 entries of 256 B elements,
64-byte aligned, 30% of them ending in a chain entry (at most three levels), MTU codes 0 to 4.
Completion-port use on 9bcdb3d, bench seeds 1 to 24 (two lanes are release 2.2's RTL):

=================================== ====================== ================================
build                               uniform mix            uneven mix (lane 0 at 40%, 15% at
                                                           four lanes)
=================================== ====================== ================================
A, two lanes                        99.09% or more         96.99 to 99.86%, below 99% at
                                                           seeds 4, 5, 6, 10 and 16
derivative                          99.52% or more         96.03 to 99.89%, below 99% at
                                                           seeds 4, 12, 15, 16 and 24
A's RTL, four lanes                 99.01% or more         97.74 to 99.69%, below 99% at
                                                           seeds 5, 11 and 18
=================================== ====================== ================================

At four lanes the tables run (elements of 256 B to 1.5 KB) also reads 97.41% and 98.37% at seeds
5 and 7. Release 2.2's 96-cycle bound at four lanes gave 97.25% and 98.62% on the uneven mix at
seeds 11 and 12 of 1 to 16.

Cause. At A's seed 6 the host held a beat and the engine took none in 564 cycles of the window:

* 181, the lane with the bus sends beats that have landed and has nothing more at the host,
  while the other lane's landing FIFO is full and its beats wait at the host;
* 156, at a packet boundary the lane with the bus returns no credits, because its next packet
  still has elements to read behind a chained table's level (152 of them with the other lane
  holding no WQE, since the intake waits on the full lane);
* 140, the lane with the bus waits mid-packet for beats that are not yet at the host, because
  the packet's later reads were issued a table level after its first;
* 87, other.

The lane that holds most WQEs walks chained tables with two table walkers (one at four lanes),
one host latency a level, and a walker whose ring of 16 entries is full waits for the lane. So
that lane's packets leave faster than its tables arrive, and with its slots full the intake
gives the other lane WQEs only at its pace.

Trials. Each at the bench seeds named, on 9bcdb3d or with the arbiter it names:

============================================ ============================ =====================
change                                       table-fed 256 B, uneven mix  scan-inserted cells
                                                                          (A, derivative)
============================================ ============================ =====================
none (9bcdb3d)                               A 5 of 24 seeds below 99%,   57.1%, 57.3%
                                             derivative 5 of 24
480-cycle bound at two lanes as well         A 9 of 16, derivative 7 of   unchanged
(not kept)                                   16
1, 2, 4 or 8 WQEs set aside in the intake,   A 5, 4, 5 and 3 of seeds 1   (4 entries below)
whose lanes are full                         to 8 (none: 2)
eight table walkers (walkers patch)          A 1 of 64 (98.75%), the      59.6%, 59.7%
                                             derivative 0 of 64 (99.86%
                                             or more), four lanes 0 of
                                             24 (99.87% or more)
eight walkers and four WQEs set aside        A 1 of 64 (98.86%), the      65.9%, 66.6%
(walkers and intake patches)                 derivative 0 of 64, four
                                             lanes 0 of 24
sixteen table walkers, with the 480-cycle    A's seed 25 on the uniform   not synthesized
bound at two lanes                           mix read tables that no WQE
                                             reaches, not pursued
============================================ ============================ =====================

The scan-inserted cells are those of the floorplan stage, as a share of B's free area (the
derivative's own). The outline was fixed at RTL freeze for 57%, and ``make check-floorplan``
holds the netlist within half a point of that, so neither mend can be built in it. Synthesis of
A read 72,327 cells with eight walkers and 77,066 with the intake entries too, against 66,946.
The eight-walker patch keeps each walker's next read size and table end in registers, because
computing them behind the pick among eight walkers put the synthesis estimate 69 ps short of the
clock (37 ps on release 2.2's netlist). The prefetcher's formal proofs of ``make mutant-formal``
passed with eight walkers, and their bad inputs failed. The walkers patch
(``runs/payload_rate_four_lanes_walkers.patch``) and the intake patch
(``runs/payload_rate_four_lanes_intake.patch``) apply to 9bcdb3d and stay outside the build and
CI (``git apply``, then ``make sim``).

Misses left
-----------

* Table-fed 256 B elements on the uneven mix below 99%, as in the table above. ``make
  bench-seeds`` runs seeds 4, 5, 6, 8, 10, 12, 15 and 16 (and 14 at the derivative), and
  ``signoff/pending`` lists each miss.
* A's RTL at four lanes: the tables run below 99% at seeds 5 and 7.
* A probe at seeds 1 to 24 found the derivative's RTL at four lanes, which no level builds,
  leaving traffic unfinished 20,000 cycles after the drain began in the faults run at seed 2
  and the translation fault drop run at seed 13. Release 2.2's RTL does the same there, and at
  four lanes of A at seed 23 of the faults run. It is not diagnosed.
