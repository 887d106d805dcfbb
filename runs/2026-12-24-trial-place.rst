..
   ==========================================================================
   2026-12-24-trial-place.rst : first synthesis and placement of rcb
   ==========================================================================

=========================================
Trial Synthesis and Placement of rcb
=========================================

1. Run
======

The RTL was synthesized at ``BINS`` = 3, 4 and 5, then placed at ``BINS`` =
4, the planned value, and after ``BINS`` was set to 3 (commit 40b7308) at 3.
The flow is ORFS with the settings of ``flow/config.mk``: two corners (slow
and fast), ABC area script, hierarchical synthesis, scan swapped in the
database after the floorplan and stitched after the first placement, and
the functional SDC. Timing below is at the slow corner (1.08 V, 125 C) with
ideal clocks, the 5% derates, the specification's uncertainties and
placement parasitics.

2. Cell count
=============

The counts below are the flattened synthesized netlist of the working tree
at commit 97cbe43, with logic cells counted without buffers and ties.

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
(13.2 um2 against 19 um2 with scan), so area grows less than the count. The
placed ``BINS`` = 3 netlist, from commit cdda4ec, has 42,251 logic cells.

3. Placement
============

Every placement below met setup. On both placements of the planned core the
functional and shift SDCs matched every name, no endpoint was left
unconstrained and every supply pin reached the grid. The floorplan and scan
check passed on all three except where the table says so. The
lines below are from the timing session, ``check_floorplan.tcl`` and the
early sign-off run on the ``BINS`` = 3 database::

   tns max 0.00
   wns max 0.00
   worst slack max 0.38
   worst slack min -0.60
   PASS  utilization  50.0% (cells 681458 um2, macros 538789 um2, core 2439085 um2; band 48% to 58%)
   PASS  scan/balance  lengths 551 551 551 551 550 550 550 550
   PASS  scan/coverage  4404 of 4404 scan flops on a chain
   SIGNOFF PARTIAL rcb (not signed off): 4 passed; not applicable: placement; ...

The three placements compare as follows.

.. table:: Placed results

   ====================================  ==============  ==============  ==============
   Figure                                BINS 4          BINS 4          BINS 3
   ====================================  ==============  ==============  ==============
   Core (um)                             1,915 x 1,277   2,046 x 1,364   1,915 x 1,277
   Cell area after placement (um2)       794,353         806,679         681,458
   Macro area (um2)                      688,891         688,891         538,789
   Utilization after placement           60.8%           53.7%           50.0%
   Worst setup slack (ns)                0.44            0.55            0.38
   Setup TNS (ns)                        0               0               0
   Worst hold slack, ideal clocks (ns)   -0.60           -0.60           -0.60
   Scan chain lengths                    642 to 643      642 to 643      550 to 551
   Floorplan check                       utilization     pass            pass
   ====================================  ==============  ==============  ==============

The worst setup paths of the ``BINS`` = 3 placement are given below.

.. table:: Worst setup paths at the slow corner, BINS = 3

   ==============================================  =========================  =======  ==========
   Endpoint                                        Start                      Arrival  Slack (ns)
   ==============================================  =========================  =======  ==========
   ``u_screen/g_entry[3].u_entry/y[23]``           ``u_screen/period_count``  7.64     0.38
   ``u_screen/g_entry[3].u_entry/sum_q[20]``       ``u_screen/period_count``  7.62     0.41
   ``u_output/cmb_eof``                            stream control             7.61     0.47
   Bank read data (``A_DOUT`` to ``stream_low``)   bank macro                 7.06     1.01
   ==============================================  =========================  =======  ==========

At ``BINS`` = 4 the worst path ran from the sequencer's subframe counter
through 35 gate levels across the RE intake to ``u_ctrl/stream_slot`` (0.44
ns). The bank read path has 6.82 ns of macro access with derate and will
lose the 0.8 ns clock advance of the macros, which leaves about 0.2 ns. All
hold misses lie on macro inputs (at ``BINS`` = 4, 271 on ``A_DIN``, 26 on
``A_ADDR``, 16 on ``A_BM`` and 6 on the buffer's ``B_ADDR``), at most 0.60
ns with ideal clocks, which the planned clock advance of the macros covers.

4. Outline
==========

The specification's 56% holds on the routed design. On the planned core,
``BINS`` = 4 placed at 60.8%, where the plan allowed 680,000 um2 of cells
with the clock tree and all repair, and the design was therefore placed
again on a core of 2,046 x 1,364 um. The tree and hold repair of section 6
then took the ``BINS`` = 4 cells from 794,353 to 914,438 um2 (+15%), which
sets the placed band of the floorplan check at 48% to 58%.

With the same growth, ``BINS`` = 3 on the planned core comes to about 54%
after the tree, so the planned outline is slightly large for the chosen
``BINS``. At ``BINS`` = 4 the core for 56% would be about 2,075 x 1,385 um.

5. Stage times
==============

Placement ran on 8 threads of a machine shared with other runs.

.. table:: Elapsed time per stage, BINS = 3

   ==================================  ========
   Stage                               min:s
   ==================================  ========
   Synthesis                           0:58
   Floorplan, scan swap                0:29
   Macros, rows, grid                  0:08
   Placement without pins, stitching   0:47
   Global placement                    5:23
   Placement repair                    1:53
   Detailed placement                  2:06
   Synthesis to placement, in all      12:18
   CI checks after placement           2:29
   ==================================  ========

At ``BINS`` = 4 global placement took 6:26 and the whole run 14:30, without
synthesis.

6. Clock tree hook
==================

The tree stage was run once at ``BINS`` = 4 on the planned core, with the
RTL of a391842, to prove the hook that reads the SDC again on the built
tree. The written SDC carries the reference pins (296 port delays), and the
repair after the hook inserted 986 hold buffers::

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

Bank 2 of the ``BINS`` = 4 placed database was turned from MX to R0 in place
and written to a copy. ``check_floorplan.tcl`` failed on it with exit code 1::

   FAIL  macros/bank2  R0 at 195 11, wanted MX on the south edge
   FLOORPLAN CHECK FAIL (1)

The ``BINS`` = 4 database on the planned core fails the utilization band of
the same check at 60.8%.

8. Open
=======

* ``BINS`` = 3 still lies 37% above the planned cell count.
* The macro pins lie on no track pitch, so ``place_macro`` aligns none of
  them (MPL-0002). Pin access is left to the router.
* Shift mode was judged only by the early sign-off run. The flow repairs
  the functional mode, and the shift hold at ``scan_in`` rests on the
  functional minimum delay of 0 ns.
* Routing, and the effect of the partial placement blockages along the
  bank pin edges, were not judged. Crossings, structure, placement, macros
  and grid passed in sign-off runs on both placed databases of the planned
  core.
* The floorplans at ``BINS`` = 3 and 5 (the latter on a 2,017 x 1,345 um
  core) were built through the grid. ``BINS`` = 5 was not placed.
