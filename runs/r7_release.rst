.. ===========================================================================
.. r7_release.rst : run r7, both revisions with the skew repaired
.. ===========================================================================

####################################################################
Run r7: both revisions from a clean checkout, skew within clk_core
####################################################################

Run r7 builds both revisions from a fresh clone of commit ecaa33b with no
build folder, in a bare environment (``env -i`` with PATH, HOME set to an
empty folder, FLOW_HOME, PDK_ROOT and PYTHON_EXE), on a host of 15 cores
and 47 GB: ``make -k signoff THREADS=4 RECORD=--record``, which builds
revision A to GDS, signs it off with the own checks, then makes revision
B's edit on revision A's final database and signs that off with its own
checks. The build folder lies outside the checkout and is not committed.
The figures below are copied from its logs and reports, and
``runs/signoff.csv`` is the file that this run's ``--record`` wrote.

Cause of the skew miss
======================

In run r6 the skew within ``clk_core`` at SS was 106.8 ps on the final
layout and 98.1 ps after the clock tree stage's trims, against the
specification's 80 ps. A clone of commit c749d0c built to the clock tree
on this host gave the same tree, and its tree was read before the trims.

The builder gives the few hundred ungated registers no leaf buffers. Each
branch buffer of the tree's last level drives 7 to 16 of them directly,
up to 57 um away (35 registers lay more than 30 um from their driver).
``clkbuf_4_3_0_clk_core_regs`` drove 11 registers spread from x 30 to
x 103 um. The farthest, ``u_ctx_path.p5_ahead_reg``, 54 um from the
buffer, saw 65.1 ps of clock slew at TT. The trims aimed at a latest sink
of 438.5 ps, and the clock-pin slew step after them then gave that
net's pins over its limit (55 ps at TT) a BUFx4 of their own, which made
``p5_ahead_reg`` the latest sink at 475.4 ps. Nothing corrected the skew
after that step.

Fix
===

Commit ecaa33b changes ``flow/cts.tcl`` in two ways:

- a register more than 30 um from its driver moves to the nearest net of
  the same tree's last level (behind the same clock gate, or ungated)
  whose driver is at least 10 um nearer;
- the clock-pin slew step runs before the trims, so that they count the
  delay of any buffer that it adds.

In run r7 four registers moved, two of them off the net of
``p5_ahead_reg``, which shortened that net. ``p5_ahead_reg`` itself had no
leaf driver 10 um nearer and stayed. Its clock-pin slew at TT fell to
52.2 ps, the slew step added no buffer, and the trims added 215 buffers
(run r6: 257).

.. code-block:: text

   Moved 4 far registers to nearer leaf nets
     interim_period\[1\]_reg 37.9 to 16.1 um
     u_lookup.p3_hit_reg 38.9 to 15.1 um
     u_report_path.u_scorer.division_next\[5530\]_reg 30.8 to 14.6 um
     u_report_path.u_queue.g_entry\[5\].entry\[81\]_reg 33.4 to 15.8 um
   Buffered 0 clock nets for slew
   Hung 24 macro clock gates on earlier nets
   Latest clk_core sink 435.4 ps, 150 gates trimmed
   Latest clk_core sink 435.4 ps, 63 gates trimmed
   Latest clk_core sink 435.4 ps, 2 leaf nets trimmed

``reports/4_2_tree_clock.rpt`` after the trims:

.. code-block:: text

   clk_core: 17744 sinks, 350 clock gates, 192 buffers ahead of the gates, 4985 behind them
     corner      min_ps    max_ps    skew   limit     macros_ps
     slow         376.3     439.4    63.1     met   378.4-396.0
     fast         223.2     261.0    37.8     met   227.0-237.5
     typical      278.9     325.6    46.7     met   282.3-294.1
     earliest at slow: u_lookup.g_set[48].valid_value[1]_reg/CLK
     latest at slow:   u_profile_table.entry[25]_reg/CLK
     clock pin slew at typical: worst 52.2 ps (u_ctx_path.p5_ahead_reg/CLK), 0 pins over 60 ps

Revision A
==========

From the stage logs and file times:

======================================  ============  ===================================================
Stage                                   Time          Result
======================================  ============  ===================================================
Synthesis                               2 min 49 s    78,391 cells, run r6's netlist
Floorplan to placement                  5 min 39 s
Clock tree, shift hold                  12 min 44 s   skew at SS 63.1 ps after the trims; setup SS
                                                      +18.1 ps after repair, hold +31.1 ps
Global route, repair, shift hold        9 min 34 s    setup SS +19.9 ps after repair, skew at SS 66.1 ps
Detailed routing                        2 h 26 min    0 markers (router 2 h 21 min, peak 34.0 GB)
ECO, first pass                         35 min 43 s   1 Vt swap for slew, 17 slew buffers and 1 resize,
                                                      2,364 nets routed beside 80,710 kept, 0 markers
ECO, second pass, final stage, GDS      9 min 15 s    no repair needed
======================================  ============  ===================================================

Detailed routing left 25,083 / 3,410 / 2,270 / 83 / 13 / 12 / 12 / 0
markers over its iterations. Before the ECO the extracted database had
setup at SS +1.5 ps, hold at FF +4.6 ps, restart +71.9 ps and 2 design
violations. After the second pass (``logs/5_3_eco.log``): setup at SS
+7.2 ps, hold at SS +11.7 ps, hold at FF +4.3 ps, restart +74.7 ps and no
design violation. Revision A was at GDS at 07:20:45, 3 h 42 min after the
start.

Sign-off of revision A
======================

``signoff run signoff/greenbrier.toml -j 4 --record`` inside ``make
signoff_a``, its verdict line and items of ``report.json`` condensed:

.. code-block:: text

   SIGNOFF PASS greenbrier: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
         setup/func/SS         0.00719 ns, u_ctx_path.p5_ahead_reg/QN to request[61]_reg/D
         output_setup/func/SS  0.012419 ns, u_core_reset.reset_n_sync_reg/QN to rpt_tdata[143]
         output_setup/func/TT  0.11892 ns;  FF 0.17724 ns (same path)
         hold/func/SS          0.011154 ns, scan_in[3] to u_report_path.u_queue.g_entry[1].entry[309]_reg/SI
         hold/func/FF          0.004312 ns, time_of_day[14]_reg/QN to u_tod_core_reset.u_sync.stage1_reg/SI
         slew/func             worst 0.2658 ns SS, 0.2584 TT, 0.2716 FF (at most 0.32)
         port_skew/func/SS     0.029715 ns (at most 0.05555), u_ctx_path.verdict_data[4]_reg/CLK
         ir                    VSS 1.3713 %, VDD 1.3987 % (at most 3)
         power                 58.97 mW on the run test=workload, mode func, corner TT
         mutants               29 of 30 and 19 of 20 caught
         size                  68717 cells, buffers and ties aside

The sign-off took 39 min, and ``make signoff_a`` ended with exit 0 at
08:37:34, after 1 h 17 min with the own checks. The lock check had
nothing to compare in the clone.

Own checks (``scripts/own_checks.sh`` in ``make signoff_a``; each
``_bad`` target failed as it must):

.. code-block:: text

   PASS scan_shift: 9 chains, 17786 flops, 2415 shift cycles, every pattern bit at scan_out
   PASS reset_check: no unknown output in 265 cycles after 4-cycle resets
   PASS clock_report SS: clk_core skew 63.2 ps over 17744 sinks, worst clock slew 61.2 ps
   PASS clock_report TT: clk_core skew 48.8 ps over 17744 sinks, worst clock slew 47.7 ps
   PASS clock_report FF: clk_core skew 41.1 ps over 17744 sinks, worst clock slew 44.7 ps
   PASS idle_power: idle 2.475 mW is 13.8% of full load 17.961 mW in standard cells (at most 15%)
   PASS design_figures: SLVT 4.2%, utilization 52.5%, core 225.8 x 150.4 um (1.501:1), 621 ports on their sides
   PASS restart_slack: worst 74.7 ps at u_ctx_path.ctx_out[129]_reg over 110 endpoints (at least 50 ps)

``clock_report``, which failed on run r6's layout (106.8 ps at SS), passes
at every corner with its pending row removed. At SS the earliest sink is
``u_lookup.g_set[48].valid_value[2]_reg/CLK`` (349.1 ps) and the latest
``u_ctx_path.p5_ahead_reg/CLK`` (412.3 ps).

Revision B: not signed off
==========================

After revision A's sign-off, ``make -k signoff`` went on to revision B's
edit on run r7's revision A final database. It had not ended when the
commit that records this run was made, so revision B has no layout,
sign-off or own-check figures on this revision A.

Before and after
================

Revision A of run r6 (commit 232d557) against revision A of run r7,
each on its final layout (sign-off's slack items and ``make
clock_report``):

=================================  ===================  ===================
Figure                             Run r6               Run r7
=================================  ===================  ===================
Skew within clk_core, SS           106.8 ps, missed     63.2 ps
Skew within clk_core, TT           77.8 ps              48.8 ps
Skew within clk_core, FF           61.3 ps              41.1 ps
Worst clock-pin slew, TT           49.5 ps              47.7 ps
Setup at SS, worst path            +22.9 ps             +7.2 ps
Output setup at SS (rpt_tdata)     +30.6 ps             +12.4 ps
Output setup at TT / FF            +135.9 / +192.4 ps   +118.9 / +177.2 ps
Hold at SS / TT / FF               +15.5 / +18.5 /      +11.2 / +14.8 /
                                   +6.7 ps              +4.3 ps
Restart-controlled endpoints       +68.4 ps             +74.7 ps
=================================  ===================  ===================

At SS the latest sink is ``u_ctx_path.p5_ahead_reg`` again on the final
layout (412.3 ps, against 458.9 ps in run r6), and the earliest is
``u_lookup.g_set[48].valid_value[2]_reg`` (349.1 ps). The setup and
output margins are thinner than run r6's but met at every corner. The
worst setup path starts at ``p5_ahead_reg``, the latest sink, and the
worst output path at the core reset synchronizer, as in run r6. Why both
margins fell was not read in this run.

Not checked or not done
=======================

- Revision B was not built to the end or signed off on this revision A
  (above), so ``make equiv_points`` did not run either.
- The hand-off views (``make handoff``) were not built from this run.
- The clock tree fix was judged on one placement, that of this commit's
  netlist. The distance limit (30 um) and margin (10 um) were set from the
  distances read on that tree (35 registers over 30 um, 4 of them with a
  leaf driver 10 um nearer), and no other values were tried.

Layout picture: ``runs/final.png`` (``scripts/layout_image.py`` on
``6_final.def``, the command of ``make final_picture``).
