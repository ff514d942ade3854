Layouts on the RTL with the new grant rule
==========================================

The grant rule of the payload bus changed in the RTL (``runs/tables_seeds.rst``), so both
revisions were laid out again from synthesis with the flow of this record. Revision A closed
at the first try. Revision B stopped at global routing, and revision B's own clock-tree check,
which had failed on the layout of 47c3f91, needed a change in the ECO. Every figure below is
from ``make flow`` and ``make check-clock-tree`` at 8 threads in the working build, unless a
line names another run.

Setup repair taken back on revision B
-------------------------------------

B's first run stopped at the flow's bound for setup on global routes::

  [INFO RSZ-9930] The repair is taken back (WNS 7.020, TNS 0.0, area +0.3%): it cost hold slack.
  route: global routes, setup WNS -128.9 ps, hold WNS 0.7 ps
  Error: route.tcl, 62 route: setup misses by 128.9 ps on global routes

Setup read +10.5 ps after the clock tree and -182.3 ps on global routes before repair, on
write data paths from ``u_prefetch.fetch_write_data`` into ``g_group[3].g_bank[2]``. The repair
reached +7.0 ps and was then undone whole, because it cost hold slack, so the hold repair
that followed started from the unrepaired netlist. The route stage now repairs setup and hold
once more where setup still misses by more than ``route_setup_limit`` (80 ps) after the first
pair of repairs. That second repair stood, and B read -56.0 ps on global routes and +7.8 ps
after the ECO. Revision A misses by 7.4 ps at that point, so the second repair does not run
there and A's layout is unchanged by it.

Late port registers on revision B
---------------------------------

On B's layout of 47c3f91 the own clock-tree check read the port registers 35.6 ps from their
mean at SS in ``func`` mode, against 33.9 ps. The latest were 11 status and alignment
registers on three leaves by B's north edge, at 374.6 to 376.7 ps against a mean of 341.0 ps,
behind a branch with one more level than most. The ECO now reads the port registers' clock
arrivals on the routed parasitics before it repairs, and for each leaf that clocks a port
register more than 26 ps after the mean it tries a larger size for the leaf and for the
buffers up to three levels above it (BUFx8, BUFx12f, BUFx16f), keeping the one resize that
brings the leaf's port registers nearest the mean.

============================================== ================= ========== ============
ECO on B's routed layout of 47c3f91            latest, from mean  own check  setup after
                                                                             ECO (flow)
============================================== ================= ========== ============
as released (no leaf changed)                  35.6 ps           fail       +5.7 ps
leaves resized, next size only                 34.1 ps           fail       +5.7 ps
best resize of leaf or feeding buffers         33.0 ps           pass       +5.7 ps
port registers moved onto the leaf's input net 37.2 ps           fail       -0.6 ps
============================================== ================= ========== ============

With the next size only, a leaf behind a clock gate (``clkbuf_leaf_10__024253_``) came out
1.1 ps later, because its larger input loaded the gate. Moving the registers up a level read
well on the old parasitics and was late once the new wires were routed, so it is not tried.
The leaf behind the clock gate could not be brought nearer by any resize and stayed at 32.9
ps.

On the new layouts the ECO resized one buffer on A (``clkbuf_5_4_0``, above a leaf 31.9 ps
after the mean, to BUFx16f). That brought the leaf to 16.8 ps, and six other leaves below the
same buffer from over 26 ps to 16.9 to 18.6 ps, which were then left as they were. On B no
leaf was more than 26 ps after the mean, and none was changed, so B's check passes on this
layout without the resize.

Results
-------

================================== ======================== ========================
figure                             revision A               revision B
================================== ======================== ========================
global-route setup, overflow       -7.4 ps, 10 tracks       -56.0 ps, 28 tracks
router violations                  0                        0
setup WNS, func SS / TT / FF       +7.74 / +134.10 /        +7.75 / +104.18 /
(flow gate)                        +159.33 ps               +145.02 ps
hold WNS, func SS / TT / FF        +24.27 / +14.95 / +7.11  +17.98 / +10.54 / +6.00
hold WNS, shift FF                 +6.39 ps                 +6.00 ps
cells, cell area                   88,174, 14,953.9 um2     88,229, 14,900.3 um2
port registers from their mean, SS 19.9 ps                  22.2 ps
SRAM clock pins from that mean, SS -17.8 to +13.3 ps        -33.6 to +18.6 ps
================================== ======================== ========================

The flow's extraction reads the ECO's slack, and sign-off's figures are in
``runs/signoff_release.rst``.

Router draws
------------

Each revision's clock-tree database of c5463cf was routed again with a scratch copy of
``flow/route.tcl`` that passes ``-or_seed`` to the detailed router (3 threads, not kept).
The draws changed the router's passes (3,471 violations after the second pass at draw 2
against 3,456 at the default on A), and every draw ended clean:

============ ============ ============
router draw  revision A   revision B
============ ============ ============
default      0            0
seed 2       0            0
seed 4       0            0
============ ============ ============

Not checked and weaknesses
--------------------------

- On B the earliest SRAM clock pin is 33.6 ps before the port registers' mean at SS, 0.3 ps
  inside the own check's bound. The SRAM buffers are chosen at the clock tree stage on
  estimated wires and are not revisited after routing.
- The second setup repair on global routes runs only where the first was taken back far
  from the target. A repair taken back at a small miss would go to detailed routing as it is.
