Release 1.1 sign-off run
========================

Release 1.1 (revisions A and B and the deep read window derivative) was judged by one command
on an empty checkout of 646b15d (``git clone`` beside the locked files, an empty build
folder, an empty home folder, the environment cleared but for ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE``)::

  make signoff SIGNOFF_ARGS="-j 6 --release"

It synthesized the RTL for both design descriptions, built revision A from synthesis to GDS,
revision B from A's stitched netlist and the derivative from its own netlist, each through
the flow's gate at 8 layout threads, with A and then B beside the derivative. It ran the
whole sign-off run of each level under the release bars with its own checks, then the pin
comparison of B against A, the proof of B against A, and the workload, tables and 1 us runs
at bench seeds 5, 8 and 12 for A and the derivative. It began at 14:12 and ended at 16:02
(110 minutes) and exited with 0, printing::

  make signoff: every level, the own checks, the pin comparison and B's proof pass

Sign-off was version 1.6d. The lock check compared every level's locked limits and passed,
and the record check compared each level's figures with ``runs/signoff.csv`` and passed.

Layouts
-------

The run's built files equal the working builds'::

  66a9f3a44699901aa6d21f0a16627683  build/flow/synth.v
  8c20502734b6a8d547657ebac22c5935  build/flow/scan_stitch.v
  e7b8a71eedb41426a5b0575fba1bc086  build/flow/final.def
  1175e9526fdbadbad002af7d05a303f3  build/flow_b/final.def
  42eed16d87b0d19135170daa13fe9c89  build/flow_deep/synth.v
  c9b2ddef3396aea89a0159f3e69be0b7  build/flow_deep/final.def

A's netlist and stitched netlist and both of A's and B's final DEFs are byte for byte release
1.0's (c5463cf). The derivative's final DEF is the one of its recorded run
(``runs/signoff_deep.rst``).

Verdicts
--------

::

  SIGNOFF PASS gorgonea_sgl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS gorgonea_sgl_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS gorgonea_sgl_deep: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not applicable, as the run said: no configuration freezes anything but B's (frozen), the kit
has no antenna rules, no view is listed under ``[[rebuilt]]``, no macro is a hardened block
(levels), and no project fault is listed (faults).

Slack
-----

Worst slack in ps, setup / hold, on each run's extracted parasitics:

====== ====== ================= ================= =================
mode   corner revision A        revision B        derivative
====== ====== ================= ================= =================
func   SS     +12.5 / +24.4     +2.5 / +17.6      +13.2 / +17.2
func   TT     +137.6 / +14.4    +106.0 / +10.0    +134.6 / +10.8
func   FF     +178.5 / +7.8     +153.6 / +5.6     +173.0 / +5.7
shift  SS     +233.7 / +24.4    +237.2 / +17.6    +162.7 / +17.2
shift  TT     +376.6 / +14.4    +381.3 / +10.0    +328.1 / +10.8
shift  FF     +453.6 / +7.0     +460.1 / +5.6     +417.4 / +5.7
====== ====== ================= ================= =================

Layout and function
-------------------

======================== ====================== ====================== ======================
item                     revision A             revision B             derivative
======================== ====================== ====================== ======================
synthesized cells        66,763                 66,763 (A's netlist)   64,397
final cells, cell area   88,174, 14,953.9 um2   88,229, 14,900.3 um2   84,597, 13,971.2 um2
SRAM macros              30                     30                     38
die                      219.942 x 146.61 um    219.942 x 136.35 um    214.650 x 143.100 um
router violations        0 (0 opens, 0 shorts)  0 (0 opens, 0 shorts)  0 (0 opens, 0 shorts)
IR drop, VDD / VSS       2.63% / 2.38%          2.64% / 2.38%          2.59% / 2.38%
power, workload, TT      298.6 mW               298.8 mW               376.9 mW
DRC                      pass, 258 rules        pass, 258 rules        pass, 258 rules
LVS                      pass                   pass                   pass
port-register skew, SS   16.6 ps                21.9 ps                18.1 ps
clock slew, TT           34.1 ps                46.4 ps                31.4 ps
lines, branches          99.54%, 98.42%         99.54%, 98.42%         99.35%, 98.35%
mutants caught           28 of 30               28 of 30               27 of 30
payload_gbps             755.27                 755.27                 755.27
cpl_use_pct              99.46                  99.46                  99.65
1 us figures (three)     not applicable         not applicable         755.27 each
======================== ====================== ====================== ======================

The port-register skew is sign-off's figure for ``core_clk`` in ``func`` mode at SS, from the
mean arrival. The derivative's three 1 us figures are ``bench_payload_gbps_1us``,
``bench_payload_gbps_1us_one_qp`` and ``bench_payload_gbps_1us_short``.

Own checks
----------

Each level's own checks passed (``func`` at SS shown; FF and ``shift`` passed too)::

  A     pass: SLVT share 5.9%, limit 25%
  A     pass: scan-inserted cells 13065.1 um2 are 56.9% of B's free area, target 57%
  A     pass: final cells 14953.9 um2 are 65.1% of B's free area, ceiling 70%
  A     pass: core_clk port registers 1917, insertion 350.7 ps (338.1 to 370.5), skew 32.4 ps, 19.9 ps from the mean, limit 33.9 ps
  A     pass: 50 SRAM clock pins within -17.8 to 13.3 ps of the port registers' mean
  A     scan_shift: 32 chains, 2762 bits checked, 0 wrong
  B     pass: SLVT share 5.8%, limit 25%
  B     pass: scan-inserted cells 13065.1 um2 are 56.9% of B's free area, target 57%
  B     pass: final cells 14900.3 um2 are 64.8% of B's free area, ceiling 70%
  B     pass: core_clk port registers 1917, insertion 341.3 ps (330.3 to 363.5), skew 33.2 ps, 22.2 ps from the mean, limit 33.9 ps
  B     pass: 50 SRAM clock pins within -33.6 to 18.6 ps of the port registers' mean
  B     scan_shift: 32 chains, 2762 bits checked, 0 wrong
  DEEP  pass: SLVT share 6.0%, limit 25%
  DEEP  pass: scan-inserted cells 12233.0 um2 are 57.0% of the free area, target 57%
  DEEP  pass: final cells 13971.2 um2 are 65.1% of the free area, ceiling 70%
  DEEP  pass: core_clk port registers 1917, insertion 319.1 ps (307.9 to 337.1), skew 29.2 ps, 18.0 ps from the mean, limit 33.9 ps
  DEEP  pass: 66 SRAM clock pins within -26.2 to 10.7 ps of the port registers' mean
  DEEP  scan_shift: 32 chains, 2677 bits checked, 0 wrong

B's earliest SRAM clock pin in ``shift`` mode at SS arrives 35.2 ps before the mean; the
bound of 33.9 ps applies in ``func`` mode only, where it is -33.6 ps, 0.3 ps inside.

Revision B against A
--------------------

``make compare-pins``::

  edge     kept                            A      B   same differ  verdict
  south    exact                        1425   1425   1425      0  pass
  east     exact                          84     84     84      0  pass
  west     exact                         141    141    141      0  pass
  north    order, x, layer, on edge      129    129    129      0  pass
  supply   layer, strap x spans            2      2      2      0  pass

``make equivalence-b`` (B's final netlist against A's, ``scan_en`` and ``test_mode`` free)::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register

Views
-----

After the run, ``make views`` in the same checkout wrote every level's GDS, LEF, Liberty at
SS, TT and FF (a session each), netlist, SPEF, the SDC of each mode, pin order and scan
chains in 2 minutes, exited with 0, and read each LEF and Liberty back::

  views gorgonea_sgl: 1779 LEF signal pins, 1779 netlist ports, 3 Liberty files, 1779 DEF signal pins, outline 219.942 x 146.61 um: pass
  views gorgonea_sgl: 1779 LEF signal pins, 1779 netlist ports, 3 Liberty files, 1779 DEF signal pins, outline 219.942 x 136.35 um: pass
  views gorgonea_sgl: 1787 LEF signal pins, 1787 netlist ports, 3 Liberty files, 1787 DEF signal pins, outline 214.65 x 143.1 um: pass

for A, B and the derivative.

Bench seeds
-----------

::

  A     PASS  test=workload,seed=5  payload_gbps=755.27 cycles=9172
  A     PASS  test=workload,seed=8  payload_gbps=755.27 cycles=9304
  A     PASS  test=workload,seed=12  payload_gbps=755.27 cycles=9186
  A     PASS  test=tables,seed=5  cpl_use_pct=99.55
  A     PASS  test=tables,seed=8  cpl_use_pct=99.81
  A     PASS  test=tables,seed=12  cpl_use_pct=99.54
  DEEP  PASS  test=workload,seed=5  payload_gbps=755.27 cycles=11959
  DEEP  PASS  test=workload,seed=8  payload_gbps=755.27 cycles=11826
  DEEP  PASS  test=workload,seed=12  payload_gbps=755.27 cycles=11812
  DEEP  PASS  test=tables,seed=5  cpl_use_pct=99.60
  DEEP  PASS  test=tables,seed=8  cpl_use_pct=99.49
  DEEP  PASS  test=tables,seed=12  cpl_use_pct=99.78
  DEEP  PASS  test=workload_1us,seed=5  payload_gbps_1us=755.27 payload_gbps_1us_one_qp=755.27 payload_gbps_1us_short=755.27
  DEEP  PASS  test=workload_1us,seed=8  payload_gbps_1us=755.27 payload_gbps_1us_one_qp=755.27 payload_gbps_1us_short=755.27
  DEEP  PASS  test=workload_1us,seed=12  payload_gbps_1us=755.27 payload_gbps_1us_one_qp=755.27 payload_gbps_1us_short=755.27
  DEEP  PASS  test=miss_1us,seed=5  miss_stall_cycles=2
  DEEP  PASS  test=miss_1us,seed=8  miss_stall_cycles=2
  DEEP  PASS  test=miss_1us,seed=12  miss_stall_cycles=2

Open items of the release
-------------------------

The one row of ``signoff/pending`` names no sign-off check: the derivative's global route ends
with 8 tracks of overflow before detailed routing, which detailed routing clears with no
violation (``runs/deep_floorplan.rst``). The rest are in the README's open items.
