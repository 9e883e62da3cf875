.. ===========================================================================
.. design_review.rst : findings of the plan reviews and their cover
.. ===========================================================================

############################
Greenbrier-VQA Design Review
############################

1. Method
=========

The plan was reviewed against the requirements alone, in passes over
ordinary operation, limits and mode changes, and budgets. A second review of
the plan added cases R1 to R5. Each finding below gives the failing case,
its severity, the fix now in the specification, and the bench run or
flow run that covers it. Bench runs are named by their ``+test=`` argument.

2. Findings
===========

The table below lists every finding.

====  ========  ======================================================  ==============================================================  ==================================
No.   Severity  Failing case                                            Fix                                                             Cover
====  ========  ======================================================  ==============================================================  ==================================
1     high      Churn held two report credits for about 20 cycles per   One report per operation (handover carries the victim's         ``churn``: every descriptor an
                operation, so intake fell to 0.40 per cycle             summary), queue ahead of a scorer that stalls as a whole        evicting miss, 937 per 1,000
2     high      Resets broke the time-of-day crossing: stale time kept  Core-side flag synchronizer without reset, last-seen flag        ``resets``: each reset alone and
                valid, a torn snapshot captured after a reset           follows it in reset, own synchronizer for ``rst_tod_n``          together at every snapshot phase
3     high      The scanner deferred every visit to a busy set, so a    Defer aging only for a younger hit or victim pick; interim      ``aging``: busy stream with idle
                busy stream never reported and idle ones never aged     reports always go; counts close at half range                   streams in its set
4     high      192 bits could not hold the RFC state (8-bit bad_seq,   16-bit bad_seq, single-loss and loss-seen flags, widths from    ``sequence``: the RFC histories,
                equal fields for different RFC 3611 histories)          the most one update adds, interval close at half range          one jump of 299, 2,560 packets
5     medium    A descriptor was accepted at the reset edge             Port gates ANDed with the synchronized reset after their        ``resets``: reset inside an
                                                                        registers                                                       accepting cycle, first access
6     medium    A profile write reached reports of earlier operations   Profile fields read at P5 and carried with the request          ``config``: write behind a
                                                                                                                                        reporting packet and a scan slot
7     medium    The revision B threshold fired at 0, on reorders and    Term true only for threshold not 0 and 16 times it below a      revision B bench: thresholds 0, 1,
                on rejected jumps                                       forward jump below MAX_DROPOUT                                  187, 188, 255
8     medium    Sign-off loads the grid with 40 to 89 mW of macro       Per-macro clock gating; grid sized for Liberty power plus       run a1: macros 41.0 of 59.0 mW,
                power against 21 mW planned                             1.5 mW a macro, fed at the M9 strap ends                        IR drop 1.42%
9     low       Late discards did not reach the burst/gap model         A late discard counts as a loss in the same cycle               ``playout``: late packets inside
                                                                                                                                        and outside bursts
10    low       A scan slot during a configuration drain read old       Scan operations read no setting before P5                       ``config``
                settings
R1    high      The derived c11 was wrong after an interval close or    c11 stored (10 bits), counted as packets arrive; ``pkt``        ``sequence``: close in the middle
                a restart, and could go negative                        survives a close                                                of a gap
R2    high      Asynchronously asserted resets reached running port     Two plain flip-flops per reset and domain, synchronous          ``resets``: assertion at several
                gates and the time capture inside a setup window        assertion and release                                           offsets in an accepting cycle
R3    medium    A 16-bit playout transit wrapped, so packets 728 to     Reference kept in units of 8 ticks, compared with a 19-bit      ``playout``: 90 kHz stream
                828 ms late counted as on time                          transit divided by 8 (2.9 s range at 90 kHz)                    delayed 364 to 828 ms
R4    medium    A codec change kept transits in the old clock units,    A profile-index change restarts jitter, burst/gap and playout   ``playout``: 16 kHz to 8 kHz
                so every later packet counted as late                   references in the same update                                   change within a stream
R5    medium    The revision B restart would clear a video stream's     Restart clears loss-model fields only unless the context is     ``video`` and the revision B bench
                frame-loss counts                                       video before and after
R6    low       Intake with a skid buffer needs a stall path from       ``desc_tready`` registered from conditions known a cycle        ``workload``, ``config``,
                the credit and drain logic                              ahead (slot, drain, credit); no skid buffer                     ``backpressure``
====  ========  ======================================================  ==============================================================  ==================================

One point was questioned and is not a fault. ``PROFILE_ENTRIES`` is set
after the first synthesis to bring the block nearest 50,000 cells. This
stands, because the requirements name it as the sizing parameter with its
range, and every entry holds a codec profile.

3. Review of the revision B ECO plan
====================================

The plan of the functional ECO (eco/plan.rst: RTL patch, netlist edit,
spare cells, clock leaf and scan position) was read by a reviewer who had
only that plan and the two specification documents, before the netlist
edit was written. The findings and what answers each are listed below.

====  ==============  ==============================================  ==============================================================
No.   Severity        Finding                                         Resolution
====  ==============  ==============================================  ==============================================================
E1    error           Whether the nets at the P5 register inputs      ``p4_check`` is the output of the candidate multiplexer, whose
                      hold the candidate chosen at every forwarding   second input is the forwarded context of distances 1 to 3;
                      distance was not shown                          the revision B bench covers distances 1, 2, 3 and 4
E2    risk            "gap is 0 for every other class" rested on      The RTL gives ``gap = stepped ? udelta - 1 : 0`` with
                      the plan's word                                 ``1 <= udelta < 3000`` when stepped; equivalence of the edited
                                                                      netlist with the patched RTL is proved by sign-off
E3    error           The pin that the OR drives, and every user of   The OR goes between the driver of the restart select and all
                      the restart select, were not named              its loads; in run a1 that net has one load,
                                                                      ``u_ctx_path.p5_restart_reg/D``, whose one register feeds
                                                                      every user
E4    risk            Timing of the new path was unknown              Run a1 at SS: +223.6 ps at ``p5_restart_reg/D``, +46.9 to
                                                                      +110.7 ps at ``p5_gap[11:4]_reg/D``; the term lands on
                                                                      ``p5_restart_reg/D``, and the restart-controlled endpoints
                                                                      keep their 50 ps margin for the OR's load
E5    risk            The read path of bits 31:24 might lack storage  The profile read-back already uses bits 31:24 of the
                      in revision A                                   configuration response, so the storage exists; the edit adds
                                                                      the control register's term at the same place
E6    risk            The 16 control spares may not cover the zero    New cells take what the spares cannot; the edit's report
                      test, next state and read data                  lists spares used and cells added against the 300-cell limit
E7    clarification   Polarity of the SDFH flip-flops and their cell  The next-state logic is copied in form from an existing
                      flavour                                         control bit; the flops are SDFHx1_ASAP7_75t_L like it
E8    risk            Eight more sinks on the control register's      The leaf is taken from ``u_config.control_value[8]_reg``; skew
                      leaf change its load and skew                   and clock slew are measured on revision B by the same checks
                                                                      as revision A
E9    clarification   One chain grows by 8, and shift hold into and   Chain lengths of revision B are reported; the scan shift check
                      out of the new flops                            runs through every chain; shift hold is timed by sign-off
E10   clarification   Exceptions of the frozen comparison and how     Listed with reasons in ``signoff/greenbrier_eco.toml``; the
                      cells are counted                               300-cell limit is a goal on cells added and moved
E11   risk            Equivalence scope                               Sign-off compares the edited netlist with the resynthesized
                                                                      patched RTL (``equiv``) and the patched RTL (``rtl``);
                                                                      ``make equiv_points`` proves the registers that ``equiv``
                                                                      leaves undecided, read from that run's report; gate-level
                                                                      simulation runs the revision B bench on it
E12   clarification   What the bench needs                            Covered by the revision B cases of ``eco/tb.patch``
E13   clarification   Video behaviour on a dropout restart read two   Section 12 of the interface now says that a context that is
                      ways                                            video before and after keeps its frame counts and counts the
                                                                      jump in them
====  ==============  ==============================================  ==============================================================

4. Findings from the reading of run a1
======================================

A reading of run a1's layout and reports gave the findings below. Each
names the run that answers it and its state. The records are
runs/a2_closure.rst, runs/a3_closure.rst, runs/a4_routed_eco.rst,
runs/a8_rvt_hold.rst, runs/a9_eco_route.rst, runs/rb1_revb_route.rst,
runs/rb2_revb_layout.rst, runs/r1_release.rst, runs/rb3_revb_incremental.rst,
runs/r2_release_attempt.rst, runs/r3_release_attempt.rst, runs/r4_release.rst,
runs/l6_two_skew_figures.rst
and runs/l8_route_markers.rst.

====  ==============================================  ==============================================================  ========
No.   Finding                                         Fix and measure                                                 State
====  ==============================================  ==============================================================  ========
L1    13,774 timing-repair buffers after the tree,    Chains ordered by clock leaf after the tree: links between      fixed
      most on scan links between clock leaves         leaves 15,588 to 2,649, hold cells after global route 11,248
                                                      to 6,705 (run a2)
L2    Margin given away after placement               20 ps setup margin at the tree and global route, 60 ps on the   fixed
                                                      restart-controlled registers, 15 ps hold: restart endpoints
                                                      +62.8 ps extracted (run a2)
L3    The post-route ECO lost the routed wiring       Routed repair (eco_route.tcl) with a closing check in a         open
                                                      session of its own: holding other nets as special nets left
                                                      74 (run a3) and 366 (run a4) sign-off routing markers against
                                                      them; incremental routing beside their regular wiring stopped
                                                      on two pins without access point (DRT-1231) in every
                                                      attempt of run a5; with their nets freed (run a7) no
                                                      DRT-1231, 7,034 markers after 30 min, stopped. The chain
                                                      repairs in place, now with RVT twins for hold (run a8: last
                                                      hold miss closed). Every signal net routed again with clock
                                                      wiring kept (run rb1): about 2,900 M1 spacing markers stayed
                                                      through three iterations, stopped. Every net, clock nets
                                                      too, routed again from the guides (run rb2, revision B):
                                                      0 markers in 2 h 47 min, sign-off routing and DRC pass.
                                                      Revision A's chain now does the same in a first ECO stage
                                                      and swaps in place on its extraction (run a9: 0 markers
                                                      in 2 h 41 min, SIGNOFF PASS). In the release run (run r1)
                                                      the extracted database had one design violation, so both
                                                      passes swapped in place only (2 Vt twins, no net rerouted,
                                                      every wire kept) and it signed off. Both faults of the
                                                      routing beside kept wiring traced (run rb3): the clock
                                                      rule applied to kept clock vias, and pin access lost on two
                                                      untouched scan-enable pins; mended in eco_route.tcl, and
                                                      revision B's edit routed 3,492 of 82,704 nets, every other
                                                      net keeping its wiring (0 markers in 23 min, sign-off
                                                      3,429 nets rerouted). Revision A's routed pass with the
                                                      mended routing (run r2, 18 new cells): stopped twice on
                                                      pins without access point, then 102 markers for 60
                                                      iterations; once more with those nets freed first, 0
                                                      markers in 27 min and SIGNOFF PASS (seeded build). Both
                                                      chains now route incrementally and fall back to every
                                                      net where that does not end clean. Release run r3:
                                                      three stops on pins without access point, then 374
                                                      markers, and the fallback in the same session ended
                                                      at the same 374; the stage in a new session with the
                                                      stops' nets freed from the start: 0 markers in 18 min.
                                                      Every restart now runs in a new session
                                                      (eco_sessions.sh). Release run r4: revision A's ECO
                                                      stopped on a pin without access point in each of
                                                      three sessions, and the fourth, with those three
                                                      nets freed from its start, routed 2,550 nets beside
                                                      80,799 kept ones to 0 markers; SIGNOFF PASS.
                                                      Revision B's edit stopped once on a scan-enable
                                                      pin and routed 1,273 nets beside 82,144 kept ones
                                                      in its second session (0 markers). Both revisions
                                                      of a release run now keep the wiring of every
                                                      unchanged net. Open: three new sessions for three
                                                      pins, found one a session (1 h 30 min)
L4    58 pins over the Liberty slew at SS             repair_design with 15% margin after global route; the ECO's     fixed
                                                      in-place SLVT swap of the driver of each pin over the limit
                                                      (run a6); 30 scan-enable pins at FF (run a8) need new
                                                      buffers: the slew split on extracted wiring closed them in
                                                      run a4, whose routing failed sign-off; with every net
                                                      routed again after it, met at every corner in revision B
                                                      (run rb2) and revision A (run a9: worst 293.0 ps at FF).
                                                      The repair after global route passed over the scan-enable
                                                      nets, which the func SDC holds constant; with scan_en and
                                                      scan_mode freed while it runs, the extracted database had
                                                      1 design violation instead of run a3's 36, closed in place
                                                      (run r1: worst 313.9 ps at FF, no repair with new cells)
L5    Shift-mode hold missed by 281.5 ps on the raw   Shift SDC's hold repair in a session of its own after each      fixed
      resets                                          repair; run a2's shift hold at SS is its func miss at a
                                                      scan input (-3.6 ps), the resets are met
L6    Two skew figures (100.2 and 69.5 ps)            The own clock report extracted and never read the SPEF back;    fixed
                                                      both read the sign-off SPEF now (run a1: 69.5 ps)
L7    Floorplan against the data flow                 The worst paths at placement do not run between the loop and    not done
                                                      the queue, so no region was written; margins took the step
L8    First routing iteration left 25,742             Fewer hold cells and freer M2 and M3 left 25,598 (run a2) and   open
      violations on M2                                25,214 (run a3); run r1 25,604. Mapped (make route_markers):
                                                      half the markers lie in the fifth of the core above 65% local
                                                      utilization, mostly M2 pin access; 98.8% of the cells they
                                                      name are flip-flops, none a hold cell; scan-enable nets of
                                                      about 80 loads are the signal nets most named. The fix (flop
                                                      padding or lower local density, smaller scan-enable fanout)
                                                      changes placement and was not run
====  ==============================================  ==============================================================  ========

Run a2 itself failed equivalence: the scan order moved a buffer that drove
both the end of chain 7 and the core reset, and 790 registers then saw a
flop's output as their reset. The order now walks back from a scan output
only through buffers that serve nothing else, and checks that every
functional input keeps its driver (seen to fail on that fault).
