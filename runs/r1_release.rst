.. ===========================================================================
.. r1_release.rst : run r1, the release run of both revisions
.. ===========================================================================

######################################################################
Run r1: both revisions from a clean checkout, one make signoff
######################################################################

Run r1 is the release run: ``make signoff`` on a fresh clone of commit
1000986 with no build folder, as one command, with a bare environment
(``env -i`` with PATH, HOME set to an empty folder, FLOW_HOME, PDK_ROOT
and PYTHON_EXE), on 8 routing threads:

.. code-block:: text

   git clone /work/main main && cd main
   make signoff THREADS=8 RECORD=--record

It built revision A's flow to GDS, signed it off with every check and ran
the own checks with their ``_bad`` targets (``make signoff_a``), then
revision B's patched sources, synthesis, netlist edit, routing, timing ECO,
final stage and GDS, its sign-off and own checks (``make signoff_b``).
The make log, every stage log and report and both sign-off folders are in
the run's build folder, which is not committed; the figures below are
copied from them. ``runs/signoff.csv`` is the file that this run's
``--record`` wrote.

The machine of this run is not the one of runs a1 to rb2: the same
installed tools (OpenROAD 26Q2, Yosys 0.69, OpenSTA 3.1.0, signoff 1.6d)
on a host about twice as fast. The stage times below are this host's.

What changed since run a9
=========================

One flow change, in ``flow/global_route.tcl`` (commit 1000986): the func
SDC holds ``scan_en`` and ``scan_mode`` constant by case analysis, and the
stage's ``repair_design`` now runs with both ports freed, as the placement
stage's does for ``scan_en``. In runs a1 to a9 they stayed held there,
and the extracted database of run a3 (and of run a9's start) had 35
scan-enable pins over 320 ps at FF, which only the ECO's repair with new
cells and a second whole routing closed (run a9: 2 h 41 min). The stage
also writes the count of data pins over the repair's 272 ps target on the
global-route estimate.

Revision A
==========

Stages, from the stage logs (``Stage time``) and file times:

======================================  ============  ===================================
Stage                                   Time          Result
======================================  ============  ===================================
Synthesis to placement                  5 min 29 s    78,183 cells (Yosys stat; sign-off's synth_cells 78,169), as runs a1 and a2
Clock tree, shift hold                  7 min 22 s    6,587 hold cells after the tree, 8 more in shift mode
Global route, repair, shift hold        5 min 21 s    setup SS +19.9 ps, hold SS +34.6, FF +15.0, restart +59.7; 0 data pins over 272 ps
Detailed routing                        1 h 27 min    0 markers (5,275 s; router 1 h 24 min 30 s)
Extraction, ECO (both passes), final    5 min 7 s     2 Vt swaps in place, no net rerouted
GDS                                     1 min 43 s    6_final.gds
======================================  ============  ===================================

At global route the repair with the scan ports freed split one
scan-enable net: ``load_slew14699`` (BUFx24) now drives 65 of its SE pins
(read from ``5_1_1_grt.odb`` against ``4_cts.odb``); in all it inserted
15 buffers on 10 nets, and the timing after repair is that of run a3 to
0.1 ps.

Detailed routing (``logs/5_2_route.log``):

============  ===========  ==========
Iteration     Time         Markers
============  ===========  ==========
0             17 min 3 s   25,604
1             24 min 33 s  3,133
2             16 min 8 s   2,112
3             9 min 20 s   76
4             3 min 23 s   16
5             2 min 29 s   9
6             2 min 30 s   9
7             9 min 1 s    0
============  ===========  ==========

Peak 33.0 GB; wire 525,668 um, 858,789 vias.

The timing ECO, from ``reports/5_3_1_eco_route_summary.rpt`` and
``reports/5_3_eco_summary.rpt``:

.. code-block:: text

   before: setup SS 2.0 ps, hold SS -3.0 ps, hold FF 3.6 ps, restart 73.4 ps, design violations 1
   Hold in place: input7401 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
   Slew in place: _112858_ from AND3x1_ASAP7_75t_L to AND3x1_ASAP7_75t_SL
   flavour swaps in place: 2 (0 for setup, 1 for hold, 1 for slew), no net rerouted
   after the swaps: setup SS 2.0 ps, hold SS 7.8 ps, hold FF 6.9 ps, restart 73.4 ps, design violations 0

   (second pass, on the extraction of the first's database)
   timing met on the routed database, no ECO

The extracted routed database had 1 design violation where run a3's had 36:
the scan-enable pins are closed before routing, and the one pin left (the
AND3x1 of run a9's list) took its SLVT twin in place. So the first ECO pass
needed no repair with new cells, routed nothing and kept every wire, and
revision A's chain routed once.

Sign-off of revision A
======================

``signoff run signoff/greenbrier.toml -j 8 --record`` inside ``make
signoff_a`` (last check at 738 s):

.. code-block:: text

   SIGNOFF PASS greenbrier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  electrical   13 of 13 items passed
         slew/func/FF   0 pins over; worst u_report_path.u_scorer.u_stage1.u_gate.u_icg/SE 0.3139 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
         setup/func/SS  0.001974 ns, u_ctx_path.p5_ahead_reg/QN to request[61]_reg/D
         hold/func/SS   0.008217 ns, scan_in[3] to u_report_path.u_queue.g_entry[14].entry[313]_reg/SI
         hold/func/FF   0.006983 ns, scan_in[2] to request[321]_reg/SI
   PASS  ir           VSS 1.4297 %, VDD 1.3931 % (at most 3)
   PASS  power        59.12 mW on the run test=workload, mode func, corner TT
   PASS  mutants      29 of 30 and 19 of 20 caught (survivors 25 and 98, as run a9)

The lock check had nothing to compare in the clone, which has no locked
folder beside it; ``signoff lock`` in the project's own checkout, whose
tracked files are those of the clone, is given under the release below.

Own checks (``scripts/own_checks.sh`` in ``make signoff_a``; each
``_bad`` target failed as it must):

.. code-block:: text

   PASS scan_shift: 9 chains, 17786 flops, 2415 shift cycles, every pattern bit at scan_out
   PASS reset_check: no unknown output in 265 cycles after 4-cycle resets
   PASS clock_report SS: clk_core skew 69.9 ps over 17744 sinks, worst clock slew 62.0 ps
   PASS clock_report TT: clk_core skew 54.9 ps over 17744 sinks, worst clock slew 45.6 ps
   PASS clock_report FF: clk_core skew 46.8 ps over 17744 sinks, worst clock slew 42.9 ps
   PASS idle_power: idle 2.512 mW is 13.9% of full load 18.104 mW in standard cells (at most 15%)
   PASS design_figures: SLVT 4.0%, utilization 52.4%, core 225.8 x 150.4 um (1.501:1), 621 ports on their sides
   PASS restart_slack: worst 73.4 ps at u_ctx_path.ctx_out[105]_reg over 110 endpoints (at least 50 ps)

``design_figures`` counts 85,029 standard cells, 3,418 SLVT (4.0%), 1 RVT,
the rest LVT, 5,282 taps and 14 macros; the final netlist holds 6,709 hold
cells (HB4xp67), as run a9.

========================  ==========================  ==========================
Figure                    Run a9                      Run r1
========================  ==========================  ==========================
Setup WNS func SS/TT/FF   +12.9 / +151.0 / +207.9     +2.0 / +152.0 / +209.0
Setup WNS shift SS/TT/FF  +976.3 / +1019.3 / +1042.6  +975.9 / +1019.0 / +1042.3
Hold WNS SS/TT/FF         +6.1 / +13.2 / +7.1         +8.2 / +7.8 / +7.0
TNS (setup and hold)      0                           0
Slew, worst SS/TT/FF      271.9 / 276.7 / 293.0       293.0 / 297.6 / 313.9
Skew SS/TT/FF             69.8 / 54.3 / 46.1          69.9 / 54.9 / 46.8
Idle power                13.9%                       13.9%
Restart endpoints         +73.1 ps                    +73.4 ps
Cells, SLVT, RVT          85,047, 3,419, 1            85,029, 3,418, 1
Hold cells (HB4xp67)      6,709                       6,709
Wire length               525,626 um                  525,668 um
Routings in the chain     2 (2 h 2 min + 2 h 41 min)  1 (1 h 24 min 30 s)
Sign-off                  PASS                        PASS
========================  ==========================  ==========================

Slack figures are sign-off's, in ps; setup at TT and FF is the worst of
the register and output groups (func TT: register +173.0, output +152.0;
FF: +242.1 and +209.0). Hold in both modes is the same path. The worst
slew of run r1 is on a clock gate's scan-enable input (``u_stage1.u_gate``'s
ICG SE pin), 313.9 ps at FF, within the 320 ps limit; the ECO repairs
only where a pin is over the limit, so it left it (its slew split, which
runs only then, works to 272 ps). The
setup margin at SS (+2.0 ps) is smaller than run a9's (+12.9): run a9's
repair with new cells resized ``request[61]_reg``'s driver on the same
path, which this run's ECO had no cause to run.

Revision B
==========

``make signoff_b`` went on in the same command: the patched copy in
``build/revb`` (RTL and bench patches of ``eco/``), its synthesis (78,133
cells, Yosys stat; sign-off's synth_cells 78,119), then
``flow/eco_revb.tcl`` on revision A's final database of this run, with
every net routed again (``ECO_ROUTE_ALL=1``), extraction, the timing ECO in
place, the final stage and the GDS in ``build/revb``.

The edit (``build/revb/reports/5_3_eco_revb.rpt`` and the stage log):

.. code-block:: text

   setup SS 2.0 ps, hold SS 19.0 ps, hold FF 7.7 ps       (start database, extracted)
   Slew split: 17 buffers on 17 nets (limit 272.0 ps)
   Restart select u_ctx_path.p4_check\[49\] from _076539_: 1 loads moved behind revb_restart
   setup SS 2.6 ps, hold SS 18.9 ps, hold FF -18.7 ps     (after the edit, placement estimate)
   [INFO RSZ-0038] Inserted 18 buffers in 8 nets.          (repair of the new logic)
     p5_restart_reg/D 22.2 ps, restart-controlled ctx_out 70.5 ps (placement estimate)
   Scan chain 0 grows from 2214 to 2222 flops
   Cells added: 102
   Spare cells used: 31, 50 tie cells removed
   Cells moved: 0
   Cells added and moved: 102 of 300
   ECO routing: 0 nets keep their wiring, 82704 to route

The split found 17 nets over 272 ps on the extracted wiring of revision
A (run rb2 on run a8: 19), none of them over the 320 ps limit, since
revision A's scan-enable pins are now closed before routing.

Detailed routing (``build/revb/logs/5_2_eco_revb.log``):

============  ===========  ==========
Iteration     Time         Markers
============  ===========  ==========
pin access    3 min 1 s
0             18 min 23 s  25,688
1             31 min 41 s  3,152
2             17 min 47 s  2,057
3             11 min 44 s  67
4             3 min 10 s   5
5             28 s         5
6             9 min 39 s   0
============  ===========  ==========

Router 1 h 32 min 56 s (stage 5,926 s with the edit), peak 38.0 GB; wire
527,835 um, 861,212 vias. The stage ran beside ``make handoff_a`` and,
for 7 minutes, a CI run.

The timing ECO in place (``build/revb/reports/5_3_eco_summary.rpt``):

.. code-block:: text

   before: setup SS -24.2 ps, hold SS 7.5 ps, hold FF 6.0 ps, restart 65.5 ps, design violations 0
   flavour swaps in place: 34 (34 for setup, 0 for hold, 0 for slew), no net rerouted
   after the swaps: setup SS 9.2 ps, hold SS 7.5 ps, hold FF 6.0 ps, restart 71.5 ps, design violations 0

As in run rb2 (-30.7 ps), the new restart term read worse extracted than
on the edit's placement estimate, and SLVT twins closed it in place.

Sign-off of revision B
======================

``signoff run signoff/greenbrier_eco.toml -j 8 --record`` inside ``make
signoff_b`` (last check at 748 s):

.. code-block:: text

   SIGNOFF OPEN greenbrier-revb (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record
   OPEN  equiv        5 of 6 items passed
         registers    4 of 17822 registers' next states are undecided: u_lookup.p2_signature[2]_reg,
                      u_lookup.p2_signature[31]_reg, u_lookup.p2_signature[3]_reg, u_lookup.p2_signature[5]_reg
   PASS  frozen       7 of 7 items passed (clock tree, ports, pins, pin order, outline, placement: 0 changes)
                      cells added 102, removed 50, resized 34, moved 0, nets rerouted 38,836
   PASS  slack        36 of 36 items passed
         setup/func/SS  0.00919 ns, u_ctx_path.p5_ahead_reg/QN to request[61]_reg/D
         hold/func/SS   0.007328 ns, scan_in[2] to request[321]_reg/SI
         hold/func/FF   0.006175 ns, scan_in[2] to request[321]_reg/SI
   PASS  electrical   13 of 13 items passed (worst slew 283.0 ps SS, 275.6 TT, 290.8 FF)
   PASS  ir           VSS 1.431 %, VDD 1.3933 %
   PASS  power        59.14 mW on the run test=workload, mode func, corner TT
   PASS  goals        eco_cells_added_moved 102 (at most 300)
   PASS  mutants      29 of 30 and 19 of 20 caught (survivors 25 and 98)

The equiv item is the ``tool:`` row of ``signoff/pending``, so the verdict
is OPEN, not PASS: the same four registers as in run rb2, tried again
here with signoff 1.6d on this run's files. Revision B is therefore not
signed off.

Own checks (``scripts/own_checks.sh`` with signoff_b's list on
``build/revb``; each ``_bad`` target failed as it must):

.. code-block:: text

   PASS scan_shift: 9 chains, 17794 flops, 2422 shift cycles, every pattern bit at scan_out
   PASS reset_check: no unknown output in 265 cycles after 4-cycle resets
   PASS clock_report SS: clk_core skew 70.3 ps over 17752 sinks, worst clock slew 61.6 ps
   PASS clock_report TT: clk_core skew 53.7 ps over 17752 sinks, worst clock slew 45.0 ps
   PASS clock_report FF: clk_core skew 45.6 ps over 17752 sinks, worst clock slew 42.2 ps
   PASS idle_power: idle 2.526 mW is 13.9% of full load 18.127 mW in standard cells (at most 15%)
   PASS design_figures: SLVT 4.1%, utilization 52.5%, core 225.8 x 150.4 um (1.501:1), 621 ports on their sides
   PASS restart_slack: worst 71.5 ps at u_ctx_path.ctx_out[118]_reg over 110 endpoints (at least 50 ps)
   PASS equiv_points: 4 registers' next states proved equal over 76 cone inputs: u_lookup.p2_signature[2]_reg
        u_lookup.p2_signature[31]_reg u_lookup.p2_signature[3]_reg u_lookup.p2_signature[5]_reg

``design_figures`` counts 85,081 standard cells, 3,486 SLVT (4.1%), 1 RVT,
the rest LVT.

========================  ==========================  ==========================
Figure                    Run rb2 (on run a8)         Run r1 (on run r1's A)
========================  ==========================  ==========================
Setup WNS func SS/TT/FF   +22.1 / +152.8 / +210.0     +9.2 / +154.0 / +206.2
Setup WNS shift SS/TT/FF  +976.1 / +1019.1 / +1042.4  +976.3 / +1019.3 / +1042.6
Hold WNS SS/TT/FF         +7.6 / +7.5 / +6.4          +7.3 / +6.8 / +6.2
TNS (setup and hold)      0                           0
Slew, worst SS/TT/FF      met                         283.0 / 275.6 / 290.8
Skew SS/TT/FF             69.9 / 55.4 / 47.4          70.3 / 53.7 / 45.6
Idle power                13.9%                       13.9%
Restart endpoints         +64.0 ps                    +71.5 ps
Cells added and moved     104 of 300                  102 of 300
Cells resized in the ECO  49                          34
Wire length               527,904 um                  527,835 um
Detailed routing          2 h 47 min (earlier host)   1 h 33 min
Sign-off                  FAIL, then OPEN (equiv)     OPEN (equiv, tool row)
========================  ==========================  ==========================

Hand-off views
==============

After ``make signoff_a`` had finished, ``make handoff_a`` ran beside
revision B's synthesis and edit (3 min 56 s), and ``make handoff_b``
beside revision B's sign-off (4 min 29 s), each with ``-o`` on the final
database and GDS, in the same clone; both exited 0. Read of them: each GDS is byte for
byte equal to its ``6_final.gds``; the first ``verdict_data[9]`` rise
entry is ordered SS > TT > FF (A: 801.8, 594.0, 474.7 ps; B: 804.0, 595.9,
476.3 ps); revision B's LEF equals revision A's but for the two header
lines that name the source; the SDCs of the two revisions are equal once
the header lines and the ``-reference_pin`` options are taken out. The
other checks of doc/handoff_views.rst were not run on these views.

The release
===========

``make signoff`` exited 0 after 279 min 11 s (started 10:37:52, ended
15:17:03): revision A to GDS in 1 h 53 min, its sign-off and own checks
in 30 min, revision B's sources, edit, routing, ECO, final stage and GDS
in 1 h 45 min, its sign-off and own checks in 31 min. Sign-off prints
OPEN with exit 0 when all that failed is on the pending list, so the exit
status does not tell that revision B is not signed off; its verdict line
does. ``runs/final.png`` was drawn from this run's revision A final
database (``make final_picture`` with ``-o`` on the final files).

``signoff lock`` in the project's own checkout at the record's commit
(the clone had no locked folder beside it, and its lock check was not
applicable): ``LOCK PASS``, 0 of 1 locked files missing or changed.

Open after the release
======================

- Revision B's ``equiv`` item (the ``tool:`` row): four registers
  undecided by the check, proved by ``make equiv_points``.
- Revision B routes every net again (sign-off counts 38,836 nets
  rerouted), where the specification asks for the changed nets only
  (design review L3).
- The setup margin of revision A at SS is +2.0 ps; revision B's +9.2 ps.
- Design review L7 not done (condition not met) and L8 open (mapped, the
  fix changes placement, not run).
