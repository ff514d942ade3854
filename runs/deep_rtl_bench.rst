RTL and bench of the deep read window derivative
================================================

These runs took the derivative's RTL (commits a08abac to 5430721) and bench
(cada2ef, 171f0a2) to their freeze. Simulations are the bench in the simulator
through ``scripts/run_bench.py``, seed 1 unless named, and synthesis is
``make synth`` at four threads.

Release 1.0's netlist
---------------------

The first form chose the request-info FIFO with a generate ``if`` in the lane,
so that release 1.0's register FIFO sat in a generate block. Its 2,804
registers and 64 clock gates were renamed from ``g_lane[L].u_lane.u_req_info``
to ``g_lane[L].u_lane.g_info_registers.u_req_info``. The netlist was otherwise
the same (removing the scope name from it gave release 1.0's md5), but the
layout database orders instances by name, so the layouts moved: revision A
still passed its gate (setup +9.3 ps at SS), and revision B's route stage
stopped with 202 tracks of global-route overflow against its bound.

The SRAM form now stands in a generate block inside ``sgl_req_info``, and the
register form stays at the module's top level with its entry loop bounded by
the parameter. With the defaults the synthesized netlist is byte-identical to
release 1.0's::

    make synth FLOW=build/synth_check_a THREADS=4
    66a9f3a44699901aa6d21f0a16627683  build/synth_check_a/synth.v

Grant age period at the 100-cycle host
--------------------------------------

The rule ``3P + 1 >= L + 20`` gives ``P`` = 40 at the bench's 100-cycle host,
where release 1.0's constant is 32. The tables run on the derivative (two
lanes, before the FIFO fix below, which changes no grant) read:

===== ================ =================
seed  ``P`` = 40       ``P`` = 64
===== ================ =================
1     99.90%           99.86%
5     99.94%           100.00%
8     99.69%           below 99%: FAIL
12    99.67%           99.54%
===== ================ =================

A longer period keeps the parked grant on a fresh packet for longer, as in
the review's case D1. The bench therefore programs the smallest period that
meets the rule at 100 cycles and rounds up to a power of two only above 100
cycles (512 at 1,475). Beyond seed 12 the run is marginal at both periods:
seed 14 at two lanes gives 98.98%, and four-lane seed 7 98.81%. Release 1.0's
tables run was judged at seeds 1 to 12 (``runs/tables_seeds.rst``); the
derivative's was run at 1 to 12 at two lanes.

Request-info FIFO head
----------------------

A unit test (``make req-info-test``) holds the SRAM FIFO at 512 entries to a
reference queue and requires its head to be valid whenever it holds an entry,
since the specification has it give one entry in every cycle. The first form
failed at seeds 1 and 2::

    head_valid 0 with 2 entries

An entry waiting alone in the write register lost its bypass when a
returning bank read took the front's insert slot, and was then read from its
bank a cycle late. The bench's runs passed, because the bubble costs a cycle
and no data. The entry now enters the front beside the returning read where
the front has room for both. The test passes at seeds 1 to 40, and a copy with
the bypass tied off fails every seed (``head_valid 0 with 3 entries``).

Grant age writes at four lanes
------------------------------

At four lanes with the derivative's defines, tables, info_fifo and allowance
failed::

    lane 3 granted wqe 1018 qp 159 at byte 0, last read 76 cycles old, while
    lane 0's wqe 1000 qp 56 waited at byte 0, last read 185 cycles old

The bench's register check wrote ``GRANT_AGE`` = 0xFFFF_F5A3 (a period of
1,443), then 0 (4,096), then the run's 40, and took 40 as in force at once. The
specification lets a write wait for the next copy, which came 1,443 cycles
after the first write, so the engine was right not to count the packet as
aged. The packet builder now allows for every period that may still be in
force, and the derivative's register checks run after the traffic, as release
1.0's do. Every run then passes at two and four lanes on the derivative (17
runs each) and on release 1.0 (12 runs each), with release 1.0's figures
unchanged.

Packet builder buffer
---------------------

The latency and credits runs set the packet builder's buffer, which had no
effect after the power-up reset. The builder now takes a new size at the next
clock edge. Each run fails once on a buffer too small for it (a temporary
edit, not committed)::

    latency, buffer 2: BENCH FAIL cycle 1531: wqe 1000 qp 2: completion beat of
      cycle 1522 reached pl_ after 9 cycles
    credits, buffer 0: BENCH FAIL cycle 31296: traffic not finished 30000 cycles
      after the drain began

Latency passes at a buffer of 4 (8 cycles, the limit) and credits at 1, so the
credits run shows only a deadlock, which is weak evidence for its size.

Mutants and coverage of the derivative
--------------------------------------

Sign-off's draw on the derivative's twelve runs caught 26 of 30 at first.
Mutant 29 (the grant latency mutant of release 1.0's record) survived because
the grant_latency run is not among the twelve. The one-queue-pair phase of
workload_1us now runs on the last lane and times each first beat from its
packet's eligibility, and catches it. With that, 27 of 30 and 19 of 20 in
control logic are caught; lines 99.35%, branches 98.35%. Survivors:

* 4 and 19, release 1.0's mutants that reach no port (``make mutant-formal``).
* 15 (``sgl_req_info.sv``, ``!pop`` inverted in ``full && !pop`` of
  ``full_next``, lane 0).
* 101 (``write_index`` loaded in every cycle rather than on a push, lane 1).

Mutant 15 can reach a port. A full FIFO with no pop gives ``full_next`` 0 in
the mutant, where it should be 1. With no complete packet in the lane, a full
window is the only term that sets ``packet_ready`` and the full-window term of
``packet_aged``. The mutant therefore holds them high for one cycle, the cycle
after the push that fills the FIFO, and then clears both. A first beat that is
not sent in that cycle is never offered again, because the FIFO pops only as
the packet's beats leave, and the landing FIFO stops returning completion
credits as well, so the lane deadlocks. The first phase of window_1us has such
a packet (1,024 reads of 4 B), but the bus was free and lane 0 sent its first
beat in that one cycle, so the mutant passed.

A second phase of window_1us now sends the same packet while lane 1 holds the
bus inside a 4 KB packet, stopped there with the payload credits held and none
left in the engine. Once lane 0 has issued no read for 400 cycles with reads
still to issue, the credits are returned, and lane 0's packet must be granted
within 16 cycles of the end of lane 1's packet. The phase is a patch of the
bench only, with the derivative's defines at two lanes:

=================== ================================ ================================
RTL                 window_1us, bench seeds 1, 5,    at seed 1
                    8 and 12
=================== ================================ ================================
as written          4 of 4 pass                      granted 1 cycle after lane 1's
                                                     packet ended
mutant 15           4 of 4 fail                      not granted, and 479 of its reads
                                                     never issued
=================== ================================ ================================

The mutant fails so::

  BENCH FAIL cycle 25078: wqe 1012 qp 60, its window full, was not granted within 16 cycles
    of the end of lane 1's packet
  BENCH FAIL cycle 65079: traffic not finished 40000 cycles after the drain began

With the patch, every run of the derivative passes at seed 1 (17 of 17, the
twelve and the five of ``tests/cases``). window_1us also passes at seeds 1, 5,
8 and 12 at four lanes, and at two lanes on the RTL with ECO 1 applied and the
derivative's defines. Mutant 101 passes every run at seed 1 and window_1us at
seeds 5, 8 and 12. Sign-off's draw was not run again on the patched bench.

Mutant 101 cannot reach a port. The banks write only while ``write_valid`` is
high, in the cycle after a push, and then both forms hold the ``bank_pointer``
of the push. Two proofs in ``formal/`` (``make mutant-formal``) show it at the
derivative's size (42 bits, 512 entries, in SRAM). The mutated module is made
from the draw's edit by ``formal/write_index_mutant.sed``.

=================== ================================== ==================================
job                 model                              statement
=================== ================================== ==================================
req_info_miter      ``sgl_req_info`` against its       Outputs, registers and bank pins
proof               mutant, every input free, one      are equal in every cycle, except
                    power-up state but for             the write address and data while
                    ``write_index``, banks cut at      the write enable is low. A
                    their pins, read data equal        structural query shows that no
                                                       bank pin depends on read data.
bank_address_miter  two banks (``sgl_mem_elem`` and    Read data and every word are
proof               its macro model), write address    equal in every cycle.
                    and data shared only while the
                    write enable is high
=================== ================================== ==================================

Neither proof needs a reset. A k-induction depth of 2 closes both on
smtbmc with Z3, in 1 s and 37 s. The bad inputs (``make mutant-formal-bad``)
fail as required:

========================================== ============================================ =====
bad input                                  failure                                      time
========================================== ============================================ =====
miter with the write address compared in   write address differs, step 1, from equal     1 s
every cycle                                indices
miter against the whole write register     ``head_data`` differs, step 2                 0 s
loaded in every cycle, outputs only
bank proof with the write address free     a word differs, step 1                       13 s
while the write enable is high
========================================== ============================================ =====

The same two make runs repeated the eight proofs of mutants 4 and 19, which
passed (2 to 67 s each, 4 min 19 s for all ten), and their six bad inputs,
which failed (1 min 53 s for all nine), one job at a time. Scan chains exist
only in the netlist, where a shift would show the mutant's index at
``scan_out``, so the proofs cover the functional mode.

Revisions A and B from main
---------------------------

With the derivative's RTL, bench and flow scripts in place (6d14dfb), A and B
were built again at eight threads in the working build, each stage redone
where its inputs had changed. Their netlists and final DEFs are byte for byte
release 1.0's (c5463cf)::

    66a9f3a44699901aa6d21f0a16627683  build/flow/synth.v
    8c20502734b6a8d547657ebac22c5935  build/flow/scan_stitch.v
    e7b8a71eedb41426a5b0575fba1bc086  build/flow/final.def
    1175e9526fdbadbad002af7d05a303f3  build/flow_b/final.def

Both gates pass, and release 1.0's sign-off results stand for them. After the
derivative's last flow change (3b02d70), ``make views`` rebuilt A and B in the
working build at eight threads once more, and gave the same four md5 sums. No
whole sign-off run of A or B was made on main.
