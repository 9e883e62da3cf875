.. ===========================================================================
.. rb1_revb_route.rst : run rb1, revision B's edit and whole rerouting (stopped)
.. ===========================================================================

##################################################################
Run rb1: revision B on run a8, every signal net routed again
##################################################################

Run rb1 is revision B's netlist ECO (``flow/eco_revb.tcl``, commit
90aa657, ``make -o build/greenbrier/6_final.odb -o
build/greenbrier/6_final.spef revb_layout`` from a clean checkout of that
commit, 8 threads) on run a8's final database, with every signal net routed
again from its guides and the clock nets' wiring kept (``ECO_ROUTE_ALL=1``,
``flow/eco_route.tcl``). It was stopped in detailed routing, so it has no
layout, sign-off or hand-off views.

Why the whole signal routing
============================

Routing only the changed nets beside the kept wiring of all others took
30.5 min for its first iteration and left 7,034 markers in run a7, as long
as an iteration of a whole routing (run a3: 30 min, then converged in 2 h
2 min). Since every net is then routed again anyway, the edit also carries
the slew split that revision A leaves open (``split_slew_loads``, now in
``flow/eco_slew.tcl``): the far loads of each net over 272 ps (320 ps less
the 15% design margin) on run a8's extracted wiring get a buffer.

Two faults were found and fixed before this run: the first start stopped
because ``insert_buffer`` does not keep the buffer name it is given (the
split now returns the cells that were not there before it), and an earlier
start was stopped to add the split.

The edit
========

Stage log (``build/revb/logs/5_3_eco.log``):

.. code-block:: text

   Setup slack at SS, start database, extracted
     setup SS 4.4 ps, hold SS 19.8 ps, hold FF 8.2 ps
   Slew split: 19 buffers on 19 nets (limit 272.0 ps)
   Restart select u_ctx_path.p4_check\[49\] from _076539_: 1 loads moved behind revb_restart
   Total cells: 86          (edit cells and split buffers legalized)
   Setup slack at SS after the edit, placement estimate
     p5_restart_reg/D 6.3 ps; restart-controlled ctx_out 70.5 ps
     setup SS 2.6 ps, hold SS 18.9 ps, hold FF -18.7 ps
   [INFO RSZ-0038] Inserted 18 buffers in 8 nets.
   Scan chain 0 grows from 2214 to 2222 flops
   ECO: 763 pins on another net than before
   ECO routing: 3363 nets keep their wiring, 79342 to route

So 104 cells were added (the edit's cells, 19 slew buffers and 18 repair
buffers on the new logic), within the goal of 300. The whole-design hold
at FF reads -18.7 ps on the placement estimate after the edit (+8.2 ps
extracted before it); it was not read on extracted wiring, since routing
did not end.

Routing
=======

============  ===========  ==================  ======================  =========
Iteration     Time         Markers             Of them M1 spacing      Peak
============  ===========  ==================  ======================  =========
pin access    5 min 23 s
0             39 min 30 s  31,194              2,974                   34.5 GB
1             54 min 34 s  5,879               2,901                   37.7 GB
2             41 min 23 s  5,050               2,897                   37.7 GB
============  ===========  ==================  ======================  =========

The run was stopped as the fourth iteration began, at 21:22, because it
could no longer be routed, checked and signed off before this session had
to land. The other markers fell from 28,220 to 2,153; the M1 spacing
markers stayed near 2,900 through all three iterations. Run a3's whole
routing from global route had 78 M1 spacing markers after its first
iteration, and run a7 (every net but the freed ones kept) had 2,897.

Where the M1 markers come from (probes)
=======================================

The router's check in 60 um tiles on the coarse grid (the closing check's
form) was run on:

- run a8's final database, signed off: 183 markers in 12 tiles, none on
  M1;
- the same database with its fill taken out and placed again as the ECO
  stage does (3 tiles): 38 markers, as before, none on M1.

So the M1 markers arise in the ECO's routing, not in the start database
or in the fill. The set of nets whose wiring both run a7 and run rb1 kept
is the clock nets, and both runs show about 2,900; the pins of the flops
beside their clock pins are the likely place, but the markers themselves
were not read (the router writes its marker file only at its end). The
first three iterations of the router's incremental mode do not rip up kept
wiring, so from the fourth iteration on it might have cleared them; that
was not seen.

A probe then repeated run rb1 (same commit, its router stopped after
its second iteration, ``-droute_end_iter 1`` in a copy of the flow outside
the repository, ``build/rb_probe``). It gave the same counts (31,194 and
5,879 markers; the router is deterministic at 8 threads) and its marker
file: 2,887 of the 2,901 M1 spacing markers name a clock net (2,434
between a flop and the clock net at its pin, such as
``u_lookup.g_set[56].u_valid_gate.gated_clk`` at
``u_lookup.g_set[56].valid_value[3]_reg``, 326 between a clock net and a
supply rail, 127 between two clock nets). These are the nets whose
wiring the run kept, so the markers lie between the kept clock wiring and
the flops, rails and clock wires beside it, which the first three
iterations may not rip up. Why the same wiring gave no such marker in the
signed-off database was not found.

A weakness found: with every net routed, the closing check
(``flow/eco_check.tcl``) counts every marker that names a net, and on run
a8's signed-off database it reads 183. The stage would therefore stop even
on a clean routing; in that mode it needs a baseline from the start
database.

Next
====

Free the clock nets too (a whole routing from the guides, as in the main
routing stage, which converges), and read the skew on the result; or read the
markers of the kept clock wiring against a fresh pin access of the flops.
