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

![Final layout of greenbrier, run a9](runs/final.png)

*Final database of run a9 (revision A's current layout), same colours,
fill and decap in grey.*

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
Revision A's figures are those of run a9: run a3's routed database (flow
of commit 9463cdb, runs/a3_closure.rst) through the timing ECO of commit
409300a, which repairs with new cells, routes every net again and then
swaps in place (runs/a9_eco_route.rst), signed off at commit 616d44c (same
flow files), which recorded the `greenbrier` rows of `runs/signoff.csv`.
Revision B's figures are those of run rb2 (runs/rb2_revb_layout.rst):
revision B's edit on run a8's final database (revision A's layout before
run a9) with every net routed again (commit 46f2f00), its in-place timing
ECO and final stage (commit 0cc6887), signed off at commit 0cc6887, which
recorded the `greenbrier-revb` rows of `runs/signoff.csv`. Revision B has
not yet been made again on run a9's database.

| Target (specification) | Limit | Revision A, run a9 | Revision B, run rb2 | Source |
|---|---|---|---|---|
| Throughput, descriptors per 1,000 cycles | at least 937 | 937.5 | 937.5 | signoff bench |
| Verdict latency, cycles | at most 8 | 6 | 6 | signoff bench |
| Setup at SS, 1.111 ns, routed and extracted | 0 ps | +12.9 ps (TT +151.0, FF +207.9) | +22.1 ps (TT +152.8, FF +210.0) | signoff slack |
| Hold, func and shift modes | 0 ps | +6.1 ps at SS, +13.2 TT, +7.1 FF | +7.6 ps at SS, +7.5 TT, +6.4 FF | signoff slack |
| Setup on restart-controlled loop endpoints | at least 50 ps | +73.1 ps | +64.0 ps | `make restart_slack` |
| Slew (Liberty limit) | 320 ps | met at every corner (worst 293.0 ps at FF) | met at every corner | signoff electrical |
| Skew within clk_core | 80 ps | 69.8 ps SS, 54.3 TT, 46.1 FF | 69.9 ps SS, 55.4 TT, 47.4 FF | `make clock_report` |
| Idle power over full load | at most 15% | 13.9% (2.512 of 18.106 mW, standard cells at TT) | 13.9% (2.527 of 18.131 mW) | `make idle_power` |
| Static IR drop per rail | 3% | 1.43% (10.0 mV VSS; VDD 1.39%) | 1.43% (10.0 mV) | signoff ir |
| Power on the workload | | 59.1 mW (macros 41.0 mW) | 59.1 mW (macros 41.0 mW) | signoff power |
| SLVT share of cells | at most 32% | 4.0% (3,419 cells; 1 RVT cell, the rest LVT) | 4.1% (3,503 cells; 1 RVT cell, the rest LVT) | `make design_figures` |
| Cells | planned 50,000, ceiling 100,000 | 78,169 synthesized, 85,047 placed after the ECO (and 5,282 taps) | 78,119 synthesized, 85,082 placed (and 5,282 taps) | signoff size, final stage |
| Utilization at 1.5:1 | 54% | 52.4% of a 225.774 x 150.390 um core | 52.5% | `make design_figures` |
| Pin sides | as specified | met | met | `make design_figures` |
| Signals M1 to M7, power M8 and M9 | as specified | met, 0 routing violations | met, 0 routing violations | signoff routing |
| DRC and LVS | clean | passed (DRC on 77 of 384 windows) | passed | signoff drc and lvs |
| Bench coverage, lines and branches | 90% | 99.8% and 98.9% | 99.8% and 98.9% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | signoff mutants |
| ECO cells added or moved | at most 300 | | 104 added (with 19 slew buffers and 18 repair buffers), 0 moved; 49 resized, 50 tie cells removed | `signoff/greenbrier_eco.toml` goal, frozen |

## Status

**Revision A is signed off; revision B is not, and release 1.0 has not
been declared.** Revision A's sign-off of run a9 (`signoff run
signoff/greenbrier.toml -j 8 --record`, commit 616d44c) printed SIGNOFF
PASS: 28 checks passed (slack 36 of 36 and electrical 13 of 13 among them),
6 not applicable, with no row for revision A in `signoff/pending`; every
own check and each `_bad` target behaved as it must
(runs/a9_eco_route.rst). The 30 scan-enable pins over the slew limit at FF
of run a8 are closed by the ECO's slew split and whole rerouting.

Revision B's sign-off (run rb2, on run a8) passes 28 checks, slack and
electrical among them (its edit carries the slew split that closes revision
A's FF pins), and fails only `equiv`: the check leaves 4 of 17,822 registers'
next states undecided (tag-hash XOR trees) within its fixed budget of
50,000 SAT conflicts a point, which `patience` does not raise. That item is
a `tool:` row in `signoff/pending`, and the own check `make equiv_points`
stands in for it: it proves those four next states equal on the final and
the resynthesized netlists with every flip-flop cut (runs/rb2_revb_layout.rst).
The check was run again on run rb2 with signoff 1.6d on
2026-12-27 (`--only equiv`, 238 s): the same four registers undecided.
Revision B is therefore not signed off (sign-off printed SIGNOFF FAIL
before the row was written), and it has to be made again on run a9's
final database. Release 1.0 has not been declared: a clean-checkout `make
signoff` of both revisions has not been run; by the stage times of runs
a3, a9 and rb2 (three detailed routings of 2 h 2 min, 2 h 41 min and 2 h 47
min, which cannot overlap in 47 GB, and sign-off about 27 min each) it
takes about ten hours on this machine.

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

**Post-route repair.** The ECO stage (`flow/eco.tcl`) in the chain
repairs in place: SLVT for setup where it misses, the next slower twin for
hold (SLVT to LVT, and since run a8 LVT to RVT, which closed the last hold
miss at `scan_in[2]`; `flow/rvt.tcl` gives the sessions from the ECO stage
on their RVT views), and (run a6) the SLVT twin of each driver of a pin
over the slew limit, which closed the SS slew pin. With `ECO_ROUTE=1` it also repairs with new cells (a slew
split that drives the far loads of each slew-missing net from a new buffer,
then `repair_design`, `repair_timing`, `repair_hold`) and routes them with
`flow/eco_route.tcl`, whose closing check (`flow/eco_check.tcl`, the
router's own check in 60 um tiles on sign-off's coarse grid) runs in a
session of its own. In run a4 that repair met hold (+9.1 ps at SS) and
slew at every corner, but its routing, which held every other net as a
special net, failed sign-off's routing and DRC checks (370 and 117
markers against held wires). Incremental routing beside the regular wiring
(run a5) stopped in four attempts with DRT-1231 on two scan-enable pins
that had no access point; the cause was not found. With those pins' nets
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
violation).

**Revision B.** Its RTL and bench pass `make revb_bench` and `make
revb_function` (lock, design, bench 16/16, coverage 99.8% of lines and
98.9% of branches, mutants 29 of 30 and 19 of 20). Its plan (eco/plan.rst)
was reviewed and the findings are in doc/design_review.rst. The netlist
edit (run rb2) on run a8's final database added 104 cells (with 19 slew
buffers that close revision A's FF slew pins and 18 repair buffers on the
new logic), moved none, grew chain 0 from 2,214 to 2,222 flops and routed
every net again; the in-place ECO then gave 49 cells their SLVT twins (setup
at SS from -30.7 ps, on the new restart term, to +22.1 ps).
`signoff/greenbrier_eco.toml` (name `greenbrier-revb`) holds its sign-off:
the locked limits, `[frozen]` against revision A's final database, at most
300 cells added or moved, and equivalence to the patched RTL.

**Hand-off views.** `make handoff_a` built every view of revision A from
run a9 (three SPEFs, LEF, netlists with and without supply pins, Liberty at
SS, TT and FF, both SDCs and the GDS, with checksums; doc/handoff_views.rst),
and `make handoff_b` every view of revision B from run rb2 (its LEF equals
revision A's but for the header lines that name the source).

The cell count is well above the planned 50,000 even at the smallest
`PROFILE_ENTRIES` (16): the report path's 16-entry request queue and
16-stage scorer carry each report's fields, about 13,000 flip-flops
(runs/p2_kogge_stone.rst).

The project's own checks (`make checks`, each with a `_bad` target that
shows it failing on a damaged input) cover what sign-off does not measure:
scan shift through all 9 chains, a four-state reset check, skew and clock
slew per corner, idle power, SLVT share, utilization, outline and pin
sides, and the setup margin of the restart-controlled endpoints. For
revision B, `make equiv_points` stands in for the four registers that
sign-off's equivalence check leaves undecided (the `tool:` row in
`signoff/pending`). The SDC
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
together. `.ci/run` on a clean clone of commit 69d3f30 took 17 min 26 s
(exit 0, beside an 8-thread routing run); run one after the other, the same
targets took 26 min 43 s at a447886. The whole sign-off
is

    make signoff

which builds both revisions: revision A's flow to GDS, `signoff run
signoff/greenbrier.toml` with every check and the project's own checks
(`make signoff_a`), then revision B's netlist ECO on revision A's final
database, `signoff run signoff/greenbrier_eco.toml` and the own checks on
revision B's files (`make signoff_b`). Each own check runs with its `_bad`
target. A failing own check counts as open only while `signoff/pending`
lists it under its own name. The flow to GDS runs detailed routing on 8
threads and 35 GB of memory (run a3: 2 hours of detailed routing), so CI
stops at placement. Other targets:

| Target | What it does |
|---|---|
| `make bench` | sign-off lock, design and bench checks only |
| `make synth`, `make floorplan`, `make place` | one flow stage each, restarting from the last checkpoint whose inputs changed |
| `make cts`, `make route`, `make final` | clock tree, global and detailed routing, final netlist, DEF and GDS |
| `make eco` | timing ECO on the routed database, in the chain to the final stage: revision A's runs twice, first with repair by new cells (slew split, design, setup and hold repair) and every net routed again from its guides (`5_3_1_eco_route.odb`), then Vt swaps in place by `swapMaster` on that database's extraction; revision B's runs in place only, its routing coming from the edit |
| `make revb_layout` | revision B's netlist ECO (with the slew split) and routing of every net, then extraction, the timing ECO in place, final database and GDS in `build/revb` |
| `make revb_src`, `make revb_bench`, `make revb_function`, `make revb_synth` | revision B: patched copy in `build/revb`, its bench, coverage and mutants, its netlist |
| `make handoff` | hand-off views of each revision (doc/handoff_views.rst) |
| `make power_sources` | the supply feed points of `signoff/greenbrier.toml`, from the floorplan |
| `make early` | `signoff run --early` on the placed database |
| `make check` | floorplan and scan targets on the placed database |
| `make checks`, `make checks_bad` | the project's own checks, and each one failing on a damaged input |
| `make equiv_points`, `make equiv_points_bad` | revision B: the next states of the registers that sign-off's equiv leaves undecided, proved with every flop cut |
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
