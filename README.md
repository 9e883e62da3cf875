# Greenbrier-VQA

Greenbrier-VQA (`greenbrier`) is the RTP voice and video quality analyzer
slice of a mobile-core monitoring probe. It takes one GTP-U/RTP descriptor
per cycle at 900 MHz, keeps RFC 3550 and RFC 3611 statistics for 512 streams
in 14 SRAM macros, returns a 16-bit verdict per packet within 6 cycles and
sends E-model R-factor and MOS reports on a 256-bit report bus. It is
implemented flat on ASAP7 with the team's own Yosys and OpenROAD Tcl flow.

![Placement of greenbrier, run a1](runs/place.png)

*Placement of run a1 (fixed 225.8 x 150.4 um core), coloured by unit: context path red, report path blue,
lookup green, arrival conversion yellow, profile table purple, time of day
cyan, macros black. Grey cells lost their unit's name in flat synthesis.*

![Final layout of greenbrier, run r6](runs/final.png)

*Final database of revision A from run r6, same colours, fill and
decap in grey.*

## Revisions

Both revisions ship. **Revision A** is the block of the specification, RTL
frozen at commit fb9f4eb. **Revision B** is a functional ECO on revision
A's routed database: bits 31:24 of the control register become a dropout
threshold, and an in-order sequence jump beyond 16 times it restarts the
stream's jitter, burst/gap and playout references (doc/specification.rst
section 11, doc/interface.rst section 12). Revision B keeps revision A's
ports, pins, footprint and clock tree and adds 8 flip-flops to scan chain
0; it is built from the patches in `eco/` and the netlist edit
`flow/eco_revb.tcl`. Revision A's layout is selected by taking the files
of `build/greenbrier`, revision B's those of `build/revb`
(doc/integration.rst section 9).

## Targets and results

Each figure names the run that measured it (records in `runs/`). SRAM
timing and power rest on the macro's typical-only view and are estimates.
Revision A's column is run r6's (runs/r6_release.rst): `make final
THREADS=8` and then `make -j2 signoff_a signoff_b THREADS=4
RECORD=--record` on a clean clone of commit 232d557 with no build folder,
in a bare environment, which built revision A to GDS, signed it off, ran
the own checks and recorded revision A's rows of `runs/signoff.csv`.
Revision B has not been built on run r6's revision A (open item 1), so
its column is that of release run r4 (runs/r4_release.rst, commit
f8c3c63), made on run r4's revision A, a layout that this commit's flow
no longer builds.

| Target (specification) | Limit | Revision A, run r6 | Revision B, run r4 (release 1.1) | Source |
|---|---|---|---|---|
| Throughput, descriptors per 1,000 cycles | at least 937 | 937.5 | 937.5 | signoff bench |
| Verdict latency, cycles | at most 8 | 6 | 6 | signoff bench |
| Setup at SS, 1.111 ns, routed and extracted | 0 ps | +22.9 ps; outputs +30.6 ps (TT +135.9, FF +192.4) | +5.0 ps (TT +99.1, FF +149.3) | signoff slack |
| Hold, func and shift modes | 0 ps | +15.5 ps at SS, +18.5 TT, +6.7 FF | +29.3 ps at SS, +18.0 TT, +6.6 FF | signoff slack |
| Setup on restart-controlled loop endpoints | at least 50 ps | +68.4 ps | +55.8 ps | `make restart_slack` |
| Slew (Liberty limit) | 320 ps | met at every corner (worst 271.5 ps at FF) | met at every corner (worst 295.2 ps at FF) | signoff electrical |
| Skew within clk_core | 80 ps | **missed: 106.8 ps SS** (listed in signoff/pending), 77.8 TT, 61.3 FF | 71.8 ps SS, 53.8 TT, 44.1 FF | `make clock_report` |
| Idle power over full load | at most 15% | 13.8% (2.482 of 17.998 mW, standard cells at TT) | 14.0% (2.569 of 18.378 mW) | `make idle_power` |
| Static IR drop per rail | 3% | 1.40% (9.8 mV VDD; VSS 1.37%) | 1.45% (10.1 mV VSS; VDD 1.37%) | signoff ir |
| Power on the workload | | 59.0 mW | 59.4 mW (macros 41.0 mW) | signoff power |
| SLVT share of cells | at most 32% | 4.4% | 5.3% (4,510 cells; 2 RVT cells, the rest LVT) | `make design_figures` |
| Cells | planned 50,000, ceiling 100,000 | 78,391 synthesized (68,717 placed, buffers and ties aside, by sign-off's count) | 78,590 synthesized, 85,860 placed (and 5,282 taps) | signoff size, `make design_figures` |
| Utilization at 1.5:1 | 54% | 52.6% of a 225.774 x 150.390 um core | 52.8% | `make design_figures` |
| Pin sides | as specified | met | met | `make design_figures` |
| Signals M1 to M7, power M8 and M9 | as specified | met, 0 routing violations | met, 0 routing violations | signoff routing |
| DRC and LVS | clean | passed (DRC on 77 of 384 windows) | passed (DRC on 77 of 384 windows) | signoff drc and lvs |
| Bench coverage, lines and branches | 90% | 99.8% and 98.9% | 99.8% and 98.9% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | signoff mutants |
| ECO cells added or moved | at most 300 | | 87 added (with 20 repair buffers), 0 moved; 8 resized in place, 50 tie cells removed; 1,273 nets routed, 82,144 kept (run rb3: 102 added; run r1 routed every net) | `signoff/greenbrier_eco.toml` goal, frozen |
| Equivalence to the RTL | proved (sign-off) | proved (signoff equiv) | not signed off: signoff equiv leaves 11 of 17,822 registers undecided (`tool:` row); `make equiv_points` proved those 11, taken from that sign-off's own report (run r5) | signoff equiv, `make equiv_points` |

## Status

**Revision A of this flow, run r6 (commit 232d557): SIGNOFF PASS, with
one own check missed. Revision B is not built on it.** Run r6
(runs/r6_release.rst) built revision A from a clean clone with no build
folder, in a bare environment:

- `signoff run signoff/greenbrier.toml` printed SIGNOFF PASS, 27 checks
  passed. The report outputs, which missed `output_setup` at SS by 6.6
  ps on other machines at commit fe9bd3f, pass by +30.6 ps
  (`u_core_reset.reset_n_sync_reg` to `rpt_tdata[144]`); the worst setup
  path is +22.9 ps. The report pins now stand east of the context macros
  and the core reset synchronizer is fixed at the core's centre.
- The own check `clock_report` fails: skew within `clk_core` at SS is
  106.8 ps against the specification's 80 ps (TT 77.8, FF 61.3). It is a
  miss, listed in `signoff/pending` with its figure; its cause was not
  read. Every other own check passed and each `_bad` target failed as it
  must. `make signoff_a` exits 2 on this miss.
- Revision B's edit on this revision A was killed for memory while it ran
  beside revision A's sign-off, and was not run again in the session. At
  this commit revision B has no layout and no sign-off; its column above
  is release 1.1's.

**Open items.**

1. Revision B: not built on run r6's revision A; and on run r4's layout,
   sign-off's `equiv` check leaves registers undecided (the `tool:` row
   in `signoff/pending`), for which `make equiv_points` stands in.
2. Skew within `clk_core` at SS: 106.8 ps, over the 80 ps limit
   (revision A, run r6).
3. The OpenROAD stages depend on their process's environment: in run r6,
   detail placement on byte-equal inputs gave two cells another
   orientation when the environment held one more variable, so a clean
   checkout run in another environment can build another layout.
   Synthesis does not: `flow/synth.sh` gives the same netlist at any
   checkout path and from any calling environment (run r6's record), but
   the netlist follows the text of `flow/synth.tcl` and `flow/config.tcl`,
   comments included.
4. `flow/eco_revb.tcl` reads the SDC before the SPEF (reporting only).
5. `scripts/datasheet_figures.tcl` repeats 16 lines of
   `scripts/clock_report.tcl`.
6. Design review finding L7 was not done, and L8 is open.
7. The integration datasheet's figures past section 2.1 are run r4's
   (each names its run); they were not read again on run r6's layout.

**Release 1.1, at commit f8c3c63 (run r4),** signed off revision A with
setup at SS +5.1 ps on the report outputs, and left revision B OPEN on
the `tool:` row (runs/r4_release.rst). Its flow is not this commit's: a
clean checkout of it at another path builds another layout.

**Release 1.0, at commit 1000986 (run r1).** The first release run
(runs/r1_release.rst) signed off revision A (SIGNOFF PASS, 27 checks)
and left revision B's sign-off OPEN on the same `tool:` row, with 4 of
17,822 registers' next states undecided on that netlist
(u_lookup.p2_signature[2], [3], [5] and [31]). Run r1's revision B
routed every net again; its revision A's ECO swapped two cells in place
and routed nothing.

**After release 1.0: revision B routes only the changed nets (commit
f834990, run rb3).** `make signoff_b` at commit f834990, on run r1's
revision A (runs/rb3_revb_incremental.rst), made revision B's edit again
with only the changed nets and those beside changed cells routed (3,429
nets rerouted by sign-off's count, against run r1's 38,836):
`signoff run signoff/greenbrier_eco.toml` printed SIGNOFF OPEN with 27
checks passed and `equiv` open on the same four registers (the `tool:`
row), and every own check and `_bad` target on its files behaved as it
must. Revision B's column above is this run's. It is not a release run:
revision A was not built again at that commit.

**Release run at f834990 (run r2), stopped.** A clean-checkout `make
signoff` of commit f834990 (runs/r2_release_attempt.rst) gave another
revision A layout than run r1's, since synthesis does not repeat run to
run (six more runs of `flow/synth.tcl` gave six different netlists, same
cell count; cause then not found, see below). Its extracted routed database kept 2 design
violations after the swaps in place, so revision A's ECO repaired with 18
new cells and began routing every net again, which with revision B after
it would not have ended within the session; it was stopped. Revision A's
ECO with the incremental routing (commit 5594714) stayed at 102 markers
for 60 iterations (commit 8b15f0a reverted it). Since commit ce96825 the
stage routes every net again from its guides, once, when the routing
beside kept wiring stops on pins without access point after three
restarts or ends with markers; run r3 was the first to take that branch
(below). The same
revision A ECO, run again with the two nets of the stopped attempts freed
from the start, converged beside kept wiring (0 markers, 27 min), and the
rest of revision A's chain and its sign-off on it printed SIGNOFF PASS
(setup at SS +23.5 ps; a seeded build, not a release result). Revision
A's chain routes its ECO incrementally again since then. No release run
has built both revisions with the incremental routing; revision B's has
converged on run r1's revision A only.

**Release run r3, stopped in revision A's ECO.** A clean-checkout `make
signoff` of commit c73963e (runs/r3_release_attempt.rst) routed revision
A clean (0 markers, 1 h 7 min) from a netlist that closes less well than
run r1's (setup at SS -2.2 ps extracted, 16 design violations), so its
ECO repaired with 21 new or resized cells. The ECO first stopped on its
fill (no RVT fill beside the RVT hold twin; fixed in commit c533e11, and
the run resumed from that stage). Its routing beside kept wiring then
stopped three times on pins without access point, ended at 374 markers,
and the fallback, taken for the first time, routed every net again in the
same session and ended at the same 374 markers, so the stage failed and
revision B was not reached. The same stage in a new session, with the
three stops' nets freed from the start, routed clean in 18 min, and the
rest of revision A's chain on it printed SIGNOFF PASS (setup at SS +5.1
ps, hold at FF +8.7 ps, restart endpoints +54.6 ps, every own check
passing; a seeded build, not a release result). Since
commit bd4b873 every restart of the ECO's routing runs in a new session
(`flow/eco_sessions.sh`); release run r4 was the first run of the flow
to take it.

**RTL freeze.** The RTL is frozen as of commit fb9f4eb, the last change to
`rtl/`. Any later RTL change needs a reason from a report, a review finding
or a failing test, given in its commit message. The outline is fixed in
`flow/floorplan.tcl` at a 225.774 x 150.390 um core (230.094 x 154.710 um
die, 35,598 um2).

**Closure runs.** Run a1 (runs/a1_first_pass.rst) was the first full
pass. Run a2 (runs/a2_closure.rst) ordered the scan chains by clock leaf
after the tree, repaired with margins at every stage and in the shift mode,
and put the timing ECO into the chain; its sign-off failed for two faults
of the flow, both fixed. Run a3 (runs/a3_closure.rst) repeated it from the
tree: setup, the restart margin, shift-mode hold on the resets,
equivalence, routing, DRC and LVS now pass, and what was left needed a
post-route repair with new cells, which run a9 made (runs/a9_eco_route.rst).
The release run r1 (runs/r1_release.rst) frees `scan_en` and `scan_mode`
from case analysis while the repair after global route runs (commit
1000986): the extracted routed database then had 1 design violation
instead of run a3's 36 (the scan-enable pins at FF), both ECO passes
swapped two cells in place and routed nothing, and revision A's chain
routed once.

**Post-route repair.** The ECO stage (`flow/eco.tcl`) in the chain
repairs in place: SLVT for setup where it misses, the next slower twin for
hold (SLVT to LVT, and since run a8 LVT to RVT, which closed the last hold
miss at `scan_in[2]`; `flow/rvt.tcl` gives the sessions from the ECO stage
on their RVT views), and (run a6) the SLVT twin of each driver of a pin
over the slew limit, which closed the SS slew pin. With `ECO_ROUTE=1` it also repairs with new cells (a slew
split that drives the far loads of each slew-missing net from a new buffer,
then `repair_design`, `repair_timing`, `repair_hold`) and routes them with
`flow/eco_route.tcl` (until run rb2 with a closing check, `flow/eco_check.tcl`,
the router's own check in 60 um tiles on sign-off's coarse grid, run in a
session of its own). In run a4 that repair met hold (+9.1 ps at SS) and
slew at every corner, but its routing, which held every other net as a
special net, failed sign-off's routing and DRC checks (370 and 117
markers against held wires). Incremental routing beside the regular wiring
(run a5) stopped in four attempts with DRT-1231 on two scan-enable pins
that had no access point. With those pins' nets
freed too (run a7, `ECO_FREE_NETS`) the router's first iteration named no
pin without access point, but it took 30 minutes and left 7,034 markers,
and the run was stopped at the end of the session (runs/a4_routed_eco.rst).
Routing every signal net again with the clock wiring kept (run rb1)
left about 2,900 M1 spacing markers, nearly all naming a kept clock net,
through three iterations (runs/rb1_revb_route.rst). Routing every net
again, clock nets too, from the route guides (`ECO_ROUTE_ALL=1`, run rb2)
converged like the main routing stage (25,833 markers after the first
iteration, 0 after the seventh, 2 h 47 min) with skew within 0.7 ps of run
a8's. Since run rb2 the setup repair in place also uses `swapMaster`:
`repair_timing` removed the wiring of the cells it swapped (29 nets in run
rb2's first ECO stage, found when the final stage's SPEF lacked them), and
the in-place ECO and the final stage now stop on any net without wiring.
Revision A's chain now runs the ECO twice (run a9): first the in-place
swaps, the repair with new cells (19 slew buffers, one resized cell) and
every net routed again from its guides (0 markers after 8 iterations,
2 h 41 min), then the in-place ECO on that database's extraction, which
found nothing to repair (setup at SS +12.9 ps, no slew or capacitance
violation). In run r1 the first pass needed no new cell (2 Vt swaps in
place, one for hold, one for slew), so no net was routed again and every
wire was kept; the repair with new cells, when a corner needs it, still
routes every net again (design review L3, open in part). Run rb3
(runs/rb3_revb_incremental.rst) traced both faults of the routing beside
kept wiring on run r1's signed-off database: the router applies the
clock tree's non-default rule (double spacing) to every shape of a kept
clock net, pin-access vias included, which gave 3,673 of 3,753 markers
of a first iteration with nothing changed, and pin access computed with
the wiring in place finds no access point on two untouched scan-enable
pins. `flow/eco_route.tcl` now takes the rule off the kept nets while the
router runs (sign-off's routing check, too, holds such nets to the LEF's
spacing) and frees the nets of pins that the router names without access
point, then runs it again; the tiled check was removed. Revision A's chain
routes its ECO incrementally too, with a fallback to every net (commit
ce96825): on run r2's database its first try stayed at 102 markers, a
second, with the nets of the first try's stops freed from the start,
converged (0 markers in 27 min) and signed off (runs/r2_release_attempt.rst).

**Revision B.** Its RTL and bench pass `make revb_bench` and `make
revb_function` (lock, design, bench 16/16, coverage 99.8% of lines and
98.9% of branches, mutants 29 of 30 and 19 of 20). Its plan (eco/plan.rst)
was reviewed and the findings are in doc/design_review.rst. The netlist
edit (run r1) on revision A's final database added 102 cells (with 17 slew
buffers on nets over 272 ps and 18 repair buffers on the new logic), moved
none, used 31 spare cells, removed 50 tie cells, grew chain 0 from 2,214 to
2,222 flops. In run rb3 it routed again only the changed nets, those
beside changed cells and the two nets of the pins without access point
(3,492 of 82,704 nets; 0 markers after 5 iterations, 23 min with a first
attempt that stopped on those pins), and every other net, clock nets
included, kept its wiring; the in-place ECO then gave 34 cells their SLVT
twins (setup at SS from -19.9 ps, on the new restart term, to +5.5 ps).
Run r1's edit routed every net again (1 h 33 min, 0 markers; setup at SS
+9.2 ps after 34 swaps). `signoff/greenbrier_eco.toml`
(name `greenbrier-revb`) holds its sign-off: the locked limits,
`[frozen]` against revision A's final database, at most 300 cells added or
moved, and equivalence to the patched RTL. The specification asks for
incremental routing of the changed nets only: sign-off's `frozen` check
counts 3,429 nets rerouted in run rb3 (run r1: 38,836), with clock tree,
ports, pins, pin order, outline and placement unchanged.

**Hand-off views.** In release run r4's clone, `make handoff_a` and
`make handoff_b` built every view of both revisions from that run (exit 0,
3 min 45 s and 5 min); each GDS equals its `6_final.gds`, revision B's LEF
equals revision A's but for the header lines, and the two revisions' SDCs
are equal once headers and reference pins are taken out
(runs/r4_release.rst). Before that, `make handoff_a` and `make handoff_b` built every
view of both revisions from run r1 (three SPEFs, LEF, netlists with and
without supply pins, Liberty at SS, TT and FF, both SDCs and the GDS, with
checksums; doc/handoff_views.rst). Each GDS equals its `6_final.gds`, and
revision B's LEF equals revision A's but for the header lines that name
the source. `make handoff_b` built revision B's views again from run rb3
(exit 0 in 3 min 49 s), with the same four things read on them.

The cell count is well above the planned 50,000 even at the smallest
`PROFILE_ENTRIES` (16): the report path's 16-entry request queue and
16-stage scorer carry each report's fields, about 13,000 flip-flops
(runs/p2_kogge_stone.rst).

The project's own checks (`make checks`, each with a `_bad` target that
shows it failing on a damaged input) cover what sign-off does not measure:
scan shift through all 9 chains, a four-state reset check, skew and clock
slew per corner, idle power, SLVT share, utilization, outline and pin
sides, and the setup margin of the restart-controlled endpoints. For
revision B, `make equiv_points` stands in for the registers that
sign-off's equivalence check leaves undecided (the `tool:` row in
`signoff/pending`): it reads them from the report of the same sign-off
run (`report.json` and `equiv/points.txt`, tied to the netlists by their
hashes) and fails when that report is missing or lists another kind of
point, so it covers whatever set a rebuilt netlist leaves open. The SDC
sets no clock-path slew limit, so the clock slew is only reported.

## Tools

The project needs these installed tools: `signoff` (the sign-off command,
whose SIGNOFF PASS alone counts as signed off), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU make and
Python 3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Use

The test command, which CI runs through `.ci/run`, is

    make test

It runs the sign-off tool's lock, design, bench, coverage (90% of lines and
branches) and mutant checks, then revision B's lock, design and bench
checks; beside them the flow through placement, then `signoff run --early`
on the placed database, the floorplan check and its damaged-copy check
together. `.ci/run` on a clean clone of commit 3897f42 took 6 min 26 s
(exit 0, nothing else running); at dc2aeba it took 9 min 44 s
on the host of run r1 (exit 0, machine otherwise idle; synthesis now runs
Yosys on one thread); at a0ce09a it took 6 min 32 s (beside release run
r2's 8-thread routing);
on the earlier host it took 17 min 26 s at 69d3f30. The whole sign-off is

    make signoff

which builds both revisions: revision A's flow to GDS, `signoff run
signoff/greenbrier.toml` with every check and the project's own checks
(`make signoff_a`), then revision B's netlist ECO on revision A's final
database, `signoff run signoff/greenbrier_eco.toml` and the own checks on
revision B's files (`make signoff_b`). Each own check runs with its `_bad`
target. A failing own check counts as open only while `signoff/pending`
lists it under its own name. Detailed routing runs on 8 threads and up
to 38 GB of memory (run r4: 1 h 15 min for revision A's routing, 1 h 30
min for its ECO stage in four sessions, 44 min for revision B's edit in
two; run r1: 1 h 33 min for revision B's edit when it routed every net;
on a host about twice as fast as that of runs a1 to rb2), so CI stops at
placement. Other targets:

| Target | What it does |
|---|---|
| `make bench` | sign-off lock, design and bench checks only |
| `make synth`, `make floorplan`, `make place` | one flow stage each, restarting from the last checkpoint whose inputs changed |
| `make cts`, `make route`, `make final` | clock tree, global and detailed routing, final netlist, DEF and GDS |
| `make eco` | timing ECO on the routed database, in the chain to the final stage: revision A's runs twice, first with repair by new cells (slew split, design, setup and hold repair) and the changed nets routed again beside the kept wiring, or every net from its guides where that does not end clean, each restart in a new session by `flow/eco_sessions.sh` (`5_3_1_eco_route.odb`), then Vt swaps in place by `swapMaster` on that database's extraction; revision B's runs in place only, its routing coming from the edit |
| `make revb_layout` | revision B's netlist ECO (with the slew split) and routing of the changed nets and those beside changed cells, every other net keeping its wiring (restarts in new sessions, as for revision A), then extraction, the timing ECO in place, final database and GDS in `build/revb` |
| `make revb_src`, `make revb_bench`, `make revb_function`, `make revb_synth` | revision B: patched copy in `build/revb`, its bench, coverage and mutants, its netlist |
| `make handoff` | hand-off views of each revision (doc/handoff_views.rst) |
| `make power_sources` | the supply feed points of `signoff/greenbrier.toml`, from the floorplan |
| `make early` | `signoff run --early` on the placed database |
| `make check` | floorplan and scan targets on the placed database |
| `make checks`, `make checks_bad` | the project's own checks, and each one failing on a damaged input |
| `make equiv_points`, `make equiv_points_bad` | revision B: the registers that revision B's sign-off run (`build/signoff_revb`, or `EQUIV_SIGNOFF`) lists as undecided in its equiv check, read from that run's `report.json` and `equiv/points.txt`, their next states proved with every flop cut; it fails without that report, on a report of other netlists or of another kind of point, and on three damaged inputs |
| `make datasheet_figures` | port-group slack and clock arrivals at SS, TT and FF on a final database and its SPEF, for the integration datasheet (`FLOW_BUILD=build/revb` for revision B) |
| `make route_markers` | the detailed router's first iteration alone on the global-route database, its markers read and drawn (`runs/route_markers.png`) |
| `make picture`, `make final_picture` | the placement and final-layout pictures in `runs/` |

`build/` holds every generated file and is not committed.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, design review, integration notes, hand-off views |
| `eco/` | revision B: RTL and bench patches, the ECO plan, make rules |
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | reference model and self-checking testbench |
| `tests/cases/` | directed test inputs |
| `constraints/` | one SDC per mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own short checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | table of runs and a record of each run that decided something |
