# Greenbrier-VQA

Greenbrier-VQA (`greenbrier`) is the RTP voice and video quality analyzer
slice of a mobile-core monitoring probe. It takes one GTP-U/RTP descriptor
per cycle at 900 MHz, keeps RFC 3550 and RFC 3611 statistics for 512 streams
in 14 SRAM macros, returns a 16-bit verdict per packet within 6 cycles and
sends E-model R-factor and MOS reports on a 256-bit report bus. It is
implemented flat on ASAP7 with the team's own Yosys and OpenROAD Tcl flow.

![Final layout of greenbrier, run r7](runs/final.png)

*Final database of revision A from run r7, coloured by unit: context path
red, report path blue, lookup green, arrival conversion yellow, profile
table purple, time of day cyan, macros black, fill and decap grey. Grey
cells lost their unit's name in flat synthesis.*

## Revisions

Both revisions ship. **Revision A** is the block of the specification, RTL
frozen at commit fb9f4eb. **Revision B** is a functional ECO on revision
A's routed database: bits 31:24 of the control register become a dropout
threshold, and an in-order sequence jump beyond 16 times it restarts the
stream's jitter, burst/gap and playout references (doc/specification.rst
section 11, doc/interface.rst section 12). Revision B keeps revision A's
ports, pins, footprint and clock tree and adds 8 flip-flops to scan chain
0. It is built from the patches in `eco/` and the netlist edit
`flow/eco_revb.tcl`. Revision A's layout is the set of files in
`build/greenbrier`, revision B's those in `build/revb` (doc/integration.rst
section 9).

## Targets and results

Every figure below is from run r7 (runs/r7_release.rst): `make -k signoff
THREADS=4 RECORD=--record` on a fresh clone of commit ecaa33b with no build
folder, in a bare environment, which built revision A to GDS, signed it off
and ran its own checks, and then began revision B. SRAM timing and power
rest on the macro's typical-only view and are estimates.

| Target (specification) | Limit | Revision A, run r7 | Source |
|---|---|---|---|
| Throughput, descriptors per 1,000 cycles | at least 937 | 937.5 | signoff bench |
| Verdict latency, cycles | at most 8 | 6 | signoff bench |
| Setup at SS, 1.111 ns, routed and extracted | 0 ps | +7.2 ps; outputs +12.4 ps (TT +118.9, FF +177.2) | signoff slack |
| Hold, func and shift modes | 0 ps | +11.2 ps at SS, +14.8 TT, +4.3 FF | signoff slack |
| Setup on restart-controlled loop endpoints | at least 50 ps | +74.7 ps (110 endpoints) | `make restart_slack` |
| Slew (Liberty limit) | 320 ps | met at every corner (worst 271.6 ps at FF) | signoff electrical |
| Skew within clk_core | 80 ps | 63.2 ps SS, 48.8 TT, 41.1 FF | `make clock_report` |
| Idle power over full load | at most 15% | 13.8% (2.475 of 17.961 mW, standard cells at TT) | `make idle_power` |
| Static IR drop per rail | 3% | 1.40% (9.8 mV VDD; VSS 1.37%) | signoff ir |
| Power on the workload | | 59.0 mW | signoff power |
| SLVT share of cells | at most 32% | 4.2% | `make design_figures` |
| Cells | planned 50,000, ceiling 100,000 | 78,391 synthesized, 85,453 placed (68,717 by sign-off's count, buffers and ties aside) | signoff size |
| Utilization at 1.5:1 | 54% | 52.5% of a 225.774 x 150.390 um core | `make design_figures` |
| Pin sides | as specified | met (621 ports on their sides) | `make design_figures` |
| Signals M1 to M7, power M8 and M9 | as specified | met, 0 routing violations | signoff routing |
| DRC and LVS | clean | passed (DRC deck on 77 of 384 windows) | signoff drc and lvs |
| Bench coverage, lines and branches | 90% | 99.8% and 98.9% | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | signoff mutants |
| Post-route ECO cells | | 17 slew buffers added, 1 cell resized, 1 Vt swap | `flow/eco.tcl` log |
| Equivalence to the RTL | proved (sign-off) | proved (signoff equiv) | signoff equiv |

## Status

**Revision A, run r7 (commit ecaa33b): SIGNOFF PASS, and every own check
passed.** `signoff run signoff/greenbrier.toml` printed SIGNOFF PASS with
27 checks passed. The report outputs meet `output_setup` at every corner
(+12.4 ps at SS, `u_core_reset.reset_n_sync_reg` to `rpt_tdata[143]`), and
skew within `clk_core` is 63.2 ps at SS. Each `_bad` target failed as it
must.

**Revision B is not signed off at this commit.** Its edit on run r7's
revision A had not ended when this commit was made, so revision B has no
layout, sign-off or own-check figures on this revision A. Its last
sign-off run (release run r4, commit f8c3c63) printed SIGNOFF OPEN on the
`tool:` row, on a revision A layout that this flow no longer builds, and
is not a result of this commit.
`runs/signoff.csv` holds run r7's rows for revision A and run r4's for
revision B.

**Open items.**

1. Revision B: no layout or sign-off on run r7's revision A (above).
   On run r4's layout, sign-off's `equiv` check left registers undecided
   (the `tool:` row in `signoff/pending`), for which `make equiv_points`
   stands in.
2. The OpenROAD stages depend on their process's environment: detail
   placement on byte-equal inputs gave two cells another orientation when
   the environment held one more variable (run r6), so a clean checkout
   run in another environment can build another layout. The netlist
   follows the text of `flow/synth.tcl` and `flow/config.tcl`, comments
   included.
3. `flow/eco_revb.tcl` reads the SDC before the SPEF (reporting only).
4. `scripts/datasheet_figures.tcl` repeats 16 lines of
   `scripts/clock_report.tcl`.
5. Design review finding L7 was not done, and L8 is open.
6. The hand-off views (`make handoff`) were last built from run r4 and
   were not built from run r7.

## How the block is built

The flow is a sequence of OpenROAD sessions, one per stage, each saving a
database in `build/greenbrier` and restarting from the first stage whose
inputs' content changed. Synthesis (`flow/synth.sh`) runs Yosys in a
fixed folder with a fixed environment, so the netlist does not depend on
the checkout's path. The floorplan fixes a 225.774 x 150.390 um core
(230.094 x 154.710 um die), the macros, the pins, the power grid and the
core reset synchronizer at the core's centre. Placement stitches nine scan
chains, and the clock tree stage builds both trees, moves registers far
from their leaf driver to a nearer leaf of the same tree, trims early
sinks behind their gates and orders the chains by clock leaf. After global
and detailed routing, the ECO stage (`flow/eco.tcl`) repairs the extracted
database twice: first with new cells where needed, routed beside the kept
wiring (each restart in a new session, `flow/eco_sessions.sh`), then by
Vt swaps in place. Revision B's edit (`make revb_layout`) changes the
final database of revision A, routes only the changed nets and those
beside changed cells, and runs the in-place ECO.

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
`signoff/pending`). It reads them from the report of the same sign-off
run (`report.json` and `equiv/points.txt`, tied to the netlists by their
hashes) and fails when that report is missing or lists another kind of
point. The SDC sets no clock-path slew limit, so the clock slew is only
reported.

Every run that decided something has a record in `runs/`, listed in
`runs/index.rst`.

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
checks. Beside them it runs the flow through placement, then `signoff run
--early` on the placed database, the floorplan check and its damaged-copy
check. `.ci/run` on a clean clone of commit ecaa33b took 11 min 45 s (exit 0), beside run r7's sign-off. The whole sign-off is

    make signoff

which builds both revisions: revision A's flow to GDS, `signoff run
signoff/greenbrier.toml` with every check and the project's own checks
(`make signoff_a`), then revision B's netlist ECO on revision A's final
database, `signoff run signoff/greenbrier_eco.toml` and the own checks on
revision B's files (`make signoff_b`). Each own check runs with its `_bad`
target. A failing own check counts as open only while `signoff/pending`
lists it under its own name. Detailed routing runs on 8 threads and up
to 38 GB of memory, so the two revisions' chains run one after the other
and CI stops at placement. In run r7 revision A took 3 h 42 min to GDS (detailed routing 2 h 21 min, the ECO stage 40 min) and its sign-off with the own checks 1 h 17 min. Other targets:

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
