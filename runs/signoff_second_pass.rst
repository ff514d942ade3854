Second whole sign-off run
=========================

The second whole run (``signoff run signoff/gorgonea_sgl.toml -j 9 --record``) was made on
the committed tree of fefe93f, with the layout of the flow at that commit (port buffers,
``scan_en`` tree, shift-mode hold ECO, the denser grid, router seed 2).

Verdict and failing items::

  SIGNOFF FAIL gorgonea_sgl (not signed off): 24 passed; failed: ir, slack, electrical, record; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults
  fail drop/VDD: 3.3917 % (at most 3), 23.7 mV at port_buffer13455 (42.309, 0.81)
  fail pending/port_buffers: nothing fails under the pending row gorgonea_sgl:electrical:port_buffers: remove the row
  fail pending/slew/*: nothing fails under the pending row gorgonea_sgl:electrical:slew/*: remove the row
  fail pending/hold/shift/*: nothing fails under the pending row gorgonea_sgl:slack:hold/shift/*: remove the row
  fail pending/*: nothing fails under the pending row gorgonea_sgl:record: remove the row
  figures: synth_cells=67159 die_area_um2=32246 cell_area_um2=15271 power_mw=298.06 setup_slack_ns=0.020147 hold_slack_ns=0.002333

Every item that the first run failed on the layout now passes: LVS and DRC on the GDS with
the kit's cell views, the port buffers, the SE pin slew, hold in ``shift`` mode and the run
record. Their pending rows were stale, and sign-off fails a stale row, so they go. The one
real failure left is the VDD drop of 3.39% in the bottom rows of the pin band (VSS 2.38%).
The sdc item stays open on the scan ports' budgets, which the locked limits do not give.

Slack (ns) by mode and corner:

====== ====== ======== ======== ====== ======== ======== ========
mode   corner setup    hold     mode   corner   setup    hold
====== ====== ======== ======== ====== ======== ======== ========
func   SS     +0.0201  +0.0154  shift  SS       +0.2532  +0.0154
func   TT     +0.1339  +0.0113  shift  TT       +0.3902  +0.0088
func   FF     +0.1828  +0.0057  shift  FF       +0.4643  +0.0023
====== ====== ======== ======== ====== ======== ======== ========

The tightest hold, +2.3 ps in ``shift`` at FF, is ``rst_n`` into the core reset
synchronizer's first stage, which the shift-mode ECO mended from -3.0 ps on its own
extraction. Port-register skew at SS is 20.2 ps against 33.9 ps, clock pin slew at TT
34.7 ps against 60 ps. Mutants: 28 of 30 caught (control 20 of 20). Coverage: lines 99.6%,
branches 98.7%.

The own checks on this layout: SLVT 5.1%, scan-inserted cells 56.9% of revision B's free
area, scan shift through all 32 chains (2,762 bits, none wrong), and the clock-tree check,
which fails on 18 SRAM clock pins at SS in ``func`` (36.1 to 40.3 ps after the port
registers' mean, against 33.9 ps). Feeding the late macros' buffers from one level higher
in the ECO cured those pins but loaded the upper nets, and port-register skew at SS rose from
32.6 to 55.7 ps in the own check, so that change was not kept.
