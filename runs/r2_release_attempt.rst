.. ===========================================================================
.. r2_release_attempt.rst : run r2, a release run at f834990 (stopped)
.. ===========================================================================

######################################################################
Run r2: release run at commit f834990, stopped in revision A's ECO
######################################################################

Run r2 was to be the release run of commit f834990, whose revision B
routes only the changed nets (run rb3): ``make signoff THREADS=8
RECORD=--record`` on a fresh clone with no build folder and a bare
environment (``env -i`` with PATH, an empty HOME, FLOW_HOME, PDK_ROOT,
PYTHON_EXE), as run r1. It started at 16:39:43 and was stopped at 18:28,
in revision A's first ECO pass, which had begun to route every net again;
its revision A ECO was then run once more with incremental routing
(commit 5594714), which did not converge. It has no final database, no
sign-off and no revision B. Its build folder is not committed; the figures
below are copied from its stage logs and reports.

Revision A to routing (commit f834990)
======================================

==============================  ===========  ======================================================
Stage                           Ends at      Result
==============================  ===========  ======================================================
Synthesis                       16:41:23     78,183 cells (Yosys stat), as run r1
Floorplan                       16:42:09
Placement                       16:44:57
Clock tree, shift hold          16:52:26     tree stage 371 s
Global route, repair            16:57:46     setup SS +19.9 ps after repair (before it -23.9 ps)
Detailed routing                18:06:29     0 markers; router 1 h 5 min 21 s, peak 33.1 GB
Extraction                      18:06:55
==============================  ===========  ======================================================

Detailed routing: 25,484 / 3,084 / 1,881 / 122 / 1 / 1 / 0 markers over
seven iterations (run r1: 25,604 after the first, 0 after the eighth);
wire 525,574 um.

The layout is not run r1's: the synthesized netlist differs. Both have
78,183 cells of the same types in the same order with the same names, but
233 cells have other connections (the BUFx2 cells that ``insbuf`` puts
between aliased wires of the Kogge-Stone adders' ``group_generate``, and
which of the aliases each one drives). To find where, ``flow/synth.tcl``
was run six more times on this commit's RTL (outside the repository,
beside the routing): two runs at the flow's 4 threads, two with
``read_slang`` on one thread (``FLOW_THREADS=1``), two at 4 threads with
address-space randomization off (``setarch -R``). All six netlists differ
from each other and from runs r1 and r2 (186 to 623 cells with other
connections against the first one-thread run), with the same cell count.
The script cut in two, with the design written to RTLIL after ``synth``
and ``opt -purge`` and read back by a second Yosys process for the
mapping (``dfflibmap``, ``abc``, ``hilomap``, ``insbuf``), gave equal
files at every step in two runs each. So one Yosys session of the whole
script does not repeat, and the cause was not found. Every later stage
starts from the netlist of its own run, so two clean runs of the flow do
not give the same layout.

Revision A's first ECO pass (commit f834990)
============================================

``logs/5_3_1_eco_route.log`` on the extracted routed database:

.. code-block:: text

   Before the ECO: setup SS -0.7 ps, hold SS -3.0 ps, hold FF 3.4 ps, restart 72.4 ps, design violations 8
   After 20 flavour swaps (17 for setup, 1 for hold, 2 for slew): setup SS 22.8 ps, hold SS 8.7 ps, hold FF 6.7 ps, restart 72.4 ps, design violations 2

Run r1's extracted database had 1 design violation and needed no new
cell; this one kept 2 after the swaps, so the pass repaired with new cells
(a slew split of 18 buffers on 18 nets) and, with ``ECO_ROUTE_ALL=1``,
freed the wiring of every net (82,639) to route them again. That routing
takes about as long as the main one (run a9: 2 h 41 min on the earlier
host), and with revision B's part after it the run would not have ended
within the session, so it was stopped 11 min 42 s into the first
iteration (12,870 markers at 80%).

Revision A's first ECO pass, incremental (commit 5594714)
=========================================================

Commit 5594714 set ``ECO_ROUTE_ALL=0`` for revision A's chain, so that it
routes only the changed nets with the mended routing of run rb3. The
pass ran again on a clean clone of that commit, its build folder holding
a copy of run r2's ``build/greenbrier`` up to ``5_2_route.spef``
(``make -o build/greenbrier/5_2_route.odb -o build/greenbrier/5_2_route.spef
signoff THREADS=8 RECORD=--record``, bare environment):

.. code-block:: text

   ECO changed or added 18 cells, 36 nets to route
   ECO routing: 1929 nets beside changed cells lose their wiring
   ECO routing: 80612 nets keep their wiring, 2027 to route
   ECO routing: attempt 1 stopped on 1 pins without access point (u_report_path.u_queue.g_entry\[13\].entry\[10\]_reg/SE); their nets lose their wiring: net7897
   ECO routing: attempt 2 stopped on 1 pins without access point (u_report_path.u_scorer.division\[1358\]_reg/D); their nets lose their wiring: u_report_path.u_scorer.division\[1861\]
   ECO routing: router 102 markers in 2649 s

The first attempt stopped on the scan-enable pin that runs a5, rb3 and
the probe of run rb3 name. The second stopped in its third iteration
(after 3,406 and 162 markers) on the D pin of a net whose wiring was kept.
The third went 3,515 / 267 / 178 / 102 markers and then stayed at 102 from
its fourth iteration to its 64th, the router's last. Of the 102: 32
end-of-line keep-out (24 on M2), 28 recheck, 20 metal spacing (17 on M3),
16 short (M2 and M3), 5 end-of-line spacing and 1 cut spacing marker; the
nets named most are VSS (25) and the scan-enable nets ``net7947``,
``net7882``, ``net7852`` and ``net7872``, all four split by the slew
repair, so among the routed nets. Read afterwards (a probe session
outside the repository that compared each named net's wire shapes in
``5_2_route.odb`` and in the stage's ``5_3_1_eco_route_violations.odb``):
of the 62 signal nets named, 43 were routed again, 5 are new and 14 kept
their wiring; 28 markers name one routed net alone, 20 two routed nets, 23
a routed net and a rail, 22 a kept and a routed net, 7 a new net (alone,
with a rail or with a kept net) and 2 a kept net and a rail. So the
markers lie in the new routing and against the wiring beside it, not
between kept wires; the router did not rip up the kept nets beside them
in 60 iterations. The stage stopped with
"102 routing violations remain after the ECO" and make with exit 2 after
47 min 25 s.

Revision A's chain therefore went back to ``ECO_ROUTE_ALL=1`` (commit
8b15f0a reverts 5594714) until the fallback below was in place; revision
B's edit kept the incremental routing, which converged on run r1's
revision A (run rb3).

The fallback (commit ce96825), and the same pass once more
==========================================================

Commit ce96825 makes the stage route every net again from its guides,
once, when the routing beside kept wiring ends with markers or still stops
on pins without access point after three restarts. To check it on this
case, revision A's first ECO pass ran again on run r2's routed database in
a session of its own (a clean clone of ce96825, ``flow/eco.tcl`` with the
recipe's variables, ``ECO_ROUTE_ALL=0``, and the two nets of the earlier
stops freed from the start by ``ECO_FREE_NETS``, to spare two restarts):

.. code-block:: text

   ECO routing: 1929 nets beside changed cells lose their wiring
   ECO routing: 80610 nets keep their wiring, 2029 to route
   ECO routing: router 0 markers in 1610 s

This time the routing beside kept wiring converged: 3,413 / 165 / 76 / 6
/ 6 / 0 markers over six iterations (8 min 48 s, 11 min 55 s, 47 s, 23 s,
2 s, 1 min 27 s; router 23 min 26 s after 3 min 5 s of pin access), peak
38.1 GB. The same nets were freed as in the third attempt above, which
stayed at 102; that attempt ran in the session of two stopped attempts,
and why the two differ was not found. So the fallback branch itself was
not exercised by a run; its freeing of every net (``eco_free_all``) was
run alone on run r1's final database (82,621 nets freed, none left wired,
82,621 to route).

The rest of revision A's chain then ran on that database, in the same
clone with the build folder completed from run r2's (``make -o
build/greenbrier/5_2_route.odb -o build/greenbrier/5_2_route.spef -o
build/greenbrier/5_3_1_eco_route.odb signoff_a THREADS=8
RECORD=--record``, bare environment): extraction, the in-place pass
(nothing to repair: setup SS +23.5 ps, hold SS +6.7, FF +5.4 ps,
restart-controlled endpoints +72.2 ps, 0 design violations), final stage,
GDS, sign-off and own checks:

.. code-block:: text

   SIGNOFF PASS greenbrier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures of this revision A layout (sign-off's ``report.json``): setup
func SS +23.5 / TT +156.7 / FF +213.2 ps, shift +976.5 / +1019.4 /
+1042.6 ps; hold SS +6.8 / TT +7.6 / FF +5.4 ps (func and shift); slew
worst 258.3 / 257.2 / 271.3 ps (0 over 320); power 59.12 mW; IR drop
1.43%; 85,047 cells placed, utilization 52.4%; wire 525,628 um; 0 routing
and DRC markers.

The own checks that ``make signoff_a`` then called run make once more for
each target without the ``-o`` options, and the first of them
(``scan_shift_bad``) began to build ``5_3_1_eco_route.odb`` again, since
the seeded folder's content signature of the ECO stage no longer matched
(routing every net: 12,870 markers at 80% of the first iteration); it was
stopped before it wrote anything, and the final files kept their times.
The own checks then ran again alone with ``OWN_CHECK_ARGS`` holding ``-o``
for every routed and final file (``scripts/own_checks.sh signoff/pending
build/checks/logs`` with the six checks):

.. code-block:: text

   PASS scan_shift: 9 chains, 17786 flops, 2415 shift cycles, every pattern bit at scan_out
   PASS reset_check: no unknown output in 265 cycles after 4-cycle resets
   PASS clock_report SS: clk_core skew 72.8 ps over 17744 sinks, worst clock slew 61.3 ps
   PASS clock_report TT: clk_core skew 55.3 ps over 17744 sinks, worst clock slew 45.8 ps
   PASS clock_report FF: clk_core skew 46.0 ps over 17744 sinks, worst clock slew 43.1 ps
   PASS idle_power: idle 2.513 mW is 13.9% of full load 18.107 mW in standard cells (at most 15%)
   PASS design_figures: SLVT 4.0%, utilization 52.4%, core 225.8 x 150.4 um (1.501:1), 621 ports on their sides
   PASS restart_slack: worst 72.2 ps at u_ctx_path.ctx_out[105]_reg over 110 endpoints (at least 50 ps)

Each ``_bad`` target failed as it must (exit 0 after 17 min 46 s).
``design_figures``: 85,047 standard cells, 3,436 SLVT (4.0%), 1 RVT.

This layout is not a release result: its build folder was seeded from run
r2's, and no revision B was built on it. It shows revision A's chain
converging with the incremental routing where a corner needs new cells,
which the flow now does (``ECO_ROUTE_ALL=0`` in ``flow/flow.mk`` again,
with the fallback of commit ce96825 behind it).

What follows
============

- Release 1.0 stays run r1 (commit 1000986) for revision A, and revision
  B's layout is run rb3's on it. No release run has built both revisions
  at a commit with revision B's incremental routing.
- A release run can need a routed ECO of revision A (when its extraction
  keeps design violations that only new cells close, as here). Routing
  every net again there makes the run about 5.5 h on this host, longer
  than a session leaves after the work before it; the incremental routing
  took 27 min in the second try above, and its fallback would add a
  whole routing after it.
- Revision B's incremental routing converged on run r1's revision A; on
  another revision A layout it may stop as revision A's ECO routing did
  here. Since commit ce96825 the stage then routes every net again (the
  routing of runs rb2 and r1), which no run has exercised.
- Synthesis does not repeat run to run (above).
