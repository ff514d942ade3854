Power of revision A and the deep read window derivative
=======================================================

The power figures of revision A (``gorgonea_sgl``), the deep read window derivative
(``gorgonea_sgl_deep``) and the derivative after ECO 1 (``gorgonea_sgl_deep_eco1``) are those of
release 1.3's sign-off run on 6061fae (``make signoff SIGNOFF_ARGS="-j 6 --release"``, run record
Release 1.3 sign-off run). Release 1.2's run on 6b18daf gave A and the derivative the same
figures to 0.01 mW. Sign-off's power check
simulates the bench's workload run (``test=workload``, seed 1) on the final netlist without cell
delays, at the signed-off period (``clk`` 0.6779 ns, ``apb_clk`` 10 ns), and takes the activity
of every pin from it (100% of the pins annotated). Power is then computed at the typical
corner (TT) in ``func`` mode with the extracted TT parasitics, averaged over the whole run, reset
included. Glitches are not counted. Every SRAM macro counts with its Liberty power and the 2 mW
that the specification's IR-drop target takes for each macro (all active), which the locked
limits add as a macro allowance. The macros have abstract models, so every figure here is an
estimate, as sign-off notes.

The derivative draws 376.90 mW against A's 298.56 mW, 78.34 mW (26.2%) more. Its eight
request-info banks account for all of it and more, and its standard cells draw slightly less.

Breakdown
---------

The tables below are the output of the project's breakdown script on the three levels' sign-off
folders of that run (``make power-breakdown``)::

  python3 scripts/power_breakdown.py --level gorgonea_sgl=build/signoff/gorgonea_sgl \
      gorgonea_sgl_deep=build/signoff/gorgonea_sgl_deep \
      gorgonea_sgl_deep_eco1=build/signoff/gorgonea_sgl_deep_eco1

The script reads each level's ``power/instances.tsv`` (the power of every instance), sign-off's
group of each instance from the ``GROUP`` lines of the power check's clock session
(``power/clocks.log``), the SRAM cells from the power check's macro Liberty and the allowance
from the level's sign-off configuration. The power check's own log (``power/power.log``) prints
neither a total nor groups, so the sums are held to the power figures of the level's
``report.json`` instead (total, internal, switching, leakage and the four groups, each within
0.01 mW). Units are taken from the instance path (``u_intake``, ``u_prefetch``,
``g_lane[i].u_lane`` and so on). The element prefetch banks and the context macros, which the
top level holds in its four groups, are listed as memories of their own. Cells whose path was
lost in synthesis (``_123_``) and the buffers that the layout adds are top level/other, split
by kind in the fourth table.

Figures of each level's sign-off power check, on the final netlist with its extracted parasitics.
Every change is against gorgonea_sgl.

============== ============================ ============================ ============================
item           gorgonea_sgl                 gorgonea_sgl_deep            gorgonea_sgl_deep_eco1
============== ============================ ============================ ============================
run            test=workload                test=workload                test=workload
mode, corner   func, TT                     func, TT                     func, TT
clocks         clk 0.6779 ns, apb_clk 10 ns clk 0.6779 ns, apb_clk 10 ns clk 0.6779 ns, apb_clk 10 ns
workload       6,348.3 ns                   8,358.3 ns                   8,358.3 ns
energy         1,895.4 nJ                   3,150.3 nJ                   3,150.4 nJ
annotated pins 369,734                      355,580                      355,830
============== ============================ ============================ ============================

Power by component in mW. Internal, switching and leakage are the Liberty power of cells and SRAM
macros, and the macro allowance is what the sign-off limits add to each SRAM macro. The groups are
sign-off's own: registers are sequential, cells that drive a clock are clock, SRAM macros (with
their allowance) are macro, and the rest is combinational:

=============== ============ ================= ====================== ========================= ==============================
item            gorgonea_sgl gorgonea_sgl_deep gorgonea_sgl_deep_eco1 gorgonea_sgl_deep, change gorgonea_sgl_deep_eco1, change
=============== ============ ================= ====================== ========================= ==============================
total           298.56       376.90            376.91                 +78.34 (+26.2%)           +78.35 (+26.2%)
internal        223.60       285.61            285.62                 +62.01 (+27.7%)           +62.02 (+27.7%)
switching       10.94        10.25             10.26                  -0.69 (-6.3%)             -0.69 (-6.3%)
leakage         4.02         5.04              5.04                   +1.02 (+25.4%)            +1.02 (+25.4%)
macro allowance 60.00        76.00             76.00                  +16.00 (+26.7%)           +16.00 (+26.7%)
clock           10.82        10.07             10.08                  -0.75 (-6.9%)             -0.74 (-6.9%)
sequential      20.74        19.98             19.99                  -0.76 (-3.7%)             -0.75 (-3.6%)
combinational   4.75         4.09              4.09                   -0.66 (-13.9%)            -0.66 (-13.9%)
macro           262.25       342.76            342.76                 +80.51 (+30.7%)           +80.51 (+30.7%)
=============== ============ ================= ====================== ========================= ==============================

Power by unit in mW, each change with its share of the level's total change:

======================= ============ ================= ====================== ========================= ==============================
item                    gorgonea_sgl gorgonea_sgl_deep gorgonea_sgl_deep_eco1 gorgonea_sgl_deep, change gorgonea_sgl_deep_eco1, change
======================= ============ ================= ====================== ========================= ==============================
sgl_wqe_intake          0.59         0.61              0.61                   +0.02 (0%)                +0.02 (0%)
sgl_prefetch            3.08         3.04              3.04                   -0.04 (0%)                -0.04 (0%)
element prefetch buffer 161.03       161.02            161.02                 +0.00 (0%)                +0.00 (0%)
WQE context             40.26        40.26             40.26                  +0.00 (0%)                +0.00 (0%)
sgl_lane 0              38.05        77.24             77.24                  +39.19 (50%)              +39.19 (50%)
sgl_lane 1              36.80        77.54             77.54                  +40.74 (52%)              +40.74 (52%)
sgl_req_arb             0.32         0.33              0.33                   +0.01 (0%)                +0.01 (0%)
sgl_cpl_route           1.29         1.26              1.26                   -0.04 (0%)                -0.04 (0%)
sgl_pl_arb              1.01         0.79              0.79                   -0.22 (0%)                -0.21 (0%)
sgl_miss_port           0.36         0.35              0.35                   +0.00 (0%)                +0.00 (0%)
sgl_status              0.34         0.34              0.34                   +0.00 (0%)                +0.00 (0%)
sgl_regs                0.10         0.12              0.12                   +0.02 (0%)                +0.02 (0%)
top level/other         15.34        14.00             14.01                  -1.33 (-2%)               -1.33 (-2%)
======================= ============ ================= ====================== ========================= ==============================

Lanes by block in mW, every lane together:

=============================== ============ ================= ====================== ========================= ==============================
item                            gorgonea_sgl gorgonea_sgl_deep gorgonea_sgl_deep_eco1 gorgonea_sgl_deep, change gorgonea_sgl_deep_eco1, change
=============================== ============ ================= ====================== ========================= ==============================
key check, region caches        50.72        50.70             50.70                  -0.02                     -0.02
translation, page cache         14.81        14.80             14.80                  -0.01                     -0.01
segmenter                       1.38         1.68              1.68                   +0.30                     +0.31
request-info FIFO               0.37         81.31             81.31                  +80.95                    +80.95
landing FIFO                    1.72         1.35              1.35                   -0.38                     -0.38
alignment crossbar, status FIFO 5.32         4.38              4.38                   -0.94                     -0.94
element queue                   0.06         0.06              0.06                   +0.00                     +0.00
lane registers and logic        0.48         0.49              0.49                   +0.01                     +0.01
=============================== ============ ================= ====================== ========================= ==============================

Top level/other by kind of instance in mW:

================================= ============ ================= ====================== ========================= ==============================
item                              gorgonea_sgl gorgonea_sgl_deep gorgonea_sgl_deep_eco1 gorgonea_sgl_deep, change gorgonea_sgl_deep_eco1, change
================================= ============ ================= ====================== ========================= ==============================
clock tree buffers                10.57        9.89              9.90                   -0.68                     -0.68
hold buffers                      0.89         0.82              0.82                   -0.07                     -0.07
port buffers                      1.04         1.09              1.09                   +0.06                     +0.06
repair buffers and remapped gates 0.72         0.60              0.60                   -0.12                     -0.12
synthesized logic without a path  2.10         1.59              1.59                   -0.52                     -0.52
reset synchronizers               0.01         0.01              0.01                   +0.00                     +0.00
fill, tap and row-end cells       0.00         0.00              0.00                   +0.00                     +0.00
other                             0.00         0.00              0.00                   +0.00                     +0.00
================================= ============ ================= ====================== ========================= ==============================

SRAM macros by cell, as count and mW with the allowance:

================== ============ ================= ====================== ========================= ==============================
item               gorgonea_sgl gorgonea_sgl_deep gorgonea_sgl_deep_eco1 gorgonea_sgl_deep, change gorgonea_sgl_deep_eco1, change
================== ============ ================= ====================== ========================= ==============================
fakeram7_64x28     8, 48.77     8, 48.77          8, 48.77               +0, +0.00                 +0, +0.00
fakeram_256x64     2, 12.20     2, 12.19          2, 12.19               +0, +0.00                 +0, +0.00
fakeregfile_128x64 16, 161.03   24, 241.54        24, 241.54             +8, +80.51                +8, +80.51
fakeregfile_32x46  4, 40.26     4, 40.26          4, 40.26               +0, +0.00                 +0, +0.00
================== ============ ================= ====================== ========================= ==============================

Cause of the derivative's rise
------------------------------

The rise is the request-info FIFO in SRAM (specification, section Request-info FIFO in SRAM).
Each lane holds its 512 entries in four ``fakeregfile_128x64`` banks, so the derivative has eight
macros more than A (38 against 30). The two lanes rise by 39.19 and 40.74 mW, 102% of the
derivative's rise, and the request-info FIFO by 80.95 mW of that. Every other unit together
draws 1.6 mW less.

Each bank draws 10.07 mW: 7.94 mW of internal power, 0.13 mW of leakage and the 2 mW allowance.
The macro's Liberty charges 1.345 pJ on every edge of each of its two clock pins (``rclk`` and
``wclk``), whatever the bank does, and both pins take the ungated core clock in the memory
wrapper. A bank therefore draws the same power whether it is read, written or idle, which is
also why A's 30 macros draw the same 262.25 mW in both levels. The eight banks give the
derivative's rise in internal power (+62.01 mW, against the banks' 63.48 mW), in leakage
(+1.02 mW, against the banks' 1.03 mW) and in the allowance (+16.00 mW). The request-info FIFO
of A holds its 32 entries in clock-gated registers, which draw 0.37 mW for both lanes.

The standard cells draw 2.17 mW less (clock -0.75, sequential -0.76, combinational -0.66 mW),
for two reasons:

* The derivative has 2,123 fewer registers (20,555 against 22,678), because the registers of
  the request-info FIFO went into the banks. Its clock tree buffers draw 0.68 mW less: the leaf
  and trunk buffers 1.04 mW less, and the clock buffers of the eight new banks 0.36 mW more.
* Its workload run is 2,965 cycles longer (12,327 against 9,362 ``clk`` cycles) for the same
  payload (434,624 against 433,344 bytes). Its traffic starts 2,641 cycles later, after the
  2,048-cycle quiet period that follows the bench's core reset. The datapath's average over the
  run is therefore lower: the alignment crossbars draw 0.94 mW less, the landing FIFOs 0.38 mW
  and the payload arbiter 0.22 mW.

The segmenters draw 0.30 mW more, from the derivative's wider counts (16-bit age counts and
copies, 10-bit read count). The run's energy (1,895.4 against 3,150.3 nJ) is not comparable
between the levels, because the runs differ in length.

Power has no target in the specification, and the static IR drop of the derivative passes at
2.59% on VDD and 2.38% on VSS with this power (run record Release 1.3 sign-off run), so nothing
was changed.

Derivative after ECO 1
----------------------

ECO 1 adds 0.01 mW to the derivative (376.91 against 376.90 mW), with 48 cells of logic, four
registers and 44 hold buffers. No row of the tables moves by more than 0.01 mW (the segmenter,
the payload arbiter, the clock tree buffers and the sequential and clock groups by exactly
that). The 250 more annotated pins are the ECO's new cells. The derivative's rise over A is therefore the same before and after the ECO. ECO 1 on A
moved A's power by +0.03 mW in the same run (level ``gorgonea_sgl_eco1``).

Checks of the script
--------------------

The script exits with 1 and names the file and line on a missing file, a missing column, a
line that it cannot parse (in ``instances.tsv``, ``power.log`` or ``clocks.log``), an
instance whose ``total_w`` is not the sum of its parts, a report of another level, or sums that
differ from sign-off's figures by more than 0.01 mW. It was run on copies of A's folder, each
with one fault, and failed as it should::

  power_breakdown: FAIL: .../bad_truncated/power/instances.tsv:235310: unparsed line: FILLER_536_1766 | FILL
  power_breakdown: FAIL: .../bad_lines: total power 7.2520 mW from instances.tsv, sign-off gives 298.5633 mW
  power_breakdown: FAIL: .../bad_column/power/instances.tsv: missing column leakage_w
  power_breakdown: FAIL: .../bad_missing/power/clocks.log: missing
  power_breakdown: FAIL: .../bad_log/power/power.log:31: unparsed line: NO LIBERTY fakeregfile_128x64

The faults were ``instances.tsv`` cut at 12,000,000 bytes, then at its first 300,000 lines,
without its ``leakage_w`` column, ``clocks.log`` removed, and a ``NO LIBERTY`` line added to
``power.log``. The ECO level's folder, which does not exist yet, failed with ``report.json:
missing``, and a folder given under another level's name failed on the name.

Not checked
-----------

* The unit split follows instance names only. Synthesis kept the path of the registers, clock
  gates, macros and tie cells but not of the other gates: 42,546 cells of A and 41,822 of the derivative are named ``_123_`` and
  counted as top level/other (2.10 and 1.59 mW), as are the clock tree, hold, port and repair
  buffers (13.2 and 12.4 mW together). They were not traced to their units through the netlist.
* Glitch power is left out, because the activity comes from a simulation without cell delays.
* The SRAM figures rest on the abstract macro models and the allowance, and are estimates.
* The derivative after ECO 1 has not been run.
