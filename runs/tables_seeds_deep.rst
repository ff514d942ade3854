Completion port use of the derivative's table-fed run
=====================================================

The derivative's ``tables`` run misses the specification's 99% at two points: bench seed 14
at two lanes reads 98.98% and bench seed 7 at four lanes 98.81%. Release 1.1's RTL and ECO 1's
patched RTL give the same figure at every seed from 1 to 16 at two lanes and from 1 to 12 at
four, with the derivative's defines, and revision A's defines pass both points (99.90% and
99.88%). Both misses are losses of the engine's own, one in each lane count. A change of two
lines, tried on a copy of the RTL outside the project, brings all 28 points to 99.16% or
more. It is not in the RTL or in ECO 1's patch.

Every figure comes from the simulator with seed 1 and the bench's 100-cycle host, through
``scripts/run_bench.py --tests tables`` with the bench seeds named, on the checkout of e5b9050.
ECO 1's figures use the patch of that commit, applied to a copy as ``make eco1-source`` does.
Lost cycles were sorted from ``+trace`` runs with ``scripts/cpl_idle.py --stretches``, and from
a probe bench outside the project that printed, in every cycle of the window, the arbiter's
owner and each lane's output register, age, landing FIFO count and reads outstanding. In both
runs the host had a beat due in every cycle of the window. The lanes kept up to 128 reads
outstanding at two lanes and 154 at four, and a read's first beat left the host up to 1,084
cycles after it was due at two lanes and 2,462 at four.

Cause at two lanes
------------------

The run lost 21 of 2,054 cycles in 14 stretches of 1 to 4 cycles. Six of them follow a move of
the parked grant to a packet that must wait. When the owner ends a packet and its next first
beat is one cycle short of its output register, ``sgl_pl_arb`` moves the grant to the next lane
with a first beat ready, aged or not. Lane 1's packet was not aged while lane 0's was, so under
the hold on packets that are not aged it could not start, and the grant came back to lane 0 a
cycle later. The bus idled for 2 cycles where 1 was needed. This happened 13 times in the
window, and 6 of the extra cycles cost a completion cycle, because neither lane returned a
credit in them. Lane 1's landing FIFO was full, and lane 0 took no beat from its own (probe
lines abridged)::

  probe 7010 own 0 send 0 | lane 0 v 0 aged 1 land 1 | lane 1 v 1 sop 1 aged 0 land 4
  probe 7011 own 1 send 0 | lane 0 v 1 sop 1 aged 1  | lane 1 v 1 sop 1 aged 0 land 4
  probe 7012 own 0 send 1
  cycles 7013 to 7013 (1): beats waiting for 0,1, bus free or moving

Thirteen further cycles were lost while lane 1 held the bus with no beat due at the host.
Seven of them came as it sent beats that had landed earlier, with none due behind them, and
six at the end of a message, while its aligner drained. Lane 0 then had a full landing FIFO and its
oldest beat waited 127 to 315 cycles at the host. The last two lost cycles are single cycles
in which the lane with the bus ran short of credits in mid-packet::

  cycles 6348 to 6351 (4): beats waiting for 0, bus free or moving
  cycles 6856 to 6858 (3): beats waiting for 0, bus free or moving, table beats at 6836,6853
  lost 21 cycles in 14 runs, 0 of them while another lane held the bus mid-packet

Cause at four lanes
-------------------

The run lost 45 of 3,780 cycles. 38 fall in five stretches of 7 or 8 cycles, one of them
broken by a table beat, in which a lane with 1 to 6 reads outstanding held the bus at the end
of a message after its last beat had left the host, while the other three lanes each had a
full landing FIFO and 20 to 148 reads outstanding::

  cycles 6286 to 6293 (8): beats waiting for 0,1,2, bus free or moving
  cycles 6482 to 6489 (8): beats waiting for 0,1,2, 1 with lane 3 stalled mid-packet (sop at 6473,
    its next read requested at 6447, first beat at 6548)
  lost 45 cycles in 13 runs, 2 of them while another lane held the bus mid-packet

These are the stretches that release 1.1's preference for loaded lanes removed at revision A's
window (run record Completion port use of the table-fed run). The derivative builds that
preference, but a lane is loaded at half its window, 256 of 512 reads (the design review,
finding G4), and no lane of this run had more than 154 outstanding. ``out_loaded`` stayed low in
every lane in every cycle of the window, so only the count of waited ticks acted. The other 7
lost cycles are single cycles in which the lane with the bus ran short of credits in
mid-packet. No grant moved at an idle boundary in this run.

ECO 1 narrows the hold only behind a packet aged by a full window. No lane's request-info FIFO
filled in either run, which is why both RTLs give the same figures.

The host model, its schedule and the measured window are those of revision A's run. The
quiet period after the core reset only shifts the traffic's phase: with ``RESET_QUIET`` at 0
the two points read 99.94% and 99.88%, but four-lane seed 2 then reads 98.42%.

Change
------

The change has two parts. Neither adds a register.

1. At a boundary where the owner's first beat is not ready, the grant moves only to a packet
   that can start: an aged packet whose first beat is ready, or, while no packet holds the
   others back, any packet whose first beat is ready. In ``sgl_pl_arb`` the owner's move
   also needs ``aged_found || !(|out_aged)``, and ``|holding`` in place of ``|out_aged``
   under ECO 1's rule. The owner then sends its own aged packet as soon as its first beat
   arrives.
2. A lane is loaded at 16 reads outstanding whatever its window, so ``out_loaded`` is
   ``reads_outstanding >= 16``. At a window of 32 this is the released function.

Part 1 alone gives 99.32% at two lanes and seed 14 and changes no four-lane figure. Part 2
alone changes no two-lane figure, since the preference is not built with two lanes, and gives
99.85% at four lanes and seed 7. The loaded threshold at four lanes, on release 1.1's RTL with
part 1 (which changes no four-lane figure):

============= ========================
threshold     lowest of seeds 1 to 12
============= ========================
8             99.47 (seed 7)
16            99.73 (seed 10)
32            99.43 (seed 3)
64            98.61 (seed 3)
128           99.08 (seed 3)
256, as built 98.81 (seed 7)
============= ========================

The specification's rule of half the window, finding G4 and ``make loaded-check``, which holds
``out_loaded`` to half the window, would change with part 2.

Results
-------

``cpl_use_pct`` of the ``tables`` run with the derivative's defines. Before is release 1.1's
RTL and ECO 1's patched RTL, which agree at every seed. After is ECO 1's patched RTL with the
change. Release 1.1's RTL with the change gives the same figures except 99.81 at four lanes and
seed 11.

==== ======== ======== ======== ========
seed 2 lanes  2 lanes  4 lanes  4 lanes
     before   after    before   after
==== ======== ======== ======== ========
1    99.83    99.89    99.76    99.74
2    99.04    99.16    99.63    99.83
3    99.62    99.84    99.08    99.77
4    99.83    99.83    99.93    99.91
5    99.60    99.59    99.69    99.76
6    99.74    99.80    99.57    99.85
7    99.74    99.80    98.81    99.85
8    99.49    99.49    99.83    99.79
9    99.82    99.82    99.70    99.84
10   99.70    99.78    99.55    99.73
11   99.71    99.71    99.84    99.83
12   99.78    99.85    99.68    99.84
13   99.92    99.88
14   98.98    99.32
15   99.62    99.87
16   99.90    99.90
==== ======== ======== ======== ========

Lost cycles in the window, from the traced runs (the same on both RTLs):

=========== ================= =================
lanes, seed before            after
=========== ================= =================
2, 14       21 of 2,054       14 of 2,051
4, 7        45 of 3,780       6 of 3,886
=========== ================= =================

After the change no grant moves at an idle boundary at two lanes and seed 14. Of its 14
lost cycles, 13 are the drains above and one is a single cycle short of credits. At four
lanes and seed 7 the 6 lost cycles are single cycles.

On ECO 1's patched RTL and bench with the change, every run of the derivative's list (the
twelve and the five of ``tests/cases``) passes at seed 1 at two and four lanes, with the same
figures except ``cpl_use_pct``. The workload, workload_1us, miss_1us, window_1us, allowance and
grant_latency runs pass at bench seeds 1 to 12 at both lane counts, with the same figures
except the allowance run at four lanes, which moved from 735.45 to 735.50 Gb/s at seed 5 and
from 735.52 to 735.55 Gb/s at seed 11. Release 1.1's RTL with the change passes the derivative's
list at seed 1 at both lane counts.

Part 1 also changes revision A's grant. At revision A's defines the tables run's two-lane
figures moved at seeds 5 (99.55 to 99.75), 10 (99.78 to 99.85), 11 (99.70 to 99.64), 12 (99.54
to 99.58), 15 (99.78 to 100.00) and 16 (99.39 to 99.45), and no four-lane figure at seeds 1 to
12 changed. The twelve runs of revision A and of ECO 1 at revision A's defines pass at seed 1
at both lane counts with unchanged figures.

Not checked
-----------

Synthesis, timing and layout of the changed RTL, sign-off's bench, coverage and mutants on it,
and the message model with the new move rule were not run. ``make loaded-check`` was not run
with part 2. Other host latencies and read-ready rates were not tried, nor seeds beyond 16 at
two lanes and 12 at four.

``scripts/cpl_idle.py`` reads a completion's destination from tag bits 7:5, which is release
1.0's 8-bit tag. With the derivative's 12-bit tags it counted 128 data reads and 32 table reads
where the trace has 575 and 133, and it named the wrong read and first beat for a stalled lane.
Its stretch list and totals do not depend on the tag. The lines above came from a copy that
reads bits 11:9. The script now takes the tag width (``--tag-bits 12`` for the derivative), and
on seed 14's trace it then prints the copy's output exactly (575 data reads, 133 table reads);
without the option it still prints release 1.0's figures (128 and 32).
