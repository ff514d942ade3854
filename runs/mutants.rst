Surviving mutants
=================

On the RTL with the grant rule of this release, the sign-off's mutant check caught 27 of the
30 mutants of its general draw (90%, at least 85% needed) and 20 of 20 in control logic with
the bench as it was. Three survived every testbench run: 4, 19 and 29. Mutant 29 is new with
the grant rule, and the bench's ``grant_latency`` run now catches it, which gives 28 of 30.
Mutants 4 and 19 cannot reach a port after reset, so no test can catch them, and each is
instead proved unobservable by a compositional proof.
On the RTL before the grant rule the draw numbered the key check mutant 5, and caught 28 of
30 with 5 and 19 surviving.

The equivalence checker gave no answer on the whole design for mutants 4 and 19 (see the
last section), so the open model checker stands in for this step: SymbiYosys with the Yosys
SystemVerilog front end and the smtbmc engine on Z3, and the Yosys equivalence passes for
one step. ``make mutant-formal`` runs every proof into ``build/formal`` and fails unless each
ends in PASS. ``make mutant-formal-bad`` runs the bad inputs and fails unless each ends in
FAIL.

Both proofs take the mutated module from ``scripts/mutate_rtl.py``, the edit that the
sign-off draw describes, and rename it so that the original and the mutant can be compared
in one model. The RTL files are read as written, and the proof's own files are in
``formal/``.

Mutant 4
--------

Bit 1 of the key check's ``spacing`` count is stuck at 0 in ``spacing - 2'd1`` in lane 1
(``rtl/sgl_key_check.sv``), so the count falls from 3 to 0 in one cycle where it should take
three. The count gates ``elem_ready`` only, and a difference can matter only if the
prefetcher offers an element in the second or third cycle after an accept. Its delivery
cycle (idle, request, data, valid) cannot do that. Between the prefetcher and the key check
there is only wiring, through ``gorgonea_sgl`` and ``sgl_lane``, and ``elem_ready`` has no
other load.

The proof has three parts.

======== =================================== ===============================================
part     model                               statement
======== =================================== ===============================================
spacing  ``sgl_prefetch``, 2 and 4 lanes,    For every lane, if ``elem_valid`` and
         every input free, ``rst`` included, ``elem_ready`` are both high in cycle t,
         from any state                      ``elem_valid`` is low in cycles t+1 to t+3.
ready    ``sgl_prefetch`` as written against Every wire and register of the two other than
         a copy whose ``elem_ready`` is      the ready wires is equal, so the prefetcher
         masked with its own ``elem_valid``, reads ``elem_ready`` only while
         2 and 4 lanes                       ``elem_valid`` is high.
miter    ``sgl_key_check`` against its       Every output is equal in every cycle, with
         mutant, same inputs, one power-up   ``elem_ready`` compared while ``elem_valid``
         state, reset in the first cycle     is high, and so are the region macro pins.
======== =================================== ===============================================

The spacing property is written once, in ``formal/elem_spacing_monitor.sv``. The spacing
proof asserts it at the prefetcher's element ports through a bound checker, and the miter
assumes the same module, once with the ``elem_ready`` of each copy, on the same signals.
Because the spacing proof leaves ``elem_ready`` free, it holds for either copy's ready. The
miter cuts the four region macros at their pins, so that read data are free and assumed
equal between the copies while the pins are asserted equal. It also asserts that every
register of the key check other than ``spacing`` stays equal between the copies, and that
the two counts are equal or one of the pairs (1, 0), (2, 0) and (1, 3) of original and
mutant. These assertions make the comparison inductive.

Together the three parts give the result. In a run that starts with a reset, the
prefetcher offers elements no sooner than the count allows, the two key checks then give
equal outputs and ready while valid is high, and the prefetcher reacts alike to both. Every
other unit therefore sees the same inputs.

Mutant 19
---------

The write clock of context macro 3 (``g_group[3].u_context``, ``rtl/sgl_mem_ctx.sv``) is
inverted. The macro's model (``tb/models/fakeregfile_32x46.sv``) writes on the rising edge
of ``wclk`` and registers the read word on the rising edge of ``rclk``, reading the old word
when both edges meet one address. With ``wclk`` inverted the write happens half a cycle
early, at the falling edge inside the cycle whose rising edge would write it. The two can
differ only when a read at that rising edge addresses the word being written.

======== =================================== ===============================================
part     model                               statement
======== =================================== ===============================================
access   ``sgl_wqe_intake`` and              After the first cycle, which is a reset cycle,
         ``sgl_prefetch`` wired as in the    no context macro (every group) has read and
         top, 2 and 4 lanes, every input     write enable high with equal read and write
         free, ``rst`` included              address in one cycle.
pins     the same                            The context macro pins have no path from an
                                             input that does not pass a flip-flop.
miter    ``sgl_mem_ctx`` with the macro      The read data are equal at every step of the
         model against its mutant, both      global clock.
         clock edges, pins from rising-edge
         registers
======== =================================== ===============================================

The access proof needs the slot bookkeeping of each lane as assertions of its own, so that
k-induction can close. They state that a lane's used count equals the allocated slots not
yet freed plus the free in flight, that a slot is received only while allocated, that a
slot being closed or still open in the intake is not received, and that the prefetcher
views or delivers only a received, allocated slot. An allocation at the slot being read
would need every slot of the lane in use, and then the intake stalls. The pins check is a
structural query on the same model (``formal/pins_registered.ys``). It also runs the query
on the intake's ``push`` once, where it must find ``wqe_valid``.

The miter runs with the clock free at every step of the global clock, so both edges and
any waveform are covered. Its pins come from registers on the rising edge, as the pins check
shows for the design, and it assumes the access property at those pins. The run starts in
the low phase with one read word in both macros and equal contents, except that the
mutant already holds the word that a pending write carries. It asserts the same relation at
every step.

Mutant 29
---------

``allowance_ok_next`` is stuck at 0 in ``!allowance_ok_next`` of lane 0's ``packet_aged``
(``rtl/sgl_segmenter.sv``), so lane 0 counts as aged all the time, idle or not. By the grant
rule a packet that is not aged then waits while lane 0 is aged, so every other lane's packet
is held back until it ages itself, 97 to 128 cycles after its last read. No run saw it,
because the latency run uses lane 0 alone and times a payload beat from its completion beat
once the bus is held.

The ``grant_latency`` run sends its traffic on the last lane alone, so that no other lane can
have a preferred packet, and asserts that each packet's first payload beat comes at most 8
cycles after the last of the events that make it eligible at the ports: its last read on
``req_``, the completion beats of that first payload beat on ``cpl_``, the previous packet's
eop on ``pl_`` and a payload credit. The bound is the interface's latency bound, 6 cycles from
``cpl_`` to ``pl_`` with the bus held and 2 for the grant.

=============================== =================================== ==========================
RTL                             bench seeds 1 to 12, 2 and 4 lanes  worst
=============================== =================================== ==========================
as written                      24 of 24 pass (also seeds 13 to 60) 7 cycles
mutant 29 (mutate_rtl.py 29)    24 of 24 fail                       77 to 123 cycles at the
                                                                    first failure
=============================== =================================== ==========================

At bench seed 1 with two lanes the mutant fails so::

  BENCH FAIL cycle 1637: lane 1 alone: wqe 1000 qp 33 sent its packet at message byte 0 107
    cycles after the completion beat of message byte 0

With the run in the bench, ``signoff run ... --only bench,mutants`` read 16 of 16 bench items
and caught 28 of 30 mutants (93.3%), mutant 29 by ``grant_latency``, and 20 of 20 in control
logic. Mutants 4 and 19 remain the draw's survivors.

Results
-------

All from ``make mutant-formal`` and ``make mutant-formal-bad`` on the RTL with the grant rule
(commit a9cff53 and the proofs of the commit after it), one thread each, beside a layout run. A job is named by its file in ``formal/`` and its task.

============================ ========================================== ====== ========
job                          engine                                     result time
============================ ========================================== ====== ========
element_spacing lanes2       k-induction, depth 6                       PASS   24 s
element_spacing lanes4       k-induction, depth 6                       PASS   36 s
prefetch_ready 2             equivalence by induction                   PASS   15 s
prefetch_ready 4             equivalence by induction                   PASS   19 s
key_check_miter proof        k-induction, depth 8                       PASS   5 s
context_access lanes2        k-induction, depth 3                       PASS   63 s
context_access lanes4        k-induction, depth 3                       PASS   71 s
context_edge_miter proof     k-induction, depth 4, both edges           PASS   15 s
============================ ========================================== ====== ========

The runs end so::

  key_check_miter proof: successful proof by k-induction.  DONE (PASS, rc=0)
  context_access lanes2: successful proof by k-induction.  DONE (PASS, rc=0)
  context_edge_miter proof: successful proof by k-induction.  DONE (PASS, rc=0)
  prefetch_ready 2: Of those cells 14067 are proven and 0 are unproven.

Each check was seen to fail on a bad input, which ``make mutant-formal-bad`` repeats.

============================== =============================================== ================
bad input                      failure                                         time
============================== =============================================== ================
spacing asserted as 4 cycles   element offered 4 cycles after an accept,       33 s
                               step 4
ready masked with the other    88 of 14067 compared bits unproven, among       71 s
lane's valid                   ``free_request`` and ``free_slot``
key check miter without the    ``elem_ready`` differs while ``elem_valid``     4 s
spacing assumption             is high, step 7
access asserted for any        read and write of context macro 0 in one        8 s
address (bounded, depth 16)    cycle, step 7
macro miter without the        read data differ, step 1                        2 s
access assumption
macro miter with pins not      contents differ, step 2                         2 s
registered
pins query on the intake's     finds ``wqe_valid`` (run inside every access
``push``                       job)
============================== =============================================== ================

Before the proofs were final, two runs failed for a reason that the record keeps. The key
check miter started from an arbitrary equal state without a reset and failed at step 1 with
a count of 3 and no accept before it, so the mutant does show before the first reset. The
miter now starts with a reset cycle. The access property failed at step 0 for the same
reason and now starts with a reset cycle as well. PDR (``abc pdr``) on the access property
alone, without the bookkeeping assertions, ran for 12 minutes, and for about 7 minutes with
the slot fill views and the read grant cut, without an answer, and both runs were stopped.

What the proofs do not cover
----------------------------

- The synthesized netlist against the RTL, which is sign-off's equivalence check.
- The state before the first reset. A power-up state with the count at 3 can show mutant 4
  before the first reset, and for mutant 19 a collision that the power-up values of the pin
  registers put on the macro in the first reset cycle is not covered. After that cycle the
  macro miter assumes one read word in both macros.
- Registers behind clock gates are left free in the spacing and access proofs, a superset
  of their behaviour. The ready equivalence keeps them and compares the gates' enables.
- The macros are their behavioural models from ``tb/models``. The region macros of the key
  check miter are cut at their pins.
- The sign-off's mutant check does not read these proofs and still counts both mutants as
  survivors. ``signoff/pending`` no longer lists them.

Earlier whole-design equivalence
--------------------------------

``make mutant-proof`` synthesizes each mutant's RTL and compares the netlist with a
reference of the unmutated RTL from reset, with registers free, both resets held for 8
cycles, ``scan_en`` and ``test_mode`` at 0 and macros compared at their pins
(``tools/mutant_equiv.yaml``). It gave no answer for either, on the RTL before the grant rule,
where the key check mutant was numbered 5.

============ ======================================================= ==================
mutant       result                                                  wall time
============ ======================================================= ==================
5            no answer (exit 2): the search found no relation        1,377 s of 1,800 s
             between the registers before its share of the budget
19           stopped after 120 s with no answer                      120 s
============ ======================================================= ==================

The checker's own lines for mutant 5 are kept with its notes in the tools folder. On a small
design with an 8-word memory written on the falling edge in one copy and on the rising edge
in the other, and never read at the address being written, it gave no answer whatever start
values it was allowed, which is why mutant 19 went to the open model checker.

The sign-off's mutant check (``--only mutants`` or ``--only bench,mutants``) over the
changes of this record:

============================ ============== ============== ==================
draw                         RTL before     grant rule,    grant rule, with
                             grant rule     bench before   ``grant_latency``
============================ ============== ============== ==================
general, caught              28 of 30       27 of 30       28 of 30
control logic, caught        20 of 20       20 of 20       20 of 20
survivors                    5, 19          4, 19, 29      4, 19
============================ ============== ============== ==================
