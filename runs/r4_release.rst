.. ===========================================================================
.. r4_release.rst : run r4, the release run of both revisions (release 1.1)
.. ===========================================================================

######################################################################
Run r4: both revisions from a clean checkout, one make signoff
######################################################################

Run r4 is the release run of release 1.1: ``make signoff THREADS=8
RECORD=--record`` on a fresh clone of commit f8c3c63 with no build folder,
as one command, in a bare environment (``env -i`` with PATH, HOME set to
an empty folder, FLOW_HOME, PDK_ROOT and PYTHON_EXE), on the host of runs
r1 to r3. It is the first release run in which both revisions route their
post-route changes beside the kept wiring, with every restart of that
routing in a new session (``flow/eco_sessions.sh``, commit bd4b873). The
make log, every stage log and report and both sign-off folders are in the
run's build folder in /var/cache on this host, which is not committed; the
figures below are copied from them. ``runs/signoff.csv`` is the file that
this run's ``--record`` wrote.

The clone's path was as long as run r3's (35 characters), and the run
repeated run r3 byte for byte up to the routed database: the same
``1_synth.v`` (78,405 cells), ``4_cts.odb``, ``5_1_grt.odb`` and
``5_2_route.odb`` (md5 equal to run r3's). The netlist still depends on
the path's length (below), so a clone at another path builds another
layout of the same logic.

Revision A
==========

From the stage logs (``Stage time``) and file times:

======================================  ============  ===================================================
Stage                                   Time          Result
======================================  ============  ===================================================
Synthesis (both processes)              2 min 38 s    78,405 cells, equal to run r3's netlist
Floorplan to placement                  6 min 8 s     as run r3
Clock tree, shift hold                  13 min 6 s    as run r3
Global route, repair, shift hold        11 min 0 s    setup SS -31.6 ps after repair, as run r3
Detailed routing                        1 h 15 min    0 markers (router 1 h 11 min 49 s, peak 33.3 GB)
======================================  ============  ===================================================

Detailed routing: 25,439 / 3,116 / 1,830 / 56 / 5 / 5 / 3 / 0 markers over
eight iterations, as run r3. From here the run differs from run r3, whose
ECO restarted its routing in the same session.

Revision A's first ECO pass, in four sessions
=============================================

``flow/eco_sessions.sh`` ran ``flow/eco.tcl`` on the extracted routed
database (``logs/5_3_1_eco_route.log``, earlier sessions'
logs ``.1`` to ``.3``). Each session made the same edits as run r3's
first ECO pass:

.. code-block:: text

   Before the ECO: setup SS -2.2 ps, hold SS 2.5 ps, hold FF -5.8 ps, restart 56.1 ps, design violations 16
   After 42 flavour swaps (40 for setup, 1 for hold, 1 for slew): setup SS 1.0 ps, hold SS 15.8 ps, hold FF -1.6 ps, restart 56.0 ps, design violations 16
   ECO changed or added 21 cells, 38 nets to route
   ECO routing: 2386 nets beside changed cells lose their wiring

Then the routing beside kept wiring, each session a new OpenROAD process:

=======  ===============  ==========  ===========================================================
Session  Ended            Nets freed  Markers by iteration
=======  ===============  ==========  ===========================================================
1        04:55:55         none        3,609 / 164, then DRT-1231 on ``u_profile_table.entry[421]_reg/D``
2        05:17:59         1           3,623 / 165, then DRT-1231 on ``u_profile_table.entry[422]_reg/D``
3        05:42:32         2           3,626 / 164, then DRT-1231 on ``u_profile_table.entry[651]_reg/SI``
4        06:05:42         3           3,625 / 163 / 76 / 0
=======  ===============  ==========  ===========================================================

Each stop wrote the pin's net to the restart file and ended the session;
the next session freed those nets from its start (the nets of run r3's
three stops, in the same order). The fourth session, with 80,799 nets
keeping their wiring and 2,550 routed (router 1,183 s, peak 37.5 GB),
wrote a ``5_3_1_eco_route.odb`` byte for byte equal to that of run r3's
probe in a new session. The ECO stage took 1 h 30 min in all (about 22
min a session). ``reports/5_3_1_eco_route_summary.rpt``:

.. code-block:: text

   before: setup SS -2.2 ps, hold SS 2.5 ps, hold FF -5.8 ps, restart 56.1 ps, design violations 16
   cells added or resized: 21
   nets changed: 38; 2389 nets beside changed cells routed again
   routing: 80799 nets kept their wiring, 2550 routed; router 0 markers
   detailed routing: 1183 s, 0 violations

The second pass, on that database's extraction
(``reports/5_3_eco_summary.rpt``):

.. code-block:: text

   before: setup SS 5.2 ps, hold SS 28.0 ps, hold FF 8.7 ps, restart 54.6 ps, design violations 0
   timing met on the routed database, no ECO

The second pass took 104 s, the final stage 163 s and the GDS about 2 min
(written at 06:11:01); revision A's flow to GDS took 3 h 24 min; the final netlist
``6_final.v`` is byte for byte that of run r3's seeded chain.

Sign-off of revision A
======================

``signoff run signoff/greenbrier.toml -j 8 --record`` inside ``make
signoff_a`` (started at 06:11, last check at 1,037 s), its verdict line
and items of ``report.json`` condensed:

.. code-block:: text

   SIGNOFF PASS greenbrier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   N/A   lock         there is no ../shared/lock, so nothing was compared
         setup/func/SS         0.009784 ns, u_ctx_path.p5_ahead_reg/QN to request[79]_reg/D
         output_setup/func/SS  0.005089 ns, u_core_reset.reset_n_sync_reg/QN to rpt_tdata[246]
         hold/func/SS          0.028042 ns, request[352]_reg/QN to u_report_path.u_queue.g_entry[15].entry[352]_reg/D
         hold/func/FF          0.008712 ns, request[303]_reg/QN to u_report_path.u_queue.g_entry[15].entry[303]_reg/D
         slew/func             worst 0.2711 ns SS, 0.2583 TT, 0.2701 FF (at most 0.32)
         ir                    VSS 1.4493 %, VDD 1.3733 % (at most 3)
         power                 59.38 mW on the run test=workload, mode func, corner TT
         mutants               29 of 30 and 19 of 20 caught (survivors 25 and 98)

These are the figures of run r3's seeded chain (row ``r3 As``) to the
last digit, as its ECO database and final netlist are the same files.
Setup at TT and FF (worst of registers and outputs) +100.5 and +149.5 ps;
the outputs from the core reset synchronizer to ``rpt_tdata`` are this
netlist's worst paths at every corner (run r1's: +152.0 and +209.0). The
lock check had nothing to compare in the clone; ``signoff lock`` in the
project's own checkout is given under the release below.

Own checks (``scripts/own_checks.sh`` in ``make signoff_a``; each
``_bad`` target failed as it must, and make printed PASS for it):

.. code-block:: text

   PASS scan_shift: 9 chains, 17786 flops, 2415 shift cycles, every pattern bit at scan_out
   PASS reset_check: no unknown output in 265 cycles after 4-cycle resets
   PASS clock_report SS: clk_core skew 69.0 ps over 17744 sinks, worst clock slew 62.9 ps
   PASS clock_report TT: clk_core skew 52.3 ps over 17744 sinks, worst clock slew 42.1 ps
   PASS clock_report FF: clk_core skew 44.1 ps over 17744 sinks, worst clock slew 31.4 ps
   PASS idle_power: idle 2.555 mW is 13.9% of full load 18.354 mW in standard cells (at most 15%)
   PASS design_figures: SLVT 5.2%, utilization 52.8%, core 225.8 x 150.4 um (1.501:1), 621 ports on their sides
   PASS restart_slack: worst 54.6 ps at u_ctx_path.ctx_out[100]_reg over 110 endpoints (at least 50 ps)

``make signoff_a`` took 41 min (06:11 to 06:52), sign-off 17 min of it.

========================  ==========================  ==========================
Figure                    Run r1 (release 1.0)        Run r4
========================  ==========================  ==========================
Setup WNS func SS/TT/FF   +2.0 / +152.0 / +209.0      +5.1 / +100.5 / +149.5
Setup WNS shift SS/TT/FF  +975.9 / +1019.0 / +1042.3  +963.9 / +1010.1 / +1036.8
Hold WNS SS/TT/FF         +8.2 / +7.8 / +7.0          +28.0 / +18.2 / +8.7
TNS (setup and hold)      0                           0
Slew, worst SS/TT/FF      293.0 / 297.6 / 313.9       271.1 / 258.3 / 270.1
Skew SS/TT/FF             69.9 / 54.9 / 46.8          69.0 / 52.3 / 44.1
Idle power                13.9%                       13.9%
Restart endpoints         +73.4 ps                    +54.6 ps
Cells, SLVT, RVT          85,029, 3,418, 1            85,823, 4,466, 2
ECO                       2 Vt swaps, nothing routed  42 Vt swaps, 21 new or resized cells, 2,550 nets routed
Wire length               525,668 um                  526,286 um
Sign-off                  PASS                        PASS
========================  ==========================  ==========================

Revision B
==========

``make signoff_b`` went on in the same command at 06:52: the patched copy
in ``build/revb`` (RTL and bench patches of ``eco/``), its synthesis
(78,604 cells, Yosys stat; 2 min 12 s), then ``flow/eco_revb.tcl`` on
revision A's final database of this run, through ``flow/eco_sessions.sh``,
then extraction, the timing ECO in place, the final stage and the GDS in
``build/revb``.

The edit (``build/revb/reports/5_3_eco_revb.rpt``):

.. code-block:: text

   setup SS -27.8 ps, hold SS 22.9 ps, hold FF 6.2 ps      (start database, extracted; see below)
   Slew split: 0 buffers on 0 nets (limit 272.0 ps)
   Restart select u_ctx_path.p4_check\[49\] from _071864_: 1 loads moved behind revb_restart
   [INFO RSZ-0038] Inserted 20 buffers in 8 nets.          (repair of the new logic)
     p5_restart_reg/D 25.2 ps, restart-controlled ctx_out 88.1 ps (placement estimate)
   Scan chain 0 grows from 2214 to 2222 flops
   Cells added: 87
   Spare cells used: 31, 50 tie cells removed
   Cells moved: 0
   Cells added and moved: 87 of 300
   Nets changed: 151; 1122 nets beside changed cells routed again
   Routing: 82144 nets kept their wiring, 1273 routed; router 0 markers
   Detailed routing: 1128 s, 0 violations

The split found no net over 272 ps on this revision A's extracted wiring
(run r1's: 17). The routing, in two sessions:

=======  ========  ==========  ===========================================================
Session  Ended     Nets freed  Markers by iteration
=======  ========  ==========  ===========================================================
1        07:17:00  none        1,920 / 137, then DRT-1231 on ``u_ctx_path.history[59]_reg/SE``
2        07:38:04  1           1,940 / 146 / 87 / 0 (router 1,128 s)
=======  ========  ==========  ===========================================================

The pin of the stop is a scan-enable pin, as in run rb3's first attempt.
The edit's stage took 44 min with both sessions.

The edit's own start figure, setup at SS -27.8 ps, is not revision A's
(sign-off +5.1 ps on the same database): read in a session of its own
with the edit's reading order, the worst path is the same output path
from the core reset synchronizer to ``rpt_tdata[246]``, with its required
time counted from ``p3_op[136]_reg/CLK`` (384.2 ps clock latency at SS).
``flow/eco_revb.tcl`` reads the func SDC before the SPEF, so the port
budgets' reference register (``at_mean_arrival``) is chosen from the
clock arrival without the extracted wiring; ``flow/eco.tcl`` reads the
SPEF first for that reason. So the edit's output-path figures read about
33 ps worse than sign-off's. The edit's own repairs act on the new
logic's slew and the restart endpoints, which are register paths, and
the timing ECO in place after the routing reads the SPEF first; in run
r1 the worst path was a register path and the two figures agreed (+2.0
ps). This is listed; the edit was not changed in this run.

The timing ECO in place (``build/revb/reports/5_3_eco_summary.rpt``):

.. code-block:: text

   before: setup SS -10.5 ps, hold SS 29.3 ps, hold FF 6.6 ps, restart 55.8 ps, design violations 0
   flavour swaps in place: 8 (8 for setup, 0 for hold, 0 for slew), no net rerouted
   after the swaps: setup SS 5.0 ps, hold SS 29.3 ps, hold FF 6.6 ps, restart 55.8 ps, design violations 0

Sign-off of revision B
======================

``signoff run signoff/greenbrier_eco.toml -j 8 --record`` inside ``make
signoff_b`` (last check at 825 s):

.. code-block:: text

   SIGNOFF OPEN greenbrier-revb (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record
   OPEN  equiv        registers: 11 of 17822 registers' next states are undecided: u_lookup.p2_signature[0]_reg,
                      u_lookup.p2_signature[10]_reg, u_lookup.p2_signature[17]_reg, u_lookup.p2_signature[19]_reg,
                      u_lookup.p2_signature[21]_reg and 6 more
   PASS  frozen       clock tree, pins, pin order, outline, placement: 0 changes
         setup/func/SS         0.009931 ns, u_ctx_path.u_store.read_bank[0]_reg/QN to u_ctx_path.p5_restart_reg/D
         output_setup/func/SS  0.005002 ns, u_core_reset.reset_n_sync_reg/QN to rpt_tdata[246]
         hold/func/FF          0.006567 ns, time_of_day[10]_reg/QN to request[309]_reg/D
         slew/func             worst 0.2757 ns SS, 0.2794 TT, 0.2952 FF (at most 0.32)
         ir                    VSS 1.45 %, VDD 1.3746 % (at most 3)
         power                 59.4 mW on the run test=workload, mode func, corner TT
         goals                 eco_cells_added_moved 87 (at most 300)
         mutants               29 of 30 and 19 of 20 caught (survivors 25 and 98)

The equiv item is the ``tool:`` row of ``signoff/pending``, so the verdict
is OPEN, not PASS. On this netlist the check leaves eleven registers of
the tag hash undecided (``equiv/points.txt``: p2_signature[0], [2], [4],
[5], [10], [17], [19], [21], [25], [27] and [30]), where on run r1's it
left four ([2], [3], [5] and [31]). Revision B is therefore not signed
off.

Own checks (``scripts/own_checks.sh`` with signoff_b's list on
``build/revb``; each ``_bad`` target failed as it must):

.. code-block:: text

   PASS scan_shift: 9 chains, 17794 flops, 2422 shift cycles, every pattern bit at scan_out
   PASS reset_check: no unknown output in 265 cycles after 4-cycle resets
   PASS clock_report SS: clk_core skew 71.8 ps over 17752 sinks, worst clock slew 62.9 ps
   PASS clock_report TT: clk_core skew 53.8 ps over 17752 sinks, worst clock slew 43.3 ps
   PASS clock_report FF: clk_core skew 44.1 ps over 17752 sinks, worst clock slew 41.2 ps
   PASS idle_power: idle 2.569 mW is 14.0% of full load 18.378 mW in standard cells (at most 15%)
   PASS design_figures: SLVT 5.3%, utilization 52.8%, core 225.8 x 150.4 um (1.501:1), 621 ports on their sides
   PASS restart_slack: worst 55.8 ps at u_ctx_path.ctx_out[100]_reg over 110 endpoints (at least 50 ps)
   PASS equiv_points: 4 registers' next states proved equal over 76 cone inputs: u_lookup.p2_signature[2]_reg
        u_lookup.p2_signature[31]_reg u_lookup.p2_signature[3]_reg u_lookup.p2_signature[5]_reg

The release run's ``equiv_points`` proved its default list, run r1's four
registers, and so did not stand in for this run's eleven. After the run,
``scripts/equiv_points.sh`` on this run's ``build/revb/1_synth.v`` and
``6_final.v`` with the eleven registers of ``equiv/points.txt``:
``PASS equiv_points: 11 registers' next states proved equal over 80 cone
inputs`` (9 min 31 s). The make default list (``flow/checks.mk``) is now
those eleven. The damaged run on them (``EQUIV_SWAP=1``, the gate's
first two registers swapped, as ``make equiv_points_bad`` runs it) failed
as it must: ``FAIL equiv_points: not proved equal: Networks are NOT
EQUIVALENT``, exit 1.

``design_figures`` counts 85,860 standard cells, 4,510 SLVT (5.3%), 2 RVT,
the rest LVT. ``make signoff_b`` took 1 h 26 min (06:52 to 08:18).

========================  ==========================  ==========================
Figure                    Run rb3 (on run r1's A)     Run r4 (on run r4's A)
========================  ==========================  ==========================
Setup WNS func SS/TT/FF   +5.5 at SS                  +5.0 / +99.1 / +149.3
Hold WNS SS/TT/FF         +6.3 at FF                  +29.3 / +18.0 / +6.6
Slew, worst SS/TT/FF      291.8 at SS                 275.7 / 279.4 / 295.2
Skew SS/TT/FF             71.0 / 54.9 / 46.8          71.8 / 53.8 / 44.1
Idle power                13.9%                       14.0%
Restart endpoints         +67.6 ps                    +55.8 ps
Cells added and moved     102 of 300                  87 of 300
Cells resized in the ECO  34                          8
Nets routed, kept         3,492, the rest kept        1,273, 82,144 kept
Wire length               \-                          528,585 um
Sign-off                  OPEN (equiv, tool row)      OPEN (equiv, tool row)
========================  ==========================  ==========================

Hand-off views
==============

After ``make signoff_a`` had finished, ``make handoff_a`` ran beside
revision B's edit (07:20 to 07:24), and ``make handoff_b`` beside
revision B's sign-off (07:50 to 07:55), each with ``-o`` on the final
databases and GDS, in the same clone, on 4 threads; both exited 0. Read
of them: each GDS is byte for byte equal to its ``6_final.gds``; the
first ``verdict_data[9]`` rise entry is ordered SS > TT > FF (A: 818.7,
617.4, 502.1 ps; B: 819.6, 618.0, 502.6 ps); revision B's LEF equals
revision A's but for the two header lines that name the source; the
SDCs of the two revisions, both modes, are equal once the header lines
and the ``-reference_pin`` options are taken out. The other checks of
doc/handoff_views.rst were not run on these views.

The release
===========

``make signoff`` exited 0 after 331 min 30 s (started 02:46:43, ended
08:18:13): revision A to GDS in 3 h 24 min (its ECO stage 1 h 30 min of
it), its sign-off and own checks in 41 min, revision B's sources, edit,
routing, ECO, final stage and GDS in 52 min, its sign-off and own checks
in 34 min. Sign-off prints OPEN with exit 0 when all that failed is on
the pending list, so the exit status does not tell that revision B is not
signed off; its verdict line does. Thirteen ``_bad`` targets (six of
revision A, seven of revision B) each printed PASS.

``runs/final.png`` was drawn from this run's revision A final DEF
(``scripts/layout_image.py``, as ``make final_picture`` runs it).

``signoff lock`` in the project's own checkout at commit f8c3c63's
tracked files (the clone had no locked folder beside it, and its lock
check was not applicable): ``LOCK PASS``, 0 of 1 locked files missing or
changed.

Synthesis and the checkout path
===============================

Beside this run, ``flow/synth.tcl`` (with its constraint file's path made
a variable, outside the repository) ran twice from run r3's
``1_0_rtl.il`` into build folders whose paths differ in length by three
characters, the constraint file at paths of equal length: the netlists
differ. Their logs are equal to the end of ABC (the ABC statistics too),
and differ first in the order in which ``insbuf`` adds its 1,434 buffers.
Split into cell blocks and sorted, the two netlists differ only in those
buffers' names (equal cell counts by type, equal sorted lines): the
logic is the same, and the names and the order of cells differ. ``insbuf``
visits the module's connections in the order that the clean-up before it
leaves them, and that order varies with the path's length; which
structure of that clean-up orders them so was not read. Naming the
buffers after their output nets (``autoname`` on them, tried once) still
left the two netlists' private net numbers apart, since the order of the
cells stays. The synthesis was not changed: a change would give another
netlist than this release's. This stays listed.

Open after the release
======================

- Revision B's ``equiv`` item (the ``tool:`` row): eleven registers
  undecided by the check on this netlist, proved by ``make equiv_points``
  after the run (the run's own ``equiv_points`` proved run r1's four).
- The netlist depends on the checkout path's length (the names and order
  of ``insbuf``'s buffers); synthesis was not changed.
- The setup margin at SS is thin on this netlist: revision A +5.1 ps,
  revision B +5.0 ps; the worst paths of both run from the core reset
  synchronizer to ``rpt_tdata`` outputs. The restart endpoints keep
  +54.6 ps (target 50 ps).
- ``flow/eco_revb.tcl`` reads the SDC before the SPEF, so its own output
  path figures are counted from another reference register than
  sign-off's (about 33 ps worse here).
- Revision A's ECO routing took four sessions (1 h 30 min) for three pins
  without access point, found one per session.
- Design review L7 not done and L8 open.
