..
   ==========================================================================
   2026-12-25-closing-run.rst : closing runs c9 to c12
   ==========================================================================

=========================
Closing Runs c9 to c12
=========================

1. Runs
=======

Each run is ``make signoff`` with ``SIGNOFF_RECORD=1`` in a clean clone,
with HOME unset and ``build/`` empty, on 8 threads. The clones stand where
sign-off finds the locked limits, so ``lock`` and ``goals`` are judged.

.. table:: Closing runs

   =====  =======  ==============================================================
   Run    Commit   Outcome
   =====  =======  ==============================================================
   c9     ca0976c  Stopped at placement. The combined power trial showed a port
                   register 1.668 ns before the clock mean, against sign-off's
                   0.5 ns, which this commit did not repair
   c10    0f07827  Ran to the end. Sign-off failed three items by small amounts
                   (section 3), and the one-start ratio read 65.4%
   c11    a8740ed  Started for an ECO that reads the corners as sign-off does,
                   and stopped in detailed routing once c10's failures were known
   c12    1ce5abd  The closing run, with the fixes of section 4
   =====  =======  ==============================================================

2. Flow of c10
==============

After the tree the flow took 218 latency delay buffers out, hung the SRAM
branch, gave 34 sg13g2_buf_2 to early port registers in 12 rounds, ordered
the scan chains by branch and repaired hold at 0.10 ns::

   post_cts: 218 delay buffers taken out of the tree
   macro_clock: 4262 clk register pins, mean arrival 2.878 ns, tap target 1.378 ns
   scan_order: hops across leaf nets 3198 before, 1275 after, 4 unloaded buffers removed
   [INFO RSZ-0046] Found 744 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 333 hold buffers.

Global route had no overflow on any layer (2.95 m of wire, 20.1% of the
resources), and setup after its repair read 0.301 ns on the estimate.
Detailed routing ended at 0 violations in 33:51, against 53:14 in c8. The
ECO found nine hold misses on its extraction and no slow SRAM input or port
register::

   eco: before, setup 0.953 ns, hold 0.009 ns
   eco: round 1, 9 hold misses, 9 delay cells
   eco: 1289 nets to route again
   eco: after, setup 0.956 ns, hold 0.060 ns

Its route ended at 0 violations, and one antenna repair (3 nets) routed
clean as well. The stage took 23 minutes.

.. table:: Flow of c8 and c10

   =====================================  ============  ============
   Figure                                 c8            c10
   =====================================  ============  ============
   Flow to the routed database (s)        4,721         3,834
   ECO stage (s)                          1,699         1,405
   Latency delay buffers                  221           0
   Clock buffers for port registers       0             34
   Hold delay cells after the tree        4,144         514
   Global-route overflow                  0             0
   Global-route wire (m)                  3.14          2.95
   Design area after finish (um2)         1,324,858     1,254,845
   =====================================  ============  ============

3. Sign-off of c10
==================

Sign-off of c10 passed setup and hold at every corner and LVS, and failed
three items of two checks::

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_buffer/u_sram/A_DIN[15] 0.6339 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst output4507/X 314 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 223.11 ps (at most 150), u_input/skid_i[1]$_DFF_P_/CLK; 5 of 4338 pins over

* The SRAM input was driven by one of the ECO's nine hold delay cells,
  which the ECO placed at the macro's origin, hundreds of microns from the
  pin.
* ``output4507`` is the sg13g2_buf_1 that drives ``cmb_data[13]``. The flow
  sees its load on the estimate and the ECO on the nominal extraction, both
  under 300 fF, while sign-off reads the slow corner with 12% more
  capacitance.
* The worst of the five clock pins hangs on a padding sg13g2_buf_2 of an
  early port register, inserted after the clock-pin slew had been sized.

4. Fixes
========

* The ECO extracts once and reads the slow and fast corners with the
  capacitance scaled by 1.12 and 0.88, as sign-off does (a8740ed). It places
  a delay cell for a macro pin at the pin, and aims at 0.10 ns of hold,
  since on the combined trial its one pass ended 0.014 ns under its target.
* The ECO sizes up every driver over its capacitance limit (1ce5abd).
* The clock-pin slew is sized again after the port registers' clock buffers
  (1ce5abd).

The ECO's checks were run on c10's routed database, where they found each
of the three failures that sign-off had reported::

   eco: before, setup 0.780 ns, hold 0.051 ns
   eco: g_bin[2].u_bin/u_bank/u_macro/A_DIN[5] slew 0.523 ns, driven by g_bin[2].u_bin/u_lane0/write_word[5]$_DFF_P_/Q
   eco: u_buffer/u_sram/A_DIN[15] slew 0.634 ns, driven by u_buffer/eco_hold_215166/X
   eco: output4507/X over its capacitance limit

5. Run c12
==========

Run c12 built the same tree as c10 up to the clock-pin sizing, which now
sized the driver of the padded ``u_input`` registers twice after the
padding. Global route had no overflow (2.95 m of wire) and detailed routing
ended at 0 violations in 29:41. The ECO read the corners as sign-off does
and found the two kinds of miss that c10 had left::

   eco: before, setup 0.740 ns, hold -0.004 ns
   eco: g_bin[1].u_bin/u_bank/u_macro/A_DIN[9] slew 0.502 ns, driven by g_bin[1].u_bin/u_lane0/write_word[9]$_DFF_P_/Q
   eco: g_bin[2].u_bin/u_bank/u_macro/A_DIN[5] slew 0.530 ns, driven by g_bin[2].u_bin/u_lane0/write_word[5]$_DFF_P_/Q
   eco: output4507/X over its capacitance limit
   eco: output4507 sized to sg13g2_buf_4
   eco: round 1, 25 hold misses, 25 delay cells
   eco: 1481 nets to route again
   eco: after, setup 0.742 ns, hold 0.101 ns

Its route and one antenna repair ended at 0 violations, and the stage took
23 minutes. The final layout has 546 delay cells and 32 port clock buffers,
and the flow's design area is 1,255,179 um2.

6. Power
========

``make power-final`` on the final layouts gave the one-start ratio as
65.4% in c10 and 65.5% in c12, against 68.0% in c8. The idle ratio is 12.3%
in c12. The table sums the unit rows of the power reports, at the typical
corner on the final netlist and SPEF.

.. table:: Standard-cell power by part, final layouts (mW)

   ===================================  ========  =======  =========  ========
   Part                                 c8, full  c8, one  c12, full  c12, one
   ===================================  ========  =======  =========  ========
   Lanes of slot 0 and their branches   4.293     4.301    4.289      4.297
   Lanes of slot 1 and their branches   3.901     0.013    3.852      0.009
   Banks, sequencer and their branches  1.886     1.722    0.959      0.867
   Clock trunk                          1.100     1.100    0.676      0.676
   Differential unit and its branch     0.902     0.902    0.899      0.899
   Top-level hold and repair buffers    0.863     0.548    0.340      0.259
   Output unit and its branch           0.622     0.348    0.612      0.341
   Sequencer, intake and register file  0.822     0.764    0.692      0.645
   Other units                          0.427     0.374    0.354      0.307
   Total                                14.819    10.074   12.676     8.301
   ===================================  ========  =======  =========  ========

The power that runs in both runs besides the lanes of slot 0 fell by 1.77
mW, from 5.77 to 4.00 mW, but the power that stops with one start fell too,
from 4.745 to 4.375 mW, mostly in the hold cells. At 4.375 mW the ratio needs full load at 12.50 mW, 0.18 mW under
c12's. The final layout reads 1.4 points above the estimate at the tree
(64.1% on the combined trial), most of it clock wire: the clock network
read 2.15 mW on the combined trial's estimate and 3.20 mW on c12's
extraction. The miss
stays in ``signoff/pending`` with this figure and cause, since the three
attempts of the power record have been made.

7. Release run
==============

``signoff run signoff/rcb.toml --release`` ran on the build of c12 while
c12's own sign-off was still in its DRC, from a second checkout of 1ce5abd
whose ``build/`` links to c12's. A release compares the figures with
``runs/signoff.csv`` and cannot write it, and c12 writes its record only at
the end of its sign-off, so that checkout held the record of run c10. The
first attempt ran with HOME unset and Magic stopped in the LVS extraction::

   error run: magic exited with -11: Switching to BOX tool.

With HOME set, the release gave::

   PASS  drc          3 of 3 items passed, 1286 s
   PASS  lvs          11 of 11 items passed, 1172 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rcb: 30 passed; not applicable: frozen, rebuilt, levels, faults

A release of over 10,000 cells leaves the kit's extra DRC rules out (590
rules, against the 862 of c12's own sign-off) and checks no density.
Its figures are those of c12's layout: setup +0.742 ns, hold +0.101 ns,
IR drop 0.140% on VSS and 0.046% on VDD, coverage 99.4% of lines and
branches, and mutants 26 of 30 and 18 of 20.

8. Sign-off of c12
==================

The sign-off step of c12 ended after the release run::

   PASS  electrical   19 of 19 items passed, 167 s
   PASS  clocks       16 of 16 items passed, 260 s
   PASS  lvs          11 of 11 items passed, 1190 s
   PASS  drc          3 of 3 items passed, 8797 s
   SIGNOFF PASS rcb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Lock and goals were judged, with the die at 2,384,704 um2 against its goal
of 2,384,704 um2. The figures equal those of the release run, and the run
wrote them to ``runs/signoff.csv``.

.. table:: Sign-off of c8 and c12

   =====================================  ============  ============
   Figure                                 c8            c12
   =====================================  ============  ============
   Checks passing                         28            29
   Setup, slow, func (ns)                 +0.580        +0.742
   Hold, fast (ns)                        +0.080        +0.101
   Worst SRAM input slew, slow (ns)       n/r           0.476
   Port register after the mean (ns)      0.408         0.393
   Clock-pin slew, typical (ps)           129.2         116.3
   IR drop, VSS and VDD                   0.199%,       0.140%,
                                          0.048%        0.046%
   Cell area (um2)                        786,069       716,390
   Utilization of the core                57.2%         54.2%
   clk insertion delay, slow (ns)         3.443         2.360
   clk arrival spread, slow (ns)          1.600         2.041
   clk tree buffers                       1,682         1,437
   Smallest SRAM clock lead, slow (ns)    1.161         1.209
   Full-load power, typical (mW)          14.819        12.676
   Idle ratio                             14.5%         12.3%
   One-start ratio                        68.0%         65.5%
   =====================================  ============  ============
