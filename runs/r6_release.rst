.. ===========================================================================
.. r6_release.rst : run r6, the release run of release 1.2
.. ===========================================================================

######################################################################
Run r6: both revisions from a clean checkout, report ports with margin
######################################################################

Run r6 is the release run of release 1.2. It builds both revisions from
a fresh clone of commit 232d557 with no build folder, in a bare
environment (``env -i`` with PATH, HOME set to an empty folder,
FLOW_HOME, PDK_ROOT and PYTHON_EXE), on this host (15 cores, 47 GB):
``make final THREADS=8`` for revision A to GDS, then ``make -j2
signoff_a signoff_b THREADS=4 RECORD=--record``, which signs off revision
A and, beside it, makes revision B's edit on revision A's final database
and signs it off, with the own checks of both. The build folder is in
/var/cache on this host and is not committed; the figures below are
copied from its logs and reports. ``runs/signoff.csv`` is the file that
this run's ``--record`` wrote.

The flow of this commit differs from run r4's in three ways:

- the report pins take 0.72 to 1.00 of the north edge (x 164.748 to
  189.420 um), east of the context macros, in place of 0.50 to 1.00
  (run r4: x 115.116 to 139.788 um, above a context macro);
- both stages of the core reset synchronizer are fixed side by side at
  the core's centre (115.020 and 116.370, 77.220 um) before global
  placement;
- synthesis reads the RTL by relative names and runs in a fixed-length
  folder under /tmp with a fixed environment (``flow/synth.sh``).

Probe placements, before the run
================================

One netlist was placed three times in a probe clone, with ideal clocks;
``reports/3_place_timing.rpt`` and the placement repair's table, at SS:

===================================  =====================  ====================  ========================
Floorplan                            Worst before repair    Report path after     Report gate to its pin
===================================  =====================  ====================  ========================
As run r4 (pins 0.50 to 1.00)        -201.6 ps, rpt_tdata   +20.8 ps (repair      77 um, two buffers
                                                            short of its 50 ps)
Report pins at 0.72 to 1.00          -78.3 ps, rpt_tdata    +49.7 ps              beside its pin
And the synchronizer fixed           +3.9 ps, an internal   +52.6 ps              beside its pin
at the centre                        register
===================================  =====================  ====================  ========================

With the run r4 floorplan, global placement put the core reset
synchronizer at (20.7, 4.9) um, and the reset reached the report gate
through 246 um of wire and three buffers; with both changes the path to
the report gate is one buffer.

Repeatability probe
===================

A second clone of the same commit, at a path 21 characters longer, with
HOME=/tmp and one more environment variable, ran ``make place`` beside
the run. Its ``1_synth.v`` equalled the run's byte for byte (md5
6e7269d6...), and so did ``2_1_floorplan.odb``, ``2_2_scan_swap.odb``,
``2_floorplan.odb``, ``3_1_global_place.odb`` and ``3_2_scan_stitch.odb``.
Its ``3_place.odb`` did not: two cells had another orientation
(``optimize_mirroring``). The detail-placement stage run twice more on the
probe's ``3_2_scan_stitch.odb`` with the run's variables (other build
folder path, the probe's working folder) gave the run's ``3_place.odb``
byte for byte both times. The OpenROAD stages therefore follow the
process's environment, and a checkout run in another environment can
build another layout (README, open item 2). Before the change to
synthesis, two clones at paths of other lengths gave netlists that
differed in 6,036 lines (insbuf's buffers), from byte-equal RTLIL.

Before the run, the probe clone with the earlier text of
``flow/config.tcl`` and ``flow/synth.sh`` (comments only) gave another
netlist (md5 e282bb38...) than the run's from the same RTL, so the
netlist follows the scripts' text (README, open item 3).

Revision A
==========

From the stage logs (``Stage time``) and file times:

======================================  ============  ===================================================
Stage                                   Time          Result
======================================  ============  ===================================================
Synthesis (both processes)              2 min 42 s    78,405 cells (Yosys stat)
Floorplan to placement                  6 min 10 s    73,405 cells, utilization 48.1%, worst setup +52.6 ps
                                                      (ideal clock)
Clock tree, shift hold                  12 min 16 s   setup SS +21.9 ps after repair, hold +19.5 ps
Global route, repair, shift hold        10 min 10 s   setup SS -26.8 ps routed, +21.1 ps after repair
                                                      (128 hold buffers); report path +23.3 ps
Detailed routing                        2 h 23 min    0 markers (router 2 h 18 min, peak 35.9 GB)
Extraction                              64 s
======================================  ============  ===================================================

Detailed routing: 25,366 / 3,253 / 2,189 / 60 / 15 / 15 / 0 markers over
seven iterations.

Revision A's ECO (``flow/eco_sessions.sh``, one session): before it,
setup SS +22.7 ps, hold SS +15.9 ps, hold FF +2.7 ps, restart +68.9 ps,
51 design violations; 1 Vt swap in place, 16 cells added or resized,
2,210 nets routed beside 80,998 kept ones, 0 markers (router 2,116 s,
stage 2,550 s). The second pass, on that database's extraction: setup SS
+22.9 ps, hold SS +14.9 ps, hold FF +6.7 ps, restart +68.4 ps, no design
violation, no ECO. ``make final`` ended at 21:26:25 after 3 h 47 min 52 s
(exit 0).

Sign-off of revision A
======================

``signoff run signoff/greenbrier.toml -j 4 --record`` inside ``make
signoff_a``, its verdict line and items of ``report.json`` condensed:

.. code-block:: text

   SIGNOFF PASS greenbrier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
         setup/func/SS         0.022893 ns, u_ctx_path.u_store.read_bank[0]_reg/QN to u_ctx_path.p5_max_seq_next[3]_reg/D
         output_setup/func/SS  0.030618 ns, u_core_reset.reset_n_sync_reg/QN to rpt_tdata[144]
         output_setup/func/TT  0.1359 ns;  FF 0.19242 ns (same path)
         hold/func/SS          0.01548 ns, scan_in[3] to u_report_path.u_queue.g_entry[1].entry[314]_reg/SI
         hold/func/FF          0.006709 ns, u_lookup.p2_valid_row[3]_reg/QN to u_lookup.p3_evict_reg/D
         slew/func             worst 0.2704 ns SS, 0.2584 TT, 0.2715 FF (at most 0.32)
         ir                    VSS 1.3717 %, VDD 1.399 % (at most 3)
         power                 59.01 mW on the run test=workload, mode func, corner TT
         mutants               29 of 30 and 19 of 20 caught (survivors 25 and 98)

The report outputs, which missed by 6.6 ps on the machines of the
report against commit fe9bd3f and passed by 5.1 ps in run r4, pass by
30.6 ps at SS on this layout. The lock check had nothing to compare in
the clone.

Own checks (``scripts/own_checks.sh`` in ``make signoff_a``; each
``_bad`` target failed as it must):

.. code-block:: text

   PASS scan_shift: 9 chains, 17786 flops, 2415 shift cycles, every pattern bit at scan_out
   PASS reset_check: no unknown output in 265 cycles after 4-cycle resets
   FAIL clock_report SS: clk_core skew 106.8 ps over 17744 sinks, worst clock slew 67.3 ps, skew over 80 ps
   PASS clock_report TT: clk_core skew 77.8 ps over 17744 sinks, worst clock slew 49.5 ps
   PASS clock_report FF: clk_core skew 61.3 ps over 17744 sinks, worst clock slew 47.2 ps
   PASS idle_power: idle 2.482 mW is 13.8% of full load 17.998 mW in standard cells (at most 15%)
   PASS design_figures: SLVT 4.4%, utilization 52.6%, core 225.8 x 150.4 um (1.501:1), 621 ports on their sides
   PASS restart_slack: worst 68.4 ps at u_ctx_path.ctx_out[133]_reg over 110 endpoints (at least 50 ps)

The skew within ``clk_core`` at SS misses the specification's 80 ps:
106.8 ps, from u_lookup.g_set[75].valid_value[2]_reg/CLK (352.1 ps) to
u_ctx_path.p5_ahead_reg/CLK (458.9 ps). The clock tree stage already
reported 98.1 ps at SS after its trims (``logs/4_1_cts.log``). It is a
miss, listed in ``signoff/pending`` with its figure; its cause was not
read in this session. ``make signoff_a`` exited 2 on it.

Revision B: not built
=====================

``make signoff_b`` ran beside ``signoff_a`` in the same ``make -j2``. Its
edit's routing was killed by the kernel for memory at about 21:51
(``Killed``, exit 137, at 60% of its first iteration, 33.6 GB), while
revision A's sign-off ran beside it; the flow's wait for 36 GB of free
memory had passed before the sign-off grew. Revision B was not built on
this revision A in the session, so it has no sign-off at this commit.
Running the two chains one after the other avoids the kill.

Layout picture: ``runs/final.png`` (``scripts/layout_image.py`` on
``6_final.def``).
