gorgonea-SGL interface
======================

gorgonea-SGL is seen from outside through seven interfaces: the WQE intake, the host read
request and completion ports and the payload bus on the south edge, the translation-agent
miss port on the west edge, the APB slave on the east edge and the status port on the north
edge. This document gives every port, the transfer rules of each interface and the outcome
wherever two requests meet on one address or resource. It is written so that a testbench
can be built from it alone.

It holds for two configurations, release 1.0 (revisions A and B) and the deep read window
derivative ``gorgonea_sgl_deep``. They differ only in the values of this table, and where the text
gives a value of release 1.0 that the derivative changes, the derivative's value follows it.
Release 1.1 is revisions A and B and the derivative as first released. ECO 1 changes the
payload grant rule, which the grant rule gives beside release 1.1's. Releases 1.2 and 1.3 built
it as levels of their own (``gorgonea_sgl_eco1``, ``gorgonea_sgl_b_eco1`` and
``gorgonea_sgl_deep_eco1``), and from release 2.0 on A, B and the derivative all have it.
Release 2.0 changes nothing else that this document gives.

=================================================== ================ ================
item                                                release 1.0      derivative
=================================================== ================ ================
width of ``req_tag`` and ``cpl_tag``                8                12
destination bits, sequence bits of a tag            7:5, 4:0         11:9, 8:0
requests outstanding per lane, numbered modulo      32               512
requests outstanding for the prefetcher, modulo     32               32
read-data allowance per lane                        256 beats        2,048 beats
read-data allowance of the prefetcher               32 beats         32 beats
grant age period ``P``                              32 cycles        ``GRANT_AGE``
register ``GRANT_AGE`` at 0x024                     not mapped       core, RW
completion quiet period after a core reset          none             2,048 cycles
=================================================== ================ ================

All ports except ``apb_*`` belong to the core clock ``clk`` (1.475 GHz, period 0.6779 ns).
Every output is driven from a register next to its pin and every input is captured in a
register next to its pin.

Clocks, resets and test ports
-----------------------------

============== ===== ========= =================================================================
port           width direction meaning
============== ===== ========= =================================================================
``clk``        1     in        core clock, rising edge
``rst_n``      1     in        core reset, active low, asynchronous to ``clk`` at the pin
``apb_clk``    1     in        APB clock (100 MHz), asynchronous to ``clk``
``apb_rst_n``  1     in        APB reset, active low, asynchronous to ``apb_clk`` at the pin
``test_mode``  1     in        0 in functional mode; 1 in scan test
``scan_en``    1     in        scan shift enable; 0 in functional mode
``scan_in``    32    in        scan chain inputs
``scan_out``   32    out       scan chain outputs (0 until the chains are stitched)
============== ===== ========= =================================================================

Each reset passes through a synchronizer of three flip-flops in its own domain, so the
logic sees it asserted and released on its own clock edge. In ``test_mode`` the reset pins
drive the logic directly.

============= ================================== =================================================
reset         minimum assertion                  why
============= ================================== =================================================
``rst_n``     64 ``clk`` cycles with ``clk``      3 synchronizer stages, one gated clock edge, and
              and ``apb_clk`` running             three ``apb_clk`` periods (45 cycles) so that the
                                                  APB side sees the core in reset and ends a
                                                  pending access
``apb_rst_n`` 8 ``apb_clk`` cycles with both      3 synchronizer stages and the core side's return
              clocks running                      of the register handshake to idle
============= ================================== =================================================

A core reset alone:

* clears every core register: WQE slots, prefetch state, lanes, caches' valid bits, counters
  and configuration registers;
* drives ``cpl_flush``, ``pl_flush`` and ``xlt_flush`` high from the first ``clk`` edge at
  which the synchronized reset is seen until the first edge after it is released, and in the
  derivative keeps ``cpl_flush`` high for 2,048 more ``clk`` cycles (the quiet period);
* holds ``cpl_credit`` at 0, ``req_valid``, ``pl_valid``, ``sts_valid`` and
  ``xlt_req_valid`` low, and ``wqe_ready`` and ``xlt_fill_ready`` low, and in the derivative
  keeps ``cpl_credit`` at 0 and ``req_valid`` low to the end of the quiet period;
* makes every APB access to a core register end with ``apb_pslverr`` = 1 and
  ``apb_prdata`` = 0, including one that was waiting for the core when the reset came.
  This holds while ``APB_STATUS`` bit 0 reads 1, up to four ``apb_clk`` cycles after
  ``rst_n`` rises.

An APB reset alone resets the APB bridge, ``apb_irq`` and the APB-domain registers. The
datapath keeps running with its last configuration. An access that was in flight may or may
not have reached the core register (the order is free), and it is never performed twice.

While ``apb_rst_n`` is asserted the APB outputs are 0 and the bridge takes no access. Through
its synchronizer the bridge sees the reset from the third rising edge of ``apb_clk`` at which
``apb_rst_n`` is low (``apb_irq`` falls at the fourth), and it leaves its reset at the fourth
edge at which ``apb_rst_n`` is high. An access whose access phase comes before that edge waits
for it.
Both resets together clear everything. After either reset ends, every port accepts a
transfer in the first cycle in which its ready or credit rule allows it.

In the derivative's quiet period every port other than ``req_`` and ``cpl_`` works as after a
released core reset. WQEs are taken, misses may go to the translation agent, ``pl_flush`` and
``xlt_flush`` have fallen and APB accesses complete. No read leaves and no completion credit is
given, so no payload byte leaves. A WQE that needs no read, because it is malformed or its
first element faults, still ends in the quiet period as at any other time. Its closing beat
(``pl_bytes`` = 0 with ``pl_sop``, ``pl_eop``, ``pl_eom`` and ``pl_err`` set) and then its
status (its code, ``sts_bytes`` = 0) leave once every earlier WQE of its lane has ended and the
grant rule gives it the bus. No other WQE ends in the quiet period, and one behind a WQE with
reads in its lane ends after it. Release 1.1's text said that no payload beat and no status
leaves in the quiet period. The frozen RTL does not keep that, and the packet builder and the
transport block take both as at any other time, because neither is flushed in the quiet period
(the review of the grant rule change, finding G5). A core reset during the quiet period
starts it again when that reset ends. The minimum assertions above hold for both
configurations.

WQE intake (``wqe_``, south)
----------------------------

=============== ===== ========= ==============================================
port            width direction meaning
=============== ===== ========= ==============================================
``wqe_valid``   1     in        a WQE beat is offered
``wqe_ready``   1     out       the engine takes the beat at this edge
``wqe_data``    256   in        the beat
``wqe_last``    1     in        last beat of the WQE
=============== ===== ========= ==============================================

A beat moves at a rising edge of ``clk`` with ``wqe_valid`` and ``wqe_ready`` both high.
``wqe_valid`` must not fall, and ``wqe_data`` and ``wqe_last`` must not change, until the beat
is taken. ``wqe_ready`` does not depend on ``wqe_valid`` in the same cycle.

A WQE is one to three beats. Beat 0 holds a 128-bit header in bits 127:0 and the first
element, or the table pointer, in bits 255:128. Beat 1 holds elements 1 and 2 (bits 127:0
and 255:128) and beat 2 holds element 3 in bits 127:0. An inline WQE of ``n`` elements is
1 beat for ``n`` = 1, 2 beats for ``n`` = 2 or 3 and 3 beats for ``n`` = 4. A table WQE is
one beat. Unused element fields are ignored.

Header (beat 0, bits 127:0):

========= ============ ===========================================================
bits      field        meaning
========= ============ ===========================================================
15:0      ``wqe_id``   software's identifier, returned on ``pl_wqe`` and ``sts_wqe``
23:16     ``qp``       queue pair; the WQE goes to lane ``qp`` mod ``NUM_LANES``
26:24     ``mtu``      packet size 256 B << ``mtu``; codes 5 to 7 are malformed
27        ``table``    1: bits 255:128 are a table pointer; 0: inline elements
30:28     ``count``    inline element count, 1 to 4; 0 or over 4 is malformed;
                       ignored when ``table`` is 1
127:31    reserved     ignored
========= ============ ===========================================================

Scatter-gather element (128 bits, in a WQE or in a table):

========= ============ ===========================================================
bits      field        meaning
========= ============ ===========================================================
63:0      ``va``       virtual address of the first byte; bits 63:48 must be 0
95:64     ``len``      length in bytes, 1 to 2\ :sup:`32` - 1; 0 ends the WQE at this
                       element with code 4, after the elements before it
119:96    ``key``      memory key of the region that holds the bytes
120       ``chain``    in a table only: this entry points to the next table; ignored
                       in an inline element
127:121   reserved     ignored
========= ============ ===========================================================

Table pointer (beat 0, bits 255:128, when ``table`` is 1) and chain entry (``chain`` = 1):
bits 63:0 hold the host address of the table, 16-byte aligned, and bits 79:64 the number of
entries in it, 1 to 65,535 (0 is malformed). Table addresses are host bus addresses and are
not translated. A table read that returns with ``cpl_err`` ends the WQE before
the first entry that the read holds, with code 3, as a fault does on the payload bus. A chain entry must be the last entry of its table; entries after it may be fetched
but are never used. A table reached through three chain entries below the WQE's own table (a fourth level)
is malformed at that chain entry. Bits 127:80 of a table pointer, and the bits of a chain entry
other than its address, count and ``chain``, are ignored.

A message is the concatenation of the WQE's element bytes in order. Its length is the sum of
the element lengths and must be below 2\ :sup:`32`.

Lanes and order
~~~~~~~~~~~~~~~

The WQE goes to lane ``qp`` mod ``NUM_LANES``. Each lane serves its WQEs in arrival order:
their read requests, payload packets and statuses leave in that order. WQEs of different
lanes are independent and their order is free. So messages of one queue pair never overtake
or interleave with each other. Each lane holds at most 16 WQEs (32 at ``NUM_LANES`` = 2)
from acceptance until their last element has been read by the lane. While the lane of the
WQE being taken has no free slot, ``wqe_ready`` stays low and blocks later WQEs of every lane.

Malformed WQEs are still accepted, take a slot, and end on the payload bus and the status
port with the error code 4. A WQE whose beat count does not match its header (``wqe_last``
early or late) is malformed; when ``wqe_last`` comes late, the extra beats are taken and
dropped.

Host read requests (``req_``, south)
-------------------------------------

=============== ===== ========= ==============================================
port            width direction meaning
=============== ===== ========= ==============================================
``req_valid``   1     out       a read request is offered
``req_ready``   1     in        the host-DMA block takes it at this edge
``req_addr``    64    out       host address of the first byte
``req_len``     13    out       length in bytes, 1 to 4,096
``req_tag``     8, 12 out       destination in bits 7:5 (11:9), sequence number
                                in 4:0 (8:0)
=============== ===== ========= ==============================================

Valid/ready as for the WQE port, with the engine as the sender: once ``req_valid`` is high it
stays high with the same request until ``req_ready``. Destinations 0 to 3 are the lanes and
4 is the prefetcher (table reads); 5 to 7 are never used. Each destination numbers its
requests 0, 1, 2, ... modulo 32, so at most 32 of its requests are outstanding. In the
derivative each lane numbers its requests modulo 512, so at most 512 are outstanding, and the
prefetcher keeps modulo 32 with bits 8:5 of its tags 0. A request never crosses a 4 KB host
page.

Read-data allowance. Each destination keeps the data that it has requested and not yet
received within an allowance that the host-DMA block can always buffer: 256 beats for each
lane (2,048 in the derivative) and 32 beats for the prefetcher. A request of ``len`` bytes
counts ``ceil(len / 64)`` beats. So the host-DMA block must never hold ``req_ready`` low
because a destination's completion queue is full. When a lane's allowance is spent, the lane treats its request
window as full.

Order. Requests of one destination leave in sequence order. Between destinations the order
is free; the request arbiter serves the prefetcher first and the lanes round robin.

Completions (``cpl_``, south)
-----------------------------

=============== ===== ========= ===================================================
port            width direction meaning
=============== ===== ========= ===================================================
``cpl_valid``   1     in        a completion beat is on the port
``cpl_data``    512   in        the beat; byte k is bits 8k+7:8k
``cpl_tag``     8, 12 in        the request's tag
``cpl_last``    1     in        last beat of the request
``cpl_err``     1     in        the read failed; set on every beat of the request
``cpl_credit``  5     out       bit d: one credit for destination d in this cycle
``cpl_flush``   1     out       the core is in reset; see below
=============== ===== ========= ===================================================

Data is packed per request: the request's first byte is byte 0 of its first beat, every beat
but the last is full, and a request of ``len`` bytes has ``ceil(len / 64)`` beats. The
bytes of the last beat above ``len`` mod 64 are ignored. A failed read still returns all its
beats, each with ``cpl_err`` = 1 and any data.

Each destination's completions come back in its request order. Completions of different
destinations may interleave beat by beat. The engine has no ready signal and never stalls
the port.

Credits. The host-DMA block sends a beat for destination ``d`` only against a credit for
``d``. The engine grants a credit by holding ``cpl_credit[d]`` high for one cycle, at most one
credit per destination per cycle. A credit seen in cycle ``t`` can carry a beat on the port
in cycle ``t + 1`` or later (the host-DMA block's credit turnaround is one cycle). Each lane
has 4 credits and the prefetcher 2, which is exactly the storage behind them. A lane
returns a credit when a beat leaves its landing FIFO, and only while its next packet may be
granted the payload bus (see the payload bus). So the host-DMA block must queue each
destination apart and never hold one destination's beats behind another's.

Flush. While ``cpl_flush`` is high the host-DMA block drops every request of this engine
that it has taken, every completion beat it holds for it and the rest of a WQE that it had
begun to send on ``wqe_`` before the flush rose, and sets all five credit counts to zero. All
of this is done by the cycle after the flush falls. The engine ignores ``cpl_valid`` while
``cpl_flush`` is high. After ``cpl_flush`` falls the engine grants its credits afresh.

In the derivative the host-DMA block also drops every completion for the engine that comes
from host memory while the flush is high, and after the flush has fallen it returns no
completion of a read that it took before the flush rose. This holds where its host read
latency is at most 2,048 cycles, the length of the quiet period. A WQE that it begins to send
during the quiet period is sent in full and taken.

Payload bus (``pl_``, south)
----------------------------

=============== ===== ========= ============================================================
port            width direction meaning
=============== ===== ========= ============================================================
``pl_valid``    1     out       a payload beat is on the bus
``pl_data``     512   out       the beat; byte k is bits 8k+7:8k
``pl_bytes``    7     out       valid bytes, 0 to 64, in bytes 0 upward
``pl_sop``      1     out       first beat of a packet
``pl_eop``      1     out       last beat of a packet
``pl_eom``      1     out       last beat of the message (set with ``pl_eop``)
``pl_err``      1     out       the packet is bad and is to be dropped (set with ``pl_eop``)
``pl_wqe``      24    out       ``{qp, wqe_id}`` of the packet's WQE
``pl_credit``   1     in        one credit for one beat
``pl_flush``    1     out       the core is in reset; see below
=============== ===== ========= ============================================================

A message is cut into packets of the WQE's MTU; the last may be shorter. Each packet starts
at byte 0 of a beat, every beat but the last is full (``pl_bytes`` = 64), and the beats of a
packet are contiguous in order on the bus with no beat of another packet between them. The
bus may be idle between beats of one packet. The bytes of a beat above ``pl_bytes`` are 0.

The packet builder grants a credit by holding ``pl_credit`` high for one cycle; the engine
counts up to 255 outstanding credits and sends a beat only against one. While ``pl_flush``
is high the packet builder drops the partial packet that it holds from this engine and
zeroes its credit count; after the flush falls it grants its credits afresh. The engine
ignores ``pl_credit`` while its core is in reset.

Faults. A WQE that meets a fault ends at that point: the packet in progress is closed with a
beat that has ``pl_eop``, ``pl_eom`` and ``pl_err`` set and carries the bytes gathered so far,
and no later packet of that message is sent. If no byte of that packet is left to send, the
closing beat has ``pl_bytes`` = 0. A zero-byte beat appears only there. A host read error
(``cpl_err``) does not end the message: the packet that holds the failed read's bytes is sent
in full with ``pl_err`` on its last beat, and the WQE's status carries code 3.
After a key or translation fault the lane still takes the WQE's remaining elements and drops
them without looking up their keys or pages, the prefetcher reads the rest of its tables, and
the WQE's slot frees once its last element has been taken. After a translation fault at most
one later element, which the lane had already begun to check, may still send a key miss on
``xlt_``.

Grant rule. The bus is granted to one lane for a whole packet. At a packet boundary the arbiter
grants a lane whose next packet is ready, with its first completion beat in the lane and either
every read request issued or a full request window (32 reads outstanding, or 512 in the
derivative, a full request-info FIFO or a spent allowance). A packet is preferred by its age
once its last read request was issued at least ``4P`` cycles earlier, and preferred by a full
window while it has read requests still to issue and a full request window. It may count as
preferred by its age from ``3P + 1`` cycles after its last read request. ``P`` is 32 in release
1.0 (128 and 97 cycles) and the value of ``GRANT_AGE`` in the derivative. Where it falls in
that range depends on the engine's copies of its packet count, one every ``P`` cycles. After a
core reset the first copy is taken at the 35th rising edge of ``clk`` since ``rst_n`` rose. A
packet preferred by its age stays preferred until it is sent. A packet that is not preferred is
granted only while no other lane's next packet holds it back, and this applies also to the next
packet of the lane that sent the last one:

=================================== ==================================== =========================
rule                                another lane's next packet holds it  builds
                                    back while it is
=================================== ==================================== =========================
release 1.1                         preferred, even if its first         A, B and the derivative
                                    completion beat has not yet arrived  of releases 1.1 to 1.3
ECO 1                               preferred by its age, or preferred   every level of release
                                    by a full window with its first      2.0, and the ECO levels
                                    payload beat ready in the lane in    of releases 1.2 and 1.3
                                    the cycle before
=================================== ==================================== =========================

As the last beat of a packet is sent, the grant moves to another lane whose next packet is
preferred and ready. It takes first a lane whose packet has waited 65 to 96 cycles at a
boundary (449 to 480 cycles at ``NUM_LANES`` = 4), then a fed lane that is full (every WQE
slot in use, 16 or 32 at ``NUM_LANES`` = 2, see Lanes and order), then a fed lane, then any,
round robin within each of these from the last lane. A lane is fed while the packet after its next one is preferred by its age and, in
revisions A and B, its read requests issued ``4P`` cycles earlier or before (from ``3P + 1``, by
the same copies) have 8 completion beats or more still to return. The last lane keeps the grant only while it ranks
above every other lane with a preferred, ready packet (fed and full above fed, fed above
neither), and its own next packet is preferred and follows without a gap; otherwise the grant
moves with the last beat, and the next packet's first beat is on ``pl_`` in the following
cycle. A preferred, ready packet therefore waits behind other lanes for at most 96 cycles (480
at ``NUM_LANES`` = 4) and after that for at most one packet of each other lane.
If no other lane has a preferred, ready packet the grant stays with the last lane, whose next
packet goes once it is ready and not held back. While the last lane has no ready packet or is
held back, the grant moves to a lane whose next packet is preferred and ready, chosen in the
same order, or else to the next lane round robin that has a ready packet. A lane returns
completion credits only while its next packet has every read request issued or a full request
window.

Latency. With the bus held and payload credits available, a payload beat appears on ``pl_``
at most 8 cycles after the completion beat that completes it was on ``cpl_``. A payload beat
that waits for bytes of a later completion beat (an element that ends inside a beat while the
next element waits on a miss) is not bounded.

Translation-agent miss port (``xlt_``, west)
--------------------------------------------

=================== ===== ========= ====================================================
port                width direction meaning
=================== ===== ========= ====================================================
``xlt_req_valid``   1     out       a miss request is offered
``xlt_req_ready``   1     in        the agent takes it at this edge
``xlt_req_kind``    1     out       0: memory key, 1: page
``xlt_req_lane``    2     out       the lane that missed
``xlt_req_addr``    64    out       key in bits 23:0 (kind 0), or page address, bits 11:0
                                    zero (kind 1)
``xlt_fill_valid``  1     in        a fill beat is offered
``xlt_fill_ready``  1     out       the engine takes it at this edge
``xlt_fill_kind``   1     in        as in the request
``xlt_fill_lane``   2     in        as in the request
``xlt_fill_data``   64    in        the fill beat, below
``xlt_fill_err``    1     in        no such key or page: the lookup faults
``xlt_fill_last``   1     in        last beat of the fill
``xlt_flush``       1     out       the core is in reset; see below
=================== ===== ========= ====================================================

Both directions are valid/ready, and the agent may wait for ``xlt_req_valid`` before it
raises ``xlt_req_ready``. Each lane has at most one miss outstanding, so at most
four. The agent answers every request with one fill, in any order between lanes. A key fill
is two beats: beat 0 carries the region's base virtual address (bits 47:0) and beat 1 its
length in bytes (bits 39:0); ``xlt_fill_last`` is set on beat 1. A page fill is one beat with
the host address of the 4 KB page in bits 47:12. The other bits of a fill beat are ignored. A
fill with ``xlt_fill_err`` is one beat whatever its kind. The engine takes fill beats whenever
it is out of reset. While ``xlt_flush`` is high the agent drops every request of this engine
and every fill it holds for it.

A key is valid for an element when ``base <= va`` and ``va + len <= base + length``; a fill
with an error, or an element outside its region, is a key fault (code 1). A page fill with an
error is a translation fault (code 2). Translations are one I/O virtual address space for
the engine: a page's translation does not depend on the key.

Each lane keeps its own region cache (64 keys, direct mapped on ``key[5:0]``) and page cache
(256 pages, direct mapped on ``va[19:12]``). A fill replaces the entry that its key or page
maps to. A fill with ``xlt_fill_err`` writes nothing, so the entry keeps what it held and the
next lookup of that key or page misses again. Two lanes that miss on one key or page each send
their own request and each take their own fill. A lookup that meets the fill of its own entry
is replayed after the fill, so the lookup always sees the filled entry.

APB slave (``apb_``, east)
--------------------------

================= ===== ========= =============================================
port              width direction meaning
================= ===== ========= =============================================
``apb_psel``      1     in        APB select
``apb_penable``   1     in        APB access phase
``apb_pwrite``    1     in        write
``apb_paddr``     12    in        byte address; bits 1:0 ignored
``apb_pwdata``    32    in        write data
``apb_prdata``    32    out       read data
``apb_pready``    1     out       end of the access phase
``apb_pslverr``   1     out       the access failed
``apb_irq``       1     out       interrupt, level, active high
================= ===== ========= =============================================

APB3 timing on ``apb_clk``. Accesses to APB-domain registers take no wait state. An access to
a core register starts at the first rising edge of ``apb_clk`` at which ``apb_psel`` and
``apb_penable`` are both high, or at the third edge after the end of the previous core-register
access if that is later. It ends with ``apb_pready`` at the fifth edge after it starts. A write
takes effect in the core at the fourth rising edge of ``clk`` after the access starts, or at the
fifth when the first ``clk`` edge follows the ``apb_clk`` edge too closely for the core's
synchronizer to take it. An address that is not in the table reads 0, ignores writes and takes
no wait state. Bits that the table does not give read 0 and ignore writes. A write to a
read-only register is ignored and ends as a read of it does, without ``apb_pslverr`` outside a
core reset.

======== ============== ====== ======== ======= =================================================
address  name           domain access   reset   contents
======== ============== ====== ======== ======= =================================================
0x000    ``ID``         APB    RO       -       0x5347_4C01
0x004    ``APB_STATUS`` APB    RO       -       bit 0: core in reset (synchronized)
0x010    ``CTRL``       core   RW       0x1     bit 0: intake enable (``wqe_ready`` is low while 0)
0x014    ``IRQ_STATUS`` core   RW1C     0x0     bit 0: a WQE ended with an error; bit 1: an
                                                invalidation finished
0x018    ``IRQ_ENABLE`` core   RW       0x0     one enable per ``IRQ_STATUS`` bit
0x020    ``INVALIDATE`` core   RW       0x0     write bit 0: drop every cached key; bit 1: drop
                                                every cached page; read bit 31: busy
0x024    ``GRANT_AGE``  core   RW       0x20    derivative only: bits 11:0, the grant age
                                                period ``P`` in ``clk`` cycles (0 counts as
                                                4,096)
0x030    ``WQE_DONE``   core   RO       0x0     WQEs completed, modulo 2\ :sup:`32`
0x034    ``WQE_ERRORS`` core   RO       0x0     WQEs completed with an error, modulo 2\ :sup:`32`
======== ============== ====== ======== ======= =================================================

A WQE is counted, in ``WQE_DONE`` and with an error also in ``WQE_ERRORS``, at the ``clk``
edge at which its status leaves its lane. That edge comes after its eom beat and no later than
the one from which ``sts_`` offers the status. A WQE with an error sets ``IRQ_STATUS`` bit 0
one ``clk`` cycle later.

``GRANT_AGE`` exists only in the derivative. In release 1.0 the address 0x024 is not in the
table, so it reads 0, ignores writes and takes no wait state. A write changes the periods of
the copies behind the age (see the grant rule) from the first copy after the ``clk`` edge at
which it takes effect. A copy at that edge still begins a period of the old value. Software
sets ``P`` so that ``3P + 1`` is at least the host read latency in ``clk`` cycles plus 20,
which gives 512 at 1,475 cycles. The reset value is release 1.0's period and covers a host read
latency of up to 77 cycles; a 100-cycle host takes 40 (specification, section Grant age). A
core reset sets the register back to 0x20, so software writes it again after each core reset,
which the quiet period leaves time for.

``apb_irq`` is high while any bit of ``IRQ_STATUS`` and its enable are both set. It follows
the core register through a synchronizer, so it rises and falls a few ``apb_clk`` cycles late.

Invalidation. A write to ``INVALIDATE`` with bit 0 or bit 1 set drops the cached keys or pages
of every lane. Each lane applies it before it looks up its next element; a lane in the middle
of an element first finishes that element. The command finishes, busy falls and
``IRQ_STATUS`` bit 1 is set, once every lane has applied it and every read that any lane issued
before applying it has returned all its beats. A write while busy is ignored. After busy
falls no read uses a key or page that was cached before the write. A WQE accepted before the
write may still use a translation that its lane had applied to the element in progress.

Status port (``sts_``, north)
-----------------------------

=============== ===== ========= ==============================================
port            width direction meaning
=============== ===== ========= ==============================================
``sts_valid``   1     out       a WQE status is offered
``sts_ready``   1     in        the transport block takes it at this edge
``sts_wqe``     16    out       the WQE's ``wqe_id``
``sts_qp``      8     out       the WQE's ``qp``
``sts_code``    3     out       0 ok, 1 key fault, 2 translation fault, 3 host read
                                error, 4 malformed WQE or table
``sts_bytes``   32    out       message bytes sent on ``pl_`` before the status
=============== ===== ========= ==============================================

Valid/ready as for ``req_``. A WQE's status is offered after the last beat of its message
(the beat with ``pl_eom``) has been sent. Statuses of one lane leave in that lane's WQE order;
between lanes the order is free. The first fault of a WQE gives its code; a host read error
is reported only if no other fault ended the WQE. The port holds two statuses in addition to
the two that each lane holds, so while ``sts_ready`` is low up to four statuses of one lane
wait before that lane stops its next eom beat.

Where requests meet
-------------------

========================================== ===================================================
case                                       outcome
========================================== ===================================================
two lanes and the prefetcher on ``req_``   prefetcher first, then lanes round robin; order
                                           between destinations is free
completions of two destinations            beat by beat interleaving is allowed; each
                                           destination's beats stay in request order
two lanes ready for the payload bus        at packet boundaries, by the grant rule
                                           (section Payload bus)
a write to ``GRANT_AGE`` while packets     the new period begins at the first copy after
wait for the bus                           the write takes effect; a packet already
                                           preferred by its age stays so
two lanes missing on one key or page       each lane has its own caches and fill
a fill and a lookup on one cache entry     the lookup is replayed after the fill
an APB write to a register the core reads  takes effect at one core edge; its order against
                                           WQEs in flight is free
two WQEs with one key, in two lanes        each lane checks the key in its own cache; they
                                           do not interact
two WQEs of one queue pair                 same lane, strictly in arrival order
invalidation and a lookup in flight        the element in progress may finish with the old
                                           entry; the next lookup misses
statuses of two lanes                      round robin; order free
========================================== ===================================================

South pin order
---------------

From west to east: ``wqe_valid``, ``wqe_ready``, ``wqe_last``, ``wqe_data[0]`` to
``wqe_data[255]``; ``req_valid``, ``req_ready``, ``req_tag``, ``req_len``, ``req_addr``; then for
byte k from 0 to 63, ``cpl_data[8k]`` to ``cpl_data[8k+7]`` followed by ``pl_data[8k]`` to
``pl_data[8k+7]``; then ``cpl_valid``, ``cpl_tag``, ``cpl_last``, ``cpl_err``, ``cpl_credit``,
``cpl_flush``, ``pl_valid``, ``pl_bytes``, ``pl_sop``, ``pl_eop``, ``pl_eom``, ``pl_err``,
``pl_wqe``, ``pl_credit`` and ``pl_flush``. In the derivative ``req_tag`` and ``cpl_tag`` keep
their places with 12 bits each. The ``xlt_`` ports are on the west edge, the
``apb_`` ports on the east edge, and ``sts_``, ``clk``, ``rst_n`` and the test ports on the
north edge.
