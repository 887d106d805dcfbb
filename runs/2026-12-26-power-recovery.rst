..
   ==========================================================================
   2026-12-26-power-recovery.rst : one-start power, fourth attempt
   ==========================================================================

==================================
One-Start Power, Fourth Attempt
==================================

1. Starting point
=================

Release 1.0 (commit 04571c3, figures from run c12 at 1ce5abd) drew 65.5% of
its full-load power in the one-start run (8.301 of 12.676 mW, typical
corner, final netlist and SPEF), against the specification's 65%. Full load
and one start both contain the lanes of slot 0 and everything shared, so a
cut of X mW in either moves the ratio by (4.375 / 12.676^2) X, about 0.27
points for each 0.1 mW. A cut in the lanes of both slots alike raises the
ratio, since the one-start run holds only one of them.

2. Reading of c12
=================

The per-instance power of c12 was read on its final database and the
flow's SPEF of it (the ones ``make power-final`` read), with the three
activity files of that step: ``sta::instance_power`` of every cell, with
the capacitance and fanout of its output net. The routed clock wire was
measured on the same database and SPEF with ``make clock-wire``. The
findings for the four places named for this attempt follow.

2.1 Clock wire
--------------

The clock network drew 3.201 mW at full load and 2.334 mW in the one-start
run. Its buffers' output nets carried 44.4 pF in the timer, 24.0 pF of it
wire. On the extraction, the 1,606 clock nets held 30.70 pF of wire, 14.16
pF of it coupling to other nets. The tree builder had given its own rule
(twice the minimum spacing on every layer) to the root net of each gate and
each clock port, 330 nets; the other 1,276 nets had the default rule, and no
layer was assigned to clock nets.

.. table:: Routed clock wire of c12 by layer (um)

   ==========  =======  =======  =======
   Layer       Upper    Leaf     Total
   ==========  =======  =======  =======
   Metal2      15,053   31,889   46,942
   Metal3      36,703   47,855   84,558
   Metal4      11,766    8,038   19,804
   Metal5      10,344    4,560   14,904
   ==========  =======  =======  =======

.. table:: Clock wire capacitance of c12 (pF)

   ======  =====  ===========  ======  ========  =====
   Level   Nets   Length (mm)  Ground  Coupling  Total
   ======  =====  ===========  ======  ========  =====
   Upper   681    73.9         7.58    5.02      12.60
   Leaf    925    92.3         8.95    9.14      18.09
   All     1,606  166.2        16.53   14.16     30.70
   ======  =====  ===========  ======  ========  =====

Upper nets drive only buffers and gates; leaf nets drive registers, latches
or macros. The trunk itself (74 cells above every gate, 0.676 mW in each
run) had 2.36 pF of net capacitance in the timer, 1.58 pF of it wire. Of its
power, 0.34 mW were the 73 registers clocked in every cycle and their part
of the tree (section 2.4), not wire. The wire of the lanes of slot 0 and of
the other units that run in the one-start run is mostly in the upper
levels of their gated branches: a lane's slot clock alone spans up to
1.2 mm (``g_bin[1].u_bin/u_lane0/slot_clk``, 1,212 um).

2.2 Slot asymmetry
------------------

The lanes of slot 0 drew 4.289 mW at full load and those of slot 1 3.852
mW. Instance by instance, every register group of the lane draws more in
slot 0, by a share that follows its clock: the write word 6.1% more (0.288
against 0.271 mW), the products 6%, the energy path 15 to 25%. The activity
files give the cause. In bin 0 the slot gate of lane 0 opened 16 times and
its clock ran 27,936 edges; lane 1's opened 15 times and ran 26,190 (6.7%
fewer). The energy gates opened 12 and 10 times (10,380 and 8,650 edges).
The full-load stimulus holds slot 0 open for one more coherent pass and
one more streamed subframe than slot 1. The one-start run draws the same
4.297 mW in slot 0's lanes, so the difference is activity of slot 0 that
both runs share. The bank write word of lane 0 drives only its half of the
bank's data pins, and its power follows lane 0's clock like the rest. No
work that serves both slots was found charged to slot 0, and nothing was
changed for it.

2.3 Intake at idle
------------------

The intake drew 0.222 mW and its clock branch 0.200 mW in the idle run,
against 0.119 and 0.071 mW at full load. In the idle run a search starts and
waits for REs, so re_ready stays high for the whole run. The skid register
(RE value, start and end flags), the RE index and the frame length and
cause were all clocked by gates enabled by re_ready, so they ran in every
cycle, and the value register took the port's lines, which the testbench
moves while re_valid is low. The fix (review row R23) takes the RE value
and flags only with re_valid, and moves the index and frame registers only
when an RE is taken or a search starts; the valid flag stays on re_ready.

2.4 Shared data paths
---------------------

* The differential unit (0.733 mW, branch 0.166 mW) follows its row of the
  gating table: the unit clock runs in the input pass of subframes n >= 1,
  the pair, product and sum gates with their valid flags. 0.319 mW is in its
  2,304 combinational cells, the four 8 x 8 multipliers and the two 25-bit
  sums, which take new operands once an RE; the product registers draw
  0.156 mW and the sums 0.119 mW. Both runs pass every RE through it, and
  the idle-operand check finds none of its operands moving while it is
  idle. Nothing was changed.
* The sequencer, intake and register file drew 0.645 mW in the one-start
  run. 0.341 mW of it, and as much in idle, was 73 registers on the free
  clock, at about 5 uW each: the register file's access, acknowledge,
  command, load, event and interrupt flags (23), the sequencer's schedule
  flags (21) and broadcast pipeline flags (9), and 20 synchronisers, port
  registers and RE buffer enables. The 16 leaf buffers of the register
  branch of the trunk fed them. Each flag holds its value in most cycles.
  The fix (review rows R19 to R22) gives the 53 flags three gates, whose
  enable is the OR of each flag's next value XOR its present value, and
  rst_n low, so each flag takes the value a free clock would give it. The
  synchronisers, re_ready and the discard flag (a port register and its
  state) and the RE buffer enables stay on the free clock.

3. Changes
==========

* RTL, commit 4334dc3: the flag groups of u_regs and u_ctrl and the intake
  gates, specification sections 7 and 9, review rows R19 to R23.
* Flow, commit ca3ce56: ``flow/clock_ndr.tcl`` gives every clock net that
  drives no register, latch or macro, and that has no rule from the tree
  builder, twice the minimum spacing on Metal2 to Metal5. Metal1, the leaf
  nets and the tree builder's rule on the root nets stay. ``make
  clock-wire`` measures the routed clock wire and joins the own checks of
  ``make signoff``, which now run beside sign-off.

4. Estimates at the clock tree
==============================

Each trial ran the flow of its commit or working tree to the clock tree at
four or eight threads and the power script on ``4_cts.odb`` with estimated
parasitics, as in the run record of the three earlier attempts. b0 is the
RTL of release 1.0 on the flow of this attempt's start, rebuilt the same
day as the reference; its clock nets' half-perimeter length (150.30 mm)
matches c12's final layout (150.33 mm), so it stands for c12 at the tree.
The spacing rule changes only routing, so it shows only on a routed layout.

The estimate had read c12 at 64.5% against 65.5% on its final layout, and
its clock network at 2.240 against 3.201 mW. The cause: the power script
reads the functional SDC, whose clocks are ideal, and the placement
estimate gives the nets of an ideal clock no parasitics, so every clock net
of the built tree read zero wire (``clknet_1_0_0_clk``, about 400 um long,
0 against 193 fF). With the clocks propagated for the estimate only
(``power/power.tcl``, commit of this record; the timing view of the power
runs stays as before), b0 reads 65.6% and its clock 3.479 mW, within 0.1
point of c12's final ratio. The clock wire per micron of the flow's model
was already within 5% of the extraction (32.4 pF from the model on c12's
routed lengths, 30.70 pF extracted), and the routed clock wire 10% above
its half-perimeter length (166.2 against 150.3 mm), so the missing term was
the whole of the clock wire, not its scale. The earlier attempts' and t1's
estimates were read the old way.

.. table:: Estimates at the clock tree, typical corner (mW)

   =====  ====================================  =========  ======  =========  =====  =====  ===========
   Trial  Change                                Estimate   Full    One start  Ratio  Idle   Gated flops
   =====  ====================================  =========  ======  =========  =====  =====  ===========
   b0     release 1.0 RTL (04571c3)             old        12.027  7.760      64.5%  10.2%  4,266
   t1     flag groups and RE value gate         old        11.736  7.443      63.4%  6.0%   4,318
   t2     t1 with index, frame and flag gates   old        11.773  7.445      63.2%  4.6%   4,318
   b0     release 1.0 RTL (04571c3)             clock      13.266  8.696      65.6%  12.4%  4,266
   t2     t1 with index, frame and flag gates   clock      12.987  8.344      64.2%  6.6%   4,318
   =====  ====================================  =========  ======  =========  =====  =====  ===========

"Old" is the estimate without clock wire, "clock" the estimate with it. b0
and t2 ran at four threads and t1 at eight; t2 is the RTL of commit 4334dc3.
On the clock estimate the RTL change takes 0.352 mW off the one-start run
and 0.279 mW off full load, 1.4 points of ratio. In t1, read the old way,
the trunk fell from 0.676 mW (c12, final) to 0.257 mW, the register file
from 0.139 to 0.034 mW and the sequencer from 0.268 to 0.170 mW in the
one-start run.

5. Closing run
==============

TBD

6. Not done
===========

TBD
