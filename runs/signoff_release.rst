Release sign-off run
====================

Release 1.0 was judged by one command on an empty checkout of c5463cf (``git clone``, an
empty build folder, an empty home folder)::

  make signoff SIGNOFF_ARGS="-j 5 --record"

It synthesized the RTL, built revision A from synthesis to GDS and revision B from A's
stitched netlist to GDS, each through the flow's gate, ran the whole sign-off run of each
revision (``signoff/gorgonea_sgl.toml``, then ``signoff/gorgonea_sgl_b.toml``) and its own
checks, and ended with the workload and tables runs at bench seeds 5, 8 and 12. It took
119 minutes at 8 layout threads and exited with 0. The final DEFs are byte for byte those of the
working build of the same commit. The run's figures are in ``runs/signoff.csv``.

Verdicts
--------

Revision A::

  SIGNOFF PASS gorgonea_sgl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_payload_gbps=755.27 bench_cycles=9245 bench_cpl_use_pct=99.46 bench_cpl_to_pl_max_cycles=6 bench_eligible_to_pl_max_cycles=7 bench_payload_gbps_latency400=625.36 synth_cells=66763 die_area_um2=32246 core_area_um2=31851 cell_area_um2=14954 wire_length_um=8.7201e+05 power_mw=298.81 period_ns=0.6779 setup_slack_ns=0.012502 hold_slack_ns=0.007044 timed_endpoints=96407 exceptions=12 excepted_endpoints=322 max_delays_ns=0.6779

Revision B::

  SIGNOFF PASS gorgonea_sgl_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  figures: bench_payload_gbps=755.27 bench_cycles=9245 bench_cpl_use_pct=99.46 bench_cpl_to_pl_max_cycles=6 bench_eligible_to_pl_max_cycles=7 bench_payload_gbps_latency400=625.36 synth_cells=66763 die_area_um2=29989 core_area_um2=29605 cell_area_um2=14900 wire_length_um=8.6013e+05 power_mw=299.03 period_ns=0.6779 setup_slack_ns=0.002516 hold_slack_ns=0.005612 timed_endpoints=96407 exceptions=12 excepted_endpoints=322 max_delays_ns=0.6779

B's frozen check passes: its logic is A's stitched netlist (``build/flow/scan_stitch.v``) up to
sizes and buffers. B's setup margin at SS is 2.5 ps, on ``scan_in[5]`` into the scan input of
``u_prefetch.slot_free[0]`` in ``func`` mode, a path through the port budget that the
locked limits give the scan inputs in that mode.

Slack
-----

Worst slack in ns, setup / hold, extracted, 5% OCV:

====== ====== ===================== =====================
mode   corner revision A            revision B
====== ====== ===================== =====================
func   SS     +0.0125 / +0.0244     +0.0025 / +0.0176
func   TT     +0.1376 / +0.0144     +0.1060 / +0.0100
func   FF     +0.1785 / +0.0078     +0.1536 / +0.0056
shift  SS     +0.2337 / +0.0244     +0.2372 / +0.0176
shift  TT     +0.3766 / +0.0144     +0.3813 / +0.0100
shift  FF     +0.4536 / +0.0070     +0.4601 / +0.0056
====== ====== ===================== =====================

Revision A's worst setup path runs in lane 0's segmenter (``page_remain[0]`` to
``packet_remain[6]``), and its worst hold is the APB reset input into its synchronizer's first
stage in shift mode at FF.

Layout checks
-------------

====================== ===================================== =====================================
item                   revision A                            revision B
====================== ===================================== =====================================
IR drop                VDD 2.63%, VSS 2.38%                  VDD 2.63%, VSS 2.38%
power, workload, TT    298.8 mW                              299.0 mW
routing                0 violations, 0 opens, 0 shorts       0 violations, 0 opens, 0 shorts
DRC                    pass, 258 rules                       pass, 258 rules
LVS                    pass                                  pass
port-register skew SS  16.6 ps (bound 33.9)                  21.9 ps (bound 33.9)
clock slew TT          34.1 ps (bound 60)                    46.4 ps (bound 60)
====================== ===================================== =====================================

Both runs read the same RTL, bench and mutants: lines 99.6%, branches 98.7%, mutants 28 of 30
(control 20 of 20), every one of the 16 bench items passing. The two survivors, 4 and 19, are
proved unobservable after reset (``runs/mutants.rst``).

Own checks
----------

Revision A::

  pass: SLVT share 5.9%, limit 25%
  pass: scan-inserted cells 13065.1 um2 are 56.9% of B's free area, target 57%
  pass: final cells 14953.9 um2 are 65.1% of B's free area, ceiling 70%
  pass: core_clk port registers 1917, insertion 350.7 ps (338.1 to 370.5), skew 32.4 ps, 19.9 ps from the mean, limit 33.9 ps
  pass: 50 SRAM clock pins within -17.8 to 13.3 ps of the port registers' mean
  scan_shift: 32 chains, 2762 bits checked, 0 wrong

Revision B::

  pass: SLVT share 5.8%, limit 25%
  pass: scan-inserted cells 13065.1 um2 are 56.9% of B's free area, target 57%
  pass: final cells 14900.3 um2 are 64.8% of B's free area, ceiling 70%
  pass: core_clk port registers 1917, insertion 341.3 ps (330.3 to 363.5), skew 33.2 ps, 22.2 ps from the mean, limit 33.9 ps
  pass: 50 SRAM clock pins within -33.6 to 18.6 ps of the port registers' mean
  scan_shift: 32 chains, 2762 bits checked, 0 wrong

The clock-tree lines are ``func`` at SS; FF and ``shift`` pass too. B's earliest SRAM clock
pin is 0.3 ps inside the bound (``runs/layouts_grant_rule.rst``).

Bench seeds
-----------

``make bench-seeds`` (two lanes) at the end of the run::

  PASS  test=workload,seed=5  payload_gbps=755.27 cycles=9172
  PASS  test=workload,seed=8  payload_gbps=755.27 cycles=9304
  PASS  test=workload,seed=12  payload_gbps=755.27 cycles=9186
  PASS  test=tables,seed=5  cpl_use_pct=99.55
  PASS  test=tables,seed=8  cpl_use_pct=99.81
  PASS  test=tables,seed=12  cpl_use_pct=99.54
  6 passed, 0 failed

Revision B against A, and views
-------------------------------

Run in the same checkout after ``make signoff``, on its build:

``make compare-pins``::

  edge     kept                            A      B   same differ  verdict
  south    exact                        1425   1425   1425      0  pass
  east     exact                          84     84     84      0  pass
  west     exact                         141    141    141      0  pass
  north    order, x, layer, on edge      129    129    129      0  pass
  supply   layer, strap x spans            2      2      2      0  pass

  pass: south, east and west pins unchanged, north pins in order on B's north edge

``make equivalence-b`` (B's final netlist against A's, ``scan_en`` and ``test_mode`` free)::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register

``make views`` wrote both revisions' GDS, LEF, Liberty at SS, TT and FF (each in a session of
its own), netlist, SPEF, the SDC of each mode, the pin order and the scan chains, and exited
with 0. The kit has one extraction rules file, so one SPEF serves every corner, as in
sign-off. The views were not checked beyond being written.
