.. ===========================================================================
.. r3_release_attempt.rst : run r3, a release run stopped in revision A's ECO
.. ===========================================================================

######################################################################
Run r3: release run, stopped in revision A's routed ECO
######################################################################

Run r3 was meant as the release run of both revisions with the routing of
changed nets only: ``make signoff THREADS=8 RECORD=--record`` on a fresh
clone with no build folder, in a bare environment (``env -i`` with PATH,
an empty HOME, FLOW_HOME, PDK_ROOT and PYTHON_EXE), on the host of runs
r1 and r2. It did not reach revision A's sign-off. Release 1.0 stays run
r1. The build folder is in /var/cache on this host only and is not
committed; the figures below are copied from its logs and reports.

What ran
========

==========================  =========  ===============================================================
Step                        Commit     What happened
==========================  =========  ===============================================================
First start, 21:05          20da7d9    stopped by hand in detailed routing, 18 min in, once the cause
                                       of the non-repeating synthesis was found (below)
Second start, 21:25         c73963e    clean clone, no build folder; synthesis to routing and
                                       extraction, then revision A's first ECO pass stopped at its
                                       fill: DPL-0050, no RVT fill (below); make exit 2 at 23:10
Resumed, 23:17              c533e11    the same clone pulled to c533e11 (the RVT fill in
                                       ``flow/eco_route.tcl``) and the same command again: make
                                       restarted from the ECO stage, the only one whose inputs
                                       changed; the ECO's routing ended with 374 markers (below);
                                       make exit 2 at 01:01
==========================  =========  ===============================================================

Synthesis repeats (commit c73963e)
==================================

Run r2's record left the cause of the non-repeating synthesis open. Runs
of the synthesis outside the repository, at this session's start:

- The script of commit 20da7d9 with ``read_slang`` on one thread and
  address-space randomization off (two runs): the netlists differ.
- With the design written to RTLIL after generic synthesis and mapped in a
  second process, Yosys's thread pool as it comes (two runs): the RTLIL of
  the generic synthesis differs already; its user time exceeded the
  wall-clock time, so its passes ran on several threads.
- The whole script in one session with ``YOSYS_MAX_THREADS=1`` (three
  runs), and with ``read_slang`` on one thread too (three runs): the
  netlists differ.
- Elaboration alone (``read_slang`` on four threads, ``hierarchy``,
  ``write_rtlil``): equal RTLIL in two runs. Generic synthesis from that
  RTLIL in a new process with ``YOSYS_MAX_THREADS=1`` (three runs): equal;
  the mapping from each of those (three runs): equal.

Commit c73963e puts elaboration in a process of its own
(``flow/synth_read.tcl``, writing ``1_0_rtl.il``) and runs
``flow/synth.tcl`` from that RTLIL with ``YOSYS_MAX_THREADS=1``. Three
``make`` runs of the synthesis target side by side, into three folders of
equal path length, gave byte-equal netlists (78,405 cells, 1 min 50 s
each). Run r3's netlist differed from theirs. Three clean clones in a bare
environment: the two at paths as long as run r3's clone gave run r3's
netlist byte for byte; the one at a path one character longer gave another
one, from the same ``1_0_rtl.il`` and with the same log but for the file
names. Two runs of ``flow/synth.tcl`` from that RTLIL into folders whose
paths differ in length by one character part already in the generic
synthesis (the internal names' counters differ by thousands after ABC).
So the netlist repeats for a given checkout path length and environment,
and still depends on the path's length: some pass orders by memory
layout, which was not found. This is listed.

Revision A to routing
=====================

From the stage logs and file times (commit c73963e):

======================================  ============  ===================================================
Stage                                   Time          Result
======================================  ============  ===================================================
Synthesis (both processes)              1 min 48 s    78,405 cells (Yosys stat; run r1: 78,183)
Floorplan to placement                  5 min 6 s     placement's worst setup slack +20.8 ps (run r1: +49.5)
Clock tree, shift hold                  8 min 43 s    before repair: setup SS -152.4 ps (run r1: -107.8)
Global route, repair, shift hold        14 min 13 s   setup SS -31.6 ps after repair (run r1: +19.9), hold
                                                      SS -4.1 ps on one scan input; restart +50.8 ps
Detailed routing                        1 h 10 min    0 markers (router 1 h 7 min 29 s, peak 33.7 GB)
Extraction                              34 s
======================================  ============  ===================================================

Detailed routing: 25,439 / 3,116 / 1,830 / 56 / 5 / 5 / 3 / 0 markers over
eight iterations (run r1: 25,604 after the first).

The netlist of this synthesis closes less well than run r1's: the worst
paths after global route run from the core reset synchronizer
(``u_core_reset.reset_n_sync_reg``) to ``rpt_tdata`` outputs, as in run
r1, but 52 ps further short; ``repair_timing`` stopped with 254 endpoints
left (RSZ-0062). The hold miss is ``scan_in[2]`` to ``request[317]_reg/SI``
through its input buffer, which ``repair_hold`` leaves, as in earlier runs.

Revision A's first ECO pass
===========================

``logs/5_3_1_eco_route.log`` on the extracted routed database:

.. code-block:: text

   Before the ECO: setup SS -2.2 ps, hold SS 2.5 ps, hold FF -5.8 ps, restart 56.1 ps, design violations 16
   Hold in place: input7348 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
   After 42 flavour swaps (40 for setup, 1 for hold, 1 for slew): setup SS 1.0 ps, hold SS 15.8 ps, hold FF -1.6 ps, restart 56.0 ps, design violations 16
   Slew split: 14 buffers on 14 nets (limit 272.0 ps)
   repair_timing: 5 buffers, 1 resized; repair_hold: 1 hold buffer
   ECO: 383 pins on another net than before
   ECO changed or added 21 cells, 38 nets to route

At commit c73963e the fill after these edits stopped the stage:
``[ERROR DPL-0050] No fillers found for RVTN``. The message names the RVT
implant; the RVT hold twin of ``scan_in[2]``'s input buffer was the
database's RVT cell, and the stage offered LVT and SLVT fill only. In run
r1 the RVT twin came in with no fill after it; in run rb3 the same fill
list passed with run r1's RVT twin in place (why was not read). Commit
c533e11 adds the RVT fill and decap to the list once the RVT library is
loaded; with it the fill placed 112,668 cells.

The routing beside kept wiring (2,547 nets to route, 80,802 kept):

=======  ==================================================================
Attempt  Markers by iteration
=======  ==================================================================
1        3,609 / 164, then DRT-1231 on ``u_profile_table.entry[421]_reg/D``
2        3,773 / 312, then DRT-1231 on ``u_profile_table.entry[422]_reg/D``
3        3,920 / 459, then DRT-1231 on ``u_profile_table.entry[651]_reg/SI``
4        3,999 / 538 / 450 / 375, then 374 from the 4th to the 64th
=======  ==================================================================

Each stop on a pin without access point freed that pin's net and ran the
router again (commit f834990's remedy). The fourth attempt ended with 374
markers, so the stage took its fallback (commit ce96825) for the first
time in any run: every net lost its wiring (83,349 more nets, 3,444 of
them clock nets) and was routed again from its guides in the same
session: 22,931 / 2,958 / 1,942 / 408 / 374, then 374 from the 5th to the
64th iteration, each of those taking under a second (27 min in all). The
stage then stopped on ``374 routing violations remain after the ECO``
and wrote ``5_3_1_eco_route_violations.odb``. The router's time over all
attempts was 6,032 s.

The 374 markers (``reports/5_3_1_eco_route_drc.rpt``): 160 end-of-line
keep-out, 71 shorts, 53 recheck, 43 metal spacing, 29 cut spacing, 18
end-of-line spacing, on M2 (205), M3 (117), M4 (21), V3 (20), V6 (6), V4
(3) and M1 (2). Measured on the violations database: none lies within
5 um of an RVT cell (the fill of the fix is not the cause), 143 lie within
5 um of one of the 14 slew-split buffers, 231 further away; 269 lie in
the left half of the core, 195 of them between y = 50 and 70 um. The same
count after the incremental attempt and after every net was routed again,
with iterations that do no work, points to state that the router keeps
from call to call in one session after a call ended on DRT-1231; that was
not proved.

The same stage in a new session (probe)
=======================================

To test that, ``flow/eco.tcl`` ran once more on run r3's routed database
in a session of its own (commit c533e11; the make rule's variables, with
``ECO_FREE_NETS`` naming the three nets of the three stops, and a build
folder of its own that linked run r3's ``5_2_route`` files): the same
edits, 2,550 nets to route, 80,799 kept, then 3,625 / 163 / 76 / 0 markers,
router 1,070 s, stage 21 min 10 s. So the routing beside kept wiring
converges on this database when the nets of the stops are freed at the
start of a session, as on run r2's database (row ``r2 Af``), and the
router that had stopped on DRT-1231 did not converge in the same session,
even from its guides. Commit bd4b873 makes every restart a new session
(``flow/eco_sessions.sh``; run against a stand-in command for each way a
session can end, not yet by a run of the flow): a stop frees its nets
from the start of the next session, markers at the end give a session
that routes every net, at most five sessions.

The rest of revision A's chain on the probe's database
======================================================

In a build folder seeded from run r3's (its stages to ``5_2_route`` and
the probe's ``5_3_1_eco_route.odb``; a clean clone of c533e11, bare
environment), ``make signoff_a THREADS=8`` ran the rest of revision A's
chain: extraction, the second ECO pass (setup SS +5.2 ps, hold SS +28.0,
hold FF +8.7, restart +54.6, no design violation: nothing to repair),
the final stage and GDS, sign-off and the own checks. It is not a release
result, since the routed ECO database came from the probe. Sign-off's
verdict line, then items of its report (``report.json``) condensed:

.. code-block:: text

   SIGNOFF PASS greenbrier: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
         setup/func/SS         0.009784 ns, u_ctx_path.p5_ahead_reg/QN to request[79]_reg/D
         output_setup/func/SS  0.005089 ns, u_core_reset.reset_n_sync_reg/QN to rpt_tdata[246]
         hold/func/FF          0.008712 ns, request[303]_reg/QN to u_report_path.u_queue.g_entry[15].entry[303]_reg/D
         slew worst            0.2711 ns SS, 0.2583 TT, 0.2701 FF (at most 0.32)
         ir                    VSS 1.4493 %, VDD 1.3733 %
         power                 59.38 mW on the workload at TT

Setup at TT and FF (worst of registers and outputs) +100.5 and +149.5 ps,
against run r1's +152.0 and +209.0: the outputs from the reset
synchronizer are this netlist's worst paths at every corner. Hold SS / TT
/ FF +28.0 / +18.2 / +8.7 ps. Own checks (each ``_bad`` target failed as
it must):

.. code-block:: text

   PASS scan_shift: 9 chains, 17786 flops, 2415 shift cycles, every pattern bit at scan_out
   PASS reset_check: no unknown output in 265 cycles after 4-cycle resets
   PASS clock_report SS: clk_core skew 69.0 ps over 17744 sinks, worst clock slew 62.9 ps
   PASS clock_report TT: clk_core skew 52.3 ps over 17744 sinks, worst clock slew 42.1 ps
   PASS clock_report FF: clk_core skew 44.1 ps over 17744 sinks, worst clock slew 31.4 ps
   PASS idle_power: idle 2.555 mW is 13.9% of full load 18.354 mW in standard cells (at most 15%)
   PASS design_figures: SLVT 5.2%, utilization 52.8%, core 225.8 x 150.4 um (1.501:1), 621 ports on their sides
   PASS restart_slack: worst 54.6 ps at u_ctx_path.ctx_out[100]_reg over 110 endpoints (at least 50 ps)

``design_figures`` counts 85,823 standard cells, 4,466 SLVT (5.2%), 2 RVT,
the rest LVT, 5,282 taps and 14 macros; ``make signoff_a`` exited 0 after
41 min (extraction to the own checks). The restart-endpoint margin, +54.6
ps, is 4.6 ps above its 50 ps target (run r1: +73.4).

What is open
============

- No release run of both revisions with the incremental routing; release
  1.0 stays run r1 at commit 1000986.
- Revision A's ECO with new cells: the routing beside kept wiring did not
  converge in run r2's first pass (102 markers) nor here; it converged on
  run r2's database with the nets of the earlier stops freed from the
  start, in a session of its own.
- The fallback, taken here for the first time, ended with the same 374
  markers in the same session; the restarts in new sessions of commit
  bd4b873 have not been run by the flow.
- The netlist depends on the checkout path's length.
