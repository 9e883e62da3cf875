.. ===========================================================================
.. interface.rst : ports, formats and cycle behaviour of greenbrier
.. ===========================================================================

######################################
Greenbrier-VQA Interface Specification
######################################

Greenbrier-VQA (``greenbrier``) analyses RTP voice and video streams carried
in GTP-U. It takes one descriptor per ``clk_core`` cycle, keeps per-stream
state for 512 streams, returns a 16-bit verdict for every packet and sends
scored reports on a 256-bit report bus. This document states what is seen at
every port and register, bit for bit and cycle for cycle, so that the block
can be verified from it alone. Revision A is described throughout. Revision B
differs only where section 12 says so.

1. Ports
========

The ports are listed in the table below. All data ports are sampled and
driven on the rising edge of their clock.

=================  ====  =====  =========  ==========================================
Port               Dir   Width  Clock      Function
=================  ====  =====  =========  ==========================================
``clk_core``       in    1      .          core clock, 900 MHz
``rst_core_n``     in    1      async      core reset, active low
``desc_tvalid``    in    1      clk_core   descriptor valid
``desc_tready``    out   1      clk_core   descriptor ready (registered)
``desc_tdata``     in    256    clk_core   descriptor (section 2)
``verdict_valid``  out   1      clk_core   verdict strobe (registered)
``verdict_data``   out   16     clk_core   verdict (section 4), 0 when not valid
``rpt_tvalid``     out   1      clk_core   report valid (registered)
``rpt_tready``     in    1      clk_core   report ready
``rpt_tdata``      out   256    clk_core   report (section 5), 0 when not valid
``clk_tod``        in    1      .          time-of-day clock, 250 MHz
``rst_tod_n``      in    1      async      time-of-day reset, active low
``tod_time``       in    64     clk_tod    PTP time of day
``scan_en``        in    1      .          scan shift enable
``scan_mode``      in    1      .          scan test mode
``scan_in``        in    9      .          scan chain inputs
``scan_out``       out   9      .          scan chain outputs
=================  ====  =====  =========  ==========================================

In the RTL ``scan_out`` is tied low and ``scan_in`` is unused. Scan
insertion after synthesis connects them. With ``scan_mode`` high all three
reset synchronizers (section 8) are bypassed, so that the raw resets control
the registers.

A transfer on either AXI4-Stream interface takes place at a rising edge of
``clk_core`` at which both valid and ready are high. Each transfer is one
whole descriptor or report, so TLAST is not used. ``verdict_valid`` is a
one-cycle strobe with no backpressure.

2. Descriptors
==============

Bit 255 of ``desc_tdata`` selects a packet descriptor (0) or a configuration
packet (1). The packet descriptor is laid out as follows.

=========  =====  ==============================================
Bits       Width  Field
=========  =====  ==============================================
31:0       32     TEID of the GTP-U tunnel
47:32      16     inner UDP destination port
79:48      32     SSRC
95:80      16     RTP sequence number
127:96     32     RTP timestamp
134:128    7      RTP payload type
135        1      RTP marker bit
183:136    48     arrival time, in ns
254:184    71     reserved, ignored
255        1      0
=========  =====  ==============================================

The bearer key is bits 79:0 (TEID, port and SSRC). The configuration packet
is laid out as follows.

=========  =====  ==============================================
Bits       Width  Field
=========  =====  ==============================================
7:0        8      register address (section 6)
8          1      1 for a write, 0 for a read
15:9       7      reserved, ignored
63:16      48     write data
254:64     191    reserved, ignored
255        1      1
=========  =====  ==============================================

3. Operation and timing
=======================

3.1 Pipeline
------------

Every operation moves through one in-order pipeline of seven stages, P0 to
P6, one stage per cycle, and never stalls. An operation is a packet
descriptor, a configuration packet or a scan operation of the aging scanner.
Stage ``Pn`` of an operation accepted at rising edge ``a`` is the cycle that
ends at edge ``a+n``.

=====  ========================================================================
Stage  Work
=====  ========================================================================
P0     operation register loaded at the accepting edge ``a``
P1     hash, profile match, setting reads, start of the arrival-time multiply
P2     tag match, hit, victim, valid, LRU and tag update
P3     context read address
P4     context read data or a context still being written
P5     context update, verdict fields, report request, configuration applied
P6     context write, verdict register, report request into the request queue
=====  ========================================================================

``verdict_valid`` and ``verdict_data`` for a packet accepted at edge ``a``
are driven from a register loaded at edge ``a+6``. The latency from the
accepting edge to the verdict is therefore exactly 6 cycles for every packet.

3.2 Descriptor ready
--------------------

``desc_tready`` is the output of a register ``ready`` gated by the
synchronized core reset (section 8). At each edge ``e`` the register is
loaded with 1 only if all of these hold, and with 0 otherwise.

* The synchronized core reset is not asserted before ``e``.
* The slot counter after ``e`` is not 15.
* No configuration packet was accepted at ``e``, ``e-1``, ``e-2`` or ``e-3``.
* The credit count after ``e`` is at least 1.

The slot counter is a free-running 4-bit counter, cleared by reset and
incremented at every edge. The cycle in which it reads 15 belongs to the
aging scanner. At the edge that ends that cycle, a scan operation enters P0
if the credit count before the edge is at least 1. Otherwise the slot passes
empty and the scan pointer waits. No descriptor is accepted at that edge,
because ``ready`` is 0 in that cycle. Sustained throughput is therefore 15
descriptors in 16 cycles (937.5 per 1,000).

A configuration packet accepted at edge ``a`` is applied at edge ``a+5``.
The next descriptor can be accepted at ``a+5`` at the earliest, so its P1
reads the new settings. Scan operations read no setting before P5, so scan
slots go on during this drain.

3.3 Report credits
------------------

The credit count (0 to 16, 16 after reset) guarantees that no report is
ever dropped. At each edge it changes by:

* minus 1 for a descriptor accepted at the edge,
* minus 1 for a scan operation entering P0 at the edge,
* plus 1 for an operation ending P5 at the edge without a report request,
* plus 1 for a request leaving the request queue into the scorer at the edge.

Every operation makes at most one report request. Unmatched packets (section
7.1) and scan operations with nothing to report return their credit at P5.

3.4 Request queue, scorer and report output
-------------------------------------------

An operation that reports writes its request into a 16-entry request queue
at the edge that ends its P6. The scorer is a pipeline of exactly 16 stages.
At an edge at which the scorer advances, every stage moves on by one, the
queue head (if the queue was not empty before the edge) enters stage 1, and
a request in stage 16 enters a two-entry output buffer. The scorer advances
at an edge exactly when the output buffer held fewer than two reports before
that edge. Otherwise every stage and the queue hold.

The head of the output buffer drives ``rpt_tvalid`` and ``rpt_tdata``. It
leaves at an edge at which ``rpt_tvalid`` and ``rpt_tready`` are high.
``rpt_tready`` only enables that register, because its budget leaves little
time inside the block.

With ``rpt_tready`` held high, a report made by an operation accepted at edge
``a`` enters the queue at ``a+6``, the scorer at ``a+7`` and the output
buffer at ``a+23``, and is valid on the port from edge ``a+23``. A credit is
then held from ``a`` to ``a+7``, so 16 credits sustain the full rate even
when every operation reports. Reports leave in the order in which their
operations passed P5.

3.5 Orders where requests meet
------------------------------

The outcome is fixed wherever two requests meet on one address or resource,
as follows.

* Same context at distances 1 to 4 (and beyond). Every operation sees the
  result of every earlier operation on that context, exactly as if each
  operation were applied in full at its own P5 in acceptance order. The
  hardware forwards ``ctx_out`` at distances 1 and 2 and a write-history
  register at distance 3, and reads the macro at distance 4 and beyond.
* Same set. Tag match, allocation, valid and LRU updates take effect in
  acceptance order at P2. A packet in P2 sees every allocation made by an
  earlier packet, including the one in P2 a cycle before.
* Scanner against descriptors. A scan operation decides at its P5. It ages
  a context (final report and invalidation) only if no younger operation
  in P2, P3 or P4 in that cycle hits that context or has picked it as
  victim. The packet in P2 in that cycle uses the valid bits from before the
  invalidation. An operation that reaches P2 one cycle later sees the context
  invalid. An interim report is never deferred.
* Eviction against aging. A packet that picks a context as victim in P2
  defers aging of that context by a scan operation in P5 in the same cycle
  or the two cycles after, and its handover report carries the summary.
* Configuration against traffic. A configuration packet drains intake
  (section 3.2). Operations accepted earlier have read the old settings at
  P1, and those accepted later read the new ones. The report request of a
  packet or scan operation takes its profile fields at P5, so a report made
  before the configuration packet's P5 is scored with the old fields.
* Configuration against scan. A scan operation reads its settings (timeout,
  tick shift, interim period, profile fields) at its P5.

4. Verdict
==========

Every accepted packet descriptor gives one verdict. Configuration packets and
scan operations give none. The 16 bits are defined in the table below.

=====  ===============  ========================================================
Bit    Name             Set when
=====  ===============  ========================================================
0      matched          the payload type matched a valid profile entry
1      hit              the bearer's context was found
2      allocated        a new context was allocated
3      evicted          the allocation replaced a valid context (handover)
4      counted          the sequence check accepted the packet
5      in_order         counted as an in-order packet (class IO)
6      reordered        counted as a duplicate or reordered packet (class DR)
7      seq_restart      the sequence check restarted on a confirmed jump
8      probation        the packet fell in the probation period
9      jump_rejected    an unconfirmed jump, remembered as restart candidate
10     late             discarded by the playout emulation
11     ref_restart      jitter, burst/gap and playout references restarted
12     reported         this packet made a report request
15:13  gap              lost packets before this one: 0 for 0, 1 for 1,
                        2 for 2-3, 3 for 4-7, 4 for 8-15, 5 for 16-63,
                        6 for 64-255, 7 for 256 or more
=====  ===============  ========================================================

The ``probation`` bit is set for an allocating packet and for every packet
that finds probation not 0, including the one that ends it (which is also
counted and in order). ``seq_restart`` packets are also counted and in order.
``gap`` is ``k`` of section 10.5 for class IO and 0 otherwise, and ``late``
is only set for class IO. An unmatched packet gives a verdict of all zeros.
``verdict_data`` is 0 whenever ``verdict_valid`` is 0.

5. Reports
==========

A report is one 256-bit word. The type field tells the layout.

======  ============  ========================================================
Type    Name          Made by
======  ============  ========================================================
1       open          a packet that allocates an invalid way
2       handover      a packet that allocates over a valid victim
3       interim       a count reaching half range, or a due scanner visit
4       final         a scanner visit that ages an idle context
5       config        every configuration packet
======  ============  ========================================================

The common fields are given first. Fields that a type does not use are 0.

=========  =====  ============================================================
Bits       Width  Field
=========  =====  ============================================================
2:0        3      type
11:3       9      context index {way, set} (types 1 to 4)
17:12      6      profile index of the summarized context (types 2 to 4)
18         1      time valid
82:19      64     time of day at the operation's P5
=========  =====  ============================================================

Types 1 and 2 carry the new stream's key. Types 2, 3 and 4 carry a summary
of a context: for a handover the victim's final state, for an interim or
final report the counts of the closing interval.

=========  =====  ============================================================
Bits       Width  Field
=========  =====  ============================================================
114:83     32     TEID (types 1, 2)
130:115    16     UDP port (types 1, 2)
162:131    32     SSRC (types 1, 2)
178:163    16     highest sequence number (types 2 to 4)
182:179    4      sequence cycles (types 2 to 4)
193:183    11     received (types 2 to 4)
207:194    14     lost, two's complement (types 2 to 4)
214:208    7      late discards (types 2 to 4)
230:215    16     jitter times 16 (types 2 to 4)
241:231    11     R-factor times 16, 0 to 1600 (types 2 to 4)
250:242    9      MOS times 100, 98 to 450 (types 2 to 4)
251        1      video (types 2 to 4)
255:252    4      reserved, 0
=========  =====  ============================================================

A configuration response carries the register address in bits 10:3, the
write flag in bit 11, the time in bits 82:18 as above, and the register's
value after the write (or the read value) in bits 130:83. All other bits are
0. ``rpt_tdata`` is 0 whenever ``rpt_tvalid`` is 0.

6. Configuration registers
==========================

All registers are cleared by a core reset. A write to a reserved address is
ignored and a read returns 0. The register map is given in the table below.

===========  =====================  ============================================
Address      Register               Contents
===========  =====================  ============================================
0 to N-1     profile entry 0..N-1   48-bit profile (section 6.1)
N to 0x3F    reserved               N is ``PROFILE_ENTRIES`` (16 to 40)
0x40         control                timing and scanner settings (section 6.2)
0x41 to FF   reserved
===========  =====================  ============================================

6.1 Profile entry
-----------------

==========  =====  ============================================================
Bits        Width  Field
==========  =====  ============================================================
6:0         7      payload type matched by this entry
7           1      entry valid
8           1      video
16:9        8      RTP clock rate, kHz, 0 to 255 (8, 16, 48 and 90 are usual)
23:17       7      equipment impairment Ie, 0 to 95 (a larger value counts as 95
                   and reads back as written)
29:24       6      packet-loss robustness Bpl
39:30       10     playout depth, ms
47:40       8      fixed one-way delay, units of 4 ms
==========  =====  ============================================================

A packet matches the lowest-numbered valid entry whose payload type equals
its own. Its profile index is that entry's number.

6.2 Control register
--------------------

==========  =====  ============================================================
Bits        Width  Field
==========  =====  ============================================================
3:0         4      idle timeout in ticks, 0 disables aging
8:4         5      tick shift s: one tick is 2^s cycles (values above 28 act as
                   28 and read back as written)
15:9        7      reserved, read 0
19:16       4      interim period: 0 off, n = 1 to 9 every 2^(n-1) scanner
                   passes, 10 to 15 off
23:20       4      reserved, read 0
31:24       8      dropout threshold ``th`` in revision B (section 12),
                   reserved in revision A (read 0)
47:32       16     reserved, read 0
==========  =====  ============================================================

A 32-bit cycle counter ``now`` is cleared by reset and incremented at every
edge. The current tick is ``now[s+3:s]``.

7. Lookup and context
=====================

7.1 Hash and lookup
-------------------

Two CRC-32 values of the 80-bit key are computed, each by shifting the key in
from bit 79 down to bit 0 into a 32-bit register that starts at 0, shifting
left and XORing the polynomial whenever the bit shifted out differs from the
input bit (no reflection and no final XOR). The set index is bits 6:0 of the
CRC with polynomial 0x04C11DB7. The tag signature is the whole CRC with
polynomial 0x1EDC6F41. Two keys with the same set index and signature alias
and share one context.

A packet whose payload type matches no valid profile entry is not looked up.
It passes the pipeline, gives an all-zero verdict and changes no state.

The table has 128 sets of 4 ways. A matched packet hits the valid way of its
set whose tag equals its signature. On a miss it allocates the lowest
invalid way, or if all four are valid the least recently used one (true LRU
over the four ways). Every hit and every allocation makes its way the most
recently used. Aging clears a valid bit and leaves the LRU order alone. The
context index is {way, set}, and the scanner visits index ``n`` as way
``n[8:7]``, set ``n[6:0]``.

7.2 Context map
---------------

A context holds 192 bits. Every count covers one report interval. An
interval closes at a scanner visit that sends an interim or final report, or
at any update that brings a count to half its range. Each width is the
smallest that holds half the range plus the most one update can add.

=========  =====  ==========================  =============================================
Bits       Width  Field                       Source and width
=========  =====  ==========================  =============================================
1:0        2      probation                   RFC 3550 ``probation``, MIN_SEQUENTIAL 2
2          1      resync                      ``bad_seq`` holds a restart candidate
3          1      single_loss                 RFC 3611 burst loss count equals 1
4          1      frame_lost                  video: the open frame lost a packet
5          1      video                       copied from the profile
6          1      loss_seen                   RFC 3611 burst loss count is not 0
12:7       6      profile index               up to 40 entries
28:13      16     max_seq                     RFC 3550 ``max_seq``
32:29      4      cycles                      sequence wraps, modulo 16
48:33      16     bad_seq                     RFC 3550 ``bad_seq``
59:49      11     received                    closes at 1,024, adds 1
73:60      14     lost (signed)               closes at +-4,096, adds up to 2,998
80:74      7      late                        closes at 64, adds 1
96:81      16     last transit                RFC 3550 transit, modulo 2^16
112:97     16     jitter times 16             RFC 3550 ``jitter``, saturates at 65,535
117:113    5      pkt                         RFC 3611 ``pkt``, saturates at Gmin 16
127:118    10     c11, or lost frames         closes at 512, adds up to 16
134:128    7      c13                         closes at 64, adds 1
141:135    7      c14                         closes at 64, adds 1
148:142    7      c23                         closes at 64, adds 1
158:149    10     c22, or frames              closes at 512, adds up to 14
171:159    13     c33                         closes at 4,096, adds up to 2,999
187:172    16     playout reference           minimum transit, units of 8 ticks
191:188    4      last-activity tick
=========  =====  ==========================  =============================================

For a video context the loss-model fields hold the frame count (c22 field)
and the lost-frame count (c11 field), and ``pkt``, ``single_loss``,
``loss_seen``, c13, c14, c23 and c33 stay 0.

RFC 3611's c11 is stored, because it cannot be derived from the other counts
once an interval closes in the middle of a gap. It is counted as packets
arrive: 16 when ``pkt`` reaches Gmin and 1 for each later packet of the gap.
A loss after a gap of Gmin or more then adds nothing to c11, and ``pkt``
survives an interval close.

8. Resets
=========

Each raw reset enters each clock domain that it clears through two plain
flip-flops, which assert and release synchronously. ``rst_core_n`` clears the
core domain. ``rst_tod_n`` clears the time-of-day domain and, through its own
two flip-flops in ``clk_core``, marks the core's copy of the time stale.
Every other register uses its synchronized reset synchronously, and is
cleared at every edge at which that reset is asserted.

A core reset alone clears the pipeline, the valid bits and LRU state, the
credit count, the request queue, the scorer, the output buffer, the slot
counter, the scan pointer and pass counter, ``now``, every configuration
register, the core's time register and the time valid bit. It leaves the tag and context macros and
the time-of-day domain as they are. ``desc_tready``, ``verdict_valid`` and
``rpt_tvalid`` are ANDed with the inverted synchronized reset after their
registers, so they fall in the same cycle in which the core logic first sees
the reset, and no transfer completes while the logic behind a port is in
reset. A descriptor accepted at the last edge before that cycle is processed
until the reset clears it.

After ``rst_core_n`` rises, the synchronized reset is released at the second
rising edge of ``clk_core`` that samples it high, and ``desc_tready`` can
first be high after the third. A time-of-day reset alone clears the
time-of-day domain and marks the time invalid until a fresh snapshot is
captured.

The minimum length of ``rst_core_n`` is 4 cycles of ``clk_core``, and of
``rst_tod_n`` 4 cycles of ``clk_tod``. Both may be asserted together, in any
order and at any phase.

9. Time-of-day crossing
=======================

The ``clk_tod`` domain has a 3-bit phase counter, cleared by its reset. At
each ``clk_tod`` edge at which the phase reads 7, a 64-bit snapshot register
loads ``tod_time`` and a flag toggles. The reset clears the snapshot and the
flag.

In ``clk_core`` the flag passes through a two-stage synchronizer with no
reset. A last-seen flag follows the synchronizer's output at every edge. At
an edge at which neither the core reset nor the core's copy of the
time-of-day reset is asserted and the synchronizer's output differs from the
last-seen flag, the core's time register loads the snapshot and the time
valid bit is set. While either reset is asserted, the valid bit is cleared
and no capture is made, so the first change after both resets have ended is
the first capture. The snapshot is stable for 8 ``clk_tod`` cycles (32 ns)
after each toggle, which leaves about 28 ns after synchronization.

Every report carries the time register and valid bit as they are in the
operation's P5.

10. Update rules
================

10.1 Arrival time and transit
-----------------------------

The arrival time in RTP units is bits 71:40 of ``arrival_ns * (rate_khz *
1099512)`` (1,099,512 is 2^40 / 10^6, rounded). The transit ``tr`` is that
value minus the RTP timestamp, modulo 2^32. ``tr16`` is bits 15:0 and
``tr8`` is bits 18:3. The playout depth in units of 8 ticks is ``depth8 =
(depth_ms * rate_khz) >> 3``.

10.2 Allocation
---------------

A matched packet that misses starts its context from the descriptor:
probation 1, ``max_seq`` the packet's sequence number, last transit ``tr16``,
playout reference ``tr8``, profile index and video flag from its profile,
last-activity tick the current tick, and every other field 0. Its verdict
has ``matched``, ``allocated``, ``probation`` and ``reported`` set,
``evicted`` over a valid victim, and no other bit.

10.3 Sequence check
-------------------

On a hit, the sequence check follows RFC 3550 appendix A.1 with
MAX_DROPOUT 3000, MAX_MISORDER 100 and MIN_SEQUENTIAL 2. With ``udelta = (seq
- max_seq) mod 2^16`` the packet falls into one class.

* Probation (probation not 0). If ``seq == max_seq + 1``, probation falls
  by 1 and ``max_seq = seq``. If probation is then 0, the packet is counted
  as class IO with a gap of 0, and ``cycles`` and ``resync`` are cleared.
  Otherwise the packet is not counted. If ``seq`` is not ``max_seq + 1``,
  probation becomes 1, ``max_seq = seq``, and the packet is not counted.
* In order (``1 <= udelta < 3000``): class IO with a gap of ``k = udelta -
  1``. ``cycles`` rises by 1 if ``seq < max_seq``, and ``max_seq = seq``.
* Duplicate or reordered (``udelta == 0`` or ``udelta > 65436``): class DR.
* Jump (``3000 <= udelta <= 65436``). If ``resync`` is set and ``seq ==
  bad_seq``, the sequence restarts: ``max_seq = seq``, ``cycles`` and
  ``resync`` are cleared, and the packet is counted as class IO with a gap
  of 0. Otherwise ``bad_seq = seq + 1``, ``resync`` is set, and the packet is
  not counted.

A packet that is not counted changes only ``probation``, ``max_seq``,
``bad_seq``, ``resync``, ``cycles``, the profile fields, on a restart the
state of section 10.4, and the last-activity tick. Every hit sets the
last-activity tick to the current tick as it is in the packet's P5.

10.4 Reference restart
----------------------

One restart select ``restart`` covers the jitter, burst/gap and playout
state. In revision A it is true when the packet's profile index differs from
the context's. On every restart the context takes the packet's profile
index and video flag. When ``restart`` is true:

* the jitter times 16 becomes 0 and the last transit ``tr16``,
* the playout reference becomes ``tr8``, so the packet is not late,
* unless the context was video before and after, ``pkt``, ``single_loss``,
  ``loss_seen``, ``frame_lost``, c11, c13, c14, c22, c23 and c33 become 0,
  and the loss model takes the packet with no loss, while ``lost`` still
  rises by ``k``. A video context that stays video keeps its frame counts
  and is processed as if there were no restart.

The restart applies to a counted or uncounted packet alike.

10.5 Counted packets
--------------------

Class DR: ``received`` rises by 1, ``lost`` falls by 1, and jitter is
updated. Nothing else changes.

Class IO: ``received`` rises by 1 and ``lost`` by ``k``, jitter is updated,
the playout check is made, and then the loss model or the frame counts take
``m = k + late`` losses followed by the packet itself if it was not late.

Jitter (not on a restart): ``d`` is ``tr16 - last transit`` as a signed
16-bit value, and the jitter times 16 ``J`` becomes ``J + |d| - ((J + 8) >>
4)``, saturated at 65,535. The last transit becomes ``tr16``.

Playout check (class IO only): ``dl`` is ``tr8 - reference`` as a signed
16-bit value. If ``dl < 0`` the reference becomes ``tr8``. If ``dl >
depth8`` the packet is late, and ``late`` rises by 1.

Loss model (RFC 3611 with Gmin 16), for a voice context:

* If ``m >= 1``: when ``pkt >= 16``, c14 rises by 1 if ``single_loss``, else
  c13 rises by 1, and ``single_loss`` is set. When ``pkt < 16``,
  ``single_loss`` becomes the inverse of ``loss_seen``, and c33 rises by 1 if
  ``pkt == 0``, else c23 rises by 1 and c22 by ``pkt - 1``. In both cases
  ``loss_seen`` is set.
* If ``m >= 2``: ``single_loss`` is cleared and c33 rises by ``m - 1``.
* If ``m >= 1``: ``pkt`` becomes 0.
* If the packet was not late: when ``pkt`` is 15 it becomes 16 and c11 rises
  by 16, when ``pkt`` is 16 c11 rises by 1, and otherwise ``pkt`` rises by
  1.

Frame counts, for a video context: if ``m >= 1`` then ``frame_lost`` is set.
If the packet was not late and carries the marker bit, frames rise by 1,
lost frames rise by ``frame_lost``, and ``frame_lost`` is cleared. A late
packet never closes a frame.

10.6 Interval close
-------------------

After a packet's update, the interval closes if ``received >= 1024``,
``lost >= 4096`` or ``lost <= -4096``, ``late >= 64``, c11 (or lost frames)
``>= 512``, c22 (or frames) ``>= 512``, c13, c14 or c23 ``>= 64``, or c33
``>= 4096``. The packet then makes an interim report with the values after
its update, and ``received``, ``lost``, ``late``, c11, c13, c14, c22, c23 and
c33 are cleared in the stored context.

10.7 Scan operations
--------------------

The scanner's pointer (9 bits) and pass counter (8 bits) are cleared by
reset. The pointer rises by 1 at each edge at which a scan operation enters
P0, and the pass counter rises by 1 when the pointer wraps from 511 to 0. A
scan operation carries its pointer and pass number, and takes the context's valid bit at
its P2, which is the view in acceptance order. At its P5:

* An invalid context gives nothing.
* A valid context is idle when the timeout is not 0 and ``(tick - last
  tick) mod 16 >= timeout``. An idle context that no younger operation
  holds (section 3.5) makes a final report of its counts and is invalidated.
* Otherwise (not idle, or idle but held), when the interim period is ``n``
  (1 to 9), the pass number's
  low ``n - 1`` bits are 0, and ``received`` or ``lost`` is not 0, the visit
  makes an interim report and clears the counts as in section 10.6.

11. Scoring
===========

The scorer computes the R-factor and MOS of a summary in integer arithmetic,
with the fields of the profile entry that the summarized context's index
names, as they are at the request's P5, valid or not. For a voice context
``L = max(lost, 0) + late`` and ``T = received + max(lost, 0)``. For a video
context ``L`` is the lost-frame count and ``T`` the frame count.

Effective equipment impairment, times 16:

* If ``L == 0`` or ``T == 0``, ``IeEff16 = 16 * Ie``.
* Otherwise, with ``a = c13 + c14 + c23``, ``b = c11 + c22 + a`` and ``b2 =
  a + c33``, take ``N = b * b2`` and ``D = a * (b + b2)``, or ``N = D = 1``
  for a video context or when ``a == 0``. ``N / D`` is the burst ratio
  ``1 / (p + q)``. Then ``q = floor((95 - Ie) * 1600 * L * N / (100 * L * D
  + Bpl * N * T))``, limited to 2,047, and ``IeEff16 = 16 * Ie + q``.

Delay impairment, times 16: the jitter in ms is ``(J * floor(65536 /
rate_khz)) >> 20`` (0 for a rate of 0). The one-way delay ``d`` in ms is 4
times the fixed delay plus the playout depth plus the jitter in ms. Then
``Id16 = ((d * 393) >> 10) + (d > 177 ? ((d - 177) * 1802) >> 10 : 0)``.

``R16 = 1491 - Id16 - IeEff16``, limited to 0 to 1600. With ``R = R16 >>
4``, ``t = R * (R - 60) * (100 - R)`` and ``MOS100 = 100 + ((7 * R) >> 1) +
((t * 11744) >>> 24)``, where ``>>>`` is an arithmetic shift. Open and
configuration reports carry 0 in both fields.

12. Revision B
==============

Revision B adds no port, register address or report field. It defines
control bits 31:24 as the dropout threshold ``th``, reset to 0, which a
control write loads and a control read returns. The table below gives how
each revision answers a configuration packet for the control register in
these bits, which appear in bits 114:107 of the configuration response. As
for every field, the response to a write carries the value after the write.

=========================  ==============  ==============================
Control bits 31:24         Revision A      Revision B
=========================  ==============  ==============================
Write                      ignored         loaded into ``th``
Response to a write        0               the written bits 31:24
Response to a read         0               ``th``
=========================  ==============  ==============================

Revision B adds one term to ``restart``: a packet of the in-order class
(not a probation end or sequence restart) whose ``udelta`` exceeds
``16 * th``, with ``th`` not 0. The jump itself still counts in ``lost``.
In a voice context its ``k`` losses do not enter the loss model, which
the restart clears. A context that is video before and after keeps its
frame counts and counts the jump in them as if there were no restart, as
section 10.4 says for every restart.
Values of ``th`` above 187 never fire, because ``udelta`` stays below 3000
in this class.
