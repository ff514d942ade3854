Sign-off of the deep read window derivative
===========================================

One whole sign-off run judged the derivative's routed layout with the short VDD strap of
``runs/deep_floorplan.rst`` (section The fix kept)::

  signoff run signoff/gorgonea_sgl_deep.toml -j 8 --record

It ran in a separate checkout of c3ed561 with the flow changes of 1c986f0 applied and its own
build folder (``make REVISION=DEEP THREADS=8 flow``). The layout was built again in the
working build from the committed scripts of 1c986f0, and its final DEF is byte for byte the
one judged (md5 ``c9b2ddef3396aea89a0159f3e69be0b7``). The run took 33 minutes at eight
cores and wrote the derivative's 21 figures to ``runs/signoff.csv``. The previous layout's
run (3b02d70, final DEF ``ac13c62f...``) failed the static IR drop on VDD at 3.16%; its
figures are in the table at the end.

The short strap was first given in the settings as three coordinates (the strap at 49.44 um
copied to 42.40 um, up to 4.734 um). The power grid stage now finds it by query from the west
end of the bottom rows, the nearest M5 VDD strap east of it and the first M6 VDD strap, and
the settings keep only that rule and the 0.28 um gap from the row end. Its log reads::

  supply stub: bottom rows from x = 42.012 um, nearest M5 VDD strap east of them at x = 49.440 um from y = 0.798 um, first M6 VDD strap up to y = 4.734 um
  supply stub: VDD on M5 at x = 42.400 um from y = 0.798 to 4.734 um, 33 vias and patches

From an empty build folder at eight threads, ``make REVISION=DEEP flow`` with the query gave
the judged final DEF byte for byte (md5 ``c9b2ddef...``, 291 s), so this run stands for it.
Revisions A and B take no strap, and their final DEFs stayed ``e7b8a71e...`` (232 s) and
``1175e952...`` (253 s).

Verdict
-------

::

  SIGNOFF FAIL gorgonea_sgl_deep (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  figures: bench_payload_gbps=755.27 bench_cycles=11812 bench_cpl_use_pct=99.65 bench_payload_gbps_1us=755.27 bench_payload_gbps_1us_one_qp=755.27 bench_payload_gbps_1us_short=755.27 bench_miss_stall_cycles=2 bench_reset_quiet_cycles=2053 synth_cells=64397 die_area_um2=30716 core_area_um2=30331 cell_area_um2=13971 wire_length_um=8.5525e+05 power_mw=376.9 period_ns=0.6779 setup_slack_ns=0.013152 hold_slack_ns=0.00568 timed_endpoints=88726 exceptions=12 excepted_endpoints=368 max_delays_ns=0.6779

Both drops now pass, and the one failing item is the pending row of the old miss, which the
run's checkout still held::

  ir drop/VDD  pass  2.5894 % (at most 3), 18.1 mV at g_group[3].u_context.u_macro (146.812, 69.024)
  ir drop/VSS  pass  2.379 % (at most 3), 16.7 mV at g_lane[0].u_lane.u_key_check.g_region[0].u_mem.u_ram (33.569, 4.896)
  ir pending/drop/VDD  fail  nothing fails under the pending row gorgonea_sgl_deep:ir:drop/VDD: remove the row

The row left ``signoff/pending`` in 1c986f0. The lock was not applicable because that
checkout had no locked files beside it; the release run compares it. Every other check
passed, among them the locked goals (the three 1 us figures at 755.27 Gb/s each), bench (16
items), gate simulation (24), coverage, mutants (27 of 30, survivors 4, 15, 19 and 101),
equivalence, crossings, routing (0 violations, 0 shorts, 0 opens), DRC (258 rules) and LVS.
A whole run that ends SIGNOFF PASS is the release run's.

Timing
------

Setup and hold WNS in ns, on the run's extracted parasitics:

====== ====== ========== ========== ===================================================
mode   corner setup      hold       worst endpoint
====== ====== ========== ========== ===================================================
func   SS     +0.0132    +0.0172    setup: a lane 0 segmenter's element remainder
func   TT     +0.1346    +0.0108
func   FF     +0.1730    +0.0057    hold: lane 0 landing FIFO entry 3 into its next stage
shift  SS     +0.1627    +0.0172
shift  TT     +0.3281    +0.0108
shift  FF     +0.4174    +0.0057
====== ====== ========== ========== ===================================================

Against the previous layout's run: setup at func SS +13.2 ps (was +10.6), hold at FF
+5.7 ps (was +4.6), power 376.9 mW (was 377.7), cell area 13,971.2 um2 (was 14,078.6).

Own checks
----------

``make REVISION=DEEP own-checks`` on the same layout (working build at 646b15d) passed::

  pass: SLVT share 6.0%, limit 25%
  pass: scan-inserted cells 12233.0 um2 are 57.0% of the free area, target 57%
  pass: final cells 13971.2 um2 are 65.1% of the free area, ceiling 70%
  pass: core_clk port registers 1917, insertion 319.1 ps (307.9 to 337.1), skew 29.2 ps, 18.0 ps from the mean, limit 33.9 ps
  pass: 66 SRAM clock pins within -26.2 to 10.7 ps of the port registers' mean
  pass: scan shift through 32 chains (2677 bits checked, 0 wrong)

The clock lines are func mode at SS; over both modes and SS and FF the SRAM clock pins lie
between -26.2 and +11.1 ps of the mean, so none is within 5 ps of the 33.9 ps bound and the
ECO's SRAM clock resizing had nothing to do. Sign-off's own port skew at func SS reads 18.1 ps
from the mean.

Request-info banks
------------------

The review's case D2 asks for setup at SS into the request-info banks on the signed-off
layout. On the run's SS parasitics (``build/signoff/gorgonea_sgl_deep/parasitics/SS.spef`` of
the run above) with the final DEF's database, ``constraints/func.sdc`` and propagated clocks
in the layout tool, ``report_checks -to`` the 1,168 input pins of the eight banks gave::

  g_lane[0].u_lane.u_req_info.g_sram.g_bank[2].u_bank.u_macro/ren_in        slack 63.92 ps (setup)
  g_lane[0].u_lane.u_req_info.g_sram.g_bank[1].u_bank.u_macro/wdata_in[37]  slack 51.13 ps (hold)

The worst setup path starts at the FIFO's fetch pointer, and the write register's paths to
the write pins have more slack, so the segmenter's loop ends on flops as planned. On the
previous layout the same report read 83.74 ps (setup, lane 1 bank 0) and 59.74 ps (hold).

Views read back
---------------

``make views`` in the working build at e8de3af wrote every level's views and read each LEF
and Liberty back (``scripts/check_views.py``)::

  views gorgonea_sgl: 1779 LEF signal pins, 1779 netlist ports, 3 Liberty files, 1779 DEF signal pins, outline 219.942 x 146.61 um: pass
  views gorgonea_sgl: 1779 LEF signal pins, 1779 netlist ports, 3 Liberty files, 1779 DEF signal pins, outline 219.942 x 136.35 um: pass
  views gorgonea_sgl: 1787 LEF signal pins, 1787 netlist ports, 3 Liberty files, 1787 DEF signal pins, outline 214.65 x 143.1 um: pass

for A, B and the derivative, whose eight more pins are the new bits of ``req_tag`` and
``cpl_tag``.

The views above were written from the previous layout (e8de3af). On the layout with the VDD
strap, ``make views-DEEP`` in the working build at 646b15d wrote the derivative's views again
and read them back::

  views gorgonea_sgl: 1787 LEF signal pins, 1787 netlist ports, 3 Liberty files, 1787 DEF signal pins, outline 214.65 x 143.1 um: pass

A's and B's layouts did not change, so their views were not written again.
