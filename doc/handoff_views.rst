.. ===========================================================================
.. handoff_views.rst : views of the routed block for integration
.. ===========================================================================

##############
Hand-off views
##############

The routed ``greenbrier`` block is handed to the top as the views below.
``make handoff`` writes them from the final database of each revision:
revision A from ``build/greenbrier`` into ``build/handoff/a``, and revision B
from ``build/revb`` into ``build/handoff/b`` (``HANDOFF_SOURCE_A``,
``HANDOFF_SOURCE_B`` and ``HANDOFF_OUT`` move them). The views are build
products and are not committed. Each one is written again only when the
content of its inputs changes, and ``greenbrier.sha256`` beside them holds
the checksums of all twelve files. Every text view opens with a comment
that names the revision, the writing script and the source database with
its checksum.

1. Views
========

The views, the scripts that write them and their uses are listed below.
Each script runs in an OpenROAD session of its own on ``6_final.odb``.

========================  ==================================  ========================  ==========================================
View                      File                                Script                    Use
========================  ==================================  ========================  ==========================================
Layout                    ``greenbrier.gds``                  copy of ``6_final.gds``   merged into the top's stream
Abstract                  ``greenbrier.lef``                  ``handoff_lef.tcl``       floorplan and routing of the top
Timing models             ``greenbrier_SS.lib``, ``_TT``,     ``handoff_liberty.tcl``   timing of the top with the block as one
                          ``_FF``                                                       cell, functional mode
Netlist                   ``greenbrier.v``                    ``handoff_netlist.tcl``   flat timing, simulation, equivalence
Netlist with supplies     ``greenbrier_pg.v``                 ``handoff_netlist.tcl``   LVS and supply-aware checks
Parasitics                ``greenbrier_SS.spef``, ``_TT``,    ``handoff_spef.tcl``      flat timing of the top with
                          ``_FF``                                                       ``greenbrier.v``
Constraints               ``greenbrier_func.sdc``,            ``handoff_sdc.tcl``       the block's own constraints of each
                          ``greenbrier_shift.sdc``                                      mode, for flat timing and budgets
========================  ==================================  ========================  ==========================================

The abstract is 230.094 x 154.71 um. Wiring and the supply grid cover
every layer from M1 to M9 across the outline, so each occupied layer is
obstructed whole (``write_abstract_lef -bloat_occupied_layers``) and the
top routes around the block, never over it. The signal pins stay as routed,
on M4 at the west and east edges and on M5 at the north and south edges.
VDD and VSS are the M9 straps, which reach the north and south edges.

The netlist without supplies equals the flow's ``6_final.v``. Fill, decap
and tap cells have no Liberty view and are left out of it. The netlist with
supplies keeps every cell, so that it matches the GDS.

The parasitics are extracted with the platform's ``rcx_patterns.rules`` and
the cut resistances of its ``setRC.tcl``, which the technology LEF lacks.
The cuts carry 51% of the total net resistance in run a1. ASAP7 has one set
of extraction rules, so the three files hold the same values, as the
sign-off extraction does.

The constraints are written by ``write_sdc`` after the project's SDC is read
on the final database with the clocks propagated and the routed parasitics
of all three corners. ``write_sdc`` serves, so the project's SDC files are
not copied. It resolves the port budgets, which the project's SDC measures
from the layout at each reading, into a fixed ``-reference_pin``, and the
written file sources nothing. That pin
is the register clock pin nearest the mean clock arrival at SS, TT and FF.
It is a pin inside the block, so the top prefixes it with the instance
path. Times are in ps and capacitances in fF.

2. Timing models
================

Each corner's model is written in a session that holds that corner alone,
because with several corners loaded the fast model takes the slow
clock-to-output. The session reads the functional SDC with the clocks
propagated and the routed SPEF of its corner. The clock ports get no
driving cell, because ``write_timing_model`` would count the driver's delay
into every arc. The SDC's port loads are not set either. The tool drops
them before it times, but a load removed after the SPEF was read stays in
the output delays, and that put the first models of run a1 10 to 23 ps
late at SS.

An integrator must allow for the following:

- Clocks must be propagated at the top. Each model carries the block's
  clock insertion as ``min_clock_tree_path`` and ``max_clock_tree_path``,
  and with ideal clocks OpenSTA takes it off the clock-to-output arcs
  (``verdict_valid`` drops from 801 to 414 ps at SS in run a1).
- Each clock-to-output arc holds the latest path of its corner only. In run
  a1 the latest path to 272 of the 280 outputs starts at the core reset
  synchronizer, and the earliest path at FF came 5.6 to 202 ps before the FF
  model's arc, so
  hold across the boundary judged from the models is optimistic by that
  much. Hold at the boundary must be judged by flat timing with
  ``greenbrier.v`` and the SPEF.
- The setup and hold arcs of the inputs take the worst margin over the
  registers behind each input.
- The models cover the functional mode only. ``scan_en`` and ``scan_mode``
  are held at 0 and have no arcs. Shift timing at the top needs the shift
  SDC with the flat netlist.
- The models carry none of the SDC's derates (5% on cells and nets, 10% on
  the register-file macros). The top's own derates apply to the whole arc.
- VDD and VSS appear as plain input pins without arcs, not as ``pg_pin``.

3. Estimates
============

The views rest on the following estimates:

- ``fakeregfile_128x64`` has a typical view only. Every corner, models and
  flat timing alike, times the 14 register files at TT, and the block's SDC
  covers this with the 10% macro derate, which the models do not carry.
- The register files have no layout, so their cells are empty in the GDS.
- The extraction has a single set of rules, so SS, TT and FF see the same
  wire resistance and capacitance, without a spread for process.

4. Checks on run a1
===================

The views of revision A were written from run a1's final database and
checked as below; ``make handoff_a`` wrote them again from the final
databases of runs a8, a9 and r1 (the release run, revision A's current
layout), and the checks below were not run on those. Of the views of runs
a9 and r1 only two things were read: the GDS is byte for byte equal to
``6_final.gds``, and the first entry of the ``verdict_data[9]`` rise table
is ordered SS > TT > FF (run a9: 801.6, 594.0 and 474.8 ps; run r1: 801.8,
594.0 and 474.7 ps), as each corner is written in a session of its own.
Revision B's views were written from the final databases of runs rb2, r1
and rb3 (``make handoff_b``); the checks below were not run on them
either. Of run r1's, the GDS is byte for byte equal to its
``6_final.gds``, the ``verdict_data[9]`` rise entry reads 804.0, 595.9 and
476.3 ps at SS, TT and FF, the LEF abstract equals revision A's of the
same run but for the header lines that name the source, and the two SDCs
equal revision A's once the header lines and the reference pins are taken
out. The same four things were read on run rb3's views (3 min 49 s,
written in the run's clone beside release run r2's routing): GDS equal to
its ``6_final.gds``; ``verdict_data[9]`` 804.5, 595.6 and 475.7 ps; LEF
equal to run r1's revision A abstract but for the header lines; SDCs equal
to run r1's revision A SDCs once header lines and reference pins are
taken out.

=====================  ======================================================================
View                   Check and result
=====================  ======================================================================
Timing models          All three load in OpenSTA under a top that brings out every port (629
                       pins). At each of the 280 outputs the latest clock-to-output is
                       ordered SS > TT > FF, SS/FF from 1.50 to 1.72 (``verdict_data[9]``:
                       835, 615, 495 ps). At every corner each output equals flat timing of
                       ``greenbrier.v`` with the SPEF under the same clocks within 0.01 ps.
Abstract               Reads in OpenROAD as a 230.094 x 154.71 um block of 623 pins: 258
                       west, 17 east, 258 north and 88 south, each on its side, layer and
                       span of ``pin_groups`` in ``config.tcl``, and VDD and VSS on M9.
Netlists               Yosys ``hierarchy -check`` resolves every cell against the Liberty
                       views (89,547 cells) and against the LEF pins with supplies (206,080
                       cells), the database's counts.
Parasitics             Equal to the sign-off extraction of run a1 apart from the header and
                       date. Read in OpenSTA against ``greenbrier.v``, every driver with a
                       load is annotated. The 3,641 others drive nothing, or are the 84
                       unread ``desc_tdata`` bits.
Constraints            Both read in OpenSTA with the netlist and SPEF, every object found.
                       Slack as in the table below.
Layout                 Byte for byte equal to ``6_final.gds``.
=====================  ======================================================================

Each check was also run once on a damaged input, and failed as it must: a
pin moved to the wrong edge, an unknown cell, a supply pin renamed, an SDC
pin misspelt, and the SS and FF results swapped. An extraction without the cut
resistances differed from sign-off's.

The slack of flat timing in OpenSTA (netlist, SPEF and one corner per
session) under the written SDC is compared below with the project's SDC in
the same setting and with the sign-off of run a1, in ps.

=======  ======  ================  ================  ================
Mode     Corner  Written SDC       Project SDC       Sign-off
                 setup / hold      setup / hold      setup / hold
=======  ======  ================  ================  ================
func     SS        -7.3 /   -1.0     -7.3 /   -0.8     -7.3 /   -0.4
func     TT       119.2 /   +0.3    119.5 /   +0.3    118.9 /   +0.3
func     FF       164.7 /   -6.2    164.2 /   -6.2    164.9 /   -6.2
shift    SS      1000.7 / -287.7   1000.7 / -287.7    963.0 / -281.5
shift    TT      1036.5 / -218.3   1036.5 / -218.3   1010.7 / -214.4
shift    FF      1055.2 / -178.3   1055.2 / -178.3   1037.2 / -175.7
=======  ======  ================  ================  ================

The written SDC keeps one reference pin for all corners, where the
project's SDC chooses one at each reading, which moves the slack by up to
0.6 ps. Sign-off reads its own copy of the sequential Liberty views and
times registers behind clock gates held open, which OpenSTA leaves
untimed. That accounts for the other differences in shift mode, but they
were not traced path by path.

5. Run times
============

The sessions of run a1's views took the times below, on four threads
beside a routing run. The whole ``make handoff_a`` took 6 minutes 53 s,
and the GDS copy and checksums a few seconds of it.

=================================  ========
Session                            Time (s)
=================================  ========
Parasitics, three corners          36
Abstract                           7
Netlists                           6
Timing model SS, TT, FF            49, 53, 62
Constraints func, shift            100, 94
=================================  ========
