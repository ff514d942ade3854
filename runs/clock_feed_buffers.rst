Port-register skew and SRAM clock feeds
=======================================

Release 2.0's revision B and derivative failed sign-off's ``clocks`` group on port-register
skew (34.06 and 42.6 ps from the mean at SS against 33.9 ps), and their own clock tree checks
failed on the same registers and on SRAM clock pins up to 60 ps from the port registers' mean.
The cause was the load of the SRAM clock gates on the tree, and feed buffers for groups of
gates mend it. All runs below were made at eight threads on release 2.0's netlists unless they
say otherwise; the same machine rebuilt release 2.0's layouts first, with final DEFs equal to
the record runs' (A 92237ce2, B 4d056283, derivative 51356f0e).

Cause
-----

A script (not kept) read the derivative's tree at the clock tree stage on estimated wires,
walking from every late port register's leaf to the root. Port registers arrived at 340.8 ps on
average and up to 408.6 ps. Every leaf over 50 ps late hung below one net, driven by a BUFx12f
at (46.5, 82.3) um, which fed 21 SRAM clock gates of the bank row beside 7 tree buffers::

  LEAF clkbuf_leaf_54_port_net14200 BUFx8 at (35.1,129.6) nports 1 late +67.8
     <- clkbuf_5_6__f_port_net14200 BUFx12f fanout 6 icg 0 in-arr 360.2
     <- clkbuf_4_0_0_port_net14200 BUFx4f fanout 2 icg 0 in-arr 330.2
     <- clkbuf_leaf_1_port_net14200 BUFx12f fanout 28 icg 21 in-arr 286.7
     <- clkbuf_2_0__f_port_net14200 BUFx12f fanout 5 icg 0 in-arr 181.6

The clock tree stage hangs each gate on the net, at or up to four levels above its macro's
nearest leaf, that brings the macro pin nearest the flops' mean. Bank-row gates stand far from
the leaves, so they took high nets, and each gate's pin and long wire loaded that net after the
tree had been balanced: the sibling branch's buffer saw its input at 226 ps against 281 to
287 ps below the loaded one. The gates were chosen one after another, so each also made the
ones before it later (the bank gates of group 1 from 379 to 406 ps). Revision B had the same
pattern, milder (8 gates on one net, 4 on another).

Fix
---

Gates that share a tree net above the leaves, two or more, now take a feed buffer of their own
at the group's centre (``flow/cts.tcl``, ``macro_gate_group``), fed from that net or one of
the two above it, of the size (BUFx4f to BUFx16f) and feed that bring the group's macro pins
nearest the target on average. Each gate is then sized again on its final feed. The tree net
sees one buffer pin and one wire in place of the group.

Trials
------

=============================================== ========= ========== ============== =========
trial (own clock tree check at SS, extracted)   port regs SRAM pins  global route   setup,
                                                from mean from mean  overflow       hold (ps)
=============================================== ========= ========== ============== =========
derivative, release 2.0 (record run's layout)   42.6 (1)  up to 54   17             +6.9, +2.7
derivative, feed buffers                        22.4      up to 45.4 25             +5.7, +5.8
derivative, feed buffers, target 15 ps earlier  21.4      -15 to 17  25             +15.6, +6.4
derivative, target on the bare tree             \         \          167 (stopped)  \
B, release 2.0 (record run's layout)            35.1      -45 to 60  \              +10.6, +4.7
B, feed buffers                                 27.7      up to 45.2 93             \
B, target on the bare tree                      27.3      up to 34.9 108            -2.5, +8.0
A, feed buffers                                 \         \          86, -110.7 ps  \
                                                                     (stopped)
=============================================== ========= ========== ============== =========

(1) sign-off's figure. Setup and hold are the flow's after its ECO stage, except the release
2.0 rows, which are sign-off's.

With feed buffers the SRAM pins of B and the derivative ended late, because the flops' mean is
read with every gate hung on its highest candidate net, whose load the feed buffers then take
off the tree. Reading the means on the bare tree put the target about 30 ps earlier; the
derivative's gates then took nets up to the root, and its route stage's repairs left 167 tracks
of overflow (9 before them), and B's ECO stage ended 2.5 ps short of setup on bank write data
paths. Aiming 15 ps before the loaded mean brought every derivative pin within 17 ps with its
setup kept. Revision A with feed buffers missed setup by 110.7 ps on global routes at bank write
data paths from the intake (47.4 ps on release 2.0's layout), while its own tree had kept its
port registers within 23.3 ps, so A keeps its gates on the tree nets.

Release 2.1
-----------

The layouts of release 2.1's RTL (8e08de4, all three levels through ``make layouts``) with the
settings above, by the own clock tree check (``make check-clock-tree``) in ``func``:

================ ============================ =============================== ========= ==========
level            port registers from the mean SRAM pins from the port mean    overflow  setup, hold
                 at SS, TT                    at SS                                     (flow, ps)
================ ============================ =============================== ========= ==========
A                13.2, 10.1                   -19.3 to 16.5                   26        +6.8, +6.4
B                14.0, 8.8                    -30.8 to 0.6                    29        +5.2, +6.1
derivative       12.9, 9.5                    -17.5 to 17.7                   14        +14.6, +6.1
================ ============================ =============================== ========= ==========

B's gates needed no delay buffer and the derivative's two; A's none. Sign-off's figures of
these layouts are in the record of release 2.1 (``runs/signoff_release_2_1.rst``).
