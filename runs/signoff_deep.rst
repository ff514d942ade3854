Sign-off of the deep read window derivative
===========================================

One whole sign-off run judged the derivative's routed layout::

  signoff run signoff/gorgonea_sgl_deep.toml -j 8 --record

It ran on the working build of the derivative (``make REVISION=DEEP THREADS=8 flow``), built
from the frozen RTL (5430721) with the flow committed in 3b02d70, whose settings differ from
the build's only in the floorplan check's band bar and comments. The layout was built again
from those committed scripts afterwards, and its final DEF is byte for byte the one judged
(md5 ``ac13c62f2490caba1b07dc70bc17de11``). The run took 42 minutes at eight cores and wrote
the derivative's 21 figures to ``runs/signoff.csv``.

Verdict
-------

::

  SIGNOFF FAIL gorgonea_sgl_deep (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_payload_gbps=755.27 bench_cycles=11812 bench_cpl_use_pct=99.65 bench_payload_gbps_1us=755.27 bench_payload_gbps_1us_one_qp=755.27 bench_payload_gbps_1us_short=755.27 bench_miss_stall_cycles=2 bench_reset_quiet_cycles=2053 synth_cells=64397 die_area_um2=30716 core_area_um2=30331 cell_area_um2=14079 wire_length_um=8.6045e+05 power_mw=377.66 period_ns=0.6779 setup_slack_ns=0.010615 hold_slack_ns=0.004637 timed_endpoints=88726 exceptions=12 excepted_endpoints=368 max_delays_ns=0.6779

The one failing item::

  FAIL  ir           1 of 2 items passed, 1160 s
        fail drop/VDD: 3.1583 % (at most 3), 22.1 mV at hold26498 (42.255, 0.81)

VSS drops 2.38%. The cause and the two fixes tried are in ``runs/deep_floorplan.rst`` (section
Static IR drop); the miss stands in ``signoff/pending``. Every other check passed, among them
the locked goals (the three 1 us figures at 755.27 Gb/s each), bench (16 items), gate
simulation (24), coverage (lines 99.35%, branches 98.35%), mutants (27 of 30 and 19 of 20 in
control logic), equivalence, crossings, DRC and LVS.

Timing
------

Setup and hold WNS in ns, on the run's extracted parasitics with 5% OCV:

====== ====== ========== ========== ===================================================
mode   corner setup      hold       worst setup endpoint
====== ====== ========== ========== ===================================================
func   SS     +0.0106    +0.0154    ``scan_in[8]`` to a prefetch pointer's scan input
func   TT     +0.1164    +0.0088
func   FF     +0.1662    +0.0046    hold: intake context data into context macro 3
shift  SS     +0.1441    +0.0154
shift  TT     +0.3224    +0.0088
shift  FF     +0.4190    +0.0046
====== ====== ========== ========== ===================================================

The setup path at SS runs from a scan input through its func-mode budget of the locked limits,
as on revision B. Port-register skew at SS in func mode is 16.8 ps against 33.9 ps, and the
clock slew at most 28.7 ps against 60 ps.

Request-info banks
------------------

The review's case D2 asks for setup at SS into the request-info banks on the signed-off
layout. On the run's SS parasitics (``build/signoff/gorgonea_sgl_deep/parasitics/SS.spef``)
with the final DEF and ``constraints/func.sdc`` in the layout tool, ``report_checks -to`` the
1,152 input pins of the eight banks gave::

  g_lane[1].u_lane.u_req_info.g_sram.g_bank[0].u_bank.u_macro/ren_in   slack  83.74 ps (setup)
  g_lane[1].u_lane.u_req_info.g_sram.g_bank[0].u_bank.u_macro/raddr_in[3] slack 59.74 ps (hold)

The worst setup path starts at the FIFO's fetch pointer, and the write register's paths to
the write pins have more slack, so the segmenter's loop ends on flops as planned.

Views read back
---------------

``make views`` in the working build at e8de3af wrote every level's views and read each LEF
and Liberty back (``scripts/check_views.py``)::

  views gorgonea_sgl: 1779 LEF signal pins, 1779 netlist ports, 3 Liberty files, 1779 DEF signal pins, outline 219.942 x 146.61 um: pass
  views gorgonea_sgl: 1779 LEF signal pins, 1779 netlist ports, 3 Liberty files, 1779 DEF signal pins, outline 219.942 x 136.35 um: pass
  views gorgonea_sgl: 1787 LEF signal pins, 1787 netlist ports, 3 Liberty files, 1787 DEF signal pins, outline 214.65 x 143.1 um: pass

for A, B and the derivative, whose eight more pins are the new bits of ``req_tag`` and
``cpl_tag``.

Not run: ``--release`` (release 1.1 has not been made), and the derivative's views were written
from the working build, not from an empty checkout.
