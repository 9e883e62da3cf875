.. ===========================================================================
.. a4_routed_eco.rst : runs a4 and a5, run a3's routed database through the routed ECO
.. ===========================================================================

##########################################################
Runs a4 and a5: run a3's routed database, routed ECO
##########################################################

Runs a4 and a5 take run a3's routed and extracted database
(``5_2_route.odb``, ``5_2_route.spef``: synthesis to detailed routing
unchanged) through the timing ECO stage with repair by new cells and their
routing, then through the final stage and the GDS stream, to close the
three misses that run a3 left in ``signoff/pending``. Run a4 (commit
9d8ab0b) routed the changed nets beside held special wires and failed
sign-off's routing and DRC checks; run a5 routes them incrementally beside
the regular wiring of every other net.

Diagnosis
=========

**Hold at SS, -1.4 ps at** ``scan_in[2]`` **to** ``request[321]_reg/SI``.
The path is the input port, its input buffer ``input7401`` (BUFx2, LVT)
and 12.6 fF of wire to the first flop of chain 2, which sits on a late
leaf of the request queue's gated tree (clock arrival 406 ps against the
launch reference's 355 ps). It needs one delay cell, so new cells and
their routing.

**Slew at FF, 35 scan-enable pins over 320 ps.** A session on run a3's
final database with sign-off's FF view and SPEF traced the worst pin,
``report_data[164]_reg/SE``, to net ``net7800``: a BUFx24 driving 85
loads and 114 fF (10.5 fF of it wire). The slew is 0.02 ns at the driver
and 0.28 to 0.34 ns at the far pins, so the wire's resistance makes it,
not the driver; the FF view's SE pins take 1.2 fF against 0.97 at SS,
which is why FF misses and SS does not. A stronger driver or a Vt swap
does not help; the far loads need a driver of their own. The
``repair_design`` of run a3's first routed repair found 4 of the 36 pins,
since it judges the nets it changes on placement estimates.

**Slew at SS, 321.8 ps at a queue clock-gate enable.** An AND3x1 drives
24 fF of wire to one ``ENA`` pin 90 um away.

Fix
===

``flow/eco.tcl`` gained ``split_slew_loads``: on the extracted parasitics,
with the design's slew limit lowered by the 15% design margin, each data
net with pins over it gets one buffer that drives those pins from their
centroid (halfway to the driver where they are all its loads). Clock nets
are left alone. ``repair_design``, ``repair_timing`` (only where setup or
the restart margin misses) and ``repair_hold`` follow as before.

In run a4, ``flow/eco_route.tcl`` routed the changed nets and those beside
the changed cells while every other wired net was held as a special net,
and its round ended with ``drt::check_drc`` in tiles of 60 um on a routing
grid of 2.428 um cells, the grid that sign-off's routing check sets; the
stage's own grid (0.57 um) came back line for line afterwards. A probe on
run a3's final database gave 25 to 33 s and 7.9 GB for one 60 um tile on
that grid, where a check of most of the die on the routing grid grew past
47 GB. The routed repair is the default now (``ECO_ROUTE=0`` leaves it
out).

Run a4's stage log (8 threads):

.. code-block:: text

   Before the ECO: setup SS 4.4 ps, hold SS -2.5 ps, hold FF 4.1 ps, restart 72.5 ps, design violations 36
   Slew split: 19 buffers on 19 nets (limit 272.0 ps)
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   ECO changed or added 21 cells, 44 nets to route
   ECO routing: 597 nets beside changed cells lose their wiring
   ECO routing round 1: 81999 nets held, 641 to route
   [INFO DRT-0199]   Number of violations = 2389.   (first iteration)
   ...                                 349, 180, 18, 9, 9, 0
   ECO routing round 1: router 0 markers, check 0 markers in 12 tiles
   Stage time 2130 s     (maximum resident 31.5 GB)

The 19 slew buffers: 15 on scan-enable nets (5 to 51 loads each), 3 on
clock-gate enables of the request queue (``g_entry[0]``, ``[4]``,
``[6]``) and 1 on a two-load net. The setup repair resized one cell on the
path to ``request[61]_reg/D`` (setup 4.4 ps against the stage's 5 ps
margin), and the hold repair put one buffer on the ``scan_in[2]`` path.

Run a4: sign-off fails routing and DRC
======================================

Run a4's final stage read setup +6.6 ps at SS, hold +9.1 ps at SS, +7.8
at FF and +15.4 at TT, and ``signoff run signoff/greenbrier.toml`` (-j 8,
``--record``) passed slack (36 of 36) and electrical (13 of 13) with the
pending list empty, and 24 other checks. It failed two:

.. code-block:: text

   FAIL  routing      5 of 17 items passed
         fail rules/Corner_Spacing/M2: 79 ... _001632_ and net7844 at 27.965 98.613 um ...
         fail rules/Corner_Spacing/M3: 210 ...
         (and Corner_Spacing M4 12, M5 2; Lef58EolKeepOut M3 3, M4 39, M5 6;
          Lef58SpacingEndOfLine M3 1, M4 13, M5 1; Metal_Spacing M4 3, M5 1)
   FAIL  drc          3 of 6 items passed
         fail rule/M2.S.6: 20, rule/M3.S.6: 87, rule/M4.S.2: 10

Each marker lies between a net routed in the ECO and a held one. The
stage's own check had read 0 markers in 12 tiles. A fresh session's check
of the tile around the first marker (0 to 60 um, 60 to 120 um) on the same
database found 84 markers, 68 of them between two nets, ``_001632_`` and
``net7844`` among them: inside the routing session ``drt::check_drc`` had
read the router's copy of the design, where the held nets were still
special nets, and the router judges neither its routing nor that check
against special wires in corner-spacing and end-of-line rules.

Fix for run a5
==============

The installed detailed router routes incrementally by itself: with wiring
in the database, its first three iterations take every wired net as it
stands and route only the nets without wiring, and later iterations repair
markers as usual, ripping up any net beside one. So ``flow/eco_route.tcl``
no longer holds nets as special nets: the unchanged nets keep their wiring
as regular nets, the changed nets and those beside the changed cells lose
theirs, and ``detailed_route`` runs once. The closing check runs in a
session of its own (``flow/eco_check.tcl``) on the written database, in
60 um tiles on the 2.428 um grid, counting markers that name a routed net.

That check, run on run a4's database with the 463 nets that sign-off's
routing markers name, read 376 markers in 12 tiles and failed, as it must
(sign-off counted 370).

Run a5: incremental routing stops on pins without access point
===============================================================

Run a5 repeated the repair (the same 19 slew buffers, 1 hold buffer and 1
resized cell; 386 pins on another net than before) with the incremental
routing, in four attempts, each stopped, from outside or by the stage once its
router had stopped:

=======  ===========================================  ===========  ==========================================
Attempt  Nets freed beside the changes                Nets routed  Outcome
=======  ===========================================  ===========  ==========================================
1        597, halo of 0.5 um around changed cells;    641          DRT-1231 after the first iteration on
         access points of the start database removed               ``g_entry[3].entry[28]_reg/SE`` and
                                                                   ``g_entry[13].entry[10]_reg/SE``
2        15,844, halo around every pin of every net   15,888       no DRT-1231, but 21,178 markers after
         without wiring                                            the first iteration and 35 min for each
                                                                   iteration: stopped as not converging in
                                                                   the session's time
3        3,247, halo around changed cells and the     3,291        the same two pins (access points of the
         386 moved pins; access points kept                        start database kept)
4        2,741, as 3 with nets of more than 8 pins    2,785        the same two pins; the stage's two
         kept; a retry frees 1 um, then 2 um more                  retries in the same session stopped on
         (1,182 and 2,513 nets)                                    them again
=======  ===========================================  ===========  ==========================================

Both pins are scan-enable inputs of request-queue flops on scan-enable
nets that the repair did not change (``net7846`` and ``net7897``, 85
loads each), which in attempt 4 kept their wiring (nets of more than 8
pins were not freed). A session on run a3's routed database showed both
pins with a preferred access point there. So the router asked for access
to pins of nets it was not routing, and found none in its own pin-access
pass; freeing the wiring within 2 um of the changes and keeping or
removing the start database's access points did not change that, and only
freeing the neighbourhood of every pin of the split nets (attempt 2)
passed them, at the cost of a near-full routing. The cause inside the
router was not found. The next attempt is to free the wiring of the nets
that DRT-1231 names (here the two scan-enable nets) and route again in a
new session. The routed
repair therefore stays out of the chain (``ECO_ROUTE=1`` runs it), and the
hold miss at ``scan_in[2]`` and the 35 scan-enable pins at FF stay open.

Run a6: the chain's in-place ECO with an SLVT slew swap
=======================================================

With the routed repair out of the chain, the in-place stage gained a swap
of each slew-missing driver to its SLVT twin (same footprint and pins, so
the wiring stays). On run a3's routed database (stage log, 185 s):

.. code-block:: text

   Slew in place: load_slew7809 from BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL
   Slew in place: wire7914 from BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL
   Slew in place: _112858_ from AND3x1_ASAP7_75t_L to AND3x1_ASAP7_75t_SL
   After 3 flavour swaps (0 for hold, 3 for slew): setup SS 4.4 ps, hold SS -2.5 ps,
     hold FF 4.1 ps, restart 72.5 ps, design violations 30

No hold swap serves ``scan_in[2]``: its input buffer is already LVT, the
slowest flavour that the flow's views and LEFs carry. The final stage read
setup +4.4 ps at SS and hold -2.5 ps at SS, +4.1 at FF and +2.3 at TT.

``signoff run signoff/greenbrier.toml`` on every check (-j 8, with
``--record``, which renewed runs/signoff.csv), with ``signoff/pending``
holding the four rows below:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed
         fail slew/func/FF: 30 pins over; worst report_data[164]_reg/SE 0.3336 ns (at most 0.32) [open: ...]
         fail slew/shift/FF: 30 pins over ... [open: ...]
   OPEN  slack        34 of 36 items passed
         fail hold/func/SS: -0.001445 ns (at least 0), scan_in[2] to request[321]_reg/SI [open: ...]
         fail hold/shift/SS: -0.001445 ns ... [open: ...]
   SIGNOFF OPEN greenbrier (not signed off): 26 passed; open: slack, electrical

Setup +4.4 ps at SS (TT +154.1 ps, FF +210.4 ps on output paths, +168.4
and +239.1 inside), hold +1.9 ps at TT and +4.1 ps at FF; slew met at SS
and TT (run a3's enable at 321.8 ps closed); power 59.1 mW on the
workload; static drop 1.43% on VSS and 1.39% on VDD; routing, DRC (77 of
384 windows), LVS, equivalence, gate-level simulation and the other
checks pass. The own checks (``scripts/own_checks.sh``, each ``_bad``
target failing as it must) read scan shift through all 9 chains, the reset
check, skew 69.9 / 54.8 / 46.7 ps at SS / TT / FF, idle power 13.9%, SLVT
4.0%, utilization 52.4% and +72.5 ps on the restart-controlled endpoints:
all pass.

``make handoff_a`` then built every hand-off view of run a6 into
``build/handoff/a`` (three SPEFs, LEF, netlists with and without supply
pins, Liberty at SS, TT and FF, both SDCs, GDS and their checksums).

Findings
========

- A routing check inside the routing session reads the router's copy of
  the design, not the database: run a4's in-session check read 0 markers
  where a fresh session read 376 and sign-off 370.
- Run a4's final stage read 79.1 ps of skew at SS in its own clock report,
  where run a2's read 70.2 ps on the same tree: the routed repair freed and
  rerouted clock nets that lay beside the changes. The own skew check did
  not run on run a4. A routed repair should keep clock nets out of those
  it frees.
- The slew split on extracted wiring (19 buffers) met slew at every corner
  in run a4; ``repair_design`` alone, on placement estimates, had found 4
  of the 36 pins in run a3's first routed repair.

Run a7: the nets named by DRT-1231 freed too (stopped)
======================================================

Run a7 repeated run a5's fourth attempt on run a3's routed database
(``ECO_ROUTE=1``, in ``build/a7``) with two changes to
``flow/eco_route.tcl``: the nets that DRT-1231 had named (``net7846`` and
``net7897``) lose their wiring too (``ECO_FREE_NETS``), as the kit's notes
on ECOs after detailed routing advise, and clock nets keep their wiring
(run a4's skew). On top of run a6's swaps the repair made the same 19 slew
buffers, 1 hold buffer and 1 resized cell; 385 pins moved, 2,466 nets
beside the changes and the 2 named nets were freed, 2,517 nets routed,
80,123 kept.

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   ...
   [INFO DRT-0199]   Number of violations = 7034.
   [INFO DRT-0267] cpu time = 03:52:14, elapsed time = 00:30:29, memory = 35628.30 (MB), peak = 37136.85 (MB)
   [INFO DRT-0195] Start 1st optimization iteration.

No pin was without access point this time. The first iteration alone took
30 min on 8 threads, against about 10 min for run a4's 641 nets beside held
wires, and left 7,034 markers; the run was stopped in its second iteration
at the end of the session, so it has no result. Whether the incremental
routing converges, and in what time, is the next step.
