.. ===========================================================================
.. a9_eco_route.rst : run a9, revision A's timing ECO with whole rerouting
.. ===========================================================================

######################################################################
Run a9: revision A's timing ECO repairs with new cells and reroutes
######################################################################

Run a9 is revision A's current layout: run a3's routed database (flow of
commit 9463cdb, unchanged up to routing) through the timing ECO as a chain
of two stages (``flow/flow.mk``, ``ECO_ROUTE_STAGE=1``, commit 409300a):

1. ``5_3_1_eco_route.odb``: ``flow/eco.tcl`` with ``ECO_ROUTE=1
   ECO_ROUTE_ALL=1``: Vt swaps in place, then the slew split on extracted
   wiring, design, setup and hold repair with new cells, legalization of
   the new and resized cells only, and every net, clock nets included,
   routed again from its guides (``flow/eco_route.tcl``), as revision B's
   edit did in run rb2;
2. ``5_3_1_eco_route.spef``: extraction in a session of its own;
3. ``5_3_eco.odb``: ``flow/eco.tcl`` in place on that extraction (Vt twins
   by swapMaster, no routing), then the final stage and the GDS.

Command, in a clean worktree of commit 409300a, 8 threads for routing:
``make -o build/greenbrier/5_2_route.odb build/greenbrier/6_final.odb
build/greenbrier/6_final.gds``. Sign-off: ``signoff run
signoff/greenbrier.toml -j 8 --record`` at commit 616d44c (same flow files
as 409300a; signoff/pending without revision A's rows).

Why
===

Run a8 left 30 scan-enable pins over the 320 ps Liberty slew at FF (worst
333.6 ps, report_data[164]_reg/SE), on two nets of 83 and 86 loads whose
wire resistance makes the slew at the far pins. The slew split on extracted
wiring closed them in run a4, but its routing beside kept wiring failed
sign-off (run a4), stopped on pins without access (run a5) or did not
converge (run a7); routing every net again from its guides after an ECO
converged in run rb2 (0 markers in 2 h 47 min).

The first stage
===============

From ``build/greenbrier/logs/5_3_1_eco_route.log`` and
``reports/5_3_1_eco_route_summary.rpt``:

.. code-block:: text

   Before the ECO: setup SS 4.4 ps, hold SS -2.5 ps, hold FF 4.1 ps, restart 72.5 ps, design violations 36
   Hold in place: input7401 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
   Slew in place: load_slew7809 from BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL
   Slew in place: wire7914 from BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL
   Slew in place: _112858_ from AND3x1_ASAP7_75t_L to AND3x1_ASAP7_75t_SL
   After 4 flavour swaps (0 for setup, 1 for hold, 3 for slew): setup SS 4.4 ps, hold SS 9.2 ps, hold FF 7.3 ps, restart 72.5 ps, design violations 30
   Slew split: 19 buffers on 19 nets (limit 272.0 ps)
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT     (setup, request[61]_reg/D: 4.4 to 9.2 ps on the estimate)
   [INFO RSZ-0033] No hold violations found.
   ECO changed or added 20 cells, 42 nets to route
   routing: 0 nets kept their wiring, 82639 routed; router 0 markers, check 0 markers in 0 tiles
   detailed routing: 10091 s, 0 violations

The four swaps in place are those of run a8 (the same start database and
passes). Of the 20 cells changed or added, 19 are slew buffers and one is
the resized cell. Legalization moved cells by 3.7 um at most (18.9 um in
all).

Detailed routing (the router's lines in the make log):

============  ===========  ==========
Iteration     Time         Markers
============  ===========  ==========
0             38 min 16 s  25,406
1             46 min 25 s  3,227
2             31 min 52 s  2,081
3             18 min 2 s   56
4             5 min 6 s    12
5             40 s         11
6             42 s         11
7             19 min 37 s  0
============  ===========  ==========

Detailed routing took 2 h 40 min 47 s (router's figure; stage 10,639 s with
the repair, 10,091 s for pin access and routing), peak 38.7 GB; wire
525,626 um (run a8: 525,496 um), 859,182 vias. The marker counts follow run
a3's main routing (25,214 / 3,183 / 2,056 / 50 / 1 / 1 / 0) and run rb2's.

The second stage and the final stage
====================================

.. code-block:: text

   5_3_eco_summary.rpt
   before: setup SS 12.9 ps, hold SS 6.1 ps, hold FF 7.1 ps, restart 73.1 ps, design violations 0
   timing met on the routed database, no ECO

   6_final_timing.rpt (final, extracted)
     corner       setup_ps setup_tns_ps      hold_ps  hold_tns_ps
     slow             12.9          0.0          6.1          0.0
     fast            207.9          0.0          7.1          0.0
     typical         151.2          0.0         13.0          0.0

Sign-off
========

``signoff run signoff/greenbrier.toml -j 8 --record`` (1,604 s):

.. code-block:: text

   SIGNOFF PASS greenbrier: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  electrical   13 of 13 items passed
         slew/func/FF   0 pins over; worst u_ctx_path.ctx_out[82]_reg/SE 0.293 ns (at most 0.32)
         slew/func/SS   0 pins over; worst u_ctx_path.ctx_out[82]_reg/SE 0.2719 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
         setup/func/SS  0.012915 ns, u_ctx_path.p5_ahead_reg/QN to request[61]_reg/D
         hold/func/SS   0.006072 ns, scan_in[3] to u_report_path.u_queue.g_entry[14].entry[313]_reg/SI
         hold/func/FF   0.007117 ns, time_of_day[1]_reg/QN to request[300]_reg/D
   PASS  ir           VSS 1.43 %, VDD 1.3926 % (at most 3)
   PASS  power        59.12 mW on the run test=workload, mode func, corner TT

runs/signoff.csv holds its figures.

Own checks (``scripts/own_checks.sh`` with signoff_a's list, on the final
files; every ``_bad`` target failed as it must):

.. code-block:: text

   PASS clock_report SS: clk_core skew 69.8 ps over 17744 sinks, worst clock slew 62.4 ps
   PASS clock_report TT: clk_core skew 54.3 ps over 17744 sinks, worst clock slew 43.7 ps
   PASS clock_report FF: clk_core skew 46.1 ps over 17744 sinks, worst clock slew 40.6 ps
   PASS idle_power: idle 2.512 mW is 13.9% of full load 18.106 mW in standard cells (at most 15%)
   PASS design_figures: SLVT 4.0%, utilization 52.4%, core 225.8 x 150.4 um (1.501:1), 621 ports on their sides
   PASS restart_slack: worst 73.1 ps at u_ctx_path.ctx_out[118]_reg over 110 endpoints (at least 50 ps)

The scan-shift and reset checks passed too. The final netlist holds 6,709
hold cells (HB4xp67), as run a8.

Figures before and after
========================

========================  ==========================  ==========================
Figure                    Run a8                      Run a9
========================  ==========================  ==========================
Setup WNS func SS/TT/FF   +4.4 / +154.1 / +210.4      +12.9 / +151.0 / +207.9
Setup WNS shift SS/TT/FF  +976.1 / +1019.1 / +1042.4  +976.3 / +1019.3 / +1042.6
Hold WNS SS/TT/FF         +10.2 / +7.7 / +7.4         +6.1 / +13.2 / +7.1
TNS (setup and hold)      0                           0
FF slew, pins over 320    30 (worst 333.6 ps)         0 (worst 293.0 ps)
Skew SS/TT/FF             69.9 / 54.8 / 46.7          69.8 / 54.3 / 46.1
Idle power                13.9%                       13.9%
Restart endpoints         +72.5 ps                    +73.1 ps
Cells, SLVT, RVT          85,028, 3,420, 1            85,047, 3,419, 1
Hold cells (HB4xp67)      6,709                       6,709
Wire length               525,496 um                  525,626 um
Sign-off                  OPEN (electrical)           PASS
========================  ==========================  ==========================

Slack figures are in ps, sign-off's (hold in both modes is the same path).
The setup figure at TT and FF is the output budget path, as in run a8.

Cost
====

The chain to revision A's final database now routes twice: the main
routing (run a3: 2 h 2 min) and the ECO's whole rerouting (2 h 41 min).
Revision B's edit starts from this final database, so its layout (run rb2,
on run a8) must be made again on run a9.
