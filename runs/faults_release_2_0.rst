Five faults of release 2.0
==========================

Release 2.0 (4531483, RTL frozen at 8bf0a4f) had four faults at the edges of resets and
faults and a payload rate below the specification's 755 Gb/s on traffic that loads the lanes
unevenly. Each was mended in the RTL with a run of the testbench that fails on release 2.0's
RTL and passes on the mended one, and all three levels were laid out again from the mended
RTL in one pass (commits 90ca744, e93b6f3 and 4bd2429). The sections below give each
fault's cause, mend and the runs before and after, from the simulator at bench seed 1 unless
they say otherwise. Sign-off of the new layouts is recorded in ``runs/stepping2.rst``.

Reset edges: payload credit, quiet-period credits and the APB bridge
----------------------------------------------------------------------

Three faults of release 2.0 (f0562b8) at the edges of a reset, mended in the RTL with a directed
run of the testbench for each. Every run below is ``scripts/run_bench.py`` through the simulator
at bench seed 1, as ``make sim`` starts it, on the working tree (release 2.0's RTL with
``rtl/`` stashed, then the mended RTL).

Payload credit in the last cycle of the flush
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pl_flush`` is the core reset registered once, so it is still high in the cycle that ends at the
first edge at which the synchronized reset is low. The payload arbiter's pin register
``credit_in`` took ``pl_credit`` at that edge, and a credit that the packet builder sent while its
own count was being zeroed was counted. The completion route's pin register ``beat_valid`` had the
same form: a beat on ``cpl_`` in the last cycle of ``cpl_flush`` was steered into a lane whose
landing FIFO had just left reset. Both registers now take their input only while their flush is
low (``pl_credit && !pl_flush`` and ``cpl_valid && !cpl_flush``). In the derivative the second
covers the quiet period as well, in which the host-DMA block sends no completion. The interface
states that the engine ignores ``cpl_valid`` while ``cpl_flush`` is high.

Every other input register that the last cycle of a reset reaches was checked and left alone.
``wqe_``, ``xlt_fill_`` and the APB core handshake are taken only through a ready or an arming
register that the reset holds low through that cycle, and ``req_ready``, ``xlt_req_ready`` and
``sts_ready`` act only with their engine's valid, which is low then (and ``req_valid`` through the
quiet period).

The run ``flush_credit`` gives a core reset of 64 cycles, a credit pulse in the cycle that ends at
the fourth edge with ``rst_n`` high (pl_flush checked high in it and low after it), the builder's
buffer of 4 beats granted afresh, and one 1 KB element at MTU 4 KB. A second core reset then puts
a completion beat for lane 0 in the last cycle of the reset, and in the derivative also in the
last cycle of the quiet period, and a WQE of lane 0 follows. On release 2.0's RTL (two lanes)::

    BENCH FAIL cycle 1573: pl_ beat sent without a payload credit
    note cycle 1873: 5 payload beats against the 4 credits granted after the flush
    BENCH FAIL cycle 1873: 5 payload beats sent against the 4 credits granted after the flush
    BENCH FAIL cycle 21966: traffic not finished 20000 cycles after the drain began
    BENCH FAIL cycle 21970: flush credit: lane 0 never issued 1 expected reads

With only the payload arbiter mended, the second part fails alone (``traffic not finished``,
``lane 0 never issued 1 expected reads``) at both levels. With the mend the run ends with
``4 payload beats against the 4 credits granted after the flush`` and ``BENCH PASS``.

Completion credits at the end of the quiet period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A WQE that needs no read ends in the derivative's quiet period with a zero-byte packet, which
raises the segmenter's ``packet_ready``. The landing FIFO then paid its 4 credits owed after
reset, and the route held them in ``credit_deferred`` and released them when ``cpl_flush`` fell,
whatever the lane's next packet was. The route now drives a ``credit_hold`` to the lanes, which
is ``cpl_flush`` in the derivative and 0 in release 1.0, and each lane's credit enable is
``packet_ready && !credit_hold``. The landing FIFO keeps owing its credits and returns them once
the credit rule holds after the flush. No lane credit is deferred any more, so the deferral count
is kept for the prefetcher alone (two bits for its 2 credits), whose credits have no grant rule
and still leave in the cycles after the flush falls.

The run ``quiet_credit`` (derivative only) takes a malformed WQE of queue pair 0 (MTU code 7) a
few cycles after a core reset of 64 cycles, checks its zero-byte closing beat and status in the
quiet period, and then a table WQE of lane 0 with 2 to 4 entries whose table read returns after
600 cycles. On release 2.0's RTL::

    note cycle 6694: wqe 1000 qp 0 ended 26 cycles after rst_n rose, cpl_flush fell after 2053;
      lane 0's first read left after 2753 cycles and its first credit after 2054, with 0 of the
      packet's 2 reads on req_
    BENCH FAIL cycle 6694: lane 0 returned a credit 2054 cycles after rst_n rose with 0 of its
      packet's 2 reads on req_

With the mend lane 0's first credit leaves 2,776 cycles after ``rst_n`` rose, with both reads of
the packet on ``req_``, the prefetcher returns its 2 credits within 16 cycles of the flush falling,
and the run passes. ``core_reset_1us`` still reads ``reset_malformed_status_cycles`` 26 and
``reset_quiet_cycles`` 2,053.

APB outputs during the bridge's reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB answer for APB-domain and unmapped addresses, and the ``apb_pslverr`` answer while the
core is in reset, came from ``apb_psel``, ``apb_penable`` and ``bridge_state`` alone, and the
bridge state is held idle in reset. So ``apb_pready`` was 1 with ``ID``'s value all through an
APB reset, and a read begun just after it ended before the bridge was out of reset. Both branches
of the output logic are now qualified with ``!apb_rst``. The synchronizer has three stages, so the
bridge sees the reset from the third ``apb_clk`` edge at which ``apb_rst_n`` is low and leaves it
at the fourth at which it is high, and the interface says so beside the APB reset sentence,
with the rule that an access whose access phase comes before that edge waits for it.

The testbench's power-up reset now releases ``apb_rst_n`` some cycles before the core reset ends,
with the core release at the same ``clk`` edge as before, so that the first access after it still
takes no wait state. The old runs give the same figures as on release 2.0's bench.

The run ``apb_reset_access`` holds a read of ``ID``, ``APB_STATUS`` and 0x100 in its access phase
through an APB reset of 8 cycles, and begins each again in the first cycle after a second one, and
checks a read of ``CTRL`` begun then. On release 2.0's RTL::

    BENCH FAIL cycle 1399: held read of 000: apb_pready 1 apb_pslverr 0 apb_prdata 53474c01 at edge 4 of the apb reset
    BENCH FAIL cycle 1472: held read of 000: ends at edge 1 with apb_rst_n high, expected 4
    BENCH FAIL cycle 1841: held read of 100: apb_pready 1 apb_pslverr 0 apb_prdata 00000000 at edge 4 of the apb reset
    BENCH FAIL cycle 2151: new read of 000: ends at edge 2 with apb_rst_n high, expected 4
    BENCH FAIL cycle 2623: new read of 100: ends at edge 2 with apb_rst_n high, expected 4
    BENCH FAIL: 9 errors

The ``CTRL`` read ends at the ninth edge on both RTLs. With the mend every read ends at the
fourth edge with ``apb_rst_n`` high and the run passes.

Before and after
~~~~~~~~~~~~~~~~

=================================== ========================== ========================
run                                 release 2.0's RTL          mended RTL
=================================== ========================== ========================
flush_credit, A, two lanes          FAIL, 5 errors             PASS
flush_credit, A, four lanes         FAIL, 5 errors             PASS
flush_credit, derivative            FAIL, 5 errors             PASS
flush_credit, completion beat only  FAIL, 3 errors (A, deep)   PASS
quiet_credit, derivative            FAIL, first credit 2,054   PASS, first credit 2,776
apb_reset_access, A, two lanes      FAIL, 9 errors             PASS
apb_reset_access, A, four lanes     FAIL, 9 errors             PASS
apb_reset_access, derivative        FAIL, 9 errors             PASS
=================================== ========================== ========================

The regression on the mended tree passed: ``make sim`` (14 runs), ``make sim LANES=4`` (14),
``make REVISION=DEEP sim`` (20), with the figures of every old run equal to release 2.0's,
``make xcheck`` and ``make REVISION=DEEP xcheck``, ``make mutant-formal`` (9 proofs),
``make mem-gate-test``, and sign-off's ``design`` and ``bench`` groups for A and the derivative
(``bench_payload_gbps`` 755.27, ``bench_cpl_use_pct`` 99.46 at A).

Not checked: the new runs are not in sign-off's bench, whose design descriptions already hold
twelve runs each, so they stand in ``tests/cases/`` and CI runs A's at two and four lanes. Coverage,
mutants, gate simulation, synthesis and the layouts were not run on the mended RTL, and the
draw of sign-off's mutants may move with the new logic.

Translation fault: the rest of the WQE is dropped without lookups
-----------------------------------------------------------------

Cause. ``sgl_key_check`` sets ``dropping`` only from its own result (``drop_now``), so only a
key fault stops it. A translation fault is met one stage later, in ``sgl_xlate``, which sets
its own ``dropping`` and skips the elements that reach it, but nothing tells the key check.
The key check therefore went on looking up the key of every remaining element of the faulted
WQE, and with uncached keys each one cost a miss on ``xlt_`` and a round trip. The other
places where a fault is met have no such gap. The key check drops the rest itself after a key
fault and after an address above 48 bits. Malformed entries and failed table reads come from
the prefetcher as the WQE's last element. The segmenter meets no fault of its own that ends a
WQE.

Fix. ``sgl_xlate`` brings its ``dropping`` register out, and the lane counts the WQE ends
(last or faulted elements) in its element queue, between the key check and the segmenter
(``queued_ends``, 2 bits). While ``sgl_xlate`` drops a WQE and that count is 0, the key check
can only be taking elements of the faulted WQE. It then drops them without a lookup and
passes the last one on unchecked, because ``sgl_xlate`` and the segmenter end their own drop
at that element. The term is built from registers alone. The element that the key check
holds when the fault arrives finishes its lookup, so after the fault's fill at most one later
element sends a key miss. Without the count, the next WQE's elements are dropped whenever they
are taken in the cycle before ``sgl_xlate`` reaches a queued WQE end. A copy of the fix without
it failed the new test at 5 of 12 seeds at two lanes and 10 of 12 at four.

Test. ``+test=xlate_fault_drop`` (testbench ``test_xlate_fault_drop``): a table WQE of lane 0
whose first element lies in an unmapped page, then 40 elements of 256 B under 40 keys not
yet cached, then an inline WQE of lane 0, with every miss answered 40 cycles after it is
taken. The test counts key misses of the 40 keys after the page fill with ``xlt_fill_err``
(bound 1) and the cycles from the faulted WQE's closing beat to the next WQE's last beat
(bound 800). It goes on with 200 WQEs per lane of 1 to 12 elements with translation faults
anywhere in them. Sign-off takes at most twelve runs per design description and both are
full, so the run stands in ``tests/cases/gorgonea_sgl.runs`` and
``tests/cases/gorgonea_sgl_deep.runs``, and the ``faults`` run ends with the same cases.

On release 2.0's RTL (f0562b8) with the new testbench, two lanes, seed 1::

  FIGURE xlate_fault_rest_misses 39
  FIGURE xlate_fault_next_cycles 2329
  note cycle 3907: key misses of the 40 elements after the faulted one: 1 before the fault's fill, 39 after it
  BENCH FAIL cycle 3907: 39 key misses of the faulted WQE's remaining elements after its fault, the bound is 1
  BENCH FAIL cycle 3907: the next WQE ended 2329 cycles after the faulted one, the bound is 800
  BENCH FAIL: 2 errors

The same two failures appear at four lanes and on the derivative, and in the ``faults`` run
(2,368 cycles). With the fix (``make sim``)::

  PASS  test=faults,seed=1  xlate_fault_rest_misses=1 xlate_fault_next_cycles=598
  PASS  test=xlate_fault_drop,seed=1  xlate_fault_rest_misses=1 xlate_fault_next_cycles=559

==================================== ================= ===========
figure (two lanes, seed 1)           release 2.0       fixed
==================================== ================= ===========
key misses of the 40 after the fill  39                1
closing beat to next WQE's last beat 2,329 cycles      559 cycles
same with a key fault instead        513 cycles        513 cycles
==================================== ================= ===========

The key fault row comes from a copy of the test with an unknown key on the first
element. It was not kept in the testbench.

Regression. ``make sim``, ``make sim LANES=4``, ``make REVISION=DEEP sim`` (at two and four
lanes), ``make xcheck`` (both revisions), ``make mem-gate-test`` and ``make mutant-formal``
(nine proofs, the key check miter taking the new input at both copies) pass. ``signoff run
--only design,bench`` gives PASS for design and bench on revision A and on the derivative.
The new test passed 30 seeds at two lanes and 30 at four.

Timing. The path from ``sgl_xlate`` to the key check is a register (``dropping``) and the
2-bit count, ANDed into the key check's next state. The count's increment is fed from the
key compare (``checked_code``), as ``dropping`` and ``fill_fault`` already are. On the
synthesized netlist of this change (``make synth``, timed again by static timing analysis
with ideal clocks and no wires, the SS libraries and ``constraints/func.sdc``), the worst path to ``queued_ends`` starts at ``region_end`` and has
123.3 ps of slack, against 117.4 ps to ``fill_fault`` from the same registers. Release 2.0's
netlist gives 116.1 ps to ``fill_fault`` and 118.0 ps to ``dropping`` there.

Unchecked. Layout timing, gate-level simulation, coverage and sign-off's mutants were not
run on the change.

Payload rate with uneven queue-pair mixes
-----------------------------------------

The workload run reached 755.27 Gb/s only because it took random lanes evenly over a window
of 5,000 cycles. With queue pairs that load the lanes unevenly, release 2.0 (f0562b8) falls to
749 to 755 Gb/s, below the specification's 755 Gb/s. A change of the payload arbiter's
preference brings every workload point to 755.27 Gb/s and every tables point to 99.09% or
more, at A and the derivative, two and four lanes, bench seeds 1 to 16.

Every figure comes from the simulator with seed 1 and the 100-cycle host, through
``scripts/run_bench.py --tests workload tables`` at the bench seeds named (what ``make sim`` and
``make bench-seeds`` run), on the working tree with ``rtl/`` either as on
f0562b8 or as changed. Lost cycles were sorted from ``+trace`` runs and from a probe bench
outside the project that printed the arbiter's owner and every lane's output register, age,
landing FIFO count, owed credits, reads outstanding and complete packets in each cycle.

Bench change
~~~~~~~~~~~~

The workload and tables runs now take an uneven queue-pair mix: lane 0 gets 40% of the WQEs at
two lanes and 15% at four, and the other lanes share the rest evenly. This is the mix of the
fault report, kept fixed so that each seed gives the same traffic on every RTL. They are
measured over 20,000 cycles after 3,000 cycles of traffic. The tables run keeps its traffic
(table-fed, randomly aligned elements of 256 to 1,536 B, one to three levels) but now offers
WQEs back to back until its window closes, in place of a fixed batch dealt to the lanes in
turn. Both runs raise their watchdog to 60,000 cycles. In the sign-off simulator each run
takes about 1 s (``workload`` 0.80 s, ``tables`` 0.85 s at A, 1.06 s at most at the
derivative), so the 40 s limit stays.

The derivative's 1 us runs keep their uniform mix and 5,000-cycle window (see Not checked).

Release 2.0 with the new bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``payload_gbps`` of the workload run, f0562b8 before the slash and the change after it:

==== ================= ================= ================= =================
seed A, 2 lanes        A, 4 lanes        derivative, 2     derivative, 4
==== ================= ================= ================= =================
1    752.89 / 755.27   752.86 / 755.27   755.27 / 755.27   755.27 / 755.27
5    754.74 / 755.27   753.16 / 755.27   754.48 / 755.27   754.22 / 755.27
7    751.12 / 755.27   749.23 / 755.27   755.01 / 755.27   755.27 / 755.27
8    752.63 / 755.27   749.99 / 755.27   755.27 / 755.27   755.27 / 755.27
12   754.22 / 755.27   750.25 / 755.27   752.33 / 755.27   754.48 / 755.27
14   752.89 / 755.27   751.84 / 755.27   754.48 / 755.27   755.27 / 755.27
==== ================= ================= ================= =================

``cpl_use_pct`` of the tables run:

==== ================= ================= ================= =================
seed A, 2 lanes        A, 4 lanes        derivative, 2     derivative, 4
==== ================= ================= ================= =================
1    99.69 / 99.73     99.46 / 99.84     99.64 / 99.81     99.36 / 99.84
5    99.48 / 99.80     99.67 / 99.86     99.56 / 99.81     99.56 / 99.89
7    99.77 / 99.71     99.64 / 99.86     99.39 / 99.77     99.22 / 99.85
8    99.55 / 99.76     99.61 / 99.83     99.77 / 99.83     99.84 / 99.86
12   99.13 / 99.80     99.57 / 99.78     99.36 / 99.87     99.58 / 99.86
14   99.44 / 99.76     99.63 / 99.81     99.80 / 99.87     99.68 / 99.86
==== ================= ================= ================= =================

Over bench seeds 1 to 16, f0562b8 misses 755 Gb/s at 16 of 16 seeds at A (750.36 to 754.74 at
two lanes, 749.23 to 754.74 at four) and at 6 and 9 of 16 on the derivative (lowest 752.33 and
751.95). Its tables run misses 99% at one point, the derivative at four lanes and seed 11
(98.98). With the change all 128 points pass: 755.27 Gb/s at every workload point, and at
least 99.57%, 99.09%, 99.73% and 99.70% on the tables run at A two and four lanes and the
derivative two and four lanes.

Sign-off's bench runs each run once at bench seed 1 in its own simulator, whose figures differ
from ours. With ``signoff run signoff/NAME.toml -j 4 --only design,bench``, on f0562b8's RTL
with the new bench and on the change:

===================== ============================================ ===============================
level                 f0562b8                                      change
===================== ============================================ ===============================
``gorgonea_sgl``      FAIL, bench 14 of 16: workload 750.78 Gb/s,  PASS, bench 16 of 16: 755.27
                      tables 98.95%                                Gb/s, 99.82%
``gorgonea_sgl_deep`` PASS, bench 16 of 16: 755.27 Gb/s, 99.81%    PASS, bench 16 of 16: 755.27
                                                                   Gb/s, 99.76%
===================== ============================================ ===============================

On f0562b8 the sign-off bench reported::

  fail run/test=workload: BENCH FAIL cycle 25179: sustained payload rate 750.78 Gb/s, below the specified 755
  fail run/test=tables: BENCH FAIL cycle 25846: completion port took a ready beat in under 99% of the window's cycles

Cause
~~~~~

Every lost stretch in the workload window has the same shape. The intake waits on lane 1,
whose WQE slots are all in use, so lane 0 gets new WQEs only as lane 1 frees slots and runs
out of them every few hundred cycles. Round robin among aged packets hands the bus to lane 0's
last packet at lane 1's end of packet. Lane 0's last beats leave the host, and for the 6 to 7
cycles in which they cross lane 0's own pipeline lane 1 has beats at the host but a full
landing FIFO and no credit. The completion port idles, and the payload bus loses the same
cycles later, when lane 0 refills its pipeline from the port while another lane holds the bus.
From A at two lanes, seed 8, on f0562b8 (probe lines abridged)::

  probe 17679 own 0 inp 0 send 1 | L0 v1 s1 ag11 land 4 rd 1 cp 1 | L1 v1 s1 ag11 land 1 rd 7 cp 3 | wqe v1 r0
  probe 17682 own 0 inp 1 send 1 | cpl v0 | L0 land 1 rd 1 cp 1 | L1 v1 s1 ag11 land 4 rd 7 cp 3
  trace 17682 cpl idle window 0 ready 1:268
  ...
  trace 17688 cpl idle window 0 ready 1:274
  probe 17688 own 1 inp 1 send 1 | cpl v0 cr 00010 | L1 land 3

The window of that run lost 77 cycles in 12 stretches, 10 of them of 7 cycles. In 8 the owner
had one read outstanding and one complete packet, so it was its last message. In the other 2
the owner had 9 to 13 reads outstanding but none of their data at the host yet. Four lanes
show the same stretches, with the other three lanes full. No timing of the credits fixes this
within the present buffers: a lane next in line could return its credits at most 3 cycles
before it pops, which leaves 5 of the 7 cycles idle, and the landing FIFOs fill whatever depth
they have.

Of the derivative's listed misses, the tables run at two lanes and seed 14 (98.98%) and at four
lanes and seed 7 (98.81%) are the same family: drains of one lane while the others are full,
and a loaded threshold of 256 reads that no lane reaches.

Change
~~~~~~

The arbiter keeps the bus on a lane with much work queued and lets the intake move, so that no
lane runs dry while it holds the bus.

1. The preference among aged packets (loaded lanes and lanes that have waited first) is built
   at every lane count, not only above two.
2. A lane whose WQE slots are all in use is preferred too. ``sgl_wqe_intake`` registers that
   per lane (``slots_full``) for ``sgl_pl_arb``.
3. At the end of a packet of a preferred lane the grant stays on that lane unless another lane
   has a preferred aged packet with its first beat ready.
4. A lane has waited after 15 ticks of the 32-cycle counter (449 to 480 cycles, 4-bit counts),
   not 3 (65 to 96 cycles).
5. A lane is loaded at 16 reads outstanding whatever its window, as the plan's derivative
   review first assumed (finding G4), not at half the window (256 in the derivative).

On a copy of the RTL the parts were tried apart, mostly at seeds 1, 5, 7, 8, 12 and 14.
Without part 3 the two-lane workload stays at 751.12 to 755.27 Gb/s. Without part 2, with the
preference by 16 reads alone, A's workload reads 750.02 to 754.48 Gb/s at seeds 2 to 16,
because the allowance keeps a lane of the workload at about 14 reads at most; loaded at 128
beats as well, A's workload reads 754.22 to 755.27 Gb/s. With a wait of
3 ticks A's four-lane workload reads 751.57 to 754.22 Gb/s, with 7 ticks every point passes
but four read 755.01, and with 15 every point reads 755.27. Without part 5 the derivative's
four-lane tables run falls to 97.93 to 99.19%. Preferring only the lane that the intake waits
for, in place of every full lane, gave the same workload figures and 99.01% at A four lanes
and seed 11. Putting full lanes above loaded ones, in two levels, fixed the 1 us runs below
but left the four-lane tables run as low as 97.00%.

The change adds 15 flops at two lanes (the tick and two 4-bit counts, two ``slots_full`` bits)
and 12 at four. The new term on the arbiter's owner update is one gate beside ``aged_found``,
from registers and the candidates' own OR. On the synthesized netlists with ideal wires
(the open static timing tool, SS libraries, the functional constraints) the owner register's
slack went from 125.2 to 188.6 ps and the worst arbiter endpoint from 25.4 to 48.5 ps; the
synthesis reports' worst paths lie in other units on both.

The old bench on the changed RTL closes the two listed misses of the derivative: 99.56% at two
lanes and seed 14, and 99.59% at four lanes and seed 7. Their rows in ``signoff/pending`` are
removed.

Other runs
~~~~~~~~~~

``make sim`` at A two and four lanes and at the derivative two and four lanes: every run
passes, with the figures of f0562b8 except the workload and tables runs, and the allowance run
at the derivative (736.20 to 736.19 Gb/s at two lanes, 735.65 to 735.71 at four). The grant
figures do not move: ``eligible_to_pl_max_cycles`` 7, ``grant_idle_cycles`` 0,
``grant_parked_gap_cycles`` 6 at A and 0 at the derivative, ``grant_r1_wait_cycles`` 167 and
164 with 2 packets ahead at four lanes. The written bound on an aged packet behind preferred
lanes grows from 96 to 480 cycles. ``make bench-seeds`` (A and the derivative, two and four
lanes) passes, the derivative's 1 us runs at 755.27 Gb/s. ``make xcheck`` passes at A and the
derivative. ``make loaded-check`` passes (loaded from 16 reads at both windows), and with its
probe held to 16 reads it fails on f0562b8's derivative (``LOADED MISMATCH cycle 4536: lane 1
out_loaded 0 at 16 reads, window 512``).

Not checked
~~~~~~~~~~~

With the uneven mix and a window of 20,000 cycles the derivative's 1 us runs miss 755 Gb/s on
f0562b8 (``payload_gbps_1us`` 753.76 to 754.74 at 8 of 10 points, seeds 1, 5, 8, 12 and 14) and
on the change (754.48 to 754.74, and ``payload_gbps_1us_short`` 754.18 to 754.82 at four
lanes). At 1 us every lane has far more than 16 reads outstanding, so every lane is preferred
and the round robin returns, and a lane that drained earlier refills its pipeline from the
port while another lane holds the bus. Those runs keep their uniform mix and 5,000-cycle window.
The fault report's own table traffic (256 B elements, tables of 4 to 16 entries) with the
uneven mix reads 93 to 99% on both RTLs, bound by the table walkers' supply of one lane; with a
uniform mix it reads 98.03% at the derivative's four lanes and seed 1 on f0562b8 and 99.26% or
more with the change.

Layout and sign-off timing, coverage, mutants, gate simulation and the message model with the
new rule were not run. Sign-off's mutant draw may change with the new logic, so the mutant rows
of ``signoff/pending`` are unchecked. The change to the grant rule has had no review of its own.
