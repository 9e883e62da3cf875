.. ===========================================================================
.. a8_rvt_hold.rst : run a8, the hold miss closed by an RVT twin in place
.. ===========================================================================

###############################################################
Run a8: the last hold miss closed by an RVT twin, in place
###############################################################

Run a8 takes run a3's routed and extracted database (``5_2_route.odb``,
``5_2_route.spef``: synthesis to detailed routing unchanged, flow of
9463cdb) through the in-place timing ECO of commits e9133a8 to 36628ec,
then the final stage and the GDS stream (``make -o
build/greenbrier/5_2_route.odb -o build/greenbrier/5_2_route.spef
build/greenbrier/6_final.gds``, from a clean checkout of the commit). It
is revision A's current layout, in place of run a6.

Diagnosis
=========

Run a6 left one hold miss, -1.4 ps at SS in both modes on the path from
``scan_in[2]`` through its input buffer ``input7401`` (BUFx2, LVT) and
12.6 fF of wire to ``request[321]_reg/SI``, the first flop of chain 2 on
a late leaf of the request queue's gated tree. The path has no SLVT cell to
slow down, and a delay cell needs new routing, which runs a4, a5 and a7
did not bring to a clean result (``runs/a4_routed_eco.rst``). The kit's
RVT twin of the buffer has the same footprint, pins and layout apart from
its threshold implant, and is slower: a swap keeps every wire.

Fix
===

``flow/rvt.tcl`` adds the RVT views and LEF for the sessions from the ECO
stage on; synthesis and every stage up to routing still see LVT and SLVT
only, so their results stay as they were. The ECO stage reads the RVT LEF
and views after the routed database (views read ahead of a library are not
bound to its cells: a first trial crashed in ``swapMaster``), and its
hold pass in place now gives each cell on a path that misses hold the next
slower flavour (SLVT to LVT, LVT to RVT) where the pin has at least 100 ps
of setup slack. Flops, clock gates and clock buffers keep their flavour.
The GDS stream takes the RVT cells' layout.

Stage log (8 threads, 263 s):

.. code-block:: text

   Before the ECO: setup SS 4.4 ps, hold SS -2.5 ps, hold FF 4.1 ps, restart 72.5 ps, design violations 36
   Hold in place: input7401 from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_R
   Slew in place: load_slew7809 from BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL
   Slew in place: wire7914 from BUFx24_ASAP7_75t_L to BUFx24_ASAP7_75t_SL
   Slew in place: _112858_ from AND3x1_ASAP7_75t_L to AND3x1_ASAP7_75t_SL
   After 4 flavour swaps (1 for hold, 3 for slew): setup SS 4.4 ps, hold SS 9.2 ps,
     hold FF 7.3 ps, restart 72.5 ps, design violations 30

In sign-off's report the buffer's delay at SS went from 32.2 to 43.0 ps,
and the path from -1.4 to +10.2 ps.

A fault found by the own checks
===============================

The first final stage of run a8 sourced ``rvt.tcl`` ahead of
``extract.tcl``, which sources ``config.tcl`` again and so reset the view
lists: no RVT view was read, and the final stage wrote ``6_final.v``
without the RVT buffer, taking it for a physical cell. Sign-off passed
(it reads the database, not that netlist), but the own ``scan_shift``
check failed on chain 2 (202 wrong bits from shift cycle 2213), as it
must. ``rvt.tcl`` is now sourced after ``extract.tcl`` in the final stage
and in the clock and idle-power checks, and the final stage stops on any
cell other than fill, decap or tap without a timing view. The final stage
ran again (commit 36628ec): ``6_final.odb`` came out byte for byte the
same (md5 3bdae273...), the DEF the same, and ``6_final.v`` now holds
``input7401``. The GDS, streamed again from that DEF, has the same size and
another checksum; a third stream of the same DEF differed from it in 984
bytes, in runs of up to six that begin in the library's and the cells'
date fields.

Sign-off
========

``signoff run signoff/greenbrier.toml -j 8 --record`` (at commit
6dc0ff8, on the final database that the second final stage wrote again
byte for byte), with ``signoff/pending`` holding the two slew rows:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   OPEN  electrical   11 of 13 items passed
         fail slew/func/FF: 30 pins over; worst report_data[164]_reg/SE 0.3336 ns (at most 0.32) [open: ...]
         fail slew/shift/FF: 30 pins over; ... [open: ...]
   SIGNOFF OPEN greenbrier (not signed off): 27 passed; open: electrical

Setup at SS +4.4 ps (TT +154.1 ps on output paths and +168.4 inside, FF
+210.4 and +239.1), hold +10.2 ps at SS, +7.7 at TT and +7.4 at FF, all on
the same ``scan_in[2]`` path, in both modes; shift setup +976.1 ps at SS.
Power 59.1 mW on the workload. Routing, DRC, LVS, equivalence, gate-level
simulation, IR drop and the other checks pass, as in run a6.

Open
====

The 30 scan-enable pins at FF (worst 333.6 ps) need the slew split and its
routing; revision B's ECO, which routes every signal net again, carries the
split (``flow/eco_revb.tcl``).
