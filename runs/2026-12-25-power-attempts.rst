..
   ==========================================================================
   2026-12-25-power-attempts.rst : one-start power, three attempts
   ==========================================================================

===================================
One-Start Power, Three Attempts
===================================

1. Cause
========

Run c8 (commit 87f30da) met every sign-off check but drew 68.0% of its
full-load power in the one-start run, against 65%. With full load fixed, the
ratio needs about 1.25 mW less of the power that runs in both runs. Its
per-instance power, read from the three activity files of c8's
``make power-final`` on the final netlist and SPEF, showed three causes.

.. table:: Power of run c8 by cause, typical corner, final layout (mW)

   ================================================  =======  =========  =====
   Cause                                             Full     One start  Idle
   ================================================  =======  =========  =====
   221 latency delay buffers of the tree             1.027    0.918      0.780
   1,485 tree buffers                                2.896    2.165      0.671
   4,144 hold delay cells                            0.616    0.379      0.002
   Bank port control, flops and logic, three bins    1.184    1.061      0.001
   ================================================  =======  =========  =====

* The tree builder balances the shallow gated branches against the deep
  ones (a lane's flops sit below two gates) with chains of sg13g2_buf_4 above
  the shallow gates. Only 21 of the 221 sit in a chain private to one gate,
  so they toggle in every cycle, idle included.
* The 4,144 delay cells form 3,849 chains. 3,096 of them end on a scan
  input (SCD), 268 on a data input, 34 at a port and 2 at an SRAM. Chains are
  stitched by location before the tree exists, and at the flow's hold margin
  of 0.25 ns nearly every hop needed a cell. The cells sit on Q nets, so they
  toggle with the functional data.
* Every bin had its own copy of the coherent-pass sequencing (pass state,
  stage strobes, read and write addresses, about 56 flops), although the
  three bins receive the same broadcast and run it in the same cycles.

2. Attempts
===========

Each attempt was judged on the power script's estimate at the clock tree
(``POWER_ODB`` set to the stage's ``4_cts.odb``, estimated parasitics),
against c8's own ``4_cts.odb`` read the same way. Attempts (a) and (b)
restart from c8's placement, (c) from its own synthesis and placement with
the flow of c8. The clock figures are the clk register pins at the slow
corner on the estimate.

Full and one start are the standard-cell power in mW, ratio is one start
over full, idle is the idle run over full, and trunk is the tree above every
gate in mW. Delay, tree and hold count the latency delay buffers, the other
tree buffers and the hold delay cells. Arrival is the mean clk arrival in ns
and area the cell and macro area in um2.

.. table:: Estimates at the clock tree, typical corner

   =================================  ======  =========  =====  =====  =====  =====  =====  =====  =======  =========
   Trial                              Full    One start  Ratio  Idle   Trunk  Delay  Tree   Hold   Arrival  Area
   =================================  ======  =========  =====  =====  =====  =====  =====  =====  =======  =========
   c8, as run                         13.920  9.312      66.9%  12.1%  0.758  221    1,485  4,144  3.808    1,323,038
   (a1) root sg13g2_buf_8, 200 um     15.553  10.671     68.6%  16.6%  1.351  225    1,299  3,817  3.014    1,325,946
   (a2) gates centred, no delay bufs  13.258  8.697      65.6%  8.6%   0.385  0      1,483  4,318  2.918    1,322,699
   (b) scan by branch, 0.10 ns hold   13.357  8.977      67.2%  12.6%  0.758  221    1,485  353    3.803    1,261,098
   (c) shared bank sequencer          13.077  8.546      65.4%  12.2%  0.642  186    1,382  3,818  3.177    1,307,554
   (a2), (b) and (c) together         11.937  7.655      64.1%  9.4%   0.369  0      1,382  457    2.872    1,249,936
   =================================  ======  =========  =====  =====  =====  =====  =====  =====  =======  =========

(a) Clock tree
--------------

The first trial (a1) gave the tree builder ``-root_buf sg13g2_buf_8``,
``-distance_between_buffers 200``, ``-delay_buffer_derate 0`` and no dummy
loads, and moved each clock gate to the centre of the pins it drives. It
failed. The root buffer applies to the root of every gated net, so 140 nets
got an sg13g2_buf_8, and the trunk rose from 0.758 to 1.351 mW. The derate
of 0 changed nothing: the log still reads ``inserted 221 delay buffers``.

The second trial (a2) kept the stock tree settings and the centred gates,
and ``post_cts.tcl`` takes every delay buffer out of the built tree before
the SRAM branch is hung and timing is repaired::

   post_cts: 222 delay buffers taken out of the tree
   macro_clock: 4363 clk register pins, mean arrival 3.002 ns, tap target 1.502 ns

Setup needed no repair after it (no endpoint under the 0.3 ns margin). The
trunk fell to 0.385 mW, the idle ratio to 8.6% and the one-start ratio to
65.6%. Hold repair at 0.25 ns then put 3,936 delay cells on the wider skew.

(b) Hold repair
---------------

``scan_order.tcl`` reorders each chain after the tree: it keeps the chain's
flops and ends, and visits them by the gate above them, then by leaf net,
each group in nearest-neighbour order. The hold margin before routing went
from 0.25 to 0.10 ns, and the ECO's from 0.02 to 0.06 ns, from the gaps
that c8 showed (0.25 ns on the estimate, 0.123 ns on the ECO's extraction,
0.080 ns at sign-off)::

   scan_order: hops across leaf nets 3285 before, 1317 after, 3 unloaded buffers removed
   [INFO RSZ-0046] Found 297 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 202 hold buffers.

The delay cells fell from 4,144 to 353 and the area by 62,000 um2. The cells
cost more power at full load than in the one-start run, so the ratio rose
from 66.9% to 67.2%, as expected.

(c) Shared units
----------------

``rcb_bank_seq`` generates the coherent-pass timing once for all banks, and
each ``rcb_bank`` keeps its macro pin registers and stream capture. The
change passed one design review of the changed specification (rows R14 to
R18 of the design review record). The twelve bench runs passed unchanged,
with ``subframe_cycles`` still 1,313. The bank's power at the tree fell
from 1.687 to 0.948 mW (banks, sequencer and their branches) and the ratio
to 65.4%.

The gate-window assertions then showed that a STOP in the coherent pass
left the sequencer's pass state and every lane's slot gate open until the
next search, since an abandoned pass sends no last RE. The control unit
now passes the abandon to the sequencer, which ends the pass once the REs
already broadcast have drained, without reporting a completion.

Combined
--------

The three together read 64.1% at the tree, with no setup repair needed and
91 hold cells inserted. Global route of that database had no overflow
(2.92 m of wire against 3.14 m in c8) and 0.321 ns of setup slack after its
repair. In c8 the final layout read 1.1 points above the tree's estimate,
most of it clock wire, so the combination went to the closing run with
about a point in hand.

3. What failed or went unchecked
================================

* Trial (a1) failed and was not kept.
* ``-delay_buffer_derate 0`` had no effect on the tree builder's latency
  balancing, and the cause was not found.
* The trials ran the power script from a copy of the working tree with the
  bench of b367ccb. Trials (c) and the combination were synthesized before
  the abandon fix, which adds two flops.
* The one-start figure of the final layout decides, and is in the record of
  the closing run.
