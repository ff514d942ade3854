Stepping 2: the runs that set the memory gates, the spare groups and the closure
================================================================================

Every run below is a whole layout flow (``make flow``, eight threads) of revision A, B or the
derivative on stepping 2's RTL, in one build folder that each run overwrote, or a sign-off run
on such a layout. Figures are the flow gate's (the flow's own extraction) unless they are
marked as sign-off's. The commits named hold the RTL and flow that each run read, or the
commit before them with the change in the working tree.

Memory clock gates at the clock tree stage
------------------------------------------

============================================ ========= ========= ====================================
run (what changed)                           setup SS  hold FF   SRAM clock pins (own check)
============================================ ========= ========= ====================================
gates at the macro pins, fed by arrival      +5.1 ps   +1.7 ps   not run
alone (88e6a70, no spares)
feeds with an edge within 60 ps at the gate  +5.5 ps   +6.3 ps   TT: 5 macro pins at 77 ps of slew,
                                                                 over 60 (ICGx2 on a 25 fF pin)
edge at the macro pin counted too, 70 ps     +5.3 ps   +7.5 ps   SS: one pin 38.6 ps early, limit 33.9
bound
soft bound of 60 ps, two ps of error per ps  -5.8 ps   +6.5 ps   SS: 50 within -17.4 to +20.1 ps;
over                                                             register paths 5.8 ps short
RVT sizes among the choices                  +9.8 ps   +6.1 ps   SS: two pins of one bank 43 ps early
delay buffer where no feed comes within      +5.8 ps   +6.1 ps   SS: 50 within -18.2 to +15.8 ps,
20 ps ahead (two gates of A, 1ea6152)                            slew at most 71.5 ps; TT: -15.3 to
                                                                 +8.0 ps, at most 59.9 ps
============================================ ========= ========= ====================================

The gate stands at its macro's clock pin and is fed from a tree net up to four levels above the
leaf of the macro's nearest flop. The steps between those levels are about 50 ps, and a long
feed wire that is slow on the placement's estimated wires comes out early once routed, which
the first runs showed as pins 38 to 43 ps ahead of the port registers. The RVT sizes fill part
of the steps, and the delay buffer in front of the gate mends the rest; on the extracted wires
of the ECO stage a gate may still take another size, within an edge of 75 ps at SS. The
resizing found no better size in any run.

Sign-off on revision A before the spare cells (build/signoff/gorgonea_sgl, the layout of the
second run above): 27 checks passed, the record check failed on the figures that stepping 2
changes, as it must before a record run. ``power_mw`` 100.82 against release 1.3's 298.56,
the macros 65.24 of it (60 of allowance); setup at SS +15.0 ps and hold at FF +5.8 ps on
sign-off's extraction.

Spare groups
------------

================================================ ================= ================= ==========
run                                              A: overflow at    derivative:       flow gate
                                                 global route,     overflow, setup
                                                 setup there
================================================ ================= ================= ==========
no spares                                        12 tracks,        18 tracks,        pass, pass
                                                 +5.1 ps at the    +5.1 ps at the
                                                 gate              gate
groups moved beside their units and legalized    110 tracks,       16 tracks,        pass, pass
alone (kept)                                     -47.4 ps          +6.1 ps
other cells placed again around the held groups  101 tracks,       16 tracks,        pass, pass
                                                 -32.9 ps          -10.7 ps
================================================ ================= ================= ==========

The derivative's overflow before the spare groups was already 12 to 18 tracks against release
1.3's 8: the new netlist (ECO 1's logic, the gates and their enable nets at the bank clock pins)
placed differently. In the first runs without spares it stood in the band above the bank row by
the north pins (119 to 125 um, 136 to 142 um) and at a bank pin edge at 124 um; in the final
layout its 17 tracks lie in 17 gcells at bank pin edges and channels of the bank rows (x = 40 to
149 um, y = 88 to 133 um). The route stage now starts detailed routing within 20 tracks on the
derivative; detailed routing cleared every overflow with no violation in every run here.
A placement again around the held groups moved the figures by a few tracks either way and
was left out.

The derivative's sign-off
-------------------------

The first record run of the derivative (layout of 35b3515) failed two checks and was stopped:
``electrical`` read one hold buffer on the ``scan_in[0]`` path (hold37503) at 364 ps of slew at
SS against the library's 320 ps, and ``slack`` read that path 11.0 ps short in ``func`` at SS
(three endpoints, 26.4 ps in all). The repairs before routing run on estimated wires and the
ECO stage repaired timing only. The derivative's ECO stage now also repairs slew on the
extracted wires: with a margin of 20% it rerouted 1,891 nets and left setup 5.3 ps short at
SS (flow gate failed), so the margin is 0, which mends only the limit itself.

Sign-off's mutant draw (record runs)
------------------------------------

A: 27 of 30 caught in ``all``, survivors 4 (key check spacing, proved not to reach a port by
``make mutant-formal``), 17 (a read gate's ``gate_on`` stuck at 1, which clocks the macro on
every cycle: power only, no function) and 30 (release 1.3's 29); 20 of 20 in control logic.
The derivative's stopped record run had drawn 4, 18 (the same gate mutant), 30 and, in
control logic, 102 (the request-info FIFO's ``push`` stuck at 1 in the write index logic).
The pending list gives the test that should catch each.

Revision B's port registers
---------------------------

B's record run (layout of 35b3515) passed every check but ``clocks``: the port registers spread
34.06 ps from their mean at SS against 33.90 ps allowed, at one register
(``g_lane[0].u_lane.u_key_check.va_last[62]``, 362.2 ps against a mean of 328.1 ps). The ECO
stage resizes the leaves that clock a port register more than 26 ps after the mean; it took
eleven leaves of B from 27 to 41 ps down to 15 to 30 ps, but that register's leaf only from
30.7 to 29.5 ps, by a BUFx16f two levels above it. A trial with B's resizing from 22 ps and a
BUFx24 among the sizes gave the same 29.5 ps for that leaf (15 leaves resized) and was stopped
and taken back; the miss is listed in ``signoff/pending``.

Record runs
-----------

``runs/signoff.csv`` was renewed by whole ``signoff run signoff/NAME.toml --record -j 6`` runs on
the working build of the layouts that the release commit rebuilds (A and B of 35b3515, the
derivative of 79892af; the flow files of the later commits leave A and B unchanged):

====================== ============== ============================================================
level                  run            verdict
====================== ============== ============================================================
``gorgonea_sgl``       09:37 to 10:19 SIGNOFF PASS, 27 passed; setup +10.5 ps, hold +6.8 ps,
                                      power 101.49 mW
``gorgonea_sgl_b``     10:07 to 10:51 SIGNOFF FAIL on ``clocks`` alone (port skew 34.06 ps at SS);
                                      setup +10.6 ps, hold +4.7 ps, power 100.6 mW
``gorgonea_sgl_deep``  10:45 to 11:31 SIGNOFF FAIL on ``clocks`` alone (port skew 42.6, 40.7 and
                                      41.0 ps at SS, TT and FF); setup +6.9 ps, hold +2.7 ps,
                                      power 115.7 mW
====================== ============== ============================================================

The derivative's own clock tree check on the same layout failed too: the port registers 46.0 ps
from their mean at SS by the flow's extraction, and at SS five element-bank pins of group 2 50 to
54 ps early, at TT six pins 34 to 35 ps off. Its feeds count only the edge at the macro pin,
which let the gates of lane 1's request-info banks come within the bound where the first runs
had them 36 to 38 ps late, but the derivative's tree itself spreads more than release 1.3's.

Hold buffers
------------

``python3 scripts/hold_buffers.py`` on the final DEFs of release 1.3's run (6061fae) and of the
record runs' layouts counts every cell named ``hold<N>`` (the hold repair's buffers) and those on
a chain of hold buffers that ends on a scan input:

============== ========================= =========================
level          release 1.3               stepping 2
============== ========================= =========================
revision A     11,385, 6,497 to a scan   14,635, 8,021 to a scan
               input                     input
revision B     11,237, 6,880             12,545, 6,830
derivative     9,474, 5,075              12,244, 5,392
============== ========================= =========================

By this count release 1.3's A has 11,385 and 6,497, not 11,018 and 6,266, which another count
gave; the same count is used on both sides here. Stepping 2's A takes 3,250 more, 1,524 of them on
scan paths; where they stand was not analysed. Hold buffers are not a target of this job.

The first A record run's rows were overwritten in the working build (a copy of the committed
``runs/signoff.csv`` over it) before they were committed, so release 2.0's run on 4531483 failed
A's record check against release 1.3's rows. A second whole record run of the same layout (final
DEF 92237ce2, 12:44 to 13:33, SIGNOFF PASS, 27 passed, the same figures) renewed them in commit
922239d.
