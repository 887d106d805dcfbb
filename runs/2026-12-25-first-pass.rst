..
   ==========================================================================
   2026-12-25-first-pass.rst : first pass to GDS and sign-off in both modes
   ==========================================================================

=========================================
First Pass to GDS and Sign-off, BINS = 3
=========================================

1. Runs
=======

Three runs of the flow took the frozen RTL of commit 0269cc9 past placement,
each on 8 threads. Run f1 continued the placement of the earlier outline
(1,851 x 1,234 um) with the flow of 26b0fb2 and was used to judge the clock
tree and routing. Runs c3 and c5 are ``make signoff`` in clean clones of
b898ad4 and 9af83a8 on the frozen outline (core 1,867.20 x 1,243.62 um, rows
1,867.20 x 1,239.84 um, die 1,887.20 x 1,263.62 um). Run c5 ran to the end,
and its figures are the ones recorded in the README and in ``runs.rst``. Its
log is ``build/signoff-steps/summary.txt`` of that clone.

2. Clock tree
=============

The macro clock pins leave the tree builder's sinks before the tree is built
and are hung on the clk trunk afterwards by ``flow/macro_clock.tcl``. On the
placement of f1 this took the hold buffers of the tree from 611 (stock tree,
earlier trial) to 68, with no setup miss after the tree. The lead measured by
``make clock-report`` on the final layout of c5, against the mean register
arrival, is given below.

.. table:: SRAM clock lead on the final layout of c5

   ======  ===============  ===============  ===========
   Corner  Smallest lead    Required         Verdict
   ======  ===============  ===============  ===========
   slow    1.279 ns         0.80 ns          pass
   fast    0.556 ns         0.35 ns          pass
   ======  ===============  ===============  ===========

3. Scan enable and antennas
===========================

In f1 the scan enable reached 4,577 flops from its port without a buffer,
because the functional SDC holds it low and repair leaves a constant net
alone. Each antenna check then took about ten minutes, which explains the
antenna repair at global routing that never ended in the earlier trial. The
flow now reads ``flow/rcb_flow.sdc``, which leaves scan_en free. In c5 the
antenna repair after detailed routing found 39 violations and left none after
one round, and the whole route stage took 68 minutes against 111 in f1.

4. Hold after routing
=====================

In c3, with a hold margin of 0.05 ns, the extracted routed design missed hold
by up to 0.316 ns at the slow corner (78 endpoints) and 0.189 ns at the fast
corner (140), mostly from Q to SCD along the chains. The extracted clock
tree is 0.55 ns faster on average than the placement estimate, and the
estimate is off by -0.30 to +0.34 ns from flop to flop (1st to 99th
percentile), so the repair before routing worked against the wrong skew::

   == slow hold   WNS -0.316 TNS -8.326
   == fast hold   WNS -0.189 TNS -8.202
   placement estimate, platform RC: mean offset 0.548, deviation p1 -0.303 p99 0.340

The ECO stage failed on that database in three ways, in turn: the resizer's
hold repair inserted no buffer, the incremental global route stopped on
congestion, and the detailed router stopped on non-orthogonal jogs at the
off-grid macro pins (DRT-1010). With delay cells placed by script and those
nets routed again, the detailed router began at 294,000 violations and did
not converge. Run c5 therefore repairs hold to a margin of 0.4 ns before
routing: 6,836 endpoints were inside that margin after the tree, the repair
added 7.3% to the design area, and the final utilization is 60.7% against
the 56% of the outline. The ECO stage of c5 found 3 pins under its 0.05 ns
margin (worst -0.056 ns on its own extraction), and its detailed route of the
changed nets again began at 200,000 violations, so it was stopped after 486 s
and the routed database was kept.

5. Sign-off of c5
=================

``signoff run signoff/rcb.toml`` ran every check in both modes on the final
layout of c5.

The run took 93 minutes, most of it in the extra DRC rule sets, and ended
in SIGNOFF FAIL. The lock check had no locked copy to compare with in the
clone, and is run by ``make test``::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  placement    3 of 3 items passed, 56 s
   PASS  bench        16 of 16 items passed, 59 s
   PASS  antenna      1 of 1 items passed, 100 s
   PASS  crossings    10 of 10 items passed, 100 s
   PASS  parasitics   3 of 3 items passed, 110 s
   FAIL  electrical   8 of 19 items passed, 113 s
   PASS  grid         7 of 7 items passed, 114 s
   FAIL  slack        38 of 39 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 154 s
   PASS  corners      12 of 12 items passed, 158 s
   PASS  macros       11 of 11 items passed, 175 s
   PASS  constrained  19 of 19 items passed, 201 s
   PASS  clocks       16 of 16 items passed, 201 s
   PASS  exceptions   3 of 3 items passed, 202 s
   PASS  coverage     3 of 3 items passed, 202 s
   PASS  sdc          23 of 23 items passed, 202 s
   PASS  mutants      2 of 2 items passed, 230 s
   PASS  gatesim      24 of 24 items passed, 286 s
   PASS  power        4 of 4 items passed, 404 s
   PASS  ir           2 of 2 items passed, 540 s
   PASS  routing      6 of 6 items passed, 576 s
   PASS  rtl          7 of 7 items passed, 618 s
   PASS  lvs          11 of 11 items passed, 952 s
   PASS  drc          3 of 3 items passed, 5586 s
   PASS  goals        1 of 1 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL rcb (not signed off): 26 passed; failed: slack, electrical, record;
        not applicable: lock, frozen, rebuilt, levels, faults

   fail setup/func/slow_1p08V_125C: -3.4641 ns, read_q[0] to write_word[6] of
        bin 0 lane 1; 88 of 9469 endpoints miss, by 71.11 ns in all
   fail slew/func/slow_1p08V_125C: bank 0 A_BM[48] 0.8349 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: bank 2 A_DOUT[12] 79.76 fF (at most 64)
   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0] ...

The setup miss comes from the wire model. The flow repairs against the
placement and global-route estimates, and the ECO and clock scripts against
an extraction held in the timer's memory. Both leave out the coupling
capacitance that the written SPEF carries, which sign-off reads as load. On
the final layout of c5 the same extraction gives these two results::

   == in memory setup WNS 1.105
   == spef read back setup WNS -2.653
   0.0140  ...  rebuffer19563/X (sg13g2_buf_8)     in memory
   0.0765  ...  rebuffer19563/X (sg13g2_buf_8)     SPEF read back

The loads on the lane logic are two to five times what the flow saw, and
sign-off adds 12% for the slow corner. The worst path runs from a lane's
read register through its saturating adder to the write word, 22 cells at
the slow corner, and carries one of the hold delay cells of section 4.

6. Power
========

``make power-final`` on the final layout of c5, at the typical corner with
the flow's SPEF, misses both ratios::

   workload  21.878 mW
   idle      4.800 mW  21.9% of workload (limit 15%)
   onestart  15.669 mW  71.6% of workload (limit 65%)
   gated     4368 of 4438 flops, 98.4% (limit 90%)
   operands  0 idle toggles, 0 operands not exercised

The estimate on the placement of 0269cc9 read 6.3% and 64.4%, but it had no
clock tree. The tree now draws 7.550 mW at full load (34.5% of it) and 1.716 mW
when idle, and the repair buffers and glue outside the units 1.739 mW when
idle. The trunk to the 137 clock gates and the tree builder's delay buffers
and dummy loads, which balance the gated branches against the free ones,
toggle in every cycle.

7. What failed or went unchecked
================================

* Setup at the slow corner in func, the macro pin slew and capacitance
  limits, the scan output port buffers and the power ratios are misses and
  stand in ``signoff/pending`` with their figures.
* The ECO stage does not converge on a routed database and stood in for no
  repair in c5.
* The clock, power and GDS layer scripts were committed after the clone of
  c5 was taken, so they ran from the working tree on the results of c5
  (``make clock-report gds-layers power-final FLOW_WORK=...``), not inside
  its ``make signoff``, whose steps for them failed as missing targets.
* ``record`` fails because ``runs/signoff.csv`` has no reference row yet.
  It is written by a run with ``--record`` once the figures are worth
  keeping.
* The own steps of ``make signoff`` in c5: scan-sim, xcheck, xcheck-rtl,
  layout-image and handoff passed, floorplan-scan failed on its
  utilization band, and gds-layers, clock-report and power-final failed
  as missing targets.
* The floorplan and scan check on the final layout fails its utilization
  band (60.7% against 48% to 58%) and passes everything else.
* The hold margin of 0.4 ns is a blunt fix. The next run calibrates the
  flow's wire capacitance against sign-off's SPEF and drops it.
