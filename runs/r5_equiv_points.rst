.. ===========================================================================
.. r5_equiv_points.rst : run r5, release run r4's layouts built again
.. ===========================================================================

######################################################################
Run r5: release run r4's layouts again, and equiv_points from sign-off
######################################################################

Release run r4's build folder was on an earlier host only. Run r5 built
both revisions again on this host, to run the mended ``make
equiv_points`` (commit 485c7e5) on release run r4's revision B files and
inside ``make signoff_b``, and to read the datasheet figures that sign-off
does not list (``make datasheet_figures``, commits 7f9fa61 and b0f3c70).
Nothing in the RTL, constraints or flow changed after run r4's commit
f8c3c63, so the run is a repeat of run r4, not a new layout. The build
folder is in /var/cache on this host and is not committed; the figures
below are copied from its logs and reports.

How it was run
==============

- A clean clone of commit 83c7b88 at the path of run r4's clone (35
  characters, so synthesis gives run r4's netlist), bare environment
  (``env -i`` with PATH, an empty HOME, FLOW_HOME, PDK_ROOT and
  PYTHON_EXE): ``make revb_layout THREADS=8`` from 17:58:54.
- This host routes slower than run r4's (detailed routing 1 h 52 min
  against 1 h 15 min), so the sessions that run r4's ECO stages spent on
  stops were skipped to fit the session. When revision A's ECO stage
  started its first session (20:42), that make was stopped and the stage
  was run again with ``ECO_FREE_NETS`` naming the three nets of run r4's
  three stops (``u_profile_table.entry_next\[37\]``, ``\[38\]`` and
  ``_010019_``, read on this run's global-route database), as run r4's
  fourth session had them. Revision B's edit was likewise run with the net
  of run r4's one stop, ``net7783`` (the net of
  ``u_ctx_path.history[59]_reg/SE`` in this run's revision A final
  database). The rest of both chains ran through make as in run r4.
- Before revision B's sign-off the clone was pulled to commit b0f3c70
  (the mended check, the datasheet report; no flow file changed), then
  ``make signoff_b THREADS=8 RECORD=--record`` and, beside it,
  ``make signoff_a THREADS=6`` without ``--record``.

Same files as run r4
====================

Run r4's files were not kept, and its record gives no checksums, so the
comparison is by every figure that run r4 recorded:

- Synthesis: 78,405 cells; global route after repair: setup SS -31.6 ps.
- Detailed routing: 25,439 / 3,116 / 1,830 / 56 / 5 / 5 / 3 / 0 markers
  (1 h 47 min router, peak 33.0 GB).
- Revision A's ECO: before it setup SS -2.2 ps and 16 design violations;
  42 flavour swaps; 21 cells added or resized; 80,799 nets kept, 2,550
  routed, 3,625 / 163 / 76 / 0 markers (run r4's fourth session), router
  1,680 s; second pass: setup SS 5.2, hold SS 28.0, hold FF 8.7, restart
  54.6 ps, no ECO.
- Revision B's edit: 87 cells added (20 repair buffers), chain 0 2,214 to
  2,222; 82,144 nets kept, 1,273 routed, 1,940 / 146 / 87 / 0 markers
  (run r4's second session), router 1,498 s; timing ECO in place: 8 SLVT
  swaps, setup SS -10.5 to +5.0 ps.
- Sign-off of revision B with ``--record`` left ``runs/signoff.csv``
  unchanged (all 17 rows of greenbrier-revb equal to run r4's). Sign-off
  of revision A (no ``--record``): its record check compared the 18 rows
  of greenbrier with run r4's and passed.

md5 sums of this run's files, for later repeats:

.. code-block:: text

   9a411b893e1e231ea32964c822a5b83c  build/greenbrier/1_synth.v
   05ad73ec7357c5a1df693b59b35f347c  build/greenbrier/4_cts.odb
   a83af85f9481d1ad0dd321241d3ec733  build/greenbrier/5_1_grt.odb
   31e4dc5fabcd69c320d3a6db6905eb38  build/greenbrier/5_2_route.odb
   c20bc12f0f730f676a5fd14826c4da21  build/greenbrier/5_3_1_eco_route.odb
   c20bc12f0f730f676a5fd14826c4da21  build/greenbrier/6_final.odb
   72ee5bd227532a148d1f705902f4f1e8  build/greenbrier/6_final.v
   e1cfc6b2b6ce49e222538eeca1ac315f  build/greenbrier/6_final.spef
   e8ebddc4d2752c1aee178a6f8db1cff7  build/greenbrier/6_final.gds
   6b4f76e86e98bdf3e590f8c4eff0a81d  build/revb/1_synth.v
   613a0197eeafda11b7c45c6fa7bcd051  build/revb/5_2_route.odb
   08897ce6e1b3fb99941e2a08788a045f  build/revb/6_final.odb
   dd8d2e8ccc72de768e2a87ef6506c752  build/revb/6_final.v
   64907b6e69a26923ed3caa3f85b2bf55  build/revb/6_final.spef
   4411b24344206022b74149600d70e29a  build/revb/6_final.gds

Sign-off and own checks
=======================

Revision A, ``make signoff_a THREADS=6`` (22:08 to 23:05, exit 0):
``SIGNOFF PASS greenbrier: 28 passed`` (lock N/A in the clone); every own
check and its ``_bad`` target passed. Setup func SS +5.1, TT +100.5, FF
+149.5 ps; hold +28.0 / +18.2 / +8.7 ps, the same in both modes.

Revision B, ``make signoff_b THREADS=8 RECORD=--record`` (22:07 to 23:18,
71 min, exit 0):

.. code-block:: text

   SIGNOFF OPEN greenbrier-revb (not signed off): 27 passed; open: equiv; not applicable: lock, antenna, rebuilt, levels, faults, record
   OPEN  equiv        5 of 6 items passed, 579 s
           error registers: 11 of 17822 registers' next states are undecided: u_lookup.p2_signature[0]_reg, ...

The ``tool:`` row was tried again this way (signoff 1.6d): the same
eleven registers, ``equiv/points.txt`` naming only ``undecided registers``
lines. Own checks, each with its ``_bad`` target, all PASS; the mended
check and its damaged inputs:

.. code-block:: text

   PASS equiv_points: 11 registers (undecided by sign-off in build/signoff_revb): next states proved equal over 80 cone inputs: u_lookup.p2_signature[0]_reg ... [5]_reg
   FAIL equiv_points: build/checks_revb/damaged/equiv_signoff/equiv/points.txt lists 12 undecided registers where the equiv item counts 11
   FAIL equiv_points: sign-off's report build/checks_revb/damaged/equiv_signoff_none/report.json can't be read: [Errno 2] No such file or directory
   FAIL equiv_points: not proved equal: Networks are NOT EQUIVALENT.

Before the mend, the check read no report: at commit 83c7b88, ``make
equiv_points`` printed PASS on its typed list in a clone with no sign-off
folder at all (probe clone, its gate netlist a copy of the gold), so both
new damaged inputs would have passed. On a sign-off run of revision A's
placed netlist against revision B's resynthesized RTL (9 differing
registers, 14 undecided macro inputs), the mended check failed on the
first item that is not an undecided register.

Datasheet figures
=================

``make datasheet_figures`` on both final databases (SS, TT, FF): worst
output setup at SS +5.1 ps (A) and +5.0 ps (B) at ``rpt_tdata``, sign-off's
figures; clk_core skew 69.0 / 52.3 / 44.1 ps (A) and 71.8 / 53.8 / 44.1
ps (B), the own clock report's. Its first version read the SDC before the
SPEF and gave -27.8 ps at ``rpt_tdata`` (fixed in b0f3c70). The integration
datasheet's sections 2.3, 3.1 and 3.2 take these figures.

Open
====

- Revision B is not signed off: the equiv ``tool:`` row stays.
- The netlist still depends on the checkout path's length; run r5 used
  run r4's path.
- The ECO sessions were seeded by hand with run r4's stop nets to fit the
  session; an unseeded ``make signoff`` repeats run r4's stops.

