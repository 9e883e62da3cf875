.. ===========================================================================
.. index.rst : table of implementation runs
.. ===========================================================================

###################
Implementation runs
###################

Every run of the flow that decided something is listed below, with its
record. Timing is at SS (0.63 V, 100 C) with 5% OCV and 30 ps setup
uncertainty, on ideal clocks before the clock tree, with the tree from run
b1 on, and extracted for run a1 (sign-off's own figures). Area is that of the
cells, taps and macros. Overflow and DRC counts are empty for runs that
stopped before routing.

=====  =======  =====================  ========  ========  =========  ========  =====  =========  =========================
Run    Commit   Stage reached          WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC    Area um2   Record
=====  =======  =====================  ========  ========  =========  ========  =====  =========  =========================
p1     e30285a  placement              -386.1    -97.1     +11.6                       16,389     p1_ripple_adders.rst
p2     0e60bfa  placement              -229.2    -38.7     +11.4                       16,206     p2_kogge_stone.rst
p3     9556cf6  placement, repaired    +1.2      0.0       +11.4                       16,208     p3_setup_repair.rst
p4     fb9f4eb  placement, repaired    -0.1      -0.1      +11.6                       16,269     p4_rtl_restructure.rst
p5     9290f3e  placement, margin      +38.8     0.0       +11.6                       16,272     p5_ecomargin.rst
b1     9556cf6  global route, trial    -12.4     -0.2      -1.1 FF    0                           b1_trial_backend.rst
b2     46fd479  global route, trial    -0.1      -0.0      +2.6 FF    0                           b2_trial_route.rst
a1     916acf7  GDS, full sign-off     -7.3      -0.010    -6.2 FF    0         0      18,260     a1_first_pass.rst
a2     eba4a65  GDS, sign-off failed   +15.0     0.0       -3.7 SS    0         0                 a2_closure.rst
a3     9463cdb  GDS, full sign-off     +4.4      0.0       -1.4 SS    0         0      17,803     a3_closure.rst
a4     9d8ab0b  routed ECO, sign-off   +6.6      0.0       +9.1 SS    0         370                  a4_routed_eco.rst
a5     2a68045  routed ECO, stopped                                                                a4_routed_eco.rst
a6     2a68045  GDS, full sign-off     +4.4      0.0       -1.4 SS    0         0      17,803     a4_routed_eco.rst
a7     95db1fb  routed ECO, stopped                                                                a4_routed_eco.rst
a8     36628ec  GDS, full sign-off     +4.4      0.0       +10.2 SS   0         0      17,803     a8_rvt_hold.rst
a9     409300a  GDS, SIGNOFF PASS      +12.9     0.0       +6.1 SS    0         0      17,806     a9_eco_route.rst
rb1    90aa657  revision B, stopped                                                                rb1_revb_route.rst
rb2    0cc6887  revision B, sign-off   +22.1     0.0       +6.4 FF    0         0      17,814     rb2_revb_layout.rst
r1 A   1000986  release, SIGNOFF PASS  +2.0      0.0       +7.0 FF    0         0      17,804     r1_release.rst
rb3    f834990  revision B, sign-off   +5.5      0.0       +6.3 FF    0         0      17,815     rb3_revb_incremental.rst
r2 A   f834990  release, stopped       -0.7      -0.001    -3.0 SS    0         102               r2_release_attempt.rst
r2 Af  ce96825  seeded, SIGNOFF PASS   +23.5     0.0       +5.4 FF    0         0      17,806     r2_release_attempt.rst
r3 A   c533e11  release, ECO failed    -2.2      -0.002    -5.8 FF    0         374               r3_release_attempt.rst
r3 As  c533e11  seeded, SIGNOFF PASS   +5.1      0.0       +8.7 FF    0         0      17,936     r3_release_attempt.rst
r4 A   f8c3c63  release, SIGNOFF PASS  +5.1      0.0       +8.7 FF    0         0      17,936     r4_release.rst
r4 B   f8c3c63  release, sign-off       +5.0      0.0       +6.6 FF    0         0      17,945     r4_release.rst
r5 A   83c7b88  repeat, SIGNOFF PASS   +5.1      0.0       +8.7 FF    0         0      17,936     r5_equiv_points.rst
r5 B   b0f3c70  repeat, sign-off       +5.0      0.0       +6.6 FF    0         0      17,945     r5_equiv_points.rst
r6 A   232d557  release, SIGNOFF PASS  +22.9     0.0       +6.7 FF    0         0                 r6_release.rst
r7 A   ecaa33b  release, SIGNOFF PASS  +7.2      0.0       +4.3 FF    0         0                 r7_release.rst
=====  =======  =====================  ========  ========  =========  ========  =====  =========  =========================

Row ``r6 A`` is revision A of this flow (report pins east of the context
macros, core reset synchronizer at the centre); its sign-off passed and
its own skew check missed at SS (106.8 ps); revision B was not built on
it. Row ``r7 A`` is revision A with the clock tree's far registers moved
to nearer leaves; its sign-off and every own check passed (skew at SS
63.2 ps), and revision B had not been built on it when it was recorded.
The hold figures of runs b1, b2 and a1 are their worst in the func mode, at
FF, and those of runs a2, a3, a6, a8 and a9 at SS; run r1's is its worst,
at FF. Run r4 is the release run of release 1.1: ``make signoff`` on a
clean clone of commit f8c3c63 built both revisions, each post-route
change routed beside the kept wiring and each restart of that routing in
a new session; its rows ``r4 A`` and ``r4 B`` are layouts that this flow no longer
builds, and their hold figures are their worst, at FF. Run r4
repeated run r3 byte for byte up to the routed database, and its revision
A ECO database is that of row ``r3 As``. Run r1 was the release run of
release 1.0: ``make signoff`` on a clean clone of
commit 1000986 built both revisions and signed them off; its row ``r1 A``
was revision A's layout until run r4, in place of run a9: with the scan ports freed
while the repair after global route runs, the ECO swapped two cells in
place and routed nothing. Run a9, run a3's
routed database through the timing ECO with new cells (19 slew buffers,
one resized cell) and every net routed again, then the ECO in place on its
extraction, is revision A's current layout and its first SIGNOFF PASS, in
place of run a8 (run a3's routed database through the in-place ECO with
three SLVT swaps and one RVT swap for hold). Run rb1 is
revision B's edit on run a8 with every signal net routed again; it was
stopped in detailed routing. Run rb2 is revision B's layout: the same edit
with every net, clock nets too, routed again, then the timing ECO in place;
its sign-off failed only equivalence (four registers undecided by the
check, a ``tool:`` row in signoff/pending), and its hold figure is its
worst, at FF. Run rb3 was revision B's layout until run r4, in place of run
r1's revision B: the same edit on run r1's revision A with only the
changed nets and those beside changed cells routed again (3,492 of 82,704
nets, every other wire kept), then the timing ECO in place; its sign-off
leaves only equivalence open (the same ``tool:`` row), and its hold
figure is its worst, at FF. Run r2 was a release run of commit f834990 from a clean
checkout; its figures are those of its extracted routed database before
the ECO, and its DRC column the markers that its revision A ECO left with
incremental routing (commit 5594714, reverted); it was stopped without
a final database. Run r3 was a release run from a clean checkout of
commit c73963e, resumed at c533e11 after revision A's ECO stopped on its
fill; its figures are those of its extracted routed database before the
ECO, and its DRC column the markers that the ECO's routing left, beside
kept wiring and then with every net routed again; it has no final
database. Row ``r3 As`` is the rest of revision A's chain and its sign-off
on the same stage run again in a session of its own, with the nets of the
stops freed from the start, in a build folder seeded from run r3's (not a
release result). Row ``r2 Af`` is the same revision A ECO run again on
run r2's routed database with the incremental routing and the rest of the
chain and sign-off after it, in a build folder seeded from run r2's (not
a release result). The first routing iteration of run a3's global-route
database was run again alone to map its markers (design review L8,
l8_route_markers.rst). Run a4's DRC column counts sign-off's routing markers (it failed
routing and DRC); runs a5 and a7 stopped in detailed routing. Run a2's figures are the final stage's; its
sign-off failed equivalence (a fault of the scan order, now fixed), so its
layout is not a result. Run a1 also misses hold in the shift mode by 281.5 ps on the raw resets
(its record). The testbench's mutant runs
are recorded in mutants.rst.
