Floorplan of the deep read window derivative
============================================

The derivative ``gorgonea_sgl_deep`` (``REVISION=DEEP``, ``build/flow_deep``)
runs revision A's stages on the same RTL with the defines of its own design
description. Its 38 macros are release 1.0's 30, placed by the released rules,
and four ``fakeregfile_128x64`` request-info banks a lane, which the floorplan
finds by the name ``u_req_info`` and tells apart from the prefetch banks. The
RTL, the derivative's design description and the synthesis script are the RTL
worktree's uncommitted files. The first placements used the netlist
``c912f346`` (64,422 cells). The RTL files changed under the worktree during
the trials, so every run from seed 2 with the contexts 21.6 um below the bank
row on used ``6000f28f`` (64,458 cells, 20,555 registers, 12,236.8 um2 with
scan flops), and the seed-1 figures before it are not on the same netlist. The flow scripts are main (0e0e687)
with the changes of this record, uncommitted.

Outline
-------

The first derivative netlist (``e48ae682``, 64,946 cells) had 12,262.5 um2 of
cells once its flops are counted at their scan twins' size. With 9,256.8 um2 of
macros, 57% gives 21,513 um2 of free area and 30,770 um2 of die, so a 3:2 die
of 214.84 by 143.23 um. Rounded to whole sites and rows that is 214.650 by
143.100 um (3,975 sites, 530 rows), exactly 3:2, which the settings keep as
constants. The first netlist fills 57.1% of its free area, the later two
57.0%.

Band plan
---------

The derivative has no strip, so its bands are fixed by its own height:

========== =============== ================ =====================================
band       from, to (um)   rows (um2)       contents
========== =============== ================ =====================================
south      0 to 60.0       9,800.8          two crossbar slabs of 24 um and the
                                            12 um pin band, lane memories in the
                                            corners
middle     60.0 to 99.36   4,430.5          request-info banks from 60.48 to
                                            94.08, context pairs from 60.9
banks      99.36 to 132.96 1,690.4          prefetch bank row
north      132.96 to 143.1 1,850.1          north ports and registers
========== =============== ================ =====================================

Rows are counted less taps, halos and channels narrower than a row. A lane's
four banks take 50.22 by 33.6 um: 4 x 8.36 um, two channels of 7.29 um (7.30 to
7.34 on the M5 grid) and 2.16 um between the pairs' backs. They stand on the top
of the datapath band above the lane's own page and region caches, from 6.48 um
inside the side edge, so the lane's request and completion buses reach them
beside the slabs, not across them. The middle band is 39.36 um tall, so the
plan holds only for a die of at least 141.6 um (11,870 um2 of cells at 57%),
and the floorplan stops below that.

The placed design (seed 1) fills the bands as follows, against revision B's
release layout measured the same way:

========== ============ ============
band       derivative   revision B
========== ============ ============
south      86.7%        80.4%
middle     70.3%        70.0%
banks      57.9%        51.3%
north      22.4%        20.7%
========== ============ ============

The south band holds the same datapath as the release in a die 5.3 um
narrower, and the lane logic that sat beside the lane memories in the
release's middle band now sits below the info banks. The floorplan check holds
each band to revision B's 80% and fails on the south band::

  FAIL: south band 0.0 to 60.0 um: cells 8494 um2 in 9801 um2 of free rows, 86.7%, ceiling 80%

Placement and global route
--------------------------

Each row below is one change on the one before it, judged by the route trial
on the placed design and by the route stage's global route after the clock tree
and its repairs, at placement seed 1 unless three seeds are given.

========================================== ========== ================= ============ ==========
floorplan                                  trial      route stage       WNS placed   WNS GR
========================================== ========== ================= ============ ==========
contexts at W/8, channels without rows     50         not run           +10.7        
rows kept in bank and info channels        78         110               +10.7        -12.6
contexts under bank pair gaps 2 and 4      38         106               +5.3         -38.1
contexts 16.2 um below the bank row        18         17                +12.2        -13.1
contexts 21.6 um below the bank row        9          14, 49, 17        +2.6         -18.0
side strip 6.48 um in place of 10.8 um     5, 7, 6    5, 8, 2           +11.4        +19.8
========================================== ========== ================= ============ ==========

The bank channels of the narrower outline are 6.64 um wide, and their rows
between the halos (4.48 um) were shorter than the minimum row width of 5 um,
so the taps stage removed them. The banks' read registers and hold buffers then
stood in the south band (93% full). The derivative keeps rows down to 4.3 um,
and its info channels are 7.29 um wide.

The context pairs at W/8 stood under the mouths of bank channels 3 and 4, and
the overflow lay in a column along them from the middle band to the die's top.
Under the gaps between bank pairs, and low in the middle band, they left those
mouths open. With the info banks from 11.34 um, each group's inner corner stood
under the mouth of the third bank channel from the edge, in the 5.28 um of rows
between the info banks and the bank row, and most of the remaining overflow was
there::

  (60, 90) 12 tracks, (120, 80) 6, (120, 90) 6 ...     seed 2, side strip 10.8 um

A repeat of the seed-1 run with the contexts 21.6 um below the bank row gave
24 tracks in place of 14, so the route stage varies by about 10 tracks from
run to run as well as by seed.

Tried and taken back: a north band of 6.48 um (58, 67 and 113 tracks), info
banks 2.16 um lower (12, 7 and 76), status pins east of the clock pin (trials
27, 11 and 13), contexts side by side under the centre gap (trials 5, 8 and 8),
a centre-gap density of 10% (trials 6, 8 and 10), contexts under the channels
of bank pairs 3 and 4 (8, 8 and 19), a full global route after the
repairs (27 in place of 14), and rounds that pad the cells around each
congested gcell (76 to 21, then 31 and 46; at seed 1, 4 to 19 and 22).

Current state
-------------

At seed 1 the route stage ends its global route with 5 tracks of overflow in 4
gcells, setup WNS +19.8 ps and hold WNS +1.7 ps on global routes, so it stops
before detailed routing, as the derivative's limit of 0 tracks requires.
Four of the five tracks are vertical, in the lower 7 um of the third bank
channel from the west edge, where the intake's 256 write-data registers stand
at the channel's mouth (at x = 61.7 um, against 60.0 um and 17 um lower in the
release) and fan out to all 16 banks::

  capacity:10 usage:12 congestion:2   bbox = (59.8500, 106.0200) - (60.4200, 106.5900)
  capacity:28 usage:29 congestion:1   bbox = (60.4200, 99.1800) - (60.9900, 99.7500)

In the other draws the rest lay over the banks beside the centre gap, where only
M6 runs horizontally. The prefetcher's hold registers for every group stand
near the centre (group 3's at x = 117.7 um, as in the release), so all 16
banks' read data crosses the bank row toward it.

Not run: detailed routing, the ECOs, finish, the end-of-flow gate, the own
checks and the sign-off timing and layout run of the derivative. The ECO's
resizing of SRAM clock buffers was exercised on a copy of revision A's
release database with the margin lowered to 5 ps (24 buffers, the worst from
15.2 to 5.2 ps), not on the derivative.

Release 1.0
-----------

Revisions A and B were rebuilt from this worktree at ``THREADS=8``, each
alone. Their synthesized netlist, stitched netlist and final DEFs equal the
release's::

  66a9f3a44699901aa6d21f0a16627683  build/flow/synth.v
  8c20502734b6a8d547657ebac22c5935  build/flow/scan_stitch.v
  e7b8a71eedb41426a5b0575fba1bc086  build/flow/final.def
  1175e9526fdbadbad002af7d05a303f3  build/flow_b/final.def
