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

Revision A's chain therefore keeps ``ECO_ROUTE_ALL=1`` (commit 8b15f0a
reverts 5594714); revision B's edit keeps the incremental routing, which
converged on run r1's revision A (run rb3).

What follows
============

- Release 1.0 stays run r1 (commit 1000986) for revision A, and revision
  B's layout is run rb3's on it. No release run has built both revisions
  at a commit with revision B's incremental routing.
- A release run can need a second whole routing of revision A (when its
  extraction keeps design violations that only new cells close, as here),
  which makes the run about 5.5 h on this host: longer than a session
  leaves after the work that precedes it.
- Revision B's incremental routing converged on run r1's revision A; on
  another revision A layout it may stop as revision A's ECO routing did
  here. The stage then fails and names its markers; it does not fall back
  to routing every net.
- Synthesis does not repeat run to run (above).
