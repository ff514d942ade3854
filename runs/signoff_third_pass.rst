Third whole sign-off run
========================

The third whole run (``signoff run signoff/gorgonea_sgl.toml -j 10 --record``) was made on
the committed tree of ba3f503, with the layout of the flow at that commit: wider M5 core
straps, router seed 3, the ECO's 10 ps setup margin and the delay buffers on the reset
inputs in ``shift`` mode. Its figures are in ``runs/signoff.csv``.

Verdict::

  SIGNOFF OPEN gorgonea_sgl (not signed off): 27 passed; open: sdc; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: synth_cells=67159 die_area_um2=32246 cell_area_um2=15257 power_mw=298.65 setup_slack_ns=0.0157 hold_slack_ns=0.002565

Nothing fails. The sdc item stays open because the locked limits give the scan ports no
budget in ``func`` mode; its pending rows say so.

Slack (ns) by mode and corner:

====== ====== ======== ======== ====== ======== ======== ========
mode   corner setup    hold     mode   corner   setup    hold
====== ====== ======== ======== ====== ======== ======== ========
func   SS     +0.0157  +0.0087  shift  SS       +0.2555  +0.0087
func   TT     +0.1204  +0.0058  shift  TT       +0.3911  +0.0058
func   FF     +0.1681  +0.0026  shift  FF       +0.4648  +0.0026
====== ====== ======== ======== ====== ======== ======== ========

The worst setup path runs inside lane 0's key check; the worst hold at FF is a prefetcher
write-data register into a prefetch bank's ``wdata_in``, 2.6 ps above zero.

====================== =====================================================
item                   result
====================== =====================================================
IR drop                VDD 2.63% (18.4 mV at a context macro), VSS 2.38%
power                  298.7 mW on the workload run, TT, 100% of pins annotated
routing                0 rule violations, 0 opens, 0 shorts
DRC, LVS               pass (258 rules; no open, short or missing cell)
clock tree             port-register skew 15.0 ps at SS (bound 33.9), slew 32.4 ps at TT (bound 60)
coverage               lines 99.6%, branches 98.7%
mutants                28 of 30 (control 20 of 20)
====================== =====================================================

The own checks on the same layout: SLVT 4.5%, scan-inserted cells 56.9% of revision B's free
area (final cells 66.4%), scan shift through all 32 chains (2,762 bits, none wrong), and the
clock-tree check, which fails on 9 SRAM clock pins at SS in ``func`` (34.1 to 43.6 ps after
the port registers' mean, against 33.9 ps). That item is pending with its figure.
