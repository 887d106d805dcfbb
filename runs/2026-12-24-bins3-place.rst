..
   ==========================================================================
   2026-12-24-bins3-place.rst : BINS = 3 on the recomputed outline
   ==========================================================================

===============================================
BINS = 3 Placement, Clock Tree and Global Route
===============================================

1. Run
======

After ``BINS`` was set to 3, the outline was recomputed from the trial
placement. At ``BINS`` = 4 the placed cells took 15.7 um2 per logic cell, so
``BINS`` = 3 places about 673,000 um2 of cells, and about 740,000 um2 with
10% for the clock tree and hold repair. With three banks and the buffer
(538,787 um2) the total is 1,279,000 um2, which gives 2,284,000 um2 of core at
56%, or 1,851 x 1,234 um at 1.5:1. The flow of ``flow/config.mk`` ran to
placement, then on through the clock tree and global routing to judge the
next stage, on 8 threads, in ``build/rcb-b3``.

2. Results
==========

Placement met setup at the slow corner with ideal clocks and passed the
floorplan and scan check::

   worst slack max 0.26
   tns max 0.00
   Design area 1219951 um^2 53% utilization.
   PASS  scan/balance  lengths 551 551 551 551 550 550 550 550
   FLOORPLAN CHECK PASS

The clock tree inserted 611 hold buffers, almost all on macro inputs, and
took the design to 57% utilization. Its stage report, written before the
project's post-tree repair, read -0.48 ns. Global routing found no overflow,
and the repair at global route left -0.05 ns on a screen CORDIC register::

   Total          1440678        302970           21.03%             0 /  0 /  0
   0* ... -0.157 ... g_bin[0].u_bin/u_lane1/write_word[2]
   2* ... -0.051 ... u_screen/g_entry[0].u_entry/y[22]

.. table:: Before and after the outline change

   ==============================  ================  ================
   Figure                          1,915 x 1,277 um  1,851 x 1,234 um
   ==============================  ================  ================
   Utilization after placement     50.0%             53%
   Worst setup slack, placement    +0.38 ns          +0.26 ns
   Utilization after the tree      n/r               57%
   Global route overflow           n/r               0
   ==============================  ================  ================

3. Check of the CI constraint check
===================================

The constraint session of ``scripts/ci_flow.sh`` was run on the placed
database of commit 0269cc9 with a damaged copy of the functional SDC: the
output delays of the combined output removed, and a false path from a pin
that does not exist added. It reported both, which the script fails on::

   [WARNING STA-0363] pin 'u_no_such_unit/q_reg/Q' not found.
   FINDING unconstrained_endpoints 35

4. Open
=======

The tree is the stock one: the macros are not yet clocked early against the
registers at their pins, as the specification's clocking asks, and the hold
buffers at the macro inputs stand in for that advance. The utilization after
the tree is one point over the 56% target, so the outline is fixed only at
the RTL freeze, from the routed design. Detailed routing was started from
this database and is not part of this record.
