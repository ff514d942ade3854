Surviving mutants 5 and 19
==========================

The sign-off's mutant check catches 28 of the 30 mutants of its general draw (93.3%, at
least 85% needed) and 20 of 20 in control logic. Mutants 5 and 19 survive every testbench
run. Both are changes that the ports cannot show, so neither can be caught by a better test,
and each was given to sequential equivalence instead. Neither proof finished, so both stay
listed in ``signoff/pending`` (``mutant_5``, ``mutant_19``).

Mutant 5
--------

Bit 1 of the key check's ``spacing`` count is stuck at 0 in ``spacing - 2'd1`` in lane 1
(``rtl/sgl_key_check.sv``), so the count falls from 3 to 0 in one cycle where it should take
three. The count only gates ``elem_ready``, and it only matters while the lane drops the rest
of a faulted WQE, when the key check stays idle. The prefetcher cannot offer a lane elements
faster than the count allows: its delivery cycle (idle, request, data, valid) puts an element
on ``elem_valid`` at most every 4 cycles, which is exactly the spacing that the count keeps.
The mutant therefore shortens the count only in cycles where no element can arrive.

Mutant 19
---------

The write clock of context macro 3 (``g_group[3].u_context``, ``rtl/sgl_mem_ctx.sv``) is
inverted. The write port is driven from registers, so a write on the falling edge stores the
word that the rising edge would store half a cycle later. A read sees the difference only if
it reads the word written at the same edge. A slot's context word is written at the WQE's
first beat and read only after the slot has been closed and seen as received, at least three
cycles later, and the slot is not written again until the lane has taken its last element and
freed it. No port can therefore show the mutant.

Proof
-----

``make mutant-proof`` takes each mutant in turn. ``scripts/mutate_rtl.py`` writes a copy of
the RTL with the mutant applied to the drawn instance alone, through a parameter that only that
instance sets, and fails unless each edited text occurs exactly once. The copy is synthesized
with the project's synthesis script, and the equivalence checker compares that netlist with a
reference of the unmutated RTL from reset, with registers free, both resets held for 8 cycles,
``scan_en`` and ``test_mode`` at 0 and macros compared at their pins
(``tools/mutant_equiv.yaml``). The mutant 5 figures come from the same synthesis, reference and
job run outside make, before the target held them.

============ ======================================================= ==================
mutant       result                                                  wall time
============ ======================================================= ==================
5            no answer (exit 2): the search found no relation        1,377 s of 1,800 s
             between the registers before its share of the budget
19           stopped after 120 s with no answer                      120 s
============ ======================================================= ==================

The checker's own lines for mutant 5 are kept with its notes in the tools folder. They name
156 registers of the reference for which it found no partner, and end with no answer.

The checker did prove the same kind of change on a small design of a 2-bit phase counter and a
redundant spacing count, in under a second. On a small design with an 8-word memory written
on the falling edge in one copy and on the rising edge in the other, and never read at the
address being written, it gave no answer whatever start values it was allowed for registers
without a reset, while it proved the same design against itself. So the checker cannot relate
the two write-clock phases even with the macro's model in place of the box, and mutant 19
needs a proof outside it, on a part of the design small enough for an open model checker.
That proof was not made.

The sign-off's mutant check (``--only mutants``) gave the same figures before and after the
testbench changes of this record, which add a trace line and a window count to the host
model and no new check:

============================ ============== ==============
draw                         before         after
============================ ============== ==============
general, caught              28 of 30       28 of 30
control logic, caught        20 of 20       20 of 20
survivors                    5, 19          5, 19
============================ ============== ==============

Not done: the synthesis of each mutant was not proved against the mutated RTL, which a pass
of the first comparison would also need, and the four-lane build was not mutated.
