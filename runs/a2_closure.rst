.. ===========================================================================
.. a2_closure.rst : closure run on run a1's misses
.. ===========================================================================

###########################################
Run a2: closure of run a1's misses by class
###########################################

Run a2 repeats run a1 from synthesis with the closure changes of commits
52c5a98 and eba4a65: scan chains ordered by clock leaf after the tree,
repair margins at every stage, shift-mode hold repair, more free capacity
on M2 and M3 at global route, slew repair with a margin, and the timing
ECO stage in the chain to the final stage. Synthesis, floorplan and
placement came out as in run a1 (78,183 cells, 48.0% after placement,
+49.5 ps at SS on ideal clocks).

Scan chains by clock leaf (L1)
==============================

In run a1 the chains were stitched by location before the tree existed,
and 15,588 of the 17,777 scan links joined registers of different clock
leaves, each seeing the whole non-common clock path. Run a2 stitches the
chains again once the tree is built and legal (``flow/scan_order.tcl``):
the registers of each leaf net follow one another, the leaf groups are laid
in strips of equal flop count as before, and the 8 ``clk_core`` chains keep
lengths within one flop.

.. code-block:: text

   Scan chains ordered by clock leaf: 17786 links, 2649 between leaves, 9 chains,
   1 dead nets and 1 buffers removed

=====================================  ===========  ===========
Figure                                 Run a1       Run a2
=====================================  ===========  ===========
Scan links between clock leaves        15,588       2,649
Hold endpoints before the tree repair  11,766       6,859
Hold cells after the tree              10,723       6,595
Hold cells after global route          11,248       6,705
Hold margin of the repair (ps)         5            15
=====================================  ===========  ===========

The hold cells are counted by name (``hold*``) in each database. Run a2
halved the scan links that need repair with three times the hold margin.
The detailed-routing wire grew from 484,818 to 525,785 um, which was not
traced to a cause (longer scan links between leaf groups are likely).

Margins (L2) and slew (L4)
==========================

Setup repair works to 20 ps at the tree and global route, and to 60 ps on
the 110 restart-controlled registers, whose clock pins carry a larger setup
uncertainty while the repair runs. Hold works to 15 ps at every corner.
After global route, ``repair_design`` runs with a 15% slew and capacitance
margin (it found 9 slew violations).

======================================  =========  ===========  ============  ==============
Figure (ps)                             Tree,      Tree,        Global route  Global route,
                                        before     after                      after repair
======================================  =========  ===========  ============  ==============
Setup at SS                             -104.2     +13.3        -25.9         +19.8
Hold at SS                              -40.6      +22.3        +31.7         +34.6
Hold at FF                              -32.3      +14.5        +10.7         +15.0
Restart-controlled registers at SS                 +52.1                      +62.0
======================================  =========  ===========  ============  ==============

Global routing had no overflow (M2 39.7%, M3 30.4%, M4 28.5% of their
resources) for 676,376 um. The setup repair at the tree stopped at +13.3
ps of its 20 ps target, and before the tree repair the setup at SS was
-104.2 ps against run a1's -29.0, because the new chain links load the
functional outputs of the flops until repair buffers them.

Shift-mode hold (L5)
====================

Hold is repaired with the shift SDC in a session of its own after each
func repair (``flow/shift_hold.tcl``), since a session holds one mode's
constraints. After the tree the shift mode read -315.0 ps at SS on the raw
resets; 8 delay cells closed it (+40.3 ps SS, +15.0 ps FF). After global
route nothing was left to repair. The shift SDC's input delays on the
resets were read against the specification: minimum 0 from the mean clock
arrival, as for every port, so they are not kinder.

Detailed routing (L8)
=====================

Detailed routing on 8 threads took 1 hour 51 minutes of router time (7,010
s for the stage, against 8,950 s in run a1) and 33.4 GB at its peak. The
first iteration left 25,598 violations against run a1's 25,742, so the
4,500 fewer hold cells and the freer M2 and M3 did not change the first
iteration's count; the later iterations were shorter (3,314, 2,102, 63, 8,
0). Where the first iteration's markers lie was not mapped: the router
writes its marker file only at the end, and a separate first-iteration run
needs another 30 GB. This finding stays open.

Timing ECO (L3)
===============

The ECO stage reads the routed database and the SPEF extracted from it in
a session of its own (``flow/route_extract.tcl``). Counting the nets with
wiring after every command of the stage on run a1's routed database showed
that no command before the router removed wiring: 87,125 nets were wired
after loading and 86,604 after repair, the difference being the nets that
the repair itself changed. Run a1's first ECO had stopped because the
router assigned tracks to all 367,297 wires again (its log:
``Done with 367297 vertical wires``), and a third of its first iteration
reported 950,661 markers at 37 GB. The router routes every net that has
route guides, wired or not. In a trial on run a1's database with 93 wires
destroyed and the guides of the wired signal nets removed (clock nets kept
theirs), track assignment handled 86,385 wires instead of 643,509; that
trial was stopped in its first iteration for memory.

In run a2 the routed ECO then failed twice: with every wired net's guides
removed, and again with the clock nets' guides kept, the router's guide
processing grew to 35 GB before it routed a net (the first attempt was
stopped by the kernel's out-of-memory killer, with another 15 GB session
beside it, and the second was stopped after 8 minutes at 35 GB without
progress). The cause of that growth was not found. The stage therefore repairs in place first:
swaps between the LVT and SLVT twins of a cell keep its footprint and pins,
so no wire changes. Repair with new cells and routing runs only with
``ECO_ROUTE=1``.

.. code-block:: text

   before: setup SS -6.0 ps, hold SS -3.7 ps, hold FF 3.4 ps, restart 62.8 ps, design violations 1
   flavour swaps in place: 1 (0 for hold), no net rerouted
   after the swaps: setup SS 5.3 ps, hold SS -3.7 ps, hold FF 3.4 ps, restart 62.8 ps, design violations 1

The hold miss at SS is the port path from ``scan_in[2]`` through its input
buffer to ``request[321]_reg/SI``, the first flop of chain 2, which sits on
a late leaf of the request queue's gated tree (407 ps against the 354 ps
reference). It needs a delay cell, so it waits for a routed ECO.

Floorplan against the data flow (L7)
====================================

The worst paths of run a1 at placement (ideal clocks) ran from the core
reset synchronizer to the report outputs (+49.5 ps) and from a tag macro
to the intake credit (+54.1 ps), not between the update loop and the
request queue, so the region that the finding suggests was not written.
The loop-to-queue path became the worst only after the tree: in run a1's
final database ``u_ctx_path.p5_ahead_reg`` at (109.0, 52.4) um reaches
``request[75]_reg`` near (34, 62) um through 82 um of wire and then a
ripple of 10 cells, -7.3 ps at SS. Run a2 covered that step by margins
instead (+15.0 ps at SS in the final stage).

Idle power and skew figures (L6)
================================

See l6_two_skew_figures.rst: the own clock report's 100.2 ps came from a
session that extracted but never read the SPEF back.

Sign-off
========

``signoff run signoff/greenbrier.toml`` on every check (-j 8) failed on
run a2, for two faults of the flow, each now fixed:

.. code-block:: text

   FAIL  equiv   fail registers: 790 of 17814 registers' next states differ from the
                 synthesised netlist: interim_period[0]_reg, ... p1_kind[0]_reg and 785 more
   FAIL  gatesim final/test=workload: ... MISMATCH cycle 18 (19.998 ns) desc_tready
   FAIL  lvs     fail opens: 4 of 84199 nets open: net5656 (place5656/Y on M1 ...), _038628_, ...
   FAIL  parasitics  4 of 82616 loaded nets have no or partial parasitics

The equivalence failure came from the scan order. Walking back from
``scan_out[7]`` to find the pin that takes the chain's end, it passed a
buffer (``rebuffer8026`` in run a1's tree database) that drove the output
port's buffer and also a load of the core reset, and reconnected that
buffer's input to the new end of the chain. 790 registers then took a scan
flop's output as their reset. The walk now stops at a net with other
loads, and the order checks that every input pin other than a scan input
or a pure scan path keeps its driver. On run a1's tree database the check
passes with the fix and stops with the old walk:

.. code-block:: text

   Functional input rebuffer8026/A is driven by u_report_path.u_scorer.factors\[160\]_reg/QN
   after the scan order
   RESULT error: the scan order changed the drivers of 1 functional inputs

The open nets came from the ECO's in-place swap. The stage ended the
incremental global router after the swap, and its end rerouted the nets
that the swap had marked and removed their wiring. A session on run a2's
routed database confirmed it: a swapped cell's 3 wired nets kept their
wiring through ``swapMaster`` and had none after ``global_route
-end_incremental``. The stage no longer ends the router.

The other checks, which do not depend on the function, read as below
(run a2, same run):

============================  =============================================
Check                         Result
============================  =============================================
slack, func                   setup met at every corner; hold SS -3.6 ps at
                              ``scan_in[2]`` to ``request[321]_reg/SI``, TT
                              and FF met
slack, shift                  setup met; hold SS the same -3.6 ps, TT and FF
                              met (run a1: -281.5 ps on the raw resets)
electrical                    1 pin over the 320 ps slew at SS (330 ps at a
                              queue clock gate's enable; run a1: 58 pins)
clocks, sdc, constrained,     pass
exceptions, corners
placement, grid, macros,      pass
size, structure, crossings
============================  =============================================

The own checks ran as far as the clock report before they were stopped:
scan shift through all 9 chains (17,786 flops), the four-state reset check
and the clock report (skew 70.2 ps SS, 54.0 TT, 45.9 FF) passed, each
failing on its damaged input.
Power, IR drop, DRC and the remaining own checks were not judged on run
a2: the workload fails on its netlist, and the flow was started again.

Run a3 repeats run a2 from the tree stage with both fixes. Its scan order
passed the driver check, and sign-off's equivalence, structure and
crossings checks, run on its global-route database (a copy of the
configuration whose database is ``5_1_grt.odb``), passed: the netlist
after the tree, the scan order and every repair is equivalent to the
synthesized one.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 27 s
   PASS  equiv        6 of 6 items passed, 41 s
   PASS  crossings    6 of 6 items passed, 56 s

At global route, after repair, run a3 read +19.9 ps setup at SS, +34.6 ps
hold at SS, +15.0 ps at FF and +59.7 ps on the restart-controlled
registers, with no overflow. Its detailed routing was not run in this
session.
