Release 2.0 sign-off run
========================

Release 2.0 (stepping 2: revisions A and B and the deep read window derivative from one new RTL,
with ECO 1's function, gated SRAM clocks and spare cell groups) was judged by one command on an
empty checkout of 4531483 (``git clone`` beside the locked files, an empty build folder, an empty
home folder, the environment cleared but for ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``)::

  make signoff SIGNOFF_ARGS="-j 6 --release"

It synthesized the RTL for both design descriptions, built revision A from synthesis to GDS,
revision B from A's stitched netlist and the derivative from its own netlist, each through the
flow's gate at 8 layout threads, with A and then B beside the derivative. Their final DEFs equal
those of the record runs (md5 92237ce2 for A, 4d056283 for B, 51356f0e for the derivative). It
ran the whole sign-off run of each level under the release bars with its own checks, in two
branches (A and then B beside the derivative), then B's pin comparison, every level's pins
against release 1.3, B's proof against A, the memory gate tests and their bad input, and the
bench seeds for A and the derivative. It began at 11:33 and ended at 13:35 (122 minutes, 7,325 s) and
exited with 2, printing ``make signoff: FAIL``.

Sign-off was version 1.6d. The lock check compared every level's locked limits, and the record
check compared each level's figures with ``runs/signoff.csv``, which record runs of the same
layouts had renewed (``runs/stepping2.rst``, Record runs).

Verdicts (release bars)
-----------------------

====================== ================================================================================
level                  verdict
====================== ================================================================================
``gorgonea_sgl``       SIGNOFF FAIL, 28 passed, failed ``record`` alone: its rows in ``runs/signoff.csv``
                       were release 1.3's (power 298.81 against 101.49 mW, and four more figures, two
                       unlisted), because the first A record run's rows had been overwritten in the
                       working build before they were committed. A second record run of the same layout
                       renewed them after this run (commit 922239d); the release run was not repeated.
``gorgonea_sgl_b``     SIGNOFF FAIL, 29 passed (lock and record among them), failed ``clocks`` alone:
                       port_skew/func/SS/core_clk 34.06 ps against 33.90 ps, one of 1,915 port registers
                       (``g_lane[0].u_lane.u_key_check.va_last[62]``)
``gorgonea_sgl_deep``  SIGNOFF FAIL, 28 passed (lock and record among them), failed ``clocks`` alone:
                       port skew 42.6, 40.7 and 41.0 ps at SS, TT and FF against 33.9 ps, 53 of 1,914
                       registers over at SS
====================== ================================================================================

Both clock misses are listed in ``signoff/pending``; under the release bars a listed item still
fails. Figures of the run (sign-off's reports):

============================== ============== ============== ==============
figure                         A              B              derivative
============================== ============== ============== ==============
setup WNS at SS                +10.5 ps       +10.6 ps       +6.9 ps
hold WNS                       +6.8 ps        +4.7 ps        +2.7 ps
power, workload run at TT      101.49 mW      100.58 mW      115.67 mW
power goal                     140 mW         140 mW         160 mW
bench_grant_idle_cycles        0              0              0
payload rate, workload         755.27 Gb/s    755.27 Gb/s    755.27 Gb/s
IR drop VDD, VSS               2.05%, 1.36%   2.52%, 1.41%   2.38%, 1.90%
mutants caught                 27 of 30       27 of 30       27 of 30
============================== ============== ============== ==============

Own checks and the rest
-----------------------

- A: SLVT share 6.0%, scan-inserted cells 56.9% of B's free area, clock tree at SS, TT and FF in
  both modes, scan shift (32 chains, no SRAM clock edge in 795 shift cycles) and spare inventory:
  all pass.
- B: all pass but the clock tree check: its port registers 35.1 ps from their mean at SS on the
  flow's extraction and SRAM clock pins up to 47 ps from it (16 failures at SS, 8 at TT, 4 at FF).
- The derivative: all pass but the clock tree check (6 failures at SS, 9 at TT, 9 at FF: port
  registers and element-bank clock pins).
- B's pin comparison: south, east and west pins unchanged, north pins in A's order on B's edge.
  Every level's pins against release 1.3's lists: 1,781, 1,781 and 1,789 pins and the die area as in
  the reference. B's final netlist against A's: EQUIVALENT, register by register.
- ``make mem-gate-test``: 11 of 11 pass; ``make mem-gate-test-bad``: all 11 fail with the wrapper
  check firing.
- Bench seeds: A 6 of 6 pass; the derivative 15 of 15 pass and the tables run at seed 14 ran as its
  listed miss.

