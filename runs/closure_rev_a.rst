Closure of revision A: scan order, bank pins, SRAM clocks, hold margin
======================================================================

These runs take revision A from the layout of ba3f503 to the layout of commit 47c3f91. The RTL
is unchanged (frozen at 417623f). "Before" figures are the flow's report and own checks of
ba3f503, "after" those of the flow on 47c3f91; the whole sign-off figures are in
``runs/signoff_release.rst``.

Scan chains in placement order
------------------------------

Of 22,646 scan links in the layout of ba3f503, 13,716 joined flops on different leaves of
the clock tree, and 10,721 hold buffer chains ended on an SI pin. The chains were cut into
vertical stripes and ordered by height alone, so a chain passed from one clock gate's
flops to another's at three links in five. Such a link has the skew and the on-chip
variation of two branches, and hold repair padded it with one to three buffers.

Each chain still takes its stripe, runs down its west half and back up its east half, and
ends near the scan ports. Within 5 um bands it now keeps the flops of one clock net (the
root's or a gate's) together, each group running against the one before. Just below the
bank row the chains keep plain order. Trials on one placement, all at the same settings
otherwise except the SRAM clock target (the flops' mean plus the offset in the last column,
which moves the hold buffers at the SRAM inputs):

================================== ================ ========== ============ ==========
chain order                        hold buffers at  overflow   router       SRAM
                                   the clock tree   (tracks)   violations   offset
================================== ================ ========== ============ ==========
stripes by height (ba3f503 order)  10,491           17         0            +10 ps
Hilbert curve over the die         9,405            144        not routed   -10 ps
whole gate groups per stripe       log not kept     36         not routed   -10 ps
10 um bands                        5,000            109        not routed   +10 ps
5 um bands                         6,014            74         not routed   +10 ps
3 um bands                         9,220            56         not routed   +10 ps
5 um bands, plain below the banks  6,288            47         0            0
================================== ================ ========== ============ ==========

Longer bands save more buffers but lengthen the scan wires, and the overflow sits in the
mouths of the bank channels at x 60 to 70 um and 90 to 100 um. The last row was taken. The
detailed router cleared its 47 tracks of overflow at the default draw and at draws 2 and 4.

========================================== ============== ==============
figure                                     ba3f503        47c3f91
========================================== ============== ==============
scan links on one leaf of the tree         8,930 (39%)    13,558 (60%)
hold buffers in the final netlist          14,978         11,018
of them ending on an SI pin                10,721         6,266
final cells                                92,309         87,939
final cell area                            15,257.1 um2   14,919.2 um2
cells and macros over A's core             69.9%          68.8%
final cells over B's free area             66.4%          64.9%
shift-mode hold in sign-off, SS / FF       +8.7 / +2.6 ps +18.4 / +6.0 ps
========================================== ============== ==============

Revision B starts from this stitched netlist. Its final layout holds 12,518 hold buffers,
90,451 cells and 15,084.3 um2 of cells, 65.6% of its free area.

Routing at the prefetch banks
-----------------------------

On the layout of ba3f503 only router seed 3 routed clean. Draws 2, 4 and 5 left 31, 20 and
251 violations, all at the pins of ``g_group[0].g_bank[0]`` and ``g_group[1].g_bank[2]``.
Two kinds were found in the violation reports of draws 2 and 4:

- A via dropped on the M5 track 12 nm inside a mirrored bank's pin column got an M4 patch
  toward the macro, onto the SRAM's M4 supply bar that ends 24 nm from the pins (15 of 31
  at draw 2, 18 of 20 at draw 4)::

    Short                 M4 (9.3600,104.0640) net:VDD net:net3202

- Where the access via sat on the track along the macro edge, as in every R0 bank, stacked
  vias left M6 shorts and V4 and V5 cut spacing (the other 16 at draw 2).

Every bank has its pin column 12 nm off the M5 grid, and the straps and channels do not
set the two apart. What does is the number of pins left by a via: 95 and 116 V4 vias on
the two failing columns, against 2 to 45 on the other MY banks. The floorplan now moves
each R0 bank 24 nm outward, so both pin columns of a pair stand 12 nm outboard of an M5
track, and blocks the M5 track along the inner edge of every pin column. The router seed
is back to its default. On the clock-tree database of 47c3f91 (the same file in the layouts of
0ea8bfe and 47c3f91):

========================= ==================
router draw               violations
========================= ==================
default                   0
seed 2                    0
seed 4                    0
========================= ==================

The draws 2 and 4 were made with a scratch copy of ``flow/route.tcl`` that passes
``-or_seed``; the copy is not kept.

SRAM clock arrival
------------------

The macro clock buffers were fed from a fixed level, two above the leaf of the macro's
nearest flop, and nine pins of five banks arrived 34.1 to 43.6 ps after the port
registers' mean at SS. The tree stage now tries each level up to four above that leaf and
four buffer sizes (BUFx4f, x6f, x8, x12f), reads each macro's arrival on the placed tree,
and keeps the one nearest the flops' mean arrival. Own clock-tree check, SS, ``func``:

======================================= ==================== ====================
figure                                  ba3f503              47c3f91
======================================= ==================== ====================
SRAM clock pins from port-register mean -24.8 to +43.6 ps    -19.1 to +14.8 ps
port registers from their mean          13.5 ps              29.9 ps
limit                                   33.9 ps              33.9 ps
======================================= ==================== ====================

The port registers' spread grew, because the macro buffers' long input wires load upper
tree nets. A variant that put each macro buffer beside the driver of its tree net, with
the long wire on its output, kept the port registers within 14.6 ps but left ten macro pins
up to 53.6 ps early once routed, so it was dropped. A target 10 ps after the mean left four
lane macros 36 to 39 ps late.

Hold margin
-----------

On the routed layout of ba3f503 the flow read +5.0 ps of hold at FF and sign-off +2.6 ps.
Two causes were found:

- The flow's extraction reads more capacitance than sign-off's on the same layout: over
  94,764 nets the median ratio of sign-off's total to the flow's is 0.868, and of
  resistance 1.020. The via resistance is the same in both (17.2 ohm on V1 to V3), both use
  the kit's one rules file for every corner, and the SRAMs' typical-only derate is in the
  constraints that both read. On a cell path the spread came to 2.4 ps of hold at FF and
  7 ps of setup at SS, in opposite directions.
- With both corners loaded, the port delays count from a register picked by its
  slow-corner arrival. At FF that register sits 5 ps off the mean, and the hold of input
  paths (``cpl_data`` into ``u_cpl_route.beat_data``) read 6.1 ps in the ECO against
  0.9 ps in a session with the fast corner alone, as sign-off runs it.

The flow now repairs hold at the fast corner in sessions of their own (stages
``eco_hold`` and ``eco_shift``), and the ECO aims at 6 ps of hold (sign-off's 3 ps plus the
extraction's spread) and 5 ps of setup. The end-of-flow gate reads every mode and corner in
a session of its own. On the layout of 47c3f91 the gate read +5.6 ps of hold at FF and
+6.0 ps of setup at SS, and sign-off +6.0 ps and +10.6 ps.

End-of-flow gate
----------------

``make flow`` ends in ``scripts/flow_gate.py``. It fails on a router violation in the last
router report, an unrouted net, a missing or unparsed record, or negative setup or hold in
``func`` or ``shift`` at SS, TT or FF that ``signoff/pending`` does not list. On a copy of
the records with a router report of 26 violations, FF hold set to -1.30 ps, a missing
record and 3 unrouted nets, it printed::

  FAIL: 26 router violations in /tmp/gatebad/eco_shift_drc.rpt
  FAIL: hold/func/FF slack -1.30 ps
  FAIL: no timing record /tmp/gatebad/gate_shift_TT.txt
  FAIL: 3 unrouted nets
  flow gate: FAIL

Not checked
-----------

- Router draws other than the default were tried on revision A only.
- The capacitance ratio between the two extractions was measured on the layout of ba3f503
  only.
