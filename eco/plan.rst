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
for all fields of ``p4_check``. Sign-off compares the edited netlist with
the synthesized patched RTL (``equiv``) and with the patched RTL
(``rtl``). The registers whose next states ``equiv`` leaves undecided
(the ``tool:`` row of signoff/pending) are proved by ``make
equiv_points``, which takes them from that sign-off run's own report.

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

Only the changed nets are routed again: the nets whose pins the edit
changed, those whose M1 to M3 wiring lies within 0.5 um of a changed cell
or of a pin that moved to another net (their wires may block the new pins'
access), and the nets of any pin that the router finds without access
point (``flow/eco_route.tcl``). Every other net, clock nets included,
keeps its wiring as a regular net, which the router judges in every rule
over the whole die. Two traps of the router beside kept wiring are mended
there (run rb3, ``runs/rb3_revb_incremental.rst``): the clock tree's
non-default rule, which the router applies to every shape of a kept clock
net, pin-access vias included, is taken off the kept nets while the router
runs and put back after it; and pins without access point (DRT-1231) free
their nets and the router runs again. Runs rb1, rb2 and release run r1
routed every net again from its guides (``ECO_ROUTE_ALL=1``), since
routing beside kept wiring had not converged (runs a5, a7 and rb1); those
runs' M1 markers were the clock rule's. If the routing beside kept wiring
ends with markers, the stage frees every net and routes them all again
from their guides, once (commit ce96825, after run r2's revision A ECO
stayed at 102 markers beside kept wiring). Since commit bd4b873 each
restart runs in a new session (``flow/eco_sessions.sh``): a stop on pins
without access point ends the session, and the next one frees those nets
from its start; markers at the end give a session that routes every net.
In run r3 the router, called again in the same session after three such
stops, ended at 374 markers, and at the same 374 with every net routed
again; the same stage in a new session with the three stops' nets freed
from the start routed clean (``runs/r3_release_attempt.rst``). Release run
r4 was the first to route through ``flow/eco_sessions.sh``: revision A's
ECO stopped on a pin without access point in three sessions and routed
clean in the fourth; revision B's edit stopped on one scan-enable pin in
its first session and routed clean in the second (1,273 nets routed,
82,144 kept; ``runs/r4_release.rst``).

The edit stage writes the revision's routed database (``5_2_route.odb`` in
``build/revb``); extraction, the timing ECO in place (``flow/eco.tcl``:
flavour swaps that keep every wire) and the final stage then run there
through the same rules as revision A's.

The edit also carries revision A's slew repair: the far loads of each net over the slew limit less
the design margin, on revision A's extracted wiring, get a buffer of their
own (``split_slew_loads``, ``flow/eco_slew.tcl``), as in run a4. These
buffers count among the cells added.

The routed database is extracted and timed at every corner and mode.
``signoff/greenbrier_eco.toml`` holds revision B's sign-off: the same
locked limits, a ``[frozen]`` table against revision A's final database
(clock tree, ports, pins, outline and placement, with the eight new
flip-flops and the removed tie cells of the used spares listed as
exceptions with their reason), a goal of at most 300 cells added
or moved, and equivalence to the patched RTL.
