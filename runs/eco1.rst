ECO 1 on revisions A and B
==========================

ECO 1 narrows the payload grant hold of revisions A and B (specification, section ECO 1; the
review of the grant rule change, finding G1). It is made on release 1.1's routed databases,
whose RTL, bench and scripts stay as released: ``make`` rebuilds A's and B's final DEFs byte
for byte (e7b8a71e and 1175e952) and then runs the ECO's own stages on them, in
``build/flow_eco1`` and ``build/flow_b_eco1``.

The patch
---------

``eco/eco1.patch`` changes four RTL files and the bench. The segmenter registers
``packet_age_aged``, its aged flag without the full-window term, and ``sgl_pl_arb`` registers
``first_beat_aged``, each lane's ``out_valid``, ``out_sop`` and ``out_aged`` together. A packet
that is not aged waits only while some lane has either. That is two new registers a lane.

The first form of the patch held behind ``out_valid & out_sop & out_aged`` directly. The other
lane's output valid then lay on the pop path of the lane with the bus (status count, output
valid, the new hold gates, ``send``, the lane's pop, the landing FIFO's count). The patched
layout came out of the netlist update 205.3 ps short at SS, and 37.1 ps short after the
release's repair stage. Registering the term took that path back to the released logic.

The stages
----------

========================= ========================================================================
stage                     what it does
========================= ========================================================================
``synth``                 the patched RTL synthesized as release 1.1's RTL was
``eco1_netlist``          that netlist with each register in its start cell, its scan input on the
                          register before it in the start's chain, each new register after the
                          start register nearest its name, and ``scan_out`` on each chain's last
                          register (``scripts/eco_netlist.py``); it also writes the chain record
``eco1_patch``            the start database takes on that netlist (the router's netlist update,
                          ``tools/``), which replaces only the logic whose function changed and
                          sweeps the dead gates; new cells are set at the centre of their pins,
                          new registers are put on the nearest clock leaf of the same clock,
                          and every start cell is locked while the new cells are legalized; the
                          changed nets are routed incrementally (global, then detailed)
``eco_hold``, ``eco``,    release 1.1's repair stages, unchanged: hold at FF, setup and hold at SS
``eco_shift``             and FF in the functional mode, hold at FF in shift mode, each on
                          extracted parasitics with only its changed nets routed again
``finish``                fill, netlist and GDS, as released
========================= ========================================================================

Release 1.1 has no spare cells, so a metal-only change was not possible, and the new cells
take free sites of the base layers.

Results
-------

Each level's patch stage (its log) and sign-off's frozen check against the start's final DEF:

============================== ======================= =======================
figure                         revision A (eco1)       revision B (b_eco1)
============================== ======================= =======================
cells of the patch added       20 (4 registers)        20 (4 registers)
cells of the patch removed     3                       4
nets routed by the patch       48                      50
setup WNS at SS, after patch   -50.6 ps                -98.4 ps
hold WNS at FF, after patch    8.0 ps                  1.1 ps
repair                         setup, 528 nets         hold, 75 nets; setup,
                                                       42 nets
cells_added (frozen)           235                     56
cells_removed (frozen)         3                       4
cells_resized (frozen)         39                      12
cells_moved (frozen)           0                       1 (rebuffer8398, one site)
nets_rerouted (frozen)         673                     305
router violations              0                       0
============================== ======================= =======================

The removed cells are one gate of the old hold (``_089862_``) and the hold buffers on the scan
paths that the new registers break. The flow's gate (its own extraction) read:

======================= ============ ============ ============ ============
                        A, start     A, ECO 1     B, start     B, ECO 1
======================= ============ ============ ============ ============
setup, func, SS         7.74 ps      7.73 ps      7.75 ps      6.47 ps
hold, func, FF          7.11 ps      7.16 ps      6.00 ps      6.02 ps
hold, shift, FF         6.39 ps      6.39 ps      6.00 ps      6.02 ps
======================= ============ ============ ============ ============

Release 1.2's sign-off runs (``runs/signoff_release_1_2.rst``) read, setup / hold in ps:

===== ====== ================ ================ ================ ================
mode  corner A, release 1.1   A, ECO 1         B, release 1.1   B, ECO 1
===== ====== ================ ================ ================ ================
func  SS     +12.5 / +24.4    +12.5 / +24.4    +2.5 / +17.6     +1.9 / +17.6
func  TT     +137.6 / +14.4   +136.7 / +14.4   +106.0 / +10.0   +105.4 / +10.0
func  FF     +178.5 / +7.8    +178.1 / +7.8    +153.6 / +5.6    +154.2 / +5.6
shift SS     +233.7 / +24.4   +233.7 / +24.4   +237.2 / +17.6   +237.2 / +17.6
shift TT     +376.6 / +14.4   +376.6 / +14.4   +381.3 / +10.0   +381.3 / +10.0
shift FF     +453.6 / +7.0    +453.6 / +7.0    +460.1 / +5.6    +460.1 / +5.6
===== ====== ================ ================ ================ ================

Both ECO levels gave SIGNOFF PASS with 30 checks passed, router violations 0, static drop
2.63% / 2.38% (A) and 2.64% / 2.38% (B) on VDD / VSS, DRC (258 rules) and LVS passing, power
298.6 and 298.8 mW. B's ECO loses 0.6 ps of setup at SS against release 1.1's B, which the flow's
own extraction had read as 1.3 ps (7.75 to 6.47 ps); its hold is unchanged. Lines and branches
are 99.55% and 98.43% on the patched RTL and bench, and 27 of 30 mutants are caught (90%).

Checks beside sign-off
----------------------

* The ECO netlists are proved equal to the patched RTL (``make REVISION=ECO1 equivalence``,
  ``REVISION=ECO1B``), and B's ECO netlist to A's, register by register with ``scan_en`` and
  ``test_mode`` free (``make equivalence-b-eco1``). B's south, east and west pins equal A's and
  its north pins keep A's order (``make compare-pins-eco1``).
* The scan shift passes through all 32 chains of both ECO netlists (2,822 bits each, chain
  24 now 731 long). Given release 1.1's chain record, whose chain 24 is two registers shorter,
  the same check failed with 64 wrong bits.
* ``make views`` writes and reads back both ECO levels' views.

The bench
---------

G1's phase in grant_latency counts, at the ports, the bus-idle cycles in which the engine
holds a payload credit and some lane's next packet is due by the port contract's 8-cycle
bound from its completion beats. ``make eco1-before`` runs the patched bench on release 1.1's
RTL, where the phase must fail:

======================================== =================== =============
RTL                                      grant_idle_cycles   verdict
======================================== =================== =============
release 1.1, two lanes                   29                  fails
ECO 1, two lanes (bench seeds 1, 5, 8,   0                   passes
12, and four lanes at seed 1)
derivative, release 1.1's RTL            451                 fails
derivative's defines, ECO 1's RTL        0                   passes
======================================== =================== =============

The derivative keeps release 1.1's hold, and G1's case, adapted to its window (a 1,475-cycle
host, ``GRANT_AGE`` 512, 640 reads of 4 B), idles its bus for 451 cycles, so it would gain
from the same change. Its RTL is frozen.

The tables run's completion-port figure (``cpl_use_pct``) at bench seeds 1 to 16, two lanes,
is the same before and after ECO 1 at every seed, on both configurations:

==== ============== ============== ================ ================
seed A, release 1.1 A, ECO 1       derivative, 1.1  derivative, ECO 1
==== ============== ============== ================ ================
1    99.84          99.84          99.83            99.83
2    99.73          99.73          99.04            99.04
3    99.75          99.75          99.62            99.62
4    99.94          99.94          99.83            99.83
5    99.55          99.55          99.60            99.60
6    99.65          99.65          99.74            99.74
7    100.00         100.00         99.74            99.74
8    99.81          99.81          99.49            99.49
9    99.82          99.82          99.82            99.82
10   99.78          99.78          99.70            99.70
11   99.70          99.70          99.71            99.71
12   99.54          99.54          99.78            99.78
13   99.91          99.91          99.92            99.92
14   99.90          99.90          fails (< 99%)    fails (< 99%)
15   99.78          99.78          99.62            99.62
16   99.39          99.39          99.90            99.90
==== ============== ============== ================ ================

The derivative's columns ran its tables run with its own defines (release 1.1's RTL, and the
patched RTL with the same defines). Seed 14 fails both, as listed among the known weaknesses.
