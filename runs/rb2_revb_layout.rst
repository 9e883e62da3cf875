.. ===========================================================================
.. rb2_revb_layout.rst : run rb2, revision B's layout
.. ===========================================================================

##################################################################
Run rb2: revision B on run a8, every net routed again
##################################################################

Run rb2 is revision B's netlist ECO (``flow/eco_revb.tcl``) on run a8's
final database, with every net, clock nets included, routed again from its
route guides (``ECO_ROUTE_ALL=1``, ``flow/eco_route.tcl``), then
extraction, the timing ECO in place (``flow/eco.tcl``) and the final stage
in the revision B folder, as in revision A. Commands, in a clean worktree
of each commit, 8 threads for routing:

- commit 46f2f00: ``make -o build/greenbrier/6_final.odb -o
  build/greenbrier/6_final.spef revb_layout`` (edit, routing, and a first
  extraction, ECO and final stage whose fault is given below);
- commit 0cc6887: the same with ``-o build/revb/5_2_route.odb`` (extraction,
  timing ECO, final stage and GDS again on the same routed database).

Why the clock nets too
======================

Run rb1 kept the clock wiring and routed every signal net again: about
2,900 M1 spacing markers, 2,887 of them naming a kept clock net, stayed
through three iterations (runs/rb1_revb_route.rst). The clock nets keep
their route guides and non-default rule, so they are routed as in the main
routing stage; the tree's cells stay where they are (sign-off's ``[frozen]``
clock_tree item judges cells, places and sinks). In this mode no wiring is
kept, so the router's own count covers the whole design as in the main
routing stage, and the tiled closing check (``flow/eco_check.tcl``), which
judges routing beside kept wiring, is not run: it also counts
drt::check_drc's false markers at its tiles' edges, and read 183 on run
a8's signed-off database.

The edit
========

As run rb1 (same start database and edit; ``build/revb/reports/5_3_eco_revb.rpt``):

.. code-block:: text

   Slew split: 19 buffers on 19 nets (limit 272.0 ps)
   Setup slack at SS after the edit, placement estimate
     setup SS 2.6 ps, hold SS 18.9 ps, hold FF -18.7 ps
   Setup slack at SS after repair of the new logic (18 cells added), placement estimate
     p5_restart_reg/D                 22.2 ps
   Scan chain 0 grows from 2214 to 2222 flops
   Cells added: 104
   Spare cells used: 31, 50 tie cells removed
   Cells moved: 0
   Cells added and moved: 104 of 300
   Routing: 0 nets kept their wiring, 82705 routed; router 0 markers, check 0 markers in 0 tiles
   Detailed routing: 10493 s, 0 violations

(The report's line "82518 nets beside changed cells routed again" counts
every freed net in this mode, not only those beside changed cells.)

Detailed routing
================

From ``build/revb_rb2.log`` (the router's lines):

============  ===========  ==========  =============================
Iteration     Time         Markers     Of them M1 metal spacing
============  ===========  ==========  =============================
pin access    7 min 6 s
0             40 min 57 s  25,833      78
1             53 min 38 s  3,083       19
2             36 min 12 s  2,009
3             20 min 18 s  100
4             7 min 28 s   5
5             29 s         5
6             7 min 53 s   0
============  ===========  ==========  =============================

Detailed routing took 2 h 47 min (router's own figure; stage 10,493 s with
pin access, 3 h 2 min with the edit), peak 36.6 GB. The markers follow run
a3's whole routing (25,214 / 3,183 / 2,056 / 50 / 1 / 1 / 0), so the M1
markers of run rb1 came from the kept clock wiring.

A fault of the timing ECO, found and fixed
==========================================

The ECO stage (commit 46f2f00) read the routed database at SS:

.. code-block:: text

   Before the ECO: setup SS -30.7 ps, hold SS 7.8 ps, hold FF 6.4 ps, restart 64.2 ps, design violations 0
   u_ctx_path.p5_restart_reg/D   -30.69 (VIOLATED)     new logic, via revb_restart_gate
   request[61]_reg/D             -3.11 (VIOLATED)      revision A's logic (run a8: +4.4 ps)

The new logic's repair in the edit stage had worked to the placement
estimate (+22.2 ps); extracted, the path read 53 ps worse. The stage's setup
repair (``repair_timing -match_cell_footprint``, the tool's Vt swap) changed
6 cells and read -8.6 ps after it, but it removed the wiring of their 29
nets. The final stage then extracted and timed them on no wire (+21.2 ps)
and wrote the GDS with the nets open; a net-by-net comparison of the two
SPEFs showed the 29 nets missing, and the DEF had them without routing.
Run a8 never called that repair, since its setup was met.

Fix (commit 0cc6887): ``repair_setup_in_place`` now gives each cell on a
path under the setup margin (the restart margin on the restart-controlled
endpoints) its SLVT twin with swapMaster, which keeps every wire, as the
hold and slew passes already did; flip-flops, clock gates and the tree keep
their flavour. ``unwired_nets`` (``flow/extract.tcl``) stops the in-place
ECO and the final stage on any signal net of two pins or more without
wiring: on the faulty ECO database it reads 29 nets, on the routed database
0.

.. code-block:: text

   Before the ECO: setup SS -30.7 ps, hold SS 7.8 ps, hold FF 6.4 ps, restart 64.2 ps, design violations 0
   After 49 flavour swaps (49 for setup, 0 for hold, 0 for slew): setup SS 22.1 ps, hold SS 7.8 ps, hold FF 6.4 ps, restart 64.0 ps, design violations 0

   final, extracted
     corner       setup_ps setup_tns_ps      hold_ps  hold_tns_ps
     slow             22.1          0.0          7.8          0.0
     fast            209.9          0.0          6.4          0.0
     typical         153.1          0.0          7.3          0.0

The placement estimate's hold figure at FF after the edit (-18.7 ps) did
not come true: extracted, hold at FF reads +6.4 ps.

Sign-off
========

``signoff run signoff/greenbrier_eco.toml -j 8 --record`` on the final
database of commit 0cc6887 (clean worktree; ``runs/signoff.csv`` renewed
with the ``greenbrier-revb`` rows): **SIGNOFF FAIL**, 28 checks pass, only
``equiv`` fails.

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   ERROR equiv        5 of 6 items passed, 718 s
           error registers: 4 of 17822 registers' next states are undecided: u_lookup.p2_signature[2]_reg, u_lookup.p2_signature[31]_reg, u_lookup.p2_signature[3]_reg, u_lookup.p2_signature[5]_reg
   SIGNOFF FAIL greenbrier-revb (not signed off): 28 passed; failed: equiv

The four registers hold the tag hash's signature bits, each an XOR of
about 40 key bits, which the resynthesized patched RTL maps differently
from revision A's netlist. The check's ABC call gives each point a budget of
50,000 conflicts (``&fraig -x -C 50000; &sat -a -z -C 50000``). A copy of
the configuration with ``patience = 8`` (in place of 4) wrote the same
command, so patience does not raise that budget. The remaining miter that
the check wrote, given to ``&sat`` with 2,000,000 conflicts outside the
project, came back UNSAT on all four points (59,887 conflicts a point on
average). So the check cannot decide these points, and the item is a
``tool:`` row in ``signoff/pending``. The project's own stand-in, ``make
equiv_points`` (``scripts/equiv_points.sh``, ``scripts/cut_registers.py``),
cuts every flip-flop of the final netlist and of the resynthesized patched
RTL (its output becomes an input named after it), keeps the cones of the
four D pins and proves them equal with ABC's ``cec`` at 5,000,000
conflicts a point:

.. code-block:: text

   PASS equiv_points: 4 registers' next states proved equal over 76 cone inputs: u_lookup.p2_signature[2]_reg u_lookup.p2_signature[31]_reg u_lookup.p2_signature[3]_reg u_lookup.p2_signature[5]_reg
   FAIL equiv_points: not proved equal: Networks are NOT EQUIVALENT. (equiv_points_bad: the gate's first two registers swapped)

Figures (sign-off's report unless named):

======================================  ==========================================
Figure                                  Run rb2
======================================  ==========================================
Setup WNS, func, SS / TT / FF           +22.1 / +152.8 / +210.0 ps (TNS 0)
Setup WNS, shift, SS / TT / FF          +976.1 / +1019.1 / +1042.4 ps
Hold WNS, func and shift, SS / TT / FF  +7.6 / +7.5 / +6.4 ps (TNS 0)
Slew, capacitance                       met in both modes at every corner
Restart-controlled endpoints, SS        +64.0 ps (own restart_slack)
Cells added / removed / resized         104 / 50 (tie cells) / 49 (setup swaps)
Cells moved                             0 (goal: added and moved at most 300)
Nets whose wiring differs               38,894 (frozen check)
Wire length                             527,904 um (run a8: 525,496)
Power on the workload                   59.1 mW (macros 41.0)
IR drop                                 1.43% (10.0 mV)
Skew clk_core, SS / TT / FF             69.9 / 55.4 / 47.4 ps (own clock_report;
                                        run a8: 69.9 / 54.8 / 46.7)
Idle power                              13.9% (2.527 of 18.131 mW, own check)
SLVT share                              4.1% (3,503 cells), 1 RVT (own design_figures)
Utilization                             52.5% (own design_figures)
======================================  ==========================================

The slew split closed revision A's 30 scan-enable pins at FF: electrical
passes at every corner.

Own checks
==========

``scripts/own_checks.sh`` with revision B's folders (the arguments of
``make signoff_b``), on the final database of commit 0cc6887: scan_shift
(all 9 chains, chain 0 with 2,222 flops), reset_check, clock_report,
idle_power, design_figures and restart_slack pass, and each ``_bad`` target
fails on its damaged input, as it must. ``make equiv_points`` and
``make equiv_points_bad`` as above.

.. code-block:: text

   PASS clock_report SS: clk_core skew 69.9 ps over 17752 sinks, worst clock slew 60.8 ps
   PASS idle_power: idle 2.527 mW is 13.9% of full load 18.131 mW in standard cells (at most 15%)
   PASS design_figures: SLVT 4.1%, utilization 52.5%, core 225.8 x 150.4 um (1.501:1), 621 ports on their sides
   PASS restart_slack: worst 64.0 ps at u_ctx_path.ctx_out[118]_reg over 110 endpoints (at least 50 ps)

``signoff run signoff/greenbrier_eco.toml --only equiv`` with the
``tool:`` row in ``signoff/pending`` then ended SIGNOFF PARTIAL, equiv
OPEN.

Hand-off views
==============

``make handoff_b`` built every view of revision B from run rb2 into
``build/handoff/b`` (SPEF at SS, TT and FF, LEF, netlists with and without
supply pins, Liberty at SS, TT and FF, each written in a session of its own,
both SDCs, GDS, checksums). Its LEF equals revision A's (run a8) but for
the header lines that name the source. The hand-off SDCs differ in the
flip-flop clock pin to which the port budgets are referred.

Open
====

- Revision B is not signed off: equiv's four undecided registers (the
  ``tool:`` row; the own stand-in proves them).
- Revision A keeps its 30 FF scan-enable pins: the whole rerouting that
  closes them here has not been run on revision A's own timing ECO
  (``ECO_ROUTE=1 ECO_ROUTE_ALL=1``), and revision B would then have to be
  made again on that database.
- The edit stage's repair of the new logic works to the placement
  estimate; extracted, the restart term read 53 ps worse, and the in-place
  ECO had to close it.
- ``make`` prints "overriding recipe" warnings for ``build/revb/1_synth.v``
  and its signature when it makes revision B's stages with ``FLOW_BUILD``
  set to the revision B folder (flow.mk's and eco.mk's rules for the same
  files; eco.mk's are the ones used).
