.. ===========================================================================
.. rb3_revb_incremental.rst : run rb3, revision B with incremental routing
.. ===========================================================================

######################################################################
Run rb3: revision B, only the changed nets routed again
######################################################################

Run rb3 is revision B's netlist ECO (``flow/eco_revb.tcl``) on release run
r1's revision A database, with only the changed nets and those beside
changed cells routed again and every other net keeping its wiring
(commit f834990, ``flow/eco_route.tcl``). The specification asks for
incremental routing of the changed nets only; runs rb1, rb2 and r1 routed
every signal net (rb1) or every net (rb2, r1) again, since routing beside
kept wiring had not converged (runs a5, a7 and rb1).

It ran on a clean clone of commit f834990 whose build folder held copies
of run r1's ``build/greenbrier`` (revision A, unchanged since) and of run
r1's ``build/revb`` without its layout files (patched sources, synthesis,
design file and content signatures, so that make did not build them
again), with a bare environment (``env -i``: PATH, an empty HOME,
FLOW_HOME, PDK_ROOT, PYTHON_EXE) and 8 threads:

.. code-block:: text

   make -o build/greenbrier/6_final.odb -o build/greenbrier/6_final.spef \
     signoff_b THREADS=8 RECORD=--record

This is the part of ``make signoff`` that builds and signs off revision B,
on run r1's revision A. Its build folder is not committed; the figures
below are copied from its stage logs, reports and sign-off folder.

The probe: kept wiring on a signed-off database
===============================================

Runs a7 and rb1 had left about 2,900 M1 spacing markers that named kept
clock nets, and their cause was not found. A probe session (outside the
repository; its script is below) read run r1's signed-off revision A
database (``6_final.odb``, whose sign-off routing check found 0 markers),
took the wiring off the six signal nets of
``u_lookup.g_set[56].valid_value[3]_reg`` and ``[2]_reg``, kept every
other wire and ran the router's first iteration alone
(``-droute_end_iter 0``, 8 threads):

- The first attempt stopped 3 min 28 s into the iteration with DRT-1231
  (pin without access point) on two scan-enable pins that nothing had
  touched, ``u_report_path.u_queue.g_entry[3].entry[28]_reg/SE`` (net
  ``net7846``, 73 pins) and ``g_entry[13].entry[10]_reg/SE`` (``net7897``,
  82 pins): the pin access computed again with the wiring in place found
  no point on them. These are the two pins of run a5's four attempts.
- With those two nets' wiring taken off too, the iteration ended after
  15 min 34 s (peak 32.9 GB) with 3,753 markers on a database that had
  none: 2,934 M1 and 741 M2 metal spacing. 3,673 of them named a clock
  net (on M1, 2,454 between a cell and the clock net at its pin, 2,423 of
  them flip-flops and the rest clock gates and tree cells, and 474
  between a clock net and a rail or another net), and 410 of
  the 428 nets that carry the clock tree's non-default rule were named.

That rule (``CTS_NDR_*``) doubles the spacing (36 nm on M1 to M3, 48 nm
on M4 and M5, against 18 and 24). The marker boxes are 22 to 31 nm gaps
between a clock net's via at a flop's clock pin and the flop's own shapes
or the rail: legal at the default spacing, short of the doubled one. The
routing that made that wiring left the pin-access vias at the default
rule; read back as kept wiring, every shape of the net is judged by the
net's rule. So the markers of runs a7 and rb1 were the rule's, and the
first three iterations of the incremental mode, which do not rip up kept
wiring, could not clear them.

The probe's script (``FLOW_BUILD`` and ``FLOW_THREADS=8`` set, ``openroad
-threads 8``):

.. code-block:: tcl

   source /work/main/flow/common.tcl
   read_timing_views
   read_db /var/cache/greenbrier/release/main/build/greenbrier/6_final.odb
   set block [ord::get_db_block]
   set freed {}
   foreach name {u_lookup.g_set\[56\].valid_value\[3\]_reg u_lookup.g_set\[56\].valid_value\[2\]_reg} {
     set inst NULL
     foreach cand [$block getInsts] {
       if {[string map {\\ {}} [$cand getName]] eq $name} { set inst $cand; break }
     }
     if {$inst eq "NULL"} { error "no $name" }
     foreach iterm [$inst getITerms] {
       set net [$iterm getNet]
       if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
         odb::dbWire_destroy [$net getWire]
         lappend freed [$net getName]
       }
     }
   }
   # second attempt only: the two scan-enable nets that DRT-1231 named
   foreach pin {u_report_path.u_queue.g_entry\[3\].entry\[28\]_reg/SE u_report_path.u_queue.g_entry\[13\].entry\[10\]_reg/SE} {
     set cut [string last / $pin]
     set iname [string range $pin 0 [expr {$cut-1}]]
     set inst NULL
     foreach cand [$block getInsts] {
       if {[string map {\\ {}} [$cand getName]] eq $iname} { set inst $cand; break }
     }
     if {$inst eq "NULL"} { error "no $iname" }
     set net [[$inst findITerm [string range $pin [expr {$cut+1}] end]] getNet]
     if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; lappend freed [$net getName] }
   }
   set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
   detailed_route -output_drc drc.rpt -verbose 1 -droute_end_iter 0

The marker counts above were read from its ``drc.rpt`` with a short
Python count of types, layers and named nets, and the rule's nets and
spacings from the database. A second probe with the rule taken off was
not run; run rb3's own first iteration below stands for it.

What changed (commit f834990)
=============================

``flow/eco_route.tcl``:

- Before each router attempt, every net that keeps its wiring loses its
  non-default rule, and gets it back after the router ends. New wiring
  beside a kept clock net is therefore spaced at the default rule from it
  (a weakness of this ECO, listed below); nets routed again keep their
  rule.
- An attempt that stops with DRT-1231 frees the wiring of the nets of
  the pins it names (read from the router's messages with
  ``utl::teeStringBegin``), and the router runs again, at most three
  more times, as the kit's notes on ECOs after routing advise.
- The tiled closing check in a session of its own (``flow/eco_check.tcl``)
  is removed. The router judges kept wiring as regular nets over the whole
  die (the probe found markers everywhere), so its count covers the
  design; the tiled check's bare ``drt::check_drc`` also reads false
  markers at its tiles' edges (183 on run a8's signed-off database) and,
  with the rules put back, would read the clock vias' markers.

``eco/eco_layout.mk`` runs revision B's edit with ``ECO_ROUTE_ALL=0``.
Revision A's chain (``flow/flow.mk``) still routes every net again when
its ECO needs new cells (``ECO_ROUTE_ALL=1``); run r1's needed none, and
the chain was not run with the new routing.

The edit
========

The edit is run r1's on the same database (``logs/5_2_eco_revb.log``):
102 cells added (17 slew buffers, 18 repair buffers on the new logic),
none moved, 31 spare cells used, 50 tie cells removed, chain 0 from 2,214
to 2,222 flops, 750 pins on another net than before, 183 nets changed.

Routing
=======

``ECO routing`` lines of the stage log:

.. code-block:: text

   ECO routing: 3307 nets beside changed cells lose their wiring
   ECO routing: 79214 nets keep their wiring, 3490 to route
   ECO routing: 428 kept nets route without their non-default rule
   ECO routing: attempt 1 stopped on 2 pins without access point (u_report_path.u_queue.g_entry\[13\].entry\[10\]_reg/SE u_report_path.u_queue.g_entry\[3\].entry\[28\]_reg/SE); their nets lose their wiring: net7897 net7846
   ECO routing: 428 kept nets route without their non-default rule
   ECO routing: router 0 markers in 1396 s
   Routing: 79212 nets kept their wiring, 3492 routed; router 0 markers

The first attempt stopped on the probe's two pins. The second:

============  ===========  ==========  ================================
Iteration     Time         Markers     Of them on M1
============  ===========  ==========  ================================
pin access    3 min 9 s
0             6 min 56 s   4,428       0
1             6 min 59 s   211         0
2             39 s         108         0
3             17 s         1           0
4             1 s          0
============  ===========  ==========  ================================

Both attempts took 23 min 16 s (second attempt 14 min 53 s), peak
34.7 GB; the whole stage with the edit took 25 min 32 s. Run r1's routing
of every net took 1 h 32 min 56 s (25,688 markers after the first
iteration). Wire 527,972 um and 861,575 vias (run r1's revision B:
527,835 um; revision A: 525,668 um).

Sign-off's ``frozen`` check counts 3,429 nets rerouted (run r1: 38,836),
with clock tree, ports, pins, pin order, outline and placement unchanged.

Timing ECO in place and final stage
===================================

``reports/5_3_eco_summary.rpt``: setup at SS -19.9 ps on the extracted
routing (run r1: -24.2 ps), 34 SLVT swaps for setup, then +5.5 ps; hold
SS +7.0, FF +6.3 ps; restart-controlled endpoints +67.6 ps; no design
violation; no net rerouted. The final stage (``6_final_timing.rpt``):
setup SS +5.5, FF +208.9, TT +151.7 ps; hold SS +7.0, FF +6.3, TT +7.3 ps.

Sign-off
========

``signoff run signoff/greenbrier_eco.toml -j 8 --record`` (signoff 1.6d):

.. code-block:: text

   SIGNOFF OPEN greenbrier-revb (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record

``equiv`` is open as the ``tool:`` row of ``signoff/pending`` lists it:
the same four registers (``u_lookup.p2_signature[2]``, ``[3]``, ``[5]``,
``[31]``) undecided. The same check alone on run r1's revision B files
(``--only equiv``, this session) gave the same four. ``lock`` is not
applicable in a clone without the locked folder beside it.

Figures (sign-off's ``report.json`` and the own checks' logs):

========================================  ==================================  ==================================
Figure                                    Run rb3                             Run r1, revision B
========================================  ==================================  ==================================
Setup func SS / TT / FF                   +5.5 / +151.3 / +208.9 ps           +9.2 / +154.0 / +206.2 ps
Setup shift SS / TT / FF                  +975.9 / +1019.0 / +1042.3 ps       +976.3 / +1019.3 / +1042.6 ps
Hold SS / TT / FF (func and shift)        +8.1 / +7.5 / +6.3 ps               +7.3 / +6.8 / +6.2 ps
Slew, worst (0 pins over 320 ps)          291.8 / 257.3 / 271.6 ps            283.0 / 275.6 / 290.8 ps
Skew clk_core SS / TT / FF (own)          71.0 / 54.9 / 46.8 ps               70.3 / 53.7 / 45.6 ps
Cells added, moved, resized, removed      102, 0, 34, 50                      102, 0, 34, 50
Nets rerouted (frozen)                    3,429                               38,836
Power, IR drop                            59.14 mW, 1.43%                     59.14 mW, 1.43%
Routing, DRC, LVS                         pass (0 markers), pass, pass        pass, pass, pass
========================================  ==================================  ==================================

The SS slew's worst pin is ``revb_read_data_5_gate/A1``, an input of the
edit's read-back logic; TT and FF name the scan-enable pin
``u_report_path.u_scorer.division[1931]_reg/SE``. The skew is revision
A's but for the SS corner (69.9 ps there): the clock wiring is revision
A's, and the new flops hang on the configuration registers' leaf.

Own checks on revision B's files (``build/checks_revb/logs``), each with
its ``_bad`` target failing as it must:

.. code-block:: text

   PASS scan_shift: 9 chains, 17794 flops, 2422 shift cycles, every pattern bit at scan_out
   PASS reset_check: no unknown output in 265 cycles after 4-cycle resets
   PASS clock_report SS: clk_core skew 71.0 ps over 17752 sinks, worst clock slew 64.7 ps
   PASS clock_report TT: clk_core skew 54.9 ps over 17752 sinks, worst clock slew 45.6 ps
   PASS clock_report FF: clk_core skew 46.8 ps over 17752 sinks, worst clock slew 42.9 ps
   PASS idle_power: idle 2.527 mW is 13.9% of full load 18.129 mW in standard cells (at most 15%)
   PASS design_figures: SLVT 4.1%, utilization 52.5%, core 225.8 x 150.4 um (1.501:1), 621 ports on their sides
   PASS restart_slack: worst 67.6 ps at u_ctx_path.ctx_out[105]_reg over 110 endpoints (at least 50 ps)
   PASS equiv_points: 4 registers' next states proved equal over 76 cone inputs

``design_figures``: 85,081 standard cells, 3,486 SLVT (4.1%), 1 RVT, the
rest LVT. ``make`` exited 0 after 58 min 28 s (edit and routing 25 min
32 s, then extraction, the ECO in place, final stage and GDS, sign-off,
whose last check ended at 662 s, and the own checks). Sign-off's routing check notes that it holds nets
with a non-default rule to the LEF's spacing, not to that rule's, as the
stage's routing now does for kept nets.

Hand-off views
==============

``make handoff_b`` in the run's clone, with ``-o`` on both revisions'
final files, ran beside release run r2's revision A routing and exited 0
after 3 min 49 s. Read of the views: the GDS is byte for byte equal to
``build/revb/6_final.gds``; the first ``verdict_data[9]`` rise entry is
804.5, 595.6 and 475.7 ps at SS, TT and FF; the LEF abstract equals run
r1's revision A abstract but for the two header lines that name the
source; both SDCs equal run r1's revision A SDCs once the header lines and
the ``-reference_pin`` options are taken out. The reference pin, the
register nearest the mean clock arrival, differs from revision A's
(``u_report_path.u_queue.g_entry[3].entry[376]_reg/CLK`` against
``g_entry[4].entry[264]_reg/CLK`` in func mode). The other checks of
doc/handoff_views.rst were not run on these views.

Weaknesses
==========

- New wiring beside a kept clock net keeps the default spacing to it, not
  the clock rule's double spacing; the routed nets are 3,492 of 82,704,
  mostly beside changed cells.
- The router's pin access, computed again with the wiring in place,
  finds no access point on two untouched scan-enable pins; the stage
  frees their nets (two of 73 and 82 pins) after a first attempt of about
  7 minutes. Why those two pins lose every access point was not read.
- The SS setup margin is +5.5 ps (run r1's revision B: +9.2 ps).
