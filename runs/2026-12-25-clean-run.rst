..
   ==========================================================================
   2026-12-25-clean-run.rst : clean sign-off runs c7 and c8, ECO trials
   ==========================================================================

=====================================
Clean Sign-off Runs and the ECO Stage
=====================================

1. Run c7
=========

Run c7 is ``make signoff`` in a clean clone of f5d3786 with HOME unset, on
8 threads. It is the first run whose flow, ECO, final stage, sign-off and
own steps all ran once, in order, from an empty ``build/``. The flow reached
GDS in 94 minutes, of which detailed routing and its antenna rounds took
76::

   clock tree     221 delay buffers, 9 leaf buffers sized up for clock slew,
                  393 hold buffers (+5.4% area)
   global route   setup +0.21 ns, TNS 0, overflow 0
   route          0 router violations
   eco            setup 0.871 ns, hold 0.116 ns on its own extraction: kept
   final          design area 1,324,818 um2, 57% utilization

The sign-off verdict was SIGNOFF FAIL, 26 checks passing, with clocks and
electrical failed. DRC passed its 3 items in 6,657 s and LVS its 11 items
in 988 s, so the HOME that ``scripts/signoff.sh`` now sets cures the fault
of Magic that stopped LVS in c6.

.. table:: Sign-off of run c7

   ===========  ==============================================================
   Check        Result
   ===========  ==============================================================
   slack        pass: setup +0.745 ns (slow, func), hold +0.104 ns (fast)
   electrical   fail: u_buffer/u_sram A_ADDR[1] 0.6477 ns and A_MEN 0.6157 ns
                at the slow corner, against 0.5952 ns
   clocks       fail: port register 0.50093 ns after the mean at the slow
                corner, against 0.5 ns; the pending row of the clock-pin
                slew had nothing under it
   lvs          pass, 11 of 11 items
   drc          pass, 3 of 3 items
   ===========  ==============================================================

Every other check passed: design, size, structure, placement, bench,
crossings, antenna, equiv, grid, parasitics, corners, macros, coverage,
mutants, constrained, exceptions, sdc, gatesim, power, routing, ir, rtl and
goals. The clock-pin slew at the typical corner, open in c6 at 203.7 ps,
met 150 ps after ``flow/post_cts.tcl`` sized up 9 leaf buffers. Sign-off
fails a pending row with nothing under it, so that row was removed
(87f30da).

The own steps scan-sim, xcheck, xcheck-rtl, floorplan-scan, gds-layers and
clock-report passed.

.. table:: Clock trees of run c7 (``make clock-report``, func mode)

   =====================================  =========  =========
   Figure                                 Slow       Fast
   =====================================  =========  =========
   clk insertion delay (ns)               3.463      1.371
   clk arrival spread (ns)                1.579      0.593
   reg_clk insertion delay (ns)           0.825      0.342
   Smallest SRAM clock lead (ns)          1.155      0.455
   Clock buffers, clk and reg_clk         1,682      28
   =====================================  =========  =========

2. Causes of the two misses
===========================

The late port register is g_bin[2].u_bin/u_lane0/write_word[17], the head
of scan chain 0, so scan_in[0] makes it a port register in func mode. It
sits under two gate levels of a lane and was 0.492 ns after the mean on the
estimate after the tree, and 0.501 ns at sign-off.

The slow SRAM inputs are driven by two sg13g2_buf_1 that global-route repair
placed 224 um from the 2P SRAM's pin row. The flow's estimate read 0.45 ns
on them, its SPEF 0.587 ns, and sign-off 0.648 ns, with 12% more
capacitance at the slow corner.

Two changes (799a56b) address them:

* ``flow/port_skew.tcl`` finds the registers on port paths and sizes up the
  clock buffer of any that is later than a limit after its clock's mean,
  passing the step to the buffer above where the leaf is already
  sg13g2_buf_8. ``flow/post_cts.tcl`` applies it at 0.40 ns before timing
  repair, and the ECO at 0.45 ns on its extraction.
* The ECO holds SRAM inputs to 0.50 ns on its own extraction: a buffer
  driver is sized up, and any other driver gets a buffer beside the pin.

3. ECO trials
=============

The ECO stage had not converged on the routed database of v1 (trial e1,
312,374 violations after the first pass). Two trials on the routed layouts
of c6 and c7 converged.

.. table:: ECO trials on copies of routed databases (4 threads)

   =====  ======  ======================================  ========================  ====================
   Trial  Layout  Edits                                   Router violations         Antenna
   =====  ======  ======================================  ========================  ====================
   e2     c6      1 delay cell (hold margin set to        5,550, 641, 609, 10, 0    4 nets, 7 diodes,
                  0.12 ns for the trial)                                            then 0
   e3     c7      2 drivers sized, 1 buffer at an SRAM    5,792, 648, 633, 11, 0    0
                  input, 1 clock buffer for a port
                  register
   =====  ======  ======================================  ========================  ====================

Both routed 1,291 to 1,294 nets again, most of them the nets at the SRAM and
port pins that the router cannot read back. The antenna repair that the
route stage runs was added to the ECO after e2 (d7bcb06). The cause of the
non-convergence of e1 was not found.

``signoff run --only`` on the finished layouts:

.. table:: Partial sign-off of the ECO trials

   =====  ===============================================  ==========  =========
   Trial  Checks                                           Setup (ns)  Hold (ns)
   =====  ===============================================  ==========  =========
   e2     antenna, routing, slack, electrical: pass         +0.743     +0.092
   e3     antenna, routing, slack, electrical, clocks:      +0.728     +0.104
          pass
   =====  ===============================================  ==========  =========

On e3 every check that c7 failed passed. DRC and LVS were not run on the
trials.

4. Power
========

``make power-final`` in the clone of c7 failed on the one-start ratio, as
in c6. The power script at 3031db4 now charges each clock-tree cell to the
unit whose clock gate drives its branch. Run on the layout of c7::

   workload  14.814 mW
   idle      2.147 mW  14.5% of workload (limit 15%)
   onestart  10.066 mW  68.0% of workload (limit 65%)
   gated     4368 of 4438 flops, 98.4% (limit 90%)

.. table:: Standard-cell power of run c7 by part (mW)

   =======================================  ========  =========
   Part                                     Full      One start
   =======================================  ========  =========
   Lanes 0 and their clock branches         4.291     4.298
   Lanes 1 and their clock branches         3.903     0.013
   Bank port control and its branch         1.885     1.720
   Clock trunk and balancing delay buffers  1.098     1.098
   Differential unit and its branch         0.903     0.903
   Top-level hold and repair buffers        0.862     0.547
   Register file                            0.274     0.273
   =======================================  ========  =========

The plan's budget gave each slot 40% of full load and the shared logic 20%.
In c7 each slot draws 26 to 29%, and the shared logic and trunk about 45%.
The ratio needs about 1.25 mW less of the shared power. A clock tree with
sg13g2_buf_2 as its root and delay buffer (a CTS trial on the placement of
c6) gave 66.6% estimated at the tree, against 66.9% for the stock tree,
and was not kept. A second trial (p1) gave the banks' read, write and macro
address registers (27 flops a bin) leaf clock gates of their own, in a
scratch copy of the RTL whose twelve bench runs passed. Estimated at the tree
of its own placement, it read 66.6% (9.125 of 13.692 mW) against 66.9% (9.308
of 13.917 mW) for the tree of c7, whose final layout reads 1.1 points more.
It was not kept either. Both trials together give less than a point, so the
ratio needs a change to the shared units themselves, such as bank control
that runs at the RE rate and a trunk that balances the gated branches with
far fewer delay buffers. The miss stands in ``signoff/pending``.

5. Run c8
=========

Run c8 is ``make signoff`` in a clean clone of 87f30da, which holds the two
fixes of section 2, with HOME unset, on 8 threads. After the tree the flow
sized the clock buffers of the chain head twice (0.476 and 0.435 ns after
the mean on the estimate). The ECO stage then found one SRAM input over
0.50 ns on its extraction and nothing else::

   eco: before, setup 0.794 ns, hold 0.123 ns
   eco: u_buffer/u_sram/A_MEN slew 0.556 ns, driven by u_buffer/place13197/X
   eco: 0 clock buffers sized up for port registers
   eco: u_buffer/place13197 sized to sg13g2_buf_4
   eco: 1253 nets to route again
   eco: after, setup 0.798 ns, hold 0.125 ns

Its detailed route went from 5,692 violations to 0 in five passes, and one
antenna repair added a diode that a further route took to 0 in three. The
stage took 28 minutes.

The verdict of c8 is SIGNOFF PASS, with 28 checks passing and lock,
frozen, rebuilt, levels, faults and record not applicable (the clone has no
lock to compare, and the run wrote its figures with ``--record``). DRC
passed its 3 items in 7,244 s and LVS its 11 items in 1,132 s. The own
steps of c8 then passed, apart from power-final, which failed on the
one-start ratio alone, and the power and clock figures below are theirs.

.. table:: Runs c7 and c8

   =====================================  ============  ============
   Figure                                 c7            c8
   =====================================  ============  ============
   Sign-off checks passing                26            28
   Setup, slow, func (ns)                 +0.745        +0.580
   Hold, fast (ns)                        +0.104        +0.080
   Worst SRAM input slew, slow (ns)       0.648         passes
   Latest port register after the mean    0.501         passes
   (ns, slow)
   Design area (um2)                      1,324,818     1,324,858
   clk insertion delay, slow (ns)         3.463         3.443
   clk arrival spread, slow (ns)          1.579         1.600
   Smallest SRAM clock lead, slow (ns)    1.155         1.161
   Smallest SRAM clock lead, fast (ns)    0.455         0.456
   Full-load power, typical (mW)          14.814        14.819
   Idle ratio                             14.5%         14.5%
   One-start ratio                        68.0%         68.0%
   =====================================  ============  ============

6. What failed or went unchecked
================================

* c7 failed clocks and electrical at sign-off, as given above, and c8,
  with the fixes, passed every check.
* The one-start power ratio misses in both runs, with the cause in section
  4. Sign-off's own power check does not judge that ratio.
* Hold at sign-off fell from +0.104 ns in c7 to +0.080 ns in c8, and setup
  from +0.745 ns to +0.580 ns. The paths were not compared.
* The cause of the ECO's non-convergence in e1 is unknown.
