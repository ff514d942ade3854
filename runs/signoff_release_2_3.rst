Release 2.3 sign-off runs
=========================

Release 2.3 changes the payload arbiter's wait bound at four lanes (run record Payload rate at
four lanes) and the testbench. A and the derivative synthesize to release 2.2's netlists, and
``make layouts`` built the three levels from commit 9bcdb3d at eight layout threads to release
2.2's final DEFs (md5 451e3a42 for A, 0460a6ab for B, 19a33cfb for the derivative). Each level
was judged by one whole sign-off run (version 1.6d) with ``--release`` on its layout, from the
working checkout of f4c7f5c, whose later commits change only documents and records::

  signoff run signoff/gorgonea_sgl.toml --release -j 3
  signoff run signoff/gorgonea_sgl_b.toml --release -j 4
  signoff run signoff/gorgonea_sgl_deep.toml --release -j 4

The first runs of A and B, side by side with the derivative and the other checks below, ran
the machine out of memory and were killed (exit 137, A after its crossings check and B after its
coverage check). A then ran again beside the derivative, and B after them. The release runs
compare their figures with the record of release 2.2's layouts in ``runs/signoff.csv``, which no
run renewed.

Verdicts
--------

====================== ==========================================================================
level                  verdict
====================== ==========================================================================
``gorgonea_sgl``       SIGNOFF PASS with the release bars, 29 passed; not applicable: frozen,
                       antenna, rebuilt, levels, faults
``gorgonea_sgl_b``     SIGNOFF PASS with the release bars, 30 passed; not applicable: antenna,
                       rebuilt, levels, faults
``gorgonea_sgl_deep``  SIGNOFF PASS with the release bars, 29 passed; not applicable: frozen,
                       antenna, rebuilt, levels, faults
====================== ==========================================================================

The record check passed at every level (33 of 33 items at the derivative): each figure equals
release 2.2's, as in the table of ``runs/signoff_release_2_2.rst`` (setup +10.6, +12.3 and
+17.3 ps at SS, hold +6.4, +5.6 and +5.7 ps, port-register skew at SS 29.5, 12.4 and 16.0 ps,
IR drop 1.16 and 1.52%, 1.35 and 0.96%, 1.18 and 1.54% on ``VDD`` and ``VSS``, power 102.93,
103.51 and 119.32 mW, 26 of 30 mutants, 19, 19 and 18 of 20 control mutants). The bench's
grant runs at two lanes read a longest wait of 128 cycles and no handover bubble.

Other checks of the same layouts and RTL
----------------------------------------

============================================= ==========================================================
check                                         result
============================================= ==========================================================
own clock tree check                          B and the derivative pass in both modes at SS, TT and FF;
                                              A fails at SS in ``func`` as in release 2.2: 9 gated SRAM
                                              clock pins 35.1 to 42.4 ps after the port registers' mean
                                              (limit 33.9 ps); TT, FF and ``shift`` pass
SLVT share, utilization, scan shift, spares   pass at every level (SLVT 5.6, 6.1 and 5.7%; scan-inserted
                                              cells 57.1% of B's free area, 57.3% of the derivative's)
early runs and floorplan checks, every level  pass; the derivative's south band at 87.1% of its free
                                              rows against the 88% ceiling
pins against release 1.3, every level         pass (1,781, 1,781 and 1,789 pins and the die area)
B's pins against A                            pass (1,425 south, 84 east, 141 west, 129 north)
B's final netlist against A's                 EQUIVALENT, register by register
memory gate tests, and their bad input        pass, and each of the 11 bad-input cases fails
bench seeds 4, 5, 6, 8, 10, 12, 15, 16 (and   pass but the listed misses: the table-fed 256 B run on
14)                                           the uneven mix at A's seeds 4, 5, 6, 10 and 16 and the
                                              derivative's 4, 12, 15 and 16
============================================= ==========================================================

These ran from the same working checkout, one by one, through ``make REVISION=... early
check-floorplan own-checks``, ``make compare-pins compare-pins-release equivalence-b``, ``make
mem-gate-test mem-gate-test-bad`` and ``make bench-seeds`` for A and the derivative. The test
command (``.ci/run``) passed on an empty clone of f4c7f5c with an empty home folder in 1,487 s;
its final DEFs equal those above, its early runs passed and A, the derivative and B against A
were EQUIVALENT.
