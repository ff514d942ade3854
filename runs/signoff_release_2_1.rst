Release 2.1 sign-off runs
=========================

Release 2.1 lays out revisions A and B and the deep read window derivative again from the RTL
that mends five faults of release 2.0 (run record Five faults of release 2.0), with the SRAM
clock gates of B and the derivative behind feed buffers (run record Port-register skew and SRAM
clock feeds). ``make layouts`` built the three levels from commit 8e08de4 at eight layout
threads (final DEFs md5 f56eb599 for A, 0eedab5a for B, 23d4bc3e for the derivative), and each
level was judged by one whole sign-off run (version 1.6d) with ``--record`` on its layout::

  signoff run signoff/gorgonea_sgl.toml -j 4 --record
  signoff run signoff/gorgonea_sgl_b.toml -j 6 --record
  signoff run signoff/gorgonea_sgl_deep.toml -j 6 --record

The runs went two or three side by side on one machine with the working checkout of the
documents after 8e08de4, whose RTL, bench, constraints and flow are 8e08de4's. No run with
``--release`` and no ``make signoff`` was made on release 2.1.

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

Two runs before these did not count. The first record run of A was killed by the machine's
out-of-memory handler after its mutant check, when three sign-off runs and a CI trial ran at
once; it left no verdict, and A's run above was started afresh after the CI trial was stopped.
The first record run of the derivative read SIGNOFF FAIL on ``clocks`` alone, with 16 of 17
items passed::

  fail pending/port_skew/func/*/core_clk: nothing fails under the pending row
    gorgonea_sgl_deep:clocks:port_skew/func/*/core_clk: remove the row

It had read ``signoff/pending`` before the row was removed; its port-register skew passed
(11.2 ps against 33.9 ps), and its figures equal those of the second run.

Figures
-------

============================= ============ ============ ============ =========================
figure                        A            B            derivative   bound
============================= ============ ============ ============ =========================
setup WNS, SS                 +14.8 ps     +10.5 ps     +25.2 ps     0
hold WNS, every mode, corner  +6.3 ps      +5.3 ps      +2.6 ps      0
port-register skew, SS        15.0 ps      14.4 ps      11.2 ps      33.9 ps
IR drop VDD, VSS              1.58, 1.08%  1.91, 1.22%  1.25, 1.26%  3% per rail
power, workload run           103.82 mW    103.91 mW    119.40 mW    140, 140, 160 mW (goals)
payload rate, workload        755.27 Gb/s  755.27 Gb/s  755.27 Gb/s  755 Gb/s
completion-port use, tables   99.82%       99.82%       99.76%       99%
grant idle, G1                0            0            0            2 cycles (goal)
line, branch coverage         99.70, 98.82 99.70, 98.82 99.65, 98.73 90%
mutants caught                26 of 30     26 of 30     26 of 30     85%
synthesized cells             67,100       67,100       64,989       \
placed cells                  90,706       88,763       85,721       \
cell area                     15,182.3 um2 14,986.3 um2 14,086.7 um2 \
router violations             0            0            0            0
============================= ============ ============ ============ =========================

The workload and tables runs now take the uneven queue-pair mix over 20,000 cycles, so their
activity differs from release 2.0's: A's power rose from 101.49 to 103.82 mW (internal 27.06 to
28.78 mW, clock 10.18 to 11.14 mW), B's from 100.58 to 103.91 mW and the derivative's from
115.67 to 119.40 mW. ``make power-breakdown`` gives each level's power by component and unit.

Surviving mutants: 4, 13 (12 at the derivative), 17 (18 at the derivative) and 30 of the main
draw, and 102 of the derivative's control draw, each in ``signoff/pending``. Mutant 13 is new:
the payload arbiter's tick, which the grant change builds at two lanes too, resets to 1.

Other checks of the same layouts and RTL
----------------------------------------

============================================= ==========================================================
check                                         result
============================================= ==========================================================
own clock tree check, all levels, func and    pass (run record Port-register skew and SRAM clock feeds)
shift at SS, TT and FF
SLVT share, utilization, scan shift, spares   pass at every level
floorplan check, every level                  pass, B against its own outline and bands
pins against release 1.3, every level         pass (1,781, 1,781 and 1,789 pins and the die area)
B's pins against A                            pass (1,425 south, 84 east, 141 west, 129 north)
memory gate tests, and their bad input        pass, and each of the 11 bad-input cases fails
bench seeds 5, 8, 12 (and 14), A at two and   pass: 6, 6 and 16 runs
four lanes, the derivative
============================================= ==========================================================
