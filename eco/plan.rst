======================================
Revision B: plan of the functional ECO
======================================

Revision B adds the dropout threshold of doc/interface.rst section 12 to
revision A's routed database. This plan gives the RTL patch, the netlist
edit, the spare cells it uses, the clock leaf and the scan position of the
new flip-flops. The edit is a script on revision A's final database, so
that revision A's RTL, scripts and database stay as they are.

1. RTL patch
============

``eco/rtl.patch`` changes two files.

* ``gbv_config`` stores control bits 31:24 in eight flip-flops with the
  same synchronous reset and write enable as the other control fields,
  returns them in the control register's read data, and drives them to a
  new output ``dropout_threshold``. ``CONTROL_MASK`` gains bits 31:24.
* ``greenbrier`` connects that output to ``u_ctx_path.dropout_threshold``,
  which revision A ties to 0.

The dropout term itself is already in ``gbv_update_seq``, for each of the
two candidate contexts ahead of the forwarding multiplexer. With the
threshold tied to 0 it is removed by synthesis in revision A.

2. Logic of the edit
====================

The term is computed once, after the multiplexer that picks the candidate
context, from nets that the revision A netlist already has.

=========================  ===============================================
Net                        Source in the revision A netlist
=========================  ===============================================
``p4_check.restart``       D pin of ``u_ctx_path.p5_restart_reg``
``p4_check.gap[11:4]``     D pins of ``u_ctx_path.p5_gap[11:4]_reg``
``th[7:0]``                the eight new flip-flops
=========================  ===============================================

For a stepped packet ``gap = udelta - 1``, and for every other class
``gap = 0``. With ``th`` not 0, ``16 * th`` is at least 16, so

``stepped and udelta > 16 * th``  equals  ``gap >= 16 * th``  equals
``gap[11:4] >= th``.

The new restart select is ``p4_check.restart or (th != 0 and gap[11:4] >=
th)``. Taking the term after the multiplexer gives the same value as the
RTL's term per candidate, because the multiplexer's select is the same
for all fields of ``p4_check``. Equivalence of the edited netlist with the
patched RTL is proved by sign-off (``equiv`` against the synthesized
patched RTL, ``rtl`` against the patched RTL).

The read data of the control register gains bits 31:24: ``cfg_data[31:24]``
in the cycle of a control write and ``th`` otherwise, like bits 3:0. The
registers that capture ``cfg_read_data[31:24]`` are found in the patched
synthesis, and their fan-in is copied from it.

3. Cells
========

==================================  ========  ===========================
Function                            Cells     Source
==================================  ========  ===========================
Threshold flip-flops                8         new SDFHx1 (no spare flops)
Threshold next state                8         new, or control spares
Zero test of ``th``                 about 7   control spares (NOR2, NAND2)
Comparison ``gap[11:4] >= th``      about 24  loop spares (XOR2, AOI21,
                                              OAI21, NAND2, NOR2, INV)
OR into the restart select          1 to 2    loop spares (NOR2, INV)
Read data bits 31:24                about 16  control spares (AO22), new
Timing repair                       up to 60  new buffers and resizes
==================================  ========  ===========================

The total stays below the 300 cells that the specification allows for
cells added or moved, timing repair included. Spare cells are used where
they stand; a spare that is used is connected, not moved. New cells are
placed in gaps left by removed fill, beside the cells they drive.

4. Clock leaf and scan
======================

The threshold flip-flops take the clock leaf net of the control register
flip-flops (``u_config.control_value[4]_reg`` and its neighbours), without
a new clock buffer, gate or resize. The clock tree stays as built.

They join the scan chain that holds ``u_config.control_value[8]_reg``,
directly behind it, in the order of their bits, so that the chain stays
within ``clk_core`` and keeps its scan-in and scan-out. That chain grows
by 8 flip-flops, which the scan shift check reads from the revision B
chain list.

5. Routing and sign-off
=======================

Every net, clock nets included, is routed again from its route guides
(``ECO_ROUTE_ALL=1``, ``flow/eco_route.tcl``), as in revision A's main
routing stage, which converges (run a3: 2 h 2 min). The clock nets keep
their guides and non-default rule, and the tree's cells stay where they
are; the skew is read again on the result. Routing only the changed nets
beside the kept wiring of the others was tried on revision A's timing
repair: holding the others as special nets left markers against them that
sign-off found (runs a3 and a4), and the router's incremental mode stopped
on two pins without access point (run a5), then took 30.5 min for its
first iteration and left 7,034 markers (run a7, runs/a4_routed_eco.rst).
Keeping only the clock wiring (run rb1) left about 2,900 M1 spacing
markers, nearly all naming a kept clock net, through three iterations
(runs/rb1_revb_route.rst). With no wiring kept, the router's own count
covers the whole design; the tiled check of ``flow/eco_check.tcl``, which
judges routing beside kept wiring, is not run in this mode, since it
counts drt::check_drc's false markers at its tiles' edges (183 on run a8's
signed-off database).

The edit stage writes the revision's routed database (``5_2_route.odb`` in
``build/revb``); extraction, the timing ECO in place (``flow/eco.tcl``:
flavour swaps that keep every wire) and the final stage then run there
through the same rules as revision A's.

Because every signal net is routed again, the edit also carries revision
A's open slew repair: the far loads of each net over the slew limit less
the design margin, on revision A's extracted wiring, get a buffer of their
own (``split_slew_loads``, ``flow/eco_slew.tcl``), as in run a4. These
buffers count among the cells added.

The routed database is extracted and timed at every corner and mode.
``signoff/greenbrier_eco.toml`` holds revision B's sign-off: the same
locked limits, a ``[frozen]`` table against revision A's final database
(clock tree, ports, pins, outline and placement, with the removed fill
listed as an exception with its reason), a goal of at most 300 cells added
or moved, and equivalence to the patched RTL.
