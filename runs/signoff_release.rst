Release sign-off runs
=====================

Both revisions were built by ``make flow`` and ``make flow REVISION=B`` at 8 threads on
the committed tree of 47c3f91, and then judged by the whole sign-off runs
``signoff run signoff/gorgonea_sgl.toml -j 5 --record`` and
``signoff run signoff/gorgonea_sgl_b.toml -j 5 --record``, one after the other started, and by
the own checks (``make own-checks`` for each revision). These were run on the build folder
of the working copy, not from an empty checkout in one ``make signoff``. Their figures are
in ``runs/signoff.csv``. A clean checkout of 47c3f91 ran ``make ci`` with an empty home
folder, which builds both revisions again to GDS through their gates.

Verdicts
--------

Revision A::

  SIGNOFF PASS gorgonea_sgl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_payload_gbps=755.27 bench_cycles=9245 bench_cpl_use_pct=99.47 bench_cpl_to_pl_max_cycles=6 bench_payload_gbps_latency400=625.36 synth_cells=67159 die_area_um2=32246 core_area_um2=31851 cell_area_um2=14919 wire_length_um=8.8334e+05 power_mw=298.18 period_ns=0.6779 setup_slack_ns=0.010616 hold_slack_ns=0.00599 timed_endpoints=96406 exceptions=12 excepted_endpoints=320 max_delays_ns=0.6779

Revision B::

  SIGNOFF PASS gorgonea_sgl_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  figures: bench_payload_gbps=755.27 bench_cycles=9245 bench_cpl_use_pct=99.47 bench_cpl_to_pl_max_cycles=6 bench_payload_gbps_latency400=625.36 synth_cells=67159 die_area_um2=29989 core_area_um2=29605 cell_area_um2=15084 wire_length_um=8.6604e+05 power_mw=298.94 period_ns=0.6779 setup_slack_ns=0.012583 hold_slack_ns=0.007239 timed_endpoints=96406 exceptions=12 excepted_endpoints=320 max_delays_ns=0.6779

B's frozen check passes: its logic is A's stitched netlist (``build/flow/scan_stitch.v``) up to
sizes and buffers. Sign-off reads B's port registers 31.6 ps from their mean at SS (bound
33.9 ps), which the own check, on the flow's extraction, reads as 35.6 ps (below).

Slack
-----

Worst slack in ns, setup / hold, extracted, 5% OCV:

====== ====== ===================== =====================
mode   corner revision A            revision B
====== ====== ===================== =====================
func   SS     +0.0106 / +0.0184     +0.0126 / +0.0201
func   TT     +0.1267 / +0.0100     +0.1145 / +0.0134
func   FF     +0.1694 / +0.0060     +0.1648 / +0.0072
shift  SS     +0.2140 / +0.0184     +0.2454 / +0.0201
shift  TT     +0.3649 / +0.0100     +0.3838 / +0.0134
shift  FF     +0.4478 / +0.0060     +0.4596 / +0.0072
====== ====== ===================== =====================

Revision A's worst setup path runs inside lane 0's key check (``va[0]`` to ``base_ok``), and
its worst hold is a scan link into lane 0's alignment registers at FF.

Layout checks
-------------

====================== ===================================== =====================================
item                   revision A                            revision B
====================== ===================================== =====================================
IR drop                VDD 2.79%, VSS 2.38%                  VDD 2.90%, VSS 2.38%
power, workload, TT    298.2 mW                              298.9 mW
routing                0 violations, 0 opens, 0 shorts       0 violations, 0 opens, 0 shorts
DRC                    pass, 258 rules                       pass, 258 rules
LVS                    pass                                  pass
port-register skew SS  30.7 ps (bound 33.9)                  31.6 ps (bound 33.9)
clock slew TT          40.1 ps (bound 60)                    37.2 ps (bound 60)
====================== ===================================== =====================================

Both runs read the same RTL, bench and mutants: lines 99.6%, branches 98.7%, mutants 28 of 30
(control 20 of 20), every bench run passing.

Own checks
----------

Revision A (``make own-checks``)::

  pass: SLVT share 7.3%, limit 25%
  pass: scan-inserted cells 13065.9 um2 are 56.9% of B's free area, target 57%
  pass: final cells 14919.2 um2 are 64.9% of B's free area, ceiling 70%
  pass: core_clk port registers 1905, insertion 334.7 ps (324.5 to 364.7), skew 40.2 ps, 29.9 ps from the mean, limit 33.9 ps
  pass: 50 SRAM clock pins within -19.1 to 14.8 ps of the port registers' mean
  pass: scan shift through 32 chains, 2762 bits checked, 0 wrong

The clock-tree lines are ``func`` at SS; FF and ``shift`` pass too.

Revision B (``make own-checks REVISION=B``)::

  pass: SLVT share 5.9%, limit 25%
  pass: scan-inserted cells 13065.9 um2 are 56.9% of B's free area, target 57%
  pass: final cells 15084.3 um2 are 65.6% of B's free area, ceiling 70%
  FAIL: core_clk port registers 1905, insertion 341.0 ps (328.5 to 376.7), skew 48.2 ps, 35.6 ps from the mean, limit 33.9 ps
  pass: 50 SRAM clock pins within -17.8 to 6.9 ps of the port registers' mean
  pass: scan shift through 32 chains, 2762 bits checked, 0 wrong

B's late port registers are the status registers by the north edge (``u_status.skid_status``,
``sts_bytes``, ``sts_wqe``), 376.7 ps at SS against a mean of 341.0 ps, behind a tree branch
seven buffers deep. A tighter skew bound for B's tree (15 ps) left setup at
SS 4.2 ps short at the flow's gate, and leaving out the ECO's last clock changes altered
nothing, so neither was kept. The item is open (pending rows for B).

Revision B against A
--------------------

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

Views
-----

``make views`` wrote both revisions' GDS, LEF, Liberty at SS, TT and FF (each in a session of
its own), netlist, SPEF, the SDC of each mode, the pin order and the scan chains. The kit has
one extraction rules file, so one SPEF serves every corner, as in sign-off.

Bench seeds
-----------

``make bench-seeds`` (two lanes): the workload run passes at bench seeds 5, 8 and 12, and the
tables run misses its 99% completion-port figure at all three, as listed
(``runs/tables_seeds.rst``)::

  3 passed, 0 failed
  3 listed misses ran and failed as listed
