.. ===========================================================================
.. integration.rst : integration datasheet of greenbrier
.. ===========================================================================

########################################
Greenbrier-VQA Integration Datasheet
########################################

1. The block at a glance
========================

Greenbrier-VQA (``greenbrier``) takes one RTP descriptor per ``clk_core``
cycle, keeps RFC 3550 and RFC 3611 statistics for 512 streams in 14
register-file macros and returns a 16-bit verdict for every packet. It scores
each stream's E-model R-factor and MOS and sends them on a 256-bit report
bus.

The block is one flat ASAP7 layout with a single supply. The layouts
described here are those of run r7 (``make signoff`` on a clean checkout
of commit ecaa33b, runs/r7_release.rst). Revision A's ECO there added or
resized 18 cells after routing and routed 2,364 nets beside the kept
wiring. Revision B was not measured on run r7's layout, so its figures are
not given. Every measured figure names the run that measured it. The
port-group slack and clock arrivals, which sign-off does not list, were read
from the final database and its SPEF with ``make datasheet_figures``. The
main facts are given in the table below.

=========================  ======================================================
Item                       Value
=========================  ======================================================
Die                        230.094 x 154.710 um (35,598 um2), origin at the
                           south-west corner
Core                       225.774 x 150.390 um, 2.16 um inside the die edge
                           on every side
Contents (run r7, A)       85,453 standard cells, 5,282 taps and 14
                           ``fakeregfile_128x64`` macros
Clocks                     ``clk_core`` and ``clk_tod``, asynchronous (section 3)
Supply                     one domain, ``VDD`` and ``VSS``, pins on M9
Corners                    SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
Layers used                M1 to M9 (section 7)
Revision                   A, RTL frozen at commit fb9f4eb (section 9)
Sign-off                   revision A: SIGNOFF PASS (run r7); revision B:
                           not signed off on run r7's layout (section 10)
=========================  ======================================================

2. Ports
========

2.1 Sides and layers
--------------------

Every port belongs to one interface, and each interface has its own stretch
of one die edge. The functions of the ports are given in the interface
specification (doc/interface.rst), section 1. The table below gives each
interface's side and pin layer, the span that the floorplan allows (as a
fraction of the core edge from its west or south end) and the span that the
pin placer used in run r7 (pin centres, from the die origin).

=============  =====================================  =====  =====  ============  =======================
Interface      Ports                                  Side   Layer  Allowed       Run r7 (um)
=============  =====================================  =====  =====  ============  =======================
Descriptors    ``desc_tvalid``, ``desc_tready``,      west   M4     0 to 66%      y 65.580 to 101.388
               ``desc_tdata[255:0]``
Verdicts       ``verdict_valid``,                     east   M4     35 to 65%     y 76.620 to 78.156
               ``verdict_data[15:0]``
Reports        ``rpt_tvalid``, ``rpt_tready``,        north  M5     72 to 100%    x 164.748 to 189.420
               ``rpt_tdata[255:0]``
Time of day    ``clk_tod``, ``rst_tod_n``,            south  M5     0 to 20%      x 41.004 to 47.244
               ``tod_time[63:0]``
Core clock     ``clk_core``, ``rst_core_n``           south  M5     47 to 53%     x 115.020 to 115.116
Scan           ``scan_en``, ``scan_mode``,            south  M5     80 to 100%    x 182.796 to 184.620
               ``scan_in[8:0]``, ``scan_out[8:0]``
Supply         ``VDD``, ``VSS``                       all    M9     whole core    section 6
=============  =====================================  =====  =====  ============  =======================

The pin placer sets each pin within its allowed span, so pin positions can
move from one build to the next. The LEF abstract of the delivered revision
is the reference for pin positions.

2.2 Budgets, drive and load
---------------------------

The budgets below are those of the functional mode, from the SDC and the
limits of the specification (signoff/greenbrier.limits.toml). A budget is the
part of the period that the chip may spend outside the block. Input delays
and output delays are measured from the mean clock arrival at the block's
registers (section 3.2). Every minimum delay is 0, so the block needs no
hold time from the chip beyond that arrival.

===================================================  =========  ================  =================
Ports                                                Clock      Input delay, max  Output delay, max
===================================================  =========  ================  =================
``desc_tvalid``, ``desc_tdata``                      clk_core   450 ps (40.5%)
``desc_tready``                                      clk_core                     450 ps (40.5%)
``verdict_valid``, ``verdict_data``                  clk_core                     500 ps (45.0%)
``rpt_tvalid``, ``rpt_tdata``                        clk_core                     610 ps (54.9%)
``rpt_tready``                                       clk_core   610 ps (54.9%)
``tod_time``                                         clk_tod    1.6 ns (40%)
``scan_in[7:0]``, ``scan_en``, ``scan_mode``         clk_core   333 ps (30%)
``scan_out[7:0]``                                    clk_core                     333 ps (30%)
``scan_in[8]``                                       clk_tod    1.2 ns (30%)
``scan_out[8]``                                      clk_tod                      1.2 ns (30%)
``rst_core_n``, ``rst_tod_n``                        none       asynchronous
===================================================  =========  ================  =================

Each ready signal takes the budget of the data that it travels with. The
report budget is the widest because the report fabric sits across the die.
``rpt_tready`` drives only the load enable of the report output register.

Every input is driven in the constraints by ``BUFx4_ASAP7_75t_L`` (the clock
inputs included). Every output is loaded with 4 fF, except the report
outputs, which are loaded with 8 fF for the longer wire to the fabric. The
flow puts a buffer between each port and the logic, and the sign-off of
revision A in run r7 found no port that meets logic without one.

2.3 Port slack
--------------

The table below gives the worst slack of each port group against the budgets
above, on revision A's extracted layout of run r7 in the functional mode,
read with ``make datasheet_figures``. Setup is worst at SS for every group.
Hold is given at the corner where it is worst, which is FF for every group
but ``scan_in[7:0]``. The worst output, ``rpt_tdata``, is also sign-off's
worst output path (+12.4 ps at SS). Revision B's port slack was not measured
on run r7's layout.

==================================  ===============  ===============
Ports                               Setup at SS, ps  Hold, ps
==================================  ===============  ===============
``desc_tdata``                      +326.0           +22.9 at FF
``desc_tvalid``                     +207.8           +40.1 at FF
``desc_tready``                     +287.4           +81.1 at FF
``verdict_data``                    +187.3           +56.5 at FF
``verdict_valid``                   +203.9           +117.2 at FF
``rpt_tdata``                       +12.4            +53.6 at FF
``rpt_tvalid``                      +30.6            +150.3 at FF
``rpt_tready``                      +50.0            +17.3 at FF
``tod_time``                        +2,180.4         +33.4 at FF
``scan_in[7:0]``                    +468.5           +11.2 at SS
``scan_out[7:0]``                   +530.1           +58.9 at FF
``scan_in[8]``                      +2,621.0         +33.9 at FF
``scan_out[8]``                     +2,545.8         +98.7 at FF
``rst_core_n`` (bound)              +956.6           not checked
``rst_tod_n`` (bound)               +397.2           not checked
==================================  ===============  ===============

The worst setup paths of ``desc_tready`` and of the verdict and report outputs
start at the core reset synchronizer and pass the gate that clears each of
them after its register (section 4), as sign-off's timing at SS lists them.
Any offset between the chip's launch or capture clock and the block's mean
clock arrival adds to or takes from these figures one for one, so the report
bus leaves about 12 ps at SS for such an offset. The hold slack of
``scan_in[7:0]`` at SS and of ``rpt_tready`` at FF leaves little room for a
neighbour clocked earlier than the block.

3. Clocks
=========

3.1 Sources and periods
-----------------------

Both clocks enter at the south edge on M5 (section 2.1), come from outside
the block and are asynchronous to each other. The time of day crosses into
``clk_core`` through a snapshot and a synchronized toggle flag (interface
specification, section 9), so the two clocks need no phase relation. The
table below gives the periods of each mode.

=============  ===================  ===================  ==========================
Clock          ``func``             ``shift``            Clock tree (run r7, A)
=============  ===================  ===================  ==========================
``clk_core``   900 MHz (1.111 ns)   100 MHz (10 ns)      17,744 sinks,
                                                         350 clock gates
``clk_tod``    250 MHz (4.0 ns)     100 MHz (10 ns)      70 sinks,
                                                         1 clock gate
=============  ===================  ===================  ==========================

Sinks are the clock pins that the tree reaches, the macros' included
(``make datasheet_figures``, run r7). Revision B adds the eight flip-flops
of ``th`` to the sinks of ``clk_core``. Its tree was not measured on run
r7's layout.

In the shift mode the tester drives both clocks, and they need not be
aligned. Each clock carries 30 ps of setup uncertainty and 8 ps of hold
uncertainty in both modes, and the chip's clock jitter must fit within them.

3.2 Latency and budgets
-----------------------

The SDC sets no source latency, so the block is timed with the edge at its
clock pin at time 0. The port budgets of section 2.2 are not counted from that
pin. The SDC places every input and output delay against the mean clock
arrival at the block's registers, through the ``at_mean_arrival`` procedure of
the sign-off tool's SDC helper. Before the clock tree this is the plain clock.
After it, the helper adds a reference pin whose arrival equals that mean at
every corner. For the chip, the block's clock pin therefore behaves as a sink
with an insertion delay equal to the mean arrival below. The chip clock tree
should reach the block's clock pin earlier than the neighbouring registers by
that delay, so that both ends of every port path are clocked together.

The table below gives the arrival of each clock at every corner on
revision A's layout of run r7, read with ``make datasheet_figures``: the
earliest and latest sink, with the macros' clock pins included, each midway
between its early and late arrival, the skew between them, and the mean
arrival of the registers, which the SDC helper takes for the port budgets.
Revision B's arrivals were not measured on run r7's layout.

=============  ======  ============  ========  ==========  ========
Clock          Corner  Earliest, ps  Mean, ps  Latest, ps  Skew, ps
=============  ======  ============  ========  ==========  ========
``clk_core``   SS      349.1         378.1     412.3       63.2
``clk_core``   TT      259.0         282.2     307.8       48.8
``clk_core``   FF      207.9         227.4     249.0       41.1
``clk_tod``    SS      121.1         129.1     130.3       9.2
``clk_tod``    TT      90.0          95.1      96.0        6.0
``clk_tod``    FF      72.4          75.7      76.5        4.2
=============  ======  ============  ========  ==========  ========

The specification allows 80 ps of skew within ``clk_core`` at every corner,
and the sign-off tool allows the port registers 5% of the period from the
mean. In run r7 the own clock report (``make clock_report``) gave revision
A's skews as in the table above, and sign-off's clocks check passed. The
worst clock-pin slew at TT was 47.7 ps, against sign-off's limit of 60 ps.
The shift mode uses the same tree and the same arrivals.

4. Resets
=========

4.1 Synchronizers and lengths
-----------------------------

Each raw reset is active low and asynchronous at its pin. It enters each
clock domain that it clears through a synchronizer of two plain flip-flops,
which asserts and releases synchronously. No ASAP7 scan flip-flop has an
asynchronous reset, and the synchronous assertion keeps the port gates clear
of a reset edge inside a setup window. The clocks must therefore run while a
reset is asserted. The table below gives each reset.

================  =================================  ============================  ====================
Reset             Synchronizers                      Clears                        Minimum length
================  =================================  ============================  ====================
``rst_core_n``    ``u_core_reset`` (clk_core)        the core domain               4 cycles of clk_core
``rst_tod_n``     ``u_tod_reset`` (clk_tod),         the time-of-day domain, and   4 cycles of clk_tod
                  ``u_tod_core_reset`` (clk_core)    marks the core's time stale
================  =================================  ============================  ====================

The minimum length covers two cycles for the synchronizer, one edge to clear
every register and one cycle of margin for the asynchronous phase of the raw
edge. The functional SDC bounds each raw reset to its synchronizers' first
stage within one ``clk_core`` period and has no hold check on it.

4.2 Sequence
------------

The two resets may be asserted alone or together, in any order and at any
phase. At power-up both clocks should run, and both resets should be held for
their minimum lengths and then released. After ``rst_core_n`` rises, the
synchronized reset is released at the second ``clk_core`` edge that samples
it high, and ``desc_tready`` can first be high after the third.

A core reset clears every configuration register, so no profile entry is
valid afterwards. Until configuration packets load the profiles, every packet
is unmatched and gives an all-zero verdict. A core reset leaves the macros
and the time-of-day domain as they are. The macro contents need no reset,
because the valid bits are registers and are cleared. A time-of-day reset
alone marks the time invalid until the next snapshot is captured, and reports
carry the time-valid bit as 0 until then.

4.3 Ports during reset
----------------------

``desc_tready``, ``verdict_valid`` and ``rpt_tvalid`` are ANDed with the
synchronized core reset after their registers. Each falls in the first cycle
in which the logic behind it sees the reset, so no transfer completes while
that logic is in reset. ``verdict_data`` and ``rpt_tdata`` are 0 whenever
their valid signal is 0. A descriptor accepted at the last edge before that
cycle is cleared by the reset and gives no verdict. A time-of-day reset
changes no port except the time fields of later reports.

With ``scan_mode`` high the three synchronizers are bypassed, and the raw
resets reach the registers and the port gates without a clock edge. In
the shift-mode timing of revision A of run r7 the worst output paths run
from ``rst_core_n`` straight to the report, verdict and ready outputs
(+3,439.4 ps at SS, to ``rpt_tdata[143]``).

5. Modes and scan
=================

5.1 Modes
---------

The block has two constrained modes, one SDC each. The table below gives the
test controls of each.

=========  ===========  =============  ====================================
Mode       ``scan_en``  ``scan_mode``  Use
=========  ===========  =============  ====================================
``func``   0            0              normal operation
``shift``  1            1              scan load and unload
=========  ===========  =============  ====================================

``scan_en`` selects the scan input of every scan flip-flop and opens every
clock gate through its test enable. ``scan_mode`` bypasses the reset
synchronizers so that the tester controls the resets. Both must be held low
in normal operation. A capture cycle (``scan_en`` low, ``scan_mode`` high)
has no SDC of its own and was not timed.

5.2 Chains
----------

Full scan swaps every flip-flop for an ``SDFH`` cell after synthesis and
stitches the chains after global placement. Chains 0 to 7 hold the
``clk_core`` flip-flops in lengths that differ by one at most, and chain 8
holds the ``clk_tod`` flip-flops. No chain mixes clocks, and none ends on a
synchronizer's first stage. After the clock tree the flow orders the chains
again by clock leaf (flow/scan_order.tcl), so that the flip-flops of each
leaf net follow one another and a chain crosses from leaf to leaf only once
per leaf. This keeps each chain's clock, count and length. The table below
gives the chains of revision A in run r7 (the flow's chain report
``4_cts_scan_chains.txt``). Revision B's eight flip-flops for ``th`` join
chain 0. Revision B's chains were not read on run r7's layout.

============  ============  ======================  ====================
Chains        Clock         Flip-flops, revision A  Data at ``scan_out``
============  ============  ======================  ====================
0, 2, 4, 6    clk_core      2,214 each              as shifted in
1, 3, 5, 7    clk_core      2,215 each              inverted
8             clk_tod       70                      as shifted in
============  ============  ======================  ====================

``SDFH`` has only an inverted output, so the data inverts at every stage of a
chain. A bit loaded into the flip-flop at position ``k`` (1 at ``scan_in``)
has been inverted ``k - 1`` times, and a chain of odd length delivers its
stream inverted. The test program must take the chain order and lengths from
the netlist of the revision that it tests. The scan shift check of run r7
shifted patterns through all 9 chains of revision A (17,786 flip-flops) and
saw every bit at ``scan_out``. No test patterns or fault coverage have been
produced.

5.3 Shift timing
----------------

In the shift mode every port has 30% of the 10 ns period as its budget, on its
own clock and from the mean clock arrival. ``rst_tod_n``, ``scan_en`` and
``scan_mode`` are timed on both clocks. The time-of-day crossing keeps its
functional bound of one ``clk_core`` period, because the tester's clocks need
not be aligned. The table below gives the worst shift-mode slack of
revision A in run r7 (sign-off's slack check). The worst setup slack is on
that crossing, ``u_tod.snapshot[10]_reg`` to ``time_of_day[10]_reg``, at
every corner. Shift-mode hold is met at every corner, the raw resets
included, which the shift SDC times with a minimum input delay of 0.
Revision B's shift-mode slack was not measured on run r7's layout.

=========  ==========  ========
Corner     Setup, ps   Hold, ps
=========  ==========  ========
SS         +950.4      +11.2
TT         +1,002.5    +14.8
FF         +1,030.7    +4.3
=========  ==========  ========

6. Power
========

6.1 Grid
--------

Rails run on M1 and M2 along every row, straps on M5 to M7 tie them to a mesh
on M8 and M9, and the mesh carries the supply. The M9 straps run the height
of the core to the die edge and are the block's supply pins. They stand
twice as dense as those of M8, because the supply current runs north and
south in M9. The table below gives the grid of flow/config.tcl, as width,
spacing between the ``VDD`` and ``VSS`` straps of a pair, pitch from one pair
to the next and offset, in um.

=============  ==========  =======  =======  =======  =======
Layer          Direction   Width    Spacing  Pitch    Offset
=============  ==========  =======  =======  =======  =======
M1, M2 rails   rows        0.018             0.540    0
M5             vertical    0.120    0.072    5.40     1.50
M6             horizontal  0.288    0.096    5.40     2.00
M7             vertical    0.544    0.128    10.80    3.00
M8             horizontal  1.600    0.800    10.80    5.40
M9             vertical    1.600    1.100    5.40     1.35
M5 on macros   vertical    0.120    0.072    2.16     0.60
=============  ==========  =======  =======  =======  =======

The macros' supply pins are M4 rails across their width. Extra M5 straps
over each macro join them to the core grid's M6.

6.2 Feed points
---------------

The chip grid is expected to meet the block only where the M9 straps cross
the north and south die edges, because no bump map is given. There are 42
``VDD`` and 42 ``VSS`` straps, each fed at both ends, which gives 84 feed
points per net in the sign-off configuration (signoff/greenbrier.toml,
generated by ``make power_sources`` from the floorplan). The ``VDD`` straps
stand at x = 6.210 to 227.610 um and the ``VSS`` straps at x = 3.510 to
224.910 um, both at the M9 pitch, with feed points at y = 0.800 and
153.910 um. The analysis treats every feed point as an ideal supply.

6.3 Power and IR drop
---------------------

The specification assumes that each macro draws 1.5 mW beyond its Liberty
power, and the grid was sized for the two together. The table below gives
the power and static IR drop of revision A in run r7 (sign-off's power and
IR checks, on the bench's workload test at TT, with both clocks at their
functional periods) and the idle power of its standard cells (``make
idle_power``). Revision B's power was not measured on run r7's layout.

===================================  ===================================  ==========
Figure                               Run r7, revision A                   Limit
===================================  ===================================  ==========
Total power on the workload          59.0 mW
Macros (Liberty and assumed power)   41.0 mW
Clock network                        5.9 mW
Leakage                              2.0 mW
Static IR drop, ``VSS``              1.37% (9.60 mV)                      3%
Static IR drop, ``VDD``              1.40% (9.79 mV)                      3%
Idle power, standard cells           2.475 mW, 13.8% of 17.961 mW         15%
                                     at full load
===================================  ===================================  ==========

The macro figures rest on the register file's typical-only Liberty and on
the assumed power, so the total power and the IR drop are estimates.
The activity came from a simulation without cell delays, so glitch power is
left out. The idle-power check reads the final stage's SPEF, as sign-off
does.

7. Keep-outs and layers
=======================

7.1 Macros
----------

The 14 macros (8.36 x 33.6 um each) stand in two rows along the north and
south core edges, the tag pair at the west end of the north row and the
context pairs in three columns centred on the core. The table below gives the
keep-outs around them.

============================  ==========================================
Keep-out                      Size and purpose
============================  ==========================================
Macro halo                    2.0 um on every side, where the rows are
                              cut, so no cells or taps stand there
Pin channel of a pair         12.0 um between the mirrored macros of a
                              pair, a soft placement blockage inside the
                              halos that keeps room for the macro wiring
                              and its hold buffers
============================  ==========================================

7.2 Routing layers
------------------

The block uses every metal layer of the kit over its whole core. The table
below gives the use of each layer.

=======  ============================================================
Layer    Use
=======  ============================================================
M1       cell pins and supply rails, no signal wire in run a1
M2, M3   signals, supply rails on M2
M4       signals and clock, west and east pins, macro pins
M5       signals and clock, north and south pins, supply straps
M6, M7   signals and clock, supply straps
M8       supply mesh only
M9       supply mesh only, supply pins
=======  ============================================================

Signals are routed on M2 to M7, and the clock on M4 to M7. Run a1 routed
484,818 um of signal wire with none above M7. M8 and M9 carry only the grid.

7.3 Routing over the block
--------------------------

The integrator may connect the chip grid to the M9 straps at the north and
south edges and should treat the block as obstructed on M1 to M9 elsewhere.
Chip signals are to be routed around the block. Routing chip signals on M8
between the block's straps was not planned, and its effect on the grid and
on the block's timing has not been analysed.

8. Views
========

The views below are delivered for each revision. The table gives what each is
for and what in it rests on estimates.

===================================  ==============================  ==================================
View                                 Use                             Estimates and limits
===================================  ==============================  ==================================
GDS                                  chip assembly, DRC and LVS      the kit gives the macro no layout,
                                                                     so run a1's DRC and LVS took it as
                                                                     its LEF pins
LEF abstract                         chip floorplan, pin access,     none
                                     supply hook-up on M9
Liberty at SS, TT and FF             chip timing without the         paths that touch a macro rest on
                                     block's netlist                 its typical-only view
Netlist with supply pins             chip LVS, power-aware           none
                                     simulation
Netlist without supply pins          gate-level simulation, chip     none
                                     timing with the SPEF
SPEF per corner                      flat chip timing with the       the kit has one set of RC rules,
                                     netlist                         so the corners share their wire RC
SDC per mode (``func``, ``shift``)   the block's own budgets and     written by ``write_sdc``, with the
                                     exceptions, for chip            port budgets resolved to a fixed
                                     constraints                     reference pin inside the block
===================================  ==============================  ==================================

``make handoff`` writes the views. Their files, the limits of the timing
models and the checks made on them are given in doc/handoff_views.rst.

9. Revisions
============

Revision A is frozen and built (run r7). Revision B is the functional ECO,
which defines bits 31:24 of the control register as a dropout threshold
(interface specification, section 12). The flow builds its layout on
revision A's final database. The edit routes again only the changed nets
and those beside changed cells, and a timing ECO in place follows. Run
r7's revision B was not measured, so this datasheet gives no figure of its
layout. The table below gives how the two revisions differ.

=============================  ====================================  ========================================
Item                           Revision A                            Revision B
=============================  ====================================  ========================================
Control bits 31:24             reserved, ignored on write, read 0    dropout threshold ``th``, reset to 0
Reference restart              on a change of profile index          also on an in-order jump beyond
                                                                     ``16 * th``, with ``th`` not 0
Ports, pins and footprint      as in section 2                       the same
Registers                                                            8 more flip-flops for ``th``, in
                                                                     existing clock leaves and scan chains
Layout change                                                        at most 300 cells added or moved, on
                                                                     the spare cells, with the clock tree
                                                                     frozen
=============================  ====================================  ========================================

Both revisions have the same footprint, pins and port budgets, so the chip
floorplan and constraints serve either. Sign-off's ``[frozen]`` check
compares revision B's ports, pins, pin order and outline with revision
A's. The hand-off SDC of each revision refers the port budgets to the
flip-flop clock pin nearest its own mean clock arrival, which can differ
between the two extractions. On run r7's layouts neither that check nor a
comparison of the two revisions' views was read. An integrator selects a
revision by taking its own set of GDS, netlists, SPEF, Liberty and scan chain
order. Because revision B adds flip-flops to the chains, the test program must
match the revision. Software can tell the revisions apart by writing a value
other than 0 to bits 31:24 of the control register. Revision A returns 0 there
in its configuration response, and revision B returns the value written.

Revision B needs 50 ps of setup slack at SS on the restart-controlled loop
endpoints of revision A. Run r7 leaves a worst slack of +74.7 ps over the
110 such endpoints of revision A (``make restart_slack``). Revision B's
slack there, with its restart term in place, was not measured on run r7's
layout.

10. Estimates and open items
============================

10.1 Estimates
--------------

The table below lists what the figures of this datasheet rest on that is not
a full measurement, as stated by the documents and by the sign-off of
revision A in run r7.

===================================  ============================================
Item                                 Basis
===================================  ============================================
Macro timing                         The register file has only a view at the
                                     typical corner, read at every corner with a
                                     10% derate instead of 5%. Every path through
                                     a macro is an estimate.
Macro power                          Liberty power plus the assumed power of
                                     section 6.3. Power and IR drop are
                                     estimates.
Power activity                       A simulation without cell delays, so glitch
                                     power is left out.
DRC                                  The deck ran on 77 of the die's 384 windows.
                                     58,656 markers in 17 rules that stock
                                     blocks also break were not judged. The
                                     macros were taken as their LEF pins.
LVS                                  The kit has no LVS deck. The GDS's metal and
                                     vias were traced to the cells' pins, and no
                                     device was extracted.
Antenna                              The kit has no antenna rules, so antenna
                                     effects were not checked.
Parasitics                           One set of RC rules serves the slow and the
                                     fast corner.
Equivalence                          Compared with ``scan_en`` and ``scan_mode``
                                     at 0 only. Against the RTL, 91 of 55,783
                                     compare points of revision A rest on 20,000
                                     random cycles. Revision B: section 10.2.
Clock-domain crossings               Checked for structure only. The stability of
                                     the snapshot is left to the testbench.
Clock skew                           Read from the final stage's SPEF, as
                                     sign-off reads it. A session that extracts
                                     without reading a SPEF back times without
                                     wire parasitics and gives another skew
                                     (runs/l6_two_skew_figures.rst).
===================================  ============================================

10.2 Open items
---------------

Revision A of run r7 (runs/r7_release.rst) passes sign-off (SIGNOFF
PASS, with 27 checks passed and the rest not applicable). No row for
revision A is left in signoff/pending. Its setup margin at SS is +7.2 ps on the register path
from ``u_ctx_path.p5_ahead_reg`` to ``request[61]_reg`` and +12.4 ps at
the outputs, on the paths from the core reset synchronizer to
``rpt_tdata`` (section 2.3). Its worst hold slack is +4.3 ps at FF, from
``time_of_day[14]_reg`` to the scan input of the first stage of
``u_tod_core_reset``.

Revision B has no sign-off on run r7's layout. Its equivalence check is
listed in signoff/pending as a ``tool:`` row, because the check leaves
registers of the tag hash undecided within its fixed SAT budget on
revision B's netlist. The own check ``make equiv_points`` takes those
registers from the same sign-off run's report and proves their next
states equal.
