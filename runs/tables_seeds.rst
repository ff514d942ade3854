Table-fed run at other bench seeds
==================================

The ``tables`` run measures how often the engine takes a completion beat in the cycles in
which the host model has one to send, and the specification asks for 99%. At bench seed 1,
which CI runs, it reads 99.78% at two lanes. Runs at bench seeds 1 to 12 (RTL of 417623f,
testbench of this change, simulator seed 1, host latency 100 cycles) miss the figure at five
of the 24 points:

===== ============================= ============================= ========== ==========
lanes seeds at 99% or more          seeds below 99%               lowest     at seed 1
===== ============================= ============================= ========== ==========
2     1 to 4, 6, 7, 9 to 11         5 (95.03), 8 (98.40),         95.03%     99.78%
                                    12 (97.27)
4     1 to 5, 7, 9 to 12            6 (98.81), 8 (98.89)          98.81%     99.93%
===== ============================= ============================= ========== ==========

Each run was repeated with ``+trace``, under which the host model now also prints every cycle
in which it had a beat due and sent none, and ``scripts/cpl_idle.py`` sorted those cycles.

Cause
-----

The workload is completion-bound at every seed: inside the measuring window the host model
had a beat due in every cycle (2,213 of 2,213 at seed 5, and likewise at the other seeds), so
each cycle that the port did not carry counts against the engine. The engine loses these
cycles. No failing check other than the 99% figure was seen, and every payload byte and status
matched the reference model.

At two lanes most lost cycles fall in one or two long stretches. In each, lane 0 holds the
payload bus inside a packet and waits for a read that it issued shortly before its grant,
while lane 1 has beats due at the host and takes none, because without the bus its landing
buffer cannot drain and its next packet is still waiting for elements from a table read. The
grant was legal: the packet had every read issued, and lane 1 had no packet that met the grant
rule, so the preference for aged packets did not apply. The bus then stays idle mid-packet for
up to a host read latency.

=========== ====== ========== ============================ ====================================
lanes, seed lost   lost with  longest stretch              lane 0's read that ends it
            cycles the holder
                   stalled
=========== ====== ========== ============================ ====================================
2, 5        110    94         3983 to 4048 (66 cycles)     issued at 3960, sop at 3969, first
                                                           beat at 4061
2, 8        34     28         3926 to 3940 (15 cycles)     issued at 3850, sop at 3914, first
                                                           beat at 3951
2, 12       56     49         3952 to 3992 (41 cycles)     issued at 3901, sop at 3951, first
                                                           beat at 4002
2, 1        4      0          1 cycle                      none
=========== ====== ========== ============================ ====================================

An excerpt of seed 5 at two lanes (``scripts/cpl_idle.py --stretches``)::

  cycles 3983 to 4048 (66): beats waiting for 1, 61 with lane 0 stalled mid-packet (sop at 3969,
    its next read requested at 3960, first beat at 4061), table beats at 3974
  cycles 4139 to 4162 (24): beats waiting for 1, 19 with lane 0 stalled mid-packet (sop at 4132,
    its next read requested at 4068, first beat at 4169)
  window 2213 cycles, beat ready 2213 (100.0%), carried 2103 (95.0% of the window)
  lost 110 cycles in 11 runs, 94 of them while another lane held the bus mid-packet

At four lanes the losses are spread over 16 to 20 short stretches of 1 to 8 cycles (57 cycles
at seed 6, 39 at seed 8), and only 2 lost cycles at each of these seeds fall in a mid-packet
stall. Every lost cycle falls inside some lane's packet. In 43 of the 57 at seed 6 and 26 of
the 39 at seed 8 the lane holding the bus had no beat due at the host and only lanes without
the bus had. In the other cycles the holder itself had a beat due and the port carried
nothing, which this analysis does not explain.

The same mechanism is the one that the grant rule's preference for aged packets was added
against, but the preference only acts when another lane has an aged packet ready. Tables of
a few elements a level keep a lane's next packet a table read away, so that lane rarely has
one. Closing the gap needs a change of the grant or credit rule in the specification and the
RTL, which the frozen RTL does not allow without a reason and a review, so no change was made.

Status
------

The misses stay in the test plan. ``make bench-seeds`` runs the workload and tables runs at
bench seeds 5, 8 and 12, and ``make sim SEED=N`` now passes ``+seed=N`` to the bench as
well as the seed to the simulator. The failing runs are listed in ``signoff/pending`` under
``bench_run/`` keys, which ``scripts/run_bench.py`` reports as listed misses. Without those
rows ``make bench-seeds`` failed on the three tables runs (exit 1), and with them it passed
with three listed misses. The workload run reads 755.27 Gb/s at seeds 5, 8 and 12.

Not checked: other host latencies and read-ready rates at these seeds, and the four-lane
build beyond the tables run.
