Release 1.3 sign-off run
========================

Release 1.3 (revisions A and B, the deep read window derivative, and revisions A and B and the
derivative after ECO 1) was judged by one command on an empty checkout of 6061fae (``git clone``
beside the locked files, an empty build folder, an empty home folder, the environment cleared
but for ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``)::

  make signoff SIGNOFF_ARGS="-j 6 --release"

It synthesized the RTL for both design descriptions and ECO 1's patched RTL at A's and at the
derivative's defines, built revision A from synthesis to GDS, revision B from A's stitched
netlist and the derivative from its own netlist, each through the flow's gate at 8 layout
threads, with A and then B beside the derivative, and then the three ECO levels on the final
databases of A, B and the derivative. It ran the whole sign-off run of each level under the
release bars with its own checks, in two branches (A, B and B's ECO beside the derivative, A's
ECO and the derivative's ECO), then both pin comparisons, both proofs of B against A,
``make eco1-before``, and the bench seeds for A, the derivative and the ECO levels of A and the
derivative. It began at 02:40 and ended at 05:12 (152 minutes, 9,102 s) and exited with 0,
printing::

  make signoff: every level, the own checks, both pin comparisons and both proofs of B pass

Sign-off was version 1.6d. The lock check compared every level's locked limits and passed, and
the record check compared each level's figures with ``runs/signoff.csv``.

Record runs
-----------

The rows of ``runs/signoff.csv`` for the ECO levels were renewed before this run by whole
``signoff run ... -j 6 --record`` runs on the working build of the same layouts:

========================== ============================ ==============================
level                      run                          rows
========================== ============================ ==============================
``gorgonea_sgl_eco1``      01:15 to 01:58, SIGNOFF PASS the same as committed
``gorgonea_sgl_b_eco1``    01:59 to 02:38, SIGNOFF PASS the same as committed
``gorgonea_sgl_deep_eco1`` 01:59 to 02:32, SIGNOFF PASS 25 new rows
========================== ============================ ==============================

The first record run of the derivative's ECO, before 80503cb, failed sign-off's design check
alone (13 bench runs, at most 12), and its rows were discarded. A's and B's ECO rows came out
as committed, so the row that 6b18daf removed by hand (``bench_loaded_threshold_reads``) is
the one that a whole record run leaves out too.

Layouts
-------

The run's final DEFs equal the working builds'::

  e7b8a71e  build/flow/final.def
  1175e952  build/flow_b/final.def
  c9b2ddef  build/flow_deep/final.def
  ff6b6d51  build/flow_eco1/final.def
  cd25dc00  build/flow_b_eco1/final.def
  8d604541  build/flow_deep_eco1/final.def

A's and B's are release 1.0's and 1.1's, the derivative's and the first two ECO levels' are
release 1.2's, and the derivative's ECO is new (``runs/eco1_deep.rst``).

Verdicts
--------

::

  SIGNOFF PASS gorgonea_sgl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS gorgonea_sgl_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS gorgonea_sgl_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS gorgonea_sgl_b_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS gorgonea_sgl_deep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS gorgonea_sgl_deep_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not applicable, as the run said: A and the derivative freeze nothing (frozen), the kit has no
antenna rules, no view is listed under ``[[rebuilt]]``, no macro is a hardened block (levels),
and no project fault is listed (faults). The ECO levels' goals passed: ``bench_grant_idle_cycles``
0 at each (at most 2); on A and B cells added 235 and 56 (at most 300), removed 3 and 4 (at most
8), moved 0 and 1 (at most 4); on the derivative 96 added (at most 150), 4 removed (at most 8)
and 4 moved (at most 6).

Slack
-----

Worst slack in ps, setup / hold, on each run's extracted parasitics:

===== ====== ============== ============== ============== ============== ============== ==============
mode  corner revision A     revision B     A after ECO 1  B after ECO 1  derivative     deriv. ECO 1
===== ====== ============== ============== ============== ============== ============== ==============
func  SS     +12.5 / +24.4  +2.5 / +17.6   +12.5 / +24.4  +1.9 / +17.6   +13.2 / +17.2  +12.3 / +17.2
func  TT     +137.6 / +14.4 +106.0 / +10.0 +136.7 / +14.4 +105.4 / +10.0 +134.6 / +10.8 +135.0 / +10.8
func  FF     +178.5 / +7.8  +153.6 / +5.6  +178.1 / +7.8  +154.2 / +5.6  +173.0 / +5.7  +175.0 / +5.7
shift SS     +233.7 / +24.4 +237.2 / +17.6 +233.7 / +24.4 +237.2 / +17.6 +162.7 / +17.2 +162.7 / +17.2
shift TT     +376.6 / +14.4 +381.3 / +10.0 +376.6 / +14.4 +381.3 / +10.0 +328.1 / +10.8 +328.1 / +10.8
shift FF     +453.6 / +7.0  +460.1 / +5.6  +453.6 / +7.0  +460.1 / +5.6  +417.4 / +5.7  +417.4 / +5.7
===== ====== ============== ============== ============== ============== ============== ==============

Layout and function
-------------------

===================== ============== ============== ============== ============== ============== ==============
item                  revision A     revision B     A after ECO 1  B after ECO 1  derivative     deriv. ECO 1
===================== ============== ============== ============== ============== ============== ==============
verdict               PASS           PASS           PASS           PASS           PASS           PASS
checks passed         29             30             30             30             29             30
synthesized cells     66,763         66,763         66,997         66,997         64,397         64,424
final cells           88,174         88,229         88,406         88,281         84,597         84,689
cell area, um2        14,953.9       14,900.3       14,973.1       14,905.5       13,971.2       13,979.3
router violations     0              0              0              0              0              0
IR drop VDD, %        2.63           2.64           2.63           2.64           2.59           2.59
power, workload, mW   298.6          298.8          298.6          298.8          376.9          376.9
DRC, LVS              pass, pass     pass, pass     pass, pass     pass, pass     pass, pass     pass, pass
port-register skew SS 17.0 ps        22.1 ps        17.0 ps        22.3 ps        21.4 ps        21.4 ps
lines, branches, %    99.54, 98.42   99.54, 98.42   99.55, 98.43   99.55, 98.43   99.35, 98.35   99.35, 98.36
mutants caught        28 of 30       28 of 30       27 of 30       27 of 30       27 of 30       27 of 30
payload_gbps          755.27         755.27         755.27         755.27         755.27         755.27
cpl_use_pct           99.46          99.46          99.46          99.46          99.65          99.65
grant_idle_cycles     -              -              0              0              -              0
cells added, removed  -              -              235, 3         56, 4          -              96, 4
cells resized, moved  -              -              39, 0          12, 1          -              13, 4
nets rerouted         -              -              673            305            -              294
===================== ============== ============== ============== ============== ============== ==============

The VSS drop is 2.38% at every level (2.379% on both derivative levels). The port-register skew
is sign-off's figure for ``core_clk`` in ``func`` mode at SS, from the mean arrival.
``grant_idle_cycles`` is G1's phase, which only the ECO 1 bench has.

Own checks
----------

Each level's own checks passed (``func`` at SS shown; FF and ``shift`` passed too)::

  A         pass: SLVT share 5.9%; final cells 14953.9 um2 are 65.1% of B's free area
  A         pass: core_clk port registers 1917, skew 32.4 ps, 19.9 ps from the mean, limit 33.9 ps
  A         pass: 50 SRAM clock pins within -17.8 to 13.3 ps of the port registers' mean
  A         scan_shift: 32 chains, 2762 bits checked, 0 wrong
  B         pass: SLVT share 5.8%; final cells 14900.3 um2 are 64.8% of B's free area
  B         pass: core_clk port registers 1917, skew 33.2 ps, 22.2 ps from the mean, limit 33.9 ps
  B         pass: 50 SRAM clock pins within -33.6 to 18.6 ps of the port registers' mean
  B         scan_shift: 32 chains, 2762 bits checked, 0 wrong
  ECO1      pass: SLVT share 5.9%; final cells 14973.1 um2 are 65.2% of B's free area
  ECO1      pass: core_clk port registers 1917, skew 32.4 ps, 19.9 ps from the mean, limit 33.9 ps
  ECO1      pass: 50 SRAM clock pins within -17.6 to 13.3 ps of the port registers' mean
  ECO1      scan_shift: 32 chains, 2822 bits checked, 0 wrong
  ECO1B     pass: SLVT share 5.9%; final cells 14905.5 um2 are 64.9% of B's free area
  ECO1B     pass: core_clk port registers 1917, skew 33.3 ps, 22.3 ps from the mean, limit 33.9 ps
  ECO1B     pass: 50 SRAM clock pins within -33.6 to 18.6 ps of the port registers' mean
  ECO1B     scan_shift: 32 chains, 2822 bits checked, 0 wrong
  DEEP      pass: SLVT share 6.0%; final cells 13971.2 um2 are 65.1% of the free area
  DEEP      pass: core_clk port registers 1917, skew 29.2 ps, 18.0 ps from the mean, limit 33.9 ps
  DEEP      pass: 66 SRAM clock pins within -26.2 to 10.7 ps of the port registers' mean
  DEEP      scan_shift: 32 chains, 2677 bits checked, 0 wrong
  ECO1DEEP  pass: SLVT share 6.0%; final cells 13979.3 um2 are 65.1% of the free area
  ECO1DEEP  pass: core_clk port registers 1917, skew 29.2 ps, 18.0 ps from the mean, limit 33.9 ps
  ECO1DEEP  pass: 66 SRAM clock pins within -26.2 to 10.7 ps of the port registers' mean
  ECO1DEEP  scan_shift: 32 chains, 2705 bits checked, 0 wrong
  ECO1DEEP  start's route stage: 8 tracks of overflow in 8 gcells
  ECO1DEEP  global route from scratch: start 8 tracks in 8 gcells, ECO 8 tracks in 8 gcells
  ECO1DEEP  eco_congestion: pass, no new cell in the start's congested gcells and no rerouted net newly through them

Revision B against A, before and after ECO 1
--------------------------------------------

``make compare-pins`` and ``make compare-pins-eco1`` gave the same table::

  edge     kept                            A      B   same differ  verdict
  south    exact                        1425   1425   1425      0  pass
  east     exact                          84     84     84      0  pass
  west     exact                         141    141    141      0  pass
  north    order, x, layer, on edge      129    129    129      0  pass
  supply   layer, strap x spans            2      2      2      0  pass

``make equivalence-b`` and ``make equivalence-b-eco1`` (``scan_en`` and ``test_mode`` free) each
ended::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register

ECO 1's bench on release 1.1's RTL (``make eco1-before``)::

  release: the phase of G1's case fails on release 1.1's RTL, as it must: FIGURE grant_idle_cycles 29
  deep: the phase of G1's case fails on release 1.1's RTL, as it must: FIGURE grant_idle_cycles 451
  PASS  test=core_reset_1us,verilator+rand+reset+2,seed=1  reset_malformed_status_cycles=26 reset_quiet_cycles=2053
  PASS  test=grant_latency,seed=1  eligible_to_pl_max_cycles=7 grant_idle_cycles=0 grant_parked_gap_cycles=0

Bench seeds: A and A's ECO passed the workload run at seeds 5, 8 and 12 (755.27 Gb/s) and the
tables run (99.55, 99.81 and 99.54%). The derivative and its ECO passed the workload run at
seeds 5, 8, 12 and 14, the tables run at 5, 8 and 12 (99.60, 99.49 and 99.78%) and the 1 us runs
at all four seeds (755.27 Gb/s, a 2-cycle miss stall). The tables run at seed 14 failed on both,
as ``signoff/pending`` lists it (98.98%, ``runs/tables_seeds_deep.rst``), and was reported as a
listed miss, not as a pass.

Not run in this record: the hand-off views, which ``make views-ECO1DEEP`` wrote and read back
in 34 s on the working build (the same final DEF; the other levels' views were written in
release 1.2's record), the proof of the derivative's ECO netlist against the patched RTL, which
``make REVISION=ECO1DEEP equivalence`` gave on the working build and CI repeats, and the CI dry
run, recorded in the README.
