.. ===========================================================================
.. specification.rst : Greenbrier-VQA design specification
.. ===========================================================================

###################################
Greenbrier-VQA Design Specification
###################################

1. Overview
===========

Greenbrier-VQA (``greenbrier``) is the RTP voice and video quality analyzer
slice of a mobile-core monitoring probe. The probe carries two slices, each
behind an 800 Gb/s port group. An upstream parser turns every GTP-U packet
with an inner RTP header into one 256-bit descriptor, and the slice keeps
RFC 3550 and RFC 3611 statistics for up to 512 streams, returns a 16-bit
verdict per packet to the capture filter and sends E-model scores on a
256-bit report bus.

The block is one flat ASAP7 design, clocked by ``clk_core`` at 900 MHz at
the SS corner (0.63 V, 100 C). It holds 14 ``fakeregfile_128x64`` macros
and, in revision A of run r7, 78,391 synthesized standard cells,
85,453 once placed with the ECO's cells (50,000 was the planned figure).
It is implemented flat because every unit lies on one pipeline whose
critical loop sits among the context macros, and a partition boundary would
cut that pipeline.

The table below summarizes the main figures. What is seen at the ports,
bit for bit and cycle for cycle, is given in the interface specification.

=================================  =========================================
Parameter                          Value
=================================  =========================================
Core clock                         900 MHz (1.111 ns)
Time-of-day clock                  250 MHz, asynchronous
Throughput                         15 descriptors in 16 cycles (843.75 M/s)
Verdict latency                    6 cycles from the accepting edge
Streams                            512 (128 sets of 4 ways)
Context                            192 bits, RFC 3550 and RFC 3611 state
Codec profiles                     ``PROFILE_ENTRIES`` of 48 bits (16 to 40)
Report queue                       16 entries, 16-stage scorer
Macros                             14 x 128 words x 64 bits, 1R1W
=================================  =========================================

2. Interfaces
=============

Every port belongs to one interface, and its prefix names the interface.
The table below gives each interface's side of the die and its budget in the
functional mode. Budgets count from the mean clock arrival at the port
registers.

=====================  ===================================  =====  ==============================
Interface              Ports                                Side   Budget
=====================  ===================================  =====  ==============================
Core clock and reset   ``clk_core``, ``rst_core_n``         south  asynchronous reset
Descriptors            ``desc_tvalid/tready/tdata``         west   input 450 ps, ready 450 ps
Verdicts               ``verdict_valid/data``               east   output 500 ps
Reports                ``rpt_tvalid/tready/tdata``          north  output 610 ps, ready 610 ps
Time of day            ``clk_tod``, ``rst_tod_n``,          south  input 1.6 ns on ``clk_tod``
                       ``tod_time``
Scan                   ``scan_en``, ``scan_mode``,          south  30% of the shift period
                       ``scan_in``, ``scan_out``
=====================  ===================================  =====  ==============================

The ready signals take their interface's data budget, because each travels
with its data. Input drivers are ``BUFx4_ASAP7_75t_L``. Output loads are
4 fF, and 8 fF on the report bus, whose fabric sits across the die.

``rpt_tready`` arrives 610 ps into the cycle and drives only the load enable
of the report output register, which leaves about 450 ps inside the block.
``desc_tready`` is a register output computed one cycle ahead from
conditions that are all known then (slot counter, configuration drain and
credit count), so intake needs no skid buffer.

3. Clocks, resets and modes
===========================

The block has two clocks and two modes. The table below gives each clock's
period.

=============  ==========  ==========  ================================
Clock          ``func``    ``shift``   Relation
=============  ==========  ==========  ================================
``clk_core``   1.111 ns    10 ns       asynchronous to ``clk_tod``
``clk_tod``    4.0 ns      10 ns       asynchronous to ``clk_core``
=============  ==========  ==========  ================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Cells
and nets carry 5% on-chip variation, early and late, and the macros 10%,
because their only view is typical. Setup closes at SS, and hold at SS and
FF. In ``shift``, ``scan_en`` and ``scan_mode`` are 1 and the tester drives
both clocks at 100 MHz.

Each raw reset enters each domain that it clears through two plain
flip-flops that assert and release synchronously. No ASAP7 scan flip-flop
has an asynchronous reset, and a synchronous assertion keeps the port gates
and the time-of-day valid logic clear of a reset edge that arrives inside a
setup window. ``desc_tready``, ``rpt_tvalid`` and ``verdict_valid`` are
ANDed with the synchronized reset after their registers, so each falls in
the first cycle in which the logic behind it sees the reset. The minimum
reset length is 4 cycles of the domain's own clock: two for the
synchronizer, one edge to clear every register, and one of margin for the
asynchronous phase of the raw edge. With ``scan_mode`` high the synchronizers
are bypassed so that the resets are controllable.

The 64-bit time of day crosses into ``clk_core`` without a handshake. The
``clk_tod`` side loads a snapshot every 8 cycles and toggles a flag at the
same edge. The core synchronizes the flag in two stages and captures the
snapshot at each change. The snapshot then stays stable for 32 ns, of which
the synchronizer takes at most about 3.3 ns, so 28 ns remain. The flag's
core-side synchronizer has no reset, and the last-seen flag follows it while
either domain is in reset, so no reset creates a change.

4. Pipeline
===========

Every operation flows through one in-order pipeline of seven stages that
never stalls. The table below gives the work of each stage.

=====  =========  ==============================================================
Stage  Name       Work
=====  =========  ==============================================================
P0     intake     operation register, loaded at the accepting edge
P1     hash       set index and tag signature, profile match, settings
P2     match      tag compare with forwarding, hit, victim, valid, LRU and tag
P3     read       context read address of the bank selected by the way
P4     select     read data, or a context still being written
P5     update     the update loop, verdict fields, report request
P6     write      context write, verdict register, request into the queue
=====  =========  ==============================================================

The verdict reaches the port 6 cycles after acceptance. The latency budget
is 8 cycles, so two stay in reserve for timing or placement.

The aging scanner owns the cycle in which a free-running 4-bit slot counter
reads 15. In that cycle ``desc_tready`` is low and a scan operation enters
P0, so sustained throughput is 15/16 of a descriptor per cycle. A
configuration packet drains intake for four cycles after it is accepted, so
that every later descriptor reads the new settings in P1.

5. Memories
===========

The 14 macros are reached only through ``gbv_sram_128x64``, which gates each
macro's read and write clock with its own enable. The table below gives
their use.

=================  ======  ================================================
Store              Macros  Organisation
=================  ======  ================================================
Tags               2       row ``s``: ways 0 and 1 in one, 2 and 3 in the other
Contexts           12      four banks (one per way) of three macros
=================  ======  ================================================

The context store holds 512 contexts of 192 bits, exactly 12 macros of 8,192
bits. Context {way, set} lives in bank ``way``, row ``set``. The tag store
holds 512 signatures of 32 bits, exactly 2 macros. Valid bits (512) and
true-LRU state (128 sets of 6 bits, one per pair of ways) are registers, so a
core reset clears the table in one cycle. The design never uses a word read
at the same edge as a write to that address, because it forwards instead.

6. Update loop
==============

P5 computes the next context from ``ctx_in`` and the operation in one cycle.
When the operation one ahead had the same context, ``ctx_out`` replaces
``ctx_in`` through a 2:1 multiplexer whose select is registered in P4. The
loop is therefore ``ctx_out`` through that multiplexer and the next-state
logic back to ``ctx_out``. P4 covers distance 2 from ``ctx_out`` and
distance 3 from a one-entry write-history register, and an operation at
distance 4 or more reads the written word from the macro.

The table below shows why each distance needs its own source. Operation A
updates a context in cycle ``t`` (its P5), and B, C, D and E follow it one
cycle apart.

========  ==============================  ================================
Distance  Macro read of the later op       Source of its context
========  ==============================  ================================
1         before A's update               ``ctx_out`` at P5 (loop multiplexer)
2         at the edge before A's write     ``ctx_out`` at P4
3         at the edge of A's write         write-history register at P4
4         after A's write                  macro
========  ==============================  ================================

Everything that depends only on the descriptor is computed before P5: the
arrival time in RTP units (a multiply spread over P1 to P4), the transit,
the playout depth in units of 8 ticks and the descriptor's own fields. The
jitter, burst/gap and playout fields share one restart select, separate
from the sequence fields, so that the functional ECO adds one term to it.
Further restructuring is decided from placed timing, and each is recorded
with the run that prompted it.

7. Lookup, aging and reports
============================

A miss allocates the victim way in P2, and the new context starts from the
descriptor. The tag holds a 32-bit signature, so every allocation sends one
report with the full key and the context index: an open report into an
invalid way, or a handover report over a valid victim, which also carries
the victim's final summary. Every operation therefore makes at most one
report.

The scanner visits context ``n`` in order, one per slot, so a pass takes
8,192 cycles (9.1 us). It ages an idle context only if no younger operation
in P2 to P4 hits it or has picked it as victim, because such a stream is
active. Interim reports are never deferred.

Reports leave in the order their operations passed P5. Each accepted
operation takes one credit, returned at P5 if it makes no report or when
its request enters the scorer. A request is held from acceptance to the
scorer for 7 cycles, so 16 credits keep the full rate even when every
operation reports. The scorer stalls as a whole when its two-entry output
buffer is full, so only the operations between intake and the queue need
credit.

8. Scoring
==========

The scorer is a 16-stage pipeline in integer arithmetic. It derives the
packet-loss ratio, the burst ratio from the RFC 3611 transition counts, the
effective equipment impairment, a delay impairment from the profile's fixed
delay and playout depth and the measured jitter, the R-factor and the MOS.
The effective impairment reduces to one division, which takes 11 restoring
stages of about 50 bits. The formulas are given bit for bit in the interface
specification.

9. Floorplan
============

The floorplan follows the data flow from west to east, with reports rising
to the north. The core is sized from the first synthesis at 54%
utilization. The first estimate is below.

==============================  ==================  ===================
Item                            Estimate            Area (um2)
==============================  ==================  ===================
Standard cells                  50,000 at 0.14 um2  7,000
Macros                          14 of 8.36 x 33.6   3,933
Core at 54%                                         20,250
Core outline at 1.5:1                               175 x 117 um
==============================  ==================  ===================

The outline was fixed at RTL freeze from the routed trial b2, whose cells,
taps and macros took about 18,350 um2 with the spare cells. The table below
gives the fixed outline, which holds that area at 54%.

==============================  ==================  ===================
Item                            Size (um)           Area (um2)
==============================  ==================  ===================
Core                            225.774 x 150.390   33,954
Margin to the die edge          2.16 on every side
Die                             230.094 x 154.710   35,598
==============================  ==================  ===================

The table below places each region.

==========================  ============================================================
Region                      Placement
==========================  ============================================================
Intake and hash             west edge, centred on the descriptor pins
Tag pair                    north row, west end, above the match logic
Context store               three mirrored pairs in the north row and three in the
                            south row, centred on the update logic
Update loop                 centre band between the rows
Verdict                     output register at the east edge
Scorer and report queue     centre band east of the loop, output register under
                            the north pins
Report pins                 north edge east of the context macros, so that the port
                            buffers and gates stand beneath them
Core reset synchronizer     fixed at the core's centre, the root of the reset tree,
                            from where the reset reaches the report gates within the
                            610 ps output budget
Time of day                 south-west corner, beside its pins
==========================  ============================================================

Macro pins are all on one edge in M4, so the macros keep R0, MY, MX or R180
and their pins escape horizontally. Each mirrored pair shares a pin channel
of about 12 um, which leaves room for the hold buffers that the macro inputs
need (about 50 ps at every corner). The two rows are 33.6 um high, so the
centre band of the 150.4 um core is about 80 um high.

10. Clock, power and scan
=========================

The ``clk_core`` root enters at the south edge centre. Clock gates
(``gbv_clock_gate`` around the kit's ICG cell, test enable from
``scan_en``) gate every wide register group on its stage valid or write
enable, because the clock tree dominates idle power. The macro Liberty
charges 1.345 pJ on every clock edge, which is 2.4 mW a pin at 900 MHz, so
each macro's read and write clocks run only in cycles that use them. Idle
power (clocks running, scan slots only) must stay at or below 15% of full
load in standard-cell power. Skew within ``clk_core`` is at most 80 ps over
every sink, the macros' clock pins included, at every corner. LVT is the
base flavour, and SLVT is at most 32% of cells.

Rails are on M1 and M2, straps on M5 to M7, and a mesh on M8 and M9 carries
the supply. M9 straps stand every 5.4 um, twice as dense as those of M8,
because the supply current runs the height of the core in M9. Signals stay on M1 to M7. Static IR drop is at most 3% per rail,
fed only where the M9 straps cross the north and south edges, because the
chip grid reaches the block in M9 and no bump map is given. The grid is
sized for the macros' Liberty power plus the specified 1.5 mW each.

Full scan swaps the flip-flops to SDFH cells after synthesis and stitches
them by location after global placement. Chains 0 to 7 hold the
``clk_core`` flip-flops in balanced lengths, and chain 8 holds the
``clk_tod`` flip-flops. No chain mixes clocks or ends on a synchronizer's
first stage. SDFH has only an inverted output, so the shift test allows for
inversion.

11. Functional ECO
==================

Revision B adds an 8-bit dropout threshold, in units of 16 sequence numbers,
in bits 31:24 of the control register. It adds no port and no register
address. Revision A reserves these bits, so it ignores them on a write and
returns 0 in them. Revision B loads them on a control write, clears them on
reset and returns them on a read. The response to a write carries the value
after the write, which in revision B holds the written bits.

A forward jump beyond the threshold restarts the jitter, burst/gap and
playout state in the same cycle. The patch ORs one term into the restart
select of section 6, true when the threshold is not 0 and 16 times the
threshold is below the forward jump, which is itself below MAX_DROPOUT.
Reordered and rejected packets never restart, the reset value 0 disables the
term, and values above 187 never fire. Revision A keeps at least 50 ps of
setup slack at SS on the restart-controlled loop endpoints and spare gates
beside the loop and the configuration registers, so that the ECO adds or
moves at most 300 cells. New flip-flops join existing clock leaves and scan
chains, and the clock tree stays frozen.

The patch needs 8 flip-flops for the threshold, a comparison of 16 times
the threshold with the 12-bit forward jump, a zero test and one OR term,
about 40 gates in all. The table below gives the spare cells of revision
A. They are placed after global placement around the centre of the
registers that they serve, each input tied low by a tie cell of its own,
and marked ``dont_touch``. The flip-flops are added by the patch itself,
because a spare flip-flop would stop the tree builder.

==============================  =====================================  =====
Cluster                         Cells                                  Count
==============================  =====================================  =====
Beside the ``ctx_out`` loop     NAND2, NOR2, INV, XOR2, AOI21, OAI21    48
Beside the control register     NAND2, NOR2, INV, AO22                  16
==============================  =====================================  =====

12. Margins
===========

The P5 loop has about 900 ps of logic time. The table below derives it at
SS.

=====================================  ==========
Item                                   ps
=====================================  ==========
Period                                 1,111
Setup uncertainty                      -30
Clock-to-output and setup of a flop    about -90
5% late derate on the path             about -50
Logic and wire in the loop             about 940
=====================================  ==========

The macro read takes 218 ps, 240 ps with its 10% derate, which is an
estimate because the macro has only a typical view.
