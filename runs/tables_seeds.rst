Completion port use of the table-fed run
========================================

The ``tables`` run measures how often the engine takes a completion beat in the cycles in
which the host model has one to send, and the specification asks for 99%. With the RTL of
417623f the run reached that figure at bench seed 1, which CI runs, but missed it at five of
the 24 points of bench seeds 1 to 12 at two and four lanes. A change of the grant rule brings
all 24 to 99.36% or more. Every figure here comes from the simulator with seed 1 and the host
model's read latency of 100 cycles, through ``make bench-seeds`` (workload and tables runs)
and ``make sim`` (every run). Lost cycles were sorted from ``+trace`` runs with
``scripts/cpl_idle.py --stretches``.

Cause at two lanes
------------------

The run is completion-bound: in the measuring window the host model had a beat due in
every cycle, so every cycle that the port did not carry counts against the engine. Most lost
cycles fell in one or two long stretches per seed, in which lane 0 held the payload bus
mid-packet and waited for a read that it had issued shortly before its grant, while lane 1's
landing FIFO stood full behind the bus and its beats waited at the host with no credit::

  cycles 3983 to 4048 (66): beats waiting for 1, 61 with lane 0 stalled mid-packet (sop at 3969,
    its next read requested at 3960, first beat at 4061), table beats at 3974
  lost 110 cycles in 11 runs, 94 of them while another lane held the bus mid-packet

At seed 5 lane 1 had 32 reads outstanding and its packets were aged, but at cycle 3968, at the
end of one of its packets, its next first beat was one cycle short of the output register,
because the host had interleaved lane 0's and the prefetcher's beats with lane 1's. The
arbiter then gave the bus to lane 0, whose packet was not aged. Its first beats had landed,
but its last reads were issued from cycle 3960 on, so it stalled for about a host read
latency. The preference for aged packets did not apply, because it only counted aged packets
whose first beat was already waiting.

At seed 8 the packet granted to lane 0 counted as aged because its lane's request window was
full, although its last read was only 64 cycles old, and at seed 12 it was 50 cycles old. A
full window says that the lane is busy, not that the packet's data is near.

Cause at four lanes
-------------------

At four lanes the lost cycles came in 16 to 20 stretches of 1 to 8 cycles per seed. Nearly all
followed the end of a message of a lane that was short of elements, with 1 to 9 reads
outstanding, while the other three lanes each held a full landing FIFO of 4 beats. Once the
lane with the bus had taken its last beat from the host, no destination with a due beat had a
credit until that lane had drained its pipeline and the next lane's credit loop had started,
about 8 cycles. The grant rule had handed the bus round robin among aged packets, so such lanes
came up as often as the lanes with much data at the host. Deeper landing FIFOs do not help:
with 5 and 6 entries (a copy of the RTL with parts 1 and 2 of the change below, and the
testbench's credit count changed to match) seed 6 read 98.90% and 98.92%, because the waiting
lanes fill whatever depth they have.

Change
------

The grant rule of the specification and of ``sgl_pl_arb`` changes in three places. The
eligibility of a packet and the credit rule stay as they were.

1. A packet that is not aged is granted only while no other lane's next packet is aged,
   whether or not that packet's first beat has reached its output register. This holds the
   bus for a cycle or two at seed 5 and keeps it from lane 0.
2. A full request window ages only a packet that still has reads to issue. This is the
   deadlock case of finding R1, which is still aged at once. A complete packet waits for its
   age, at most 128 cycles after its last read. The segmenter takes the registered count of
   complete packets here and skips the cycle of a push, so the boundary choice of the
   segmenter stays off the new path.
3. With more than two lanes, when the grant moves, aged packets of loaded lanes (16 or more
   reads outstanding) and of lanes whose first beat has waited 65 to 96 cycles at a boundary
   go first, round robin. The waiting count bounds the time that a lane can be passed over.
   With two lanes there is only one other lane, and this part is not built.

Parts 1 and 2 are both needed at two lanes: with part 2 alone seed 5 read 96.08%, and with part
1 alone seeds 8 and 12 stayed at 98.40% and 97.27%. Together they changed no four-lane figure,
and part 3 made the four-lane difference. Without the waiting count, a loaded threshold of 8 to
20 reads gave 99.34% or more at every four-lane seed, while 24 gave 98.57% at seed 8. Making a
parked lane also give way to a loaded one, rather than preferring loaded lanes only when the
grant moves, missed at two lanes (98.68% at seed 7). Passing a lane over once at most lost most
of the gain (98.92% at seed 8 at four lanes). Without the waiting count the longest wait of a
first beat at a boundary grew from 211 cycles to 2,188; with it the longest stayed at 211.

The new logic is a 5-bit tick and a 2-bit waiting count per lane in ``sgl_pl_arb``, 13 flops
at four lanes and none at two. ``out_loaded`` is bits 5:4 of the lane's outstanding-read
count. The hold of part 1 uses ``out_aged`` alone, which is a register, so the path into
``send`` is shorter than before.

Results
-------

``cpl_use_pct`` of the ``tables`` run, before (RTL of 417623f) and after:

==== ======== ======== ======== ========
seed 2 lanes  2 lanes  4 lanes  4 lanes
     before   after    before   after
==== ======== ======== ======== ========
1    99.78    99.84    99.93    99.91
2    99.68    99.73    99.67    99.80
3    99.75    99.75    99.83    99.82
4    99.83    99.94    99.04    99.78
5    95.03    99.55    99.84    99.80
6    99.65    99.65    98.81    99.91
7    100.00   100.00   99.91    99.88
8    98.40    99.81    98.89    99.36
9    99.91    99.82    99.36    99.76
10   99.78    99.78    99.01    99.83
11   99.70    99.70    99.86    99.89
12   97.27    99.54    99.56    99.83
==== ======== ======== ======== ========

Lost cycles in the window, from the traced runs:

=========== ================= =================
lanes, seed before            after
=========== ================= =================
2, 5        110 of 2,213      9 of 2,009
2, 8        34 of 2,123       4 of 2,088
2, 12       56 of 2,049       10 of 2,167
4, 6        57 of 4,810       4 of 4,551
4, 8        39 of 3,529       23 of 3,621
=========== ================= =================

The workload run reads 755.27 Gb/s at every bench seed from 1 to 12 at two and four lanes,
before and after, with the same run length in cycles at each seed. The allowance run (host
latency 400 cycles) is unchanged at two lanes and at four lanes at seeds 1, 2, 5 and 12; at
four lanes and seed 8 it moved from 732.93 to 733.18 Gb/s. Every run of ``make sim`` passes
at bench seeds 1, 2, 5, 8 and 12 at both lane counts, as do ``make xcheck`` and the Python
tests. The latency run still reads 6 cycles at most.

Synthesis of the two-lane build (``make synth``, 4 threads) gave 66,793 cells, 22,678 of them
registers, and 18,122.4 um2, against 67,189 cells, 22,678 registers and 18,123.3 um2 for the
RTL of 417623f in a second build folder. Its estimate of the layout missed the clock by 23 ps,
against 26 ps before. The worst endpoints before repair stay the segmenter's packet counts
and ``packet_ready``, which this change does not touch. A first form of part 2, which took
the next-state count of complete packets, put ``packet_aged`` at the top of that list
(-280.7 ps before repair) and was replaced.

The message model now carries an aged flag for each lane's next packet and the hold of part 1.
It still finds no error (7,083,058 states, 106 s), and each of its switches set false still
fails the check that the specification's table gives for it. The preference of part 3 needs
three lanes and is not in the model.

Sign-off of lock, design, bench, coverage and mutants on the final RTL passed every check it
ran (``SIGNOFF PARTIAL``, since the layout checks were left out)::

  PASS  bench        15 of 15 items passed, 73 s
  PASS  coverage     3 of 3 items passed, 73 s
  PASS  mutants      2 of 2 items passed, 267 s
  90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
  100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)

Three mutants survive, where the RTL of 417623f left two (28 of 30). The key check's spacing
count and the inverted write clock of context macro 3 survive as before (``runs/mutants.rst``),
the first now drawn as number 4. The new survivor, number 29, holds ``allowance_ok_next`` at 0
in the window term of lane 0's ``packet_aged``, so that lane 0 counts as aged whenever it has
no complete packet, idle included. It then holds back the packets of the other lanes that are
not yet aged, for up to 128 cycles each, but no run shows it. The latency run measures from the
later of the completion beat and the packet's first beat on the bus, so a wait at a boundary is
not seen, and its traffic is on lane 0. With its traffic moved to the last lane and the measure
taken from the completion beat alone, a copy of the testbench caught this change, applied in
every lane (115 cycles at bench seed 1), but that form also fails the final RTL at bench seeds
4 and 12 (38 and 35 cycles), where a first beat waits for its packet's last read.

Not checked
-----------

Other host latencies and read-ready rates at these seeds, the four-lane build in synthesis
and layout, and the layout of the changed two-lane RTL. The bound on the wait at a boundary
was measured in these runs and follows from the waiting count, but no proof covers it, and
the message model is too small to show a lane starved by the loaded preference.
