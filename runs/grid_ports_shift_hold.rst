Power grid, port buffers and shift-mode hold
============================================

These runs answer the layout items that the first whole sign-off run left open: static IR
drop, unbuffered ports, the ``scan_en`` slew at the SE pins and hold in ``shift`` mode. All
were made on the frozen RTL of 417623f.

IR drop
-------

The sign-off analysis of the first routed layout (run ``--only lvs,drc,electrical,power,ir``
on the layout of 80b1291) read::

  fail drop/VDD: 13.73 % (at most 3), 96.1 mV at g_lane[0].u_lane.u_key_check.g_region[0].u_mem.u_ram (33.569, 5.28)
  fail drop/VSS: 9.7066 % (at most 3), 67.9 mV at g_lane[1].u_lane.u_key_check.g_region[2].u_mem.u_ram (186.367, 22.176)
  figures: power_mw=297.88

The workload draws 298 mW, about 9 uW/um2, nearly five times the plan's estimate, and the
SRAMs draw 6 to 10 mW each. The worst cells stood in the south-west corner beside the lane 0
caches, more than 10 um from an M8 strap of their net. Grid variants were judged with the
same analysis, on the routed cells of one layout and the instance power of that run, by
swapping in each variant's supply wiring (own scripts in the build folder, not committed):

======================================================================= ==========
grid                                                                    VDD drop
======================================================================= ==========
first layout (M7, M8 and M9 every 21.6 um, SRAM straps 0.12 um / 2.4)   13.73%
M7 every 10.8 um, M8 and M9 every 5.4 um                                4.20%
M7 every 21.6 um, M8 and M9 every 5.4 um                                6.72%
M7 10.8, M8 and M9 5.4, SRAM straps 0.12 um every 1.2 um                3.19%
M7 10.8, M8 and M9 5.4, SRAM straps 0.216 um every 2.4 um               3.29%
M7 10.8, M8 and M9 5.4, SRAM straps 0.216 um every 1.2 um               2.63%
======================================================================= ==========

The last one was taken (VSS 2.38% in the same analysis). A denser M5 core grid (5.4 um)
overflowed global routing by 470 tracks after repair and was dropped.

The whole sign-off run on the first layout with that grid (commit fefe93f) then read::

  fail drop/VDD: 3.3917 % (at most 3), 23.7 mV at port_buffer13455 (42.309, 0.81)

All 23 points over 3% lie in the bottom rows of the pin band. On that layout, with that run's
instance power, the same analysis gave:

======================================================== ==========
grid change                                              VDD drop
======================================================== ==========
none (reproduces the sign-off figure)                    3.39%
M5 core straps every 7.2 um                              2.63%
M6 straps moved to start 0.27 um above the core          3.07%
M5 core straps 0.216 um wide, same places                2.71%
======================================================== ==========

The wider straps were taken, because they keep the M5 tracks between the straps free.

Ports, scan enable and shift-mode hold
--------------------------------------

101 ports met logic directly. Each port whose net reaches anything but a buffer or an
inverter now gets a buffer beside its pin after every repair step (1,097 at detailed
placement, none later). Outputs that also feed their own logic keep those loads before the
buffer. ``scan_en`` is held at 0 by case analysis in the functional constraints, so design
repair never saw its net. It is now set free for each design repair and held again for
timing repair. With ``scan_en`` free during timing repair too, hold repair at the clock tree
found 2,751 more endpoints and stopped at its buffer limit.

A new stage after the functional ECO times the routed layout under the ``shift``
constraints. Hold repair there with the ECO's 5 ps margin found one failing endpoint but
padded 1,745 others that met hold narrowly, and those are shared with functional paths:
functional setup fell from +12.6 to -15.7 ps. The stage therefore repairs only failing
endpoints (a margin of -0.1 ps) and then puts a delay buffer on each reset input that still
keeps less than 5 ps. On the final layout::

  eco_shift: shift mode, setup WNS 250.2 ps, hold WNS -3.6 ps
  eco_shift: 2 reset inputs keep less than 5 ps of hold
  eco_shift: after, setup WNS 250.2 ps, hold WNS 5.0 ps

Routing
-------

The new grid and the added cells made detailed routing fail at the pins of two prefetch
banks (``g_group[0].g_bank[0]`` and ``g_group[1].g_bank[2]``), where the macros' M4 supply
bars end 24 nm from the signal pins. The same two banks failed with the first grid and the
port buffers (19 violations), so the grid was not their only cause.

================================================== ========= ========== ==========
run                                                overflow  router DRC GR setup
================================================== ========= ========== ==========
first grid, port buffers, scan_en repair           14        19         +9.9
M7 10.8, M8/M9 5.4, SRAM straps 0.12 / 2.4         5         275        +10.3
M5 5.4 as well                                     470       not routed -35.8
M7 10.8, M8/M9 5.4, SRAM straps 0.216 / 1.2        2         30         +0.6
the same, M7 offset 2.27 um                        35        330        -19.5
the same, M7 offset 0.59 um                        82        not routed -21.1
offset 5.4, no scan_en repair                      131       not routed -25.4
offset 5.4, no port buffers                        28        not routed +8.3
offset 5.4, the violations' nets routed again (3)  2         30, 44, 78 +0.6
offset 5.4, router seed 1                          2         29         +0.6
offset 5.4, router seed 2                          2         0          +0.6
================================================== ========= ========== ==========

With the wider M5 straps (see IR drop), global routing overflowed by 10 tracks and
setup read -25.1 ps. The M5 straps every 7.2 um overflowed by 14 tracks. With the wider
straps, router seed 2 left 31 violations at the same two banks, seed 4 left 26, seed 5 left
251, and seed 3 routed clean. The ECO then took setup from -2.6 to +8.5 ps with a 10 ps
margin (+1.6 ps with none).

Overflow (tracks) and setup WNS (ps) are on global routes after repair. The run that routed
clean read +12.6 ps setup and +6.3 ps hold on its extracted wires after the ECO. Routing the violating nets again made
each round worse, so that step was not kept. The router's seed 2 is a draw that routes clean.
It is not a cure of the cause, and a change upstream can bring the violations back at the same
banks.
