ECO 1 on the deep read window derivative
========================================

The derivative kept release 1.1's grant hold, and G1's case at its window idled its payload bus
for 451 cycles (release 1.2's ``make eco1-before``). ECO 1's patch, unchanged, is made on the
derivative's routed database of release 1.1 as a third ECO level, ``gorgonea_sgl_deep_eco1``
(``REVISION=ECO1DEEP``, ``build/flow_deep_eco1``). Its design description
(``designs/gorgonea_sgl_deep_eco1.json``) names the patched copy of the RTL and bench with the
derivative's defines. The start is the derivative's final database, which ``make`` rebuilds byte
for byte (final DEF c9b2ddef).

The stages are those of ECO 1 on A and B (``runs/eco1.rst``), run with the derivative's settings
and repair rules: synthesis of the patched RTL, the netlist with the start's scan chains and cell
names, the netlist update with every start cell locked while the new cells are placed,
incremental global and detailed route of the changed nets, the derivative's repair stages, fill
and GDS. Figures here come from the stage logs of the run on 135a711 and from sign-off's whole
``--record`` run of the level on the same layout, unless a line says otherwise.

Clock leaves of the new registers
---------------------------------

The first run, with the released rule (nearest start register on the same clock), put lane 0's
``packet_age_aged`` on a leaf that drives only lane 1's registers::

  eco1_patch: register g_lane\[0\].u_lane.u_segmenter.packet_age_aged$_DFF_P_ on clock clk,
    leaf clknet_leaf_284_port_net14189 of g_lane\[1\].u_lane.u_align.byte_valid$_DFFE_PP_

A new register should share its leaf with its own lane's registers, so that its arrival follows
theirs when the tree is tuned lane by lane. The setting ``eco_lane_leaves`` (``flow/settings.tcl``,
on for the derivative only) makes the patch stage take the nearest start register of the lane
that the first index of the new register's name gives. A and B keep the released rule, and their
ECO layouts are unchanged. With the setting every new register is on a leaf of its own lane::

  g_lane[0] packet_age_aged   clknet_leaf_280, beside g_lane[0] u_align.out_bytes[4]
  g_lane[1] packet_age_aged   clknet_leaf_284, beside g_lane[1] u_elem_queue.read_pointer[1]
  first_beat_aged[0]          clknet_leaf_279, beside g_lane[0] u_align.out_bytes[2]
  first_beat_aged[1]          clknet_leaf_279, beside g_lane[1] u_req_info write_data[15]

Leaf 279 drives registers of both lanes. The first run's layout reached +7.9 ps of setup in the
flow's ECO stage. It was not signed off.

Results
-------

============================== ====================================================
figure                         derivative after ECO 1
============================== ====================================================
cells of the patch added       52 (4 registers), in the patch stage's log
cells of the patch removed     4 (``_066381_`` and three repair buffers)
nets routed by the patch       114
setup WNS after the patch      -20.3 ps (flow, SS, extracted)
repair (``eco`` stage)         16 cells resized, 3 resized for hold, 44 hold buffers,
                               128 nets routed again, setup +6.8 ps
cells added, sign-off          96
cells removed                  4
cells resized                  13
cells moved                    4 (resized cells, each within its row)
nets routed again              294
router violations              0 (each detailed route ended with none)
global-route overflow          start 8 tracks in 8 gcells, ECO 8 in 8 (both routed
                               again from scratch alike, ``make check-congestion``)
scan shift, 32 chains          2,705 bits, 0 wrong
G1's idle cycles               0 (bound 2), from the level's sign-off bench
============================== ====================================================

The 44 cells added beyond the patch are the repair's hold buffers. Sign-off's frozen check held ports, pins, pin order, outline, clock tree and
placement against the start, with the four removed cells, the four moved cells and the four new
registers listed under ``except``. Its own goals for the level (cells added at most 150, removed
at most 8, moved at most 6) were set from this run.

Slack in ps, setup / hold, on sign-off's extracted parasitics, against the derivative's in
release 1.2's run:

===== ====== ================ ================
mode  corner derivative       after ECO 1
===== ====== ================ ================
func  SS     +13.2 / +17.2    +12.3 / +17.2
func  TT     +134.6 / +10.8   +135.0 / +10.8
func  FF     +173.0 / +5.7    +175.0 / +5.7
shift SS     +162.7 / +17.2   +162.7 / +17.2
shift TT     +328.1 / +10.8   +328.1 / +10.8
shift FF     +417.4 / +5.7    +417.4 / +5.7
===== ====== ================ ================

Static IR drop reads 2.59% on VDD (18.1 mV), DRC (258 rules) and LVS pass, and the workload
run draws 376.9 mW, as on the start (``runs/power.rst``). The ECO netlist is proved equal to the
patched RTL at the derivative's defines (``make REVISION=ECO1DEEP equivalence``, 75 s), and the
early run on the patched database passed its five checks.

The bank channel
----------------

The start ends global routing with 8 tracks of overflow under the bank row at x = 97.5 um and at
bank pin edges near x = 97 and 172 um, y = 94 to 119 um (``signoff/pending``). The patch's 52
cells stand at y = 55 to 75 um, between x = 155 and 213 um, at least 45 um from an overflowed
gcell. The repair's hold buffers spread over the die, and the nearest (``hold31831``) stands
8.2 um from the gcell at x = 97.5 um. Three start hold buffers that the repair resized stand
5.5 to 11.6 um from one, in place. ``make check-congestion`` routes the start and the
ECO layout globally from scratch with the route stage's layers and adjustments, and fails if a
new, resized or moved cell stands within 2 um of a gcell where the start's route stage
overflowed, if a net routed again passes through such a gcell that its start wiring did not, or
if the ECO layout overflows more than the start::

  start's route stage: 8 tracks of overflow in 8 gcells
  global route from scratch: start 8 tracks in 8 gcells, ECO 8 tracks in 8 gcells
  ECO: 109 new, resized or moved cells, 304 nets routed again
  net _021409_ is routed again through a channel gcell that its start wiring crossed too
  eco_congestion: pass, no new cell in the start's congested gcells and no rerouted net newly through them

``_021409_`` is prefetch read data from a bank to a hold register, which crossed the same gcell
in the start. Its wires were redrawn by the detailed router beside the changed nets. With a
congested gcell added over lane 0's new ``packet_age_aged`` register, the check failed on its
clock leaf and four other nets (8 problems), as it must. The check counts resized cells with the
new ones (109 against sign-off's 96 added) and every net whose wiring changed in the DEF (304
against sign-off's 294 routed again).

Scan
----

The four new registers are scan flops on the start's chains, each after the start register
nearest its name (``scripts/eco_netlist.py``). The scan shift check passed through all 32 chains
(2,705 bits), and with release 1.1's chain record of the derivative it failed, 104 wrong bits of
2,677, the first on chain 27.

Not checked
-----------

The first run with the released leaf rule was not signed off. No spare cells exist, so the ECO
uses free sites of the base layers, as on A and B. Power after ECO 1 was not analysed beyond
sign-off's figure. The moved cells were read from the DEFs, not timed one by one.
