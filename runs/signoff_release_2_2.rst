Release 2.2 sign-off runs
=========================

Release 2.2 lays out revisions A and B and the deep read window derivative again from the RTL
whose payload grant goes by whether the host holds a lane's data (run record Payload grant by
host data). ``make layouts`` built the three levels from commit cf1fa92 at eight layout threads
(final DEFs md5 451e3a42 for A, 0460a6ab for B, 19a33cfb for the derivative), and each level
was judged by one whole sign-off run (version 1.6d) with ``--record`` on its layout, through
``make REVISION=... signoff-revision``::

  signoff run signoff/gorgonea_sgl_b.toml -j 6 --record
  signoff run signoff/gorgonea_sgl_deep.toml -j 6 --record
  signoff run signoff/gorgonea_sgl.toml -j 4 --record

B and the derivative ran side by side from the working checkout of 73ddac9 and A beside them
from c12d01f; the commits after cf1fa92 change only documents, records and
``signoff/pending`` rows of the project's own keys. A first ``make signoff`` with
``--release --record`` stopped at once on each level with SIGNOFF ERROR ("CI and releases compare
figures with the record; write it in a run of your own"), so no run applied the release bars.

Verdicts
--------

====================== ==========================================================================
level                  verdict
====================== ==========================================================================
``gorgonea_sgl``       SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                       faults, record
``gorgonea_sgl_b``     SIGNOFF PASS, 29 passed; not applicable: antenna, rebuilt, levels, faults,
                       record
``gorgonea_sgl_deep``  SIGNOFF PASS, 28 passed; not applicable: frozen, antenna, rebuilt, levels,
                       faults, record
====================== ==========================================================================

Figures
-------

============================= ============ ============ ============ =========================
figure                        A            B            derivative   bound
============================= ============ ============ ============ =========================
setup WNS, SS                 +10.6 ps     +12.3 ps     +17.3 ps     0
hold WNS, every mode, corner  +6.4 ps      +5.6 ps      +5.7 ps      0
port-register skew, SS        29.5 ps      12.4 ps      16.0 ps      33.9 ps
IR drop VDD, VSS              1.16, 1.52%  1.35, 0.96%  1.18, 1.54%  3% per rail
power, workload run           102.93 mW    103.51 mW    119.32 mW    140, 140, 160 mW (goals)
payload rate, workload        755.27 Gb/s  755.27 Gb/s  755.27 Gb/s  755 Gb/s
completion-port use, tables   99.88%       99.88%       99.64%       99%
grant idle, G1                0            0            0            2 cycles (goal)
grant runs: longest wait      128 cycles   128 cycles   128 cycles   96 + one packet each
grant runs: handover bubbles  0            0            0            0
line, branch coverage         99.56, 98.53 99.56, 98.53 99.65, 98.77 90%
mutants caught                26 of 30     26 of 30     26 of 30     85%
control mutants caught        19 of 20     19 of 20     18 of 20     70%
synthesized cells             66,422       66,422       64,836       \
placed cells                  89,815       88,231       83,765       \
cell area                     15,198.2 um2 15,045.9 um2 13,965.3 um2 \
router violations             0            0            0            0
============================= ============ ============ ============ =========================

The derivative's 1 us figures (``payload_gbps_1us``, ``_one_qp`` and ``_short``) read 755.27 Gb/s
on the uneven queue-pair mix over 20,000 cycles. A's port-register skew is the thinnest margin:
its tree puts groups of 6 or more SRAM clock gates behind feed buffers (run record Payload grant
by host data, Layouts). Surviving mutants: 4, 13 (12 at the derivative), 17 (18 at the
derivative) and 30 of the main draw, 99 of the control draws of A and the derivative and 103
of the derivative's, each in ``signoff/pending``.

Other checks of the same layouts and RTL
----------------------------------------

============================================= ==========================================================
check                                         result
============================================= ==========================================================
own clock tree check                          B and the derivative pass in both modes at SS, TT and FF;
                                              A fails at SS in ``func``: port registers 29.7 ps from
                                              their mean, 9 gated SRAM clock pins 35.1 to 42.4 ps
                                              after it (limit 33.9 ps); TT, FF and ``shift`` pass
SLVT share, utilization, scan shift, spares   pass at every level (SLVT 5.6, 6.1 and 5.7%; scan-inserted
                                              cells 57.1% of B's free area, 57.3% of the derivative's)
floorplan check, every level                  pass; the derivative's south band at 87.1% of its free
                                              rows against the 88% ceiling
pins against release 1.3, every level         pass (1,781, 1,781 and 1,789 pins and the die area)
B's pins against A                            pass (1,425 south, 84 east, 141 west, 129 north)
B's final netlist against A's                 EQUIVALENT, register by register
memory gate tests, and their bad input        pass, and each of the 11 bad-input cases fails
bench seeds 5, 8, 12 (and 14)                 pass but the listed misses: A's table-fed 256 B run at
                                              seed 5 (98.00%), the derivative's at seed 12 (98.60%)
============================================= ==========================================================

The test command (``.ci/run``) passed on an empty clone of c12d01f with an empty home folder and
a cleared environment in 2,406 s, beside A's record run; its final DEFs equal those above, its
early runs passed and A, the derivative and B against A were EQUIVALENT.
