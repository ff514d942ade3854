Global-route trial at four lanes
================================

The design review (R9) asked for a global-route trial of the south band, where
the four crossbar slabs sit above the interleaved completion and payload pins.
The placed four-lane design (112,833 synthesized cells) was routed globally on M2
to M7 with a capacity adjustment of 0.25 on every layer, and each congested gcell
of the router's report was counted by its place, below or above the top of the
datapath band (60% of B's height, 103.7 um).

The south band was nearly free of overflow, 22 tracks in all. The congestion was
in the upper half, around the bank row and the centre gap, and mostly horizontal
on M6 and M4, because the row of macros blocks M1 to M4 over most of the width::

  M4              1114508        614169           55.11%             2 /  0 / 216
  M6               795468        437864           55.04%             2 /  0 / 752
  [INFO GRT-9011] Tightest area (120.8, 176.7) (123.1, 179.0) um: 110% of what detailed routing can fill; 0.7% of the die is above 100%.

The band of rows between the bank row and B's north edge was widened from 4.32 um
to 8.64 um, which gave the cells above the row room and cut the overflow to 695.
A wider channel between the context macros (9 um in place of 6 um) made it worse
and was taken back.

=========================== ============ ============ ================ ============
run                         south band   elsewhere    above 100% (die)  WNS (ps)
=========================== ============ ============ ================ ============
north band 4.32 um          22           1,086        0.7%              +6.8
north band 8.64 um          53           642          0.2%              +4.0
context channel 9 um        51           1,210        0.6%              +3.4
=========================== ============ ============ ================ ============

The RTL changed slightly between the first two runs (38,181 and 38,236 flops), so
part of the difference is the placer's own variation. No run went on to detailed
routing, so the DRC count is not known.
