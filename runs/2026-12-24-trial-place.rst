..
   ==========================================================================
   2026-12-24-trial-place.rst : first synthesis and placement of rcb
   ==========================================================================

=========================================
Trial Synthesis and Placement of rcb
=========================================

1. Run
======

The RTL of the working tree at commit 97cbe43, whose differential unit and
screen landed later as a391842, was synthesized at ``BINS`` = 3, 4 and 5
and placed at ``BINS`` = 4 on the planned core of 1,915 x 1,277 um. The flow is ORFS with
the settings of ``flow/config.mk``: two corners (slow and fast), ABC area
script, hierarchical synthesis, scan swapped in the database after the
floorplan and stitched after the first placement, and the functional SDC.
A second placement at ``BINS`` = 4, on a core of 2,046 x 1,364 um, checked
the outline that the measured area asks for. Timing below is at the slow
corner (1.08 V, 125 C) with ideal clocks, the 5% derates, the specification's
uncertainties and placement parasitics.

2. Cell count
=============

The counts below are the flattened synthesized netlist, with logic cells
counted without buffers and ties.

.. table:: Synthesized size by BINS

   ======  =========  =======  ====  ===========  =====  ===========  ================
   BINS    All cells  Buffers  Ties  Logic cells  Flops  Clock gates  Cell area (um2)
   ======  =========  =======  ====  ===========  =====  ===========  ================
   3       44,341     1,929    33    42,379       4,373  138          591,863
   4       52,726     2,192    38    50,496       5,078  167          698,467
   5       60,525     2,500    43    57,982       5,783  196          801,477
   ======  =========  =======  ====  ===========  =====  ===========  ================

Each bin adds about 7,800 logic cells. ``BINS`` = 3 comes nearest the planned
31,000 cells and still lies 37% above it. The cells are smaller than planned
(13.2 um2 against 19 um2 with scan), so area grows less than the count.

3. Placement
============

The flow placed the design with no setup violation. The functional SDC
matched every name in both modes, no endpoint was left unconstrained, every
supply pin reached the grid, and the floorplan and scan check passed. The
lines below are from the timing session and ``check_floorplan.tcl``::

   tns max 0.00
   wns max 0.00
   worst slack max 0.44
   worst slack min -0.60
   PASS  utilization  60.8% (cells 794353 um2, macros 688891 um2, core 2439085 um2; band 50% to 62%)
   PASS  scan/balance  lengths 643 643 643 643 643 643 642 642
   PASS  scan/coverage  5142 of 5142 scan flops on a chain
   SIGNOFF PARTIAL rcb (not signed off): 4 passed; not applicable: placement; ...

The worst setup paths are given below.

.. table:: Worst setup paths at the slow corner, planned core

   ===============================================  ==============  =========  ==========
   Endpoint                                         Start           Arrival    Slack (ns)
   ===============================================  ==============  =========  ==========
   ``u_ctrl/stream_slot``                           subframe count  7.63       0.44
   ``u_ctrl/stream_pending``                        subframe count  7.59       0.50
   ``g_bin[2].u_bin/u_phasor/sin0[8]``              phase           7.16       0.84
   ``u_screen/g_entry[1].u_entry/sum_i[22]``        running sum     7.10       0.91
   Bank read data (``A_DOUT`` to ``stream_low``)    bank macro      7.06       1.02
   ===============================================  ==============  =========  ==========

The sequencer path runs through 35 gate levels from the subframe counter,
across the RE intake's framing logic and back, so it is the first candidate
for a pipeline stage if the tree costs more than 0.44 ns. The bank read path
has 6.82 ns of macro access with derate and will lose the 0.8 ns clock
advance of the macros, which leaves about 0.2 ns. All 319 hold misses
lie on macro inputs (271 on ``A_DIN``, 26 on ``A_ADDR``, 16 on ``A_BM`` and 6
on the buffer's ``B_ADDR``), at most 0.60 ns with ideal clocks, which the
planned clock advance of the macros covers.

4. Outline
==========

The planned core reads 60.8% at placement, before the clock tree and hold
repair, against 56% to be met on the routed design. The placed cells with
scan and repair buffers take 794,353 um2, where the plan allowed 680,000 um2
with the clock tree and all repair. The design was therefore placed again on
a core of 2,046 x 1,364 um (1.5:1), sized for 56% after about 10% more cell
area from the tree and hold repair.

.. table:: Planned and recomputed outline at BINS = 4

   ====================================  =================  =================
   Figure                                1,915 x 1,277 um   2,046 x 1,364 um
   ====================================  =================  =================
   Core area (um2)                       2,439,085          2,783,870
   Cell area after placement (um2)       794,353            806,679
   Utilization after placement           60.8%              53.7%
   Worst setup slack (ns)                0.44               0.55
   Setup TNS (ns)                        0                  0
   Worst hold slack, ideal clocks (ns)   -0.60              -0.60
   Global placement (min:s)              6:26               5:52
   ====================================  =================  =================

The larger core keeps the floorplan rules unchanged, since every macro and
pin window follows from the outline. The second run was synthesized again
from a391842 and differs by 12 logic cells.

The clock tree and hold repair of section 6 took the cells from 794,353 to
914,438 um2 (+15%), which would put the 2,046 x 1,364 um core at 57.6%. At
``BINS`` = 4 the core for 56% is therefore about 2,075 x 1,385 um. The
outline is left at the plan in ``flow/config.mk`` until ``BINS`` is chosen.

5. Stage times
==============

Placement ran on 8 threads of a machine shared with other runs.

.. table:: Elapsed time per stage, planned core

   ==================================  ========
   Stage                               min:s
   ==================================  ========
   Synthesis                           1:08
   Floorplan, scan swap                0:47
   Macros, rows, grid                  0:10
   Placement without pins, stitching   0:28
   Global placement                    6:26
   Placement repair                    2:33
   Detailed placement                  2:21
   Floorplan to placement, in all      14:30
   CI checks after placement           3:10
   ==================================  ========

6. Clock tree hook
==================

The tree stage was run once on the planned core, with the RTL of a391842,
to prove the hook that reads the SDC again on the built tree. The written SDC carries the
reference pins (296 port delays), and the repair after the hook inserted
986 hold buffers::

   source /work/main/flow/post_cts.tcl
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 696 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 986 hold buffers.

The legalization that follows moved cells by up to 125 um. A session at the
slow corner alone then read a WNS of -0.28 ns and a TNS of -1.95 ns over 8
endpoints, all on ``write_word`` of one lane of bin 2, and 2 hold misses of
at most 0.01 ns. The tree itself (macro clock advance, fanout, skew) was not
judged.

7. Check of the floorplan check
===============================

Bank 2 of the placed database was turned from MX to R0 in place and written
to a copy. ``check_floorplan.tcl`` failed on it with exit code 1::

   FAIL  macros/bank2  R0 at 195 11, wanted MX on the south edge
   FLOORPLAN CHECK FAIL (1)

8. Open
=======

* ``BINS`` is not chosen. Every value lies above the planned count.
* The outline must grow at ``BINS`` = 4. The recomputed core was placed,
  not routed.
* The macro pins lie on no track pitch, so ``place_macro`` aligns none of
  them (MPL-0002). Pin access is left to the router.
* Shift mode was judged only by the early sign-off run. The flow repairs
  the functional mode, and the shift hold at ``scan_in`` rests on the
  functional minimum delay of 0 ns.
* Routing, and the effect of the partial placement blockages along the
  bank pin edges, were not judged. Crossings, structure, placement, macros
  and grid passed in a sign-off run on the placed database.
