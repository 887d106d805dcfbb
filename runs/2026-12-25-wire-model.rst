..
   ==========================================================================
   2026-12-25-wire-model.rst : flow wire model fitted to the extraction
   ==========================================================================

=================================
Wire Model and Clock Buffer Runs
=================================

1. Cause of the setup miss of c5
================================

Run c5 closed setup at +0.006 ns in the flow's repair after global routing
and missed it by 3.464 ns at sign-off. The same routed database was timed
again at the slow corner with ideal and propagated clocks, once for each
source of parasitics, to find where the flow's view parted from sign-off's.

.. table:: Worst setup slack of the c5 netlist by source of parasitics

   ==========================================  ===============  ========
   Parasitics                                  Database         WNS (ns)
   ==========================================  ===============  ========
   Flow repair, global-route estimate          5_1_grt.odb      +0.006
   Global route again, platform layer RC       5_1_grt.odb      -0.98
   Placement estimate, platform RC             5_1_grt.odb      -1.78
   Global route again, fitted layer RC         5_1_grt.odb      -2.29
   Flow's own SPEF (6_final.spef)              6_final.odb      -2.60
   Sign-off extraction                         6_final.odb      -3.46
   ==========================================  ===============  ========

Compared net by net with the sign-off SPEF, the global-route estimate
with the platform's layer RC read nets above 50 fF at 0.67 to 0.74 of their
extracted load and nets below 5 fF at twice theirs. The worst path (lane 1
of bin 0, read_q[0] to write_word[6], a 17-bit add and saturation) crosses
nets of 30 to 60 fF, and arrived 3.6 ns earlier in the flow's estimate than
in the placement estimate. The flow's own SPEF differs from sign-off's only
in the via resistance (2 ohm in the platform's file, 20 ohm in the kit's
LEF and in sign-off).

2. Fit
======

``make wire-model`` times the final layout with the sign-off SPEF, takes
the wire capacitance of each routed signal net, and fits capacitance and
resistance per micron of each layer against the routed length in the DEF.
On c5 (56,006 nets)::

   layer       length (um)   C (pF/um)  R (ohm/um)
   Metal2           542399   1.614e-04       0.441
   Metal3           889469   1.908e-04       0.441
   Metal4           368659   1.565e-04       0.432
   Metal5           520680   1.761e-04       0.440
   TopMetal1           916   9.145e-05
   via                                        20.1

The platform's values for Metal5 are 0.857e-04 pF/um and 2 ohm a via.
``flow/layer_rc.tcl`` holds the fit with about 10% added, and the flow
reads it as LAYER_PARASITICS_FILE. With the fit, global route read nets of
50 fF and more within 1% of the extraction in sum, and small nets 2 times
over.

3. Runs
=======

All runs were made from the working tree of d207167 with the new wire model,
a hold margin of 0.15 ns and a setup margin of 0.3 ns, on 7 threads each.

.. table:: Trial runs of the wire model and the clock buffers

   =====  ==============  ================  ==========  ==========  ========
   Run    Place density   Tree buffers      GRT WNS     Sign-off    Hold
   =====  ==============  ================  ==========  ==========  ========
   v1     0.60            buf_2, 4, 8       +0.298      +0.694      +0.018
   v2     0.70            buf_2, 4, 8       +0.336      n/r         n/r
   cA     0.70            buf_2, 4          n/r         n/r         n/r
   =====  ==============  ================  ==========  ==========  ========

Run v1 was routed with no violation (one antenna round) and finished, and
``signoff run --only slack,electrical`` on it passed every slack and
electrical item except the scan_out port buffers. Utilization was 55%,
against 60.7% in c5. Run v2 was stopped in its third antenna round, and cA
ran to the clock tree only, for power. The tightest hold at sign-off in v1
was 0.018 ns at the fast corner, on scan paths from one bin's bank to the
next bin's lane, so the hold margin of the flow was raised to 0.25 ns.

4. Clock buffers and power
==========================

With no buffer list, the tree builder used sg13g2_buf_16 everywhere. In the
idle run of c5 the 188 delay buffers that balance the gated branches drew
2.34 mW and the rest of the tree 1.7 mW, of a total of 4.8 mW, because they
sit above the clock gates and toggle in every cycle. The power script on the
tree of cA (typical corner, placement estimate) gave::

   workload  13.279 mW
   idle      1.684 mW  12.7% of workload (limit 15%)
   onestart  8.918 mW  67.2% of workload (limit 65%)

against 21.9% and 71.6% in c5, and 17.3% and 69.3% on v2 with buf_8 in the
list. The option -delay_buffer_derate 0.5 left the number of delay buffers
unchanged (202), so it was not kept.

5. ECO trial
============

The ECO stage now runs a global route of the whole design before its
incremental one, so that every net has guides, and keeps no patch that the
router leaves with violations. On a copy of v1 with a hold margin of 0.1 ns
it found 13 pins under the margin on its own extraction (setup 0.956 ns,
hold 0.047 ns), placed 13 delay cells and routed 1,379 nets again. The
detailed router read 391,871 guides and still began at 312,374 violations,
as in c3 and c5, and was stopped after 10 minutes at 307,547. The cause is
not known; the router appears to route every net again in a new session.

6. Run c6
=========

Run c6 is ``make signoff`` in a clean clone of 5d87eac with an empty HOME,
on 8 threads (the first attempt, at a6ffc04, stopped after 93 s because ODB
refuses a connection to the dont_touch scan_out buffers). The flow reached
GDS in 73 minutes::

   global route   setup +0.246 ns, hold +0.250 ns, overflow 0, 57% utilization
   clock tree     221 delay buffers, 2,795 hold buffers (+5.3% area)
   route          0 router violations, antenna rounds of 115 and 7 diodes
   eco            setup 0.931 ns, hold 0.111 ns on its own extraction: kept

Sign-off of that layout failed routing with 8,099 Metal2, 1,087 Metal3 and
477 Metal4 minimum-area errors and a crash of the LVS extraction. The ECO
stage had written the database back after extract_parasitics, which drops
the router's patches (sign-off notes that no wire had a patch). The run was
stopped, the ECO stage changed to extract in a session of its own and to
copy the routed database when nothing misses (11db584), the routed database
of c6 restored from its saved copy, and ``make signoff`` run again in the
same clone at f62ff2d, which repeats the ECO and final stages and every
check. Its results are given below.

.. table:: Sign-off of run c6 after the re-finish

   ===========  ==========================================================
   Check        Result
   ===========  ==========================================================
   slack        pass: setup +0.732 ns (slow, func), hold +0.093 ns (fast)
   electrical   pass: slew, capacitance, fanout and port buffers
   routing      pass
   clocks       open: clock-pin slew 203.7 ps at typical on 20 pins
   lvs          error: Magic stopped with a segmentation fault
   drc          pass, 3 of 3 items in 7,334 s
   ===========  ==========================================================

The verdict was SIGNOFF FAIL, 26 checks passing, lvs failed and clocks
open. Every other check passed (design, size, structure, placement, bench,
antenna, crossings, grid, equiv, parasitics, corners, macros, coverage,
constrained, sdc, exceptions, mutants, gatesim, power, ir, rtl). Magic's
LVS extraction stops with a segmentation fault whenever HOME is unset, as
in this clone, and runs to the end with HOME set. ``signoff run --only lvs``
with HOME set on the same layout passed all 11 items in 809 s, and
``scripts/signoff.sh`` now sets HOME itself.

The project's own steps were run on the same layout in the clone while
sign-off ran: scan-sim, xcheck, xcheck-rtl, the floorplan and scan check
(57.2% of the rows), gds-layers, clock-report and handoff passed, and
power-final failed on the one-start ratio::

   workload  14.796 mW
   idle      2.144 mW  14.5% of workload (limit 15%)
   onestart  10.066 mW  68.0% of workload (limit 65%)
   gated     4368 of 4438 flops, 98.4% (limit 90%)

The clock-pin slew at the typical corner is a sign-off rule that the
tree of sg13g2_buf_2 and _4 breaks behind weak leaf buffers. A tree of
sg13g2_buf_4 and _8 met it on the placement of c6 (105 ps estimated) but
put idle power at 16.6%. ``flow/post_cts.tcl`` now sizes up only the leaf
buffers whose clock pins are slow, 9 on the placement of c6, which gave
123 ps with the power ratios unchanged (12.1% and 66.9% estimated at the
tree). No routed run has that change yet.


7. What failed or went unchecked
================================

* The flow stages up to routing of c6 were not rebuilt after the ECO fix,
  since the fix touches only the stage after them.

* The ECO stage still does not converge, and stands in ``signoff/pending``.

* Run v2 was not routed to the end, and its sign-off timing was not read.
* The power figures of this record rest on the placement estimate, not on
  extraction.
* The lanes of one start draw 51.5% of full load in cA, and the rest runs
  in both runs, so the one-start ratio stays over its 65% limit.
