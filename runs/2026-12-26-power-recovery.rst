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
and t2 ran at four threads and t1 at eight; t2 is a clone of commit ca3ce56,
with the RTL of 4334dc3.
On the clock estimate the RTL change takes 0.352 mW off the one-start run
and 0.279 mW off full load, 1.4 points of ratio. In t1, read the old way,
the trunk fell from 0.676 mW (c12, final) to 0.257 mW, the register file
from 0.139 to 0.034 mW and the sequencer from 0.268 to 0.170 mW in the
one-start run.

5. Closing run c13
==================

Run c13 is ``make signoff`` from a clean clone of commit ca3ce56 beside the
locked limits, with HOME unset and ``SIGNOFF_RECORD=1``. The flow ran at
eight threads beside trials and CI for its first hour, so its steps took
longer than c12's: route 6,028 s (two rounds of antenna repair after the
first detailed route), ECO 2,435 s (one antenna round), final stage 374 s.

.. table:: Flow of c13

   ==========================================  =================================
   Figure                                      c13
   ==========================================  =================================
   Clock nets with the spacing rule            357, and 332 with the tree
                                               builder's rule
   Early port registers padded after the tree  51 buffers in 20 rounds (b0: 32)
   Global route                                0 overflow, 3,091,543 um,
                                               setup +0.32 ns, hold +0.10 ns
   Detailed route                              0 violations
   ECO, before (extraction x 1.12 / x 0.88)    setup +0.600 ns, hold -0.003 ns
   ECO                                         23 hold delay cells, 1 SRAM
                                               slew buffer, 2 buffers sized up
   ECO, after                                  setup +0.593 ns, hold +0.099 ns
   Design area                                 1,255,820 um2, 54% of the core
   ==========================================  =================================

5.1 Power
---------

``make power-final`` on the final layout passed: one start **64.0%** of
full load (7.880 of 12.321 mW), idle 6.1% (0.751 mW), 4,318 of 4,337 flops
behind clock gates (99.6%), no idle operand toggles.

.. table:: Standard-cell power by part, final layouts, typical corner (mW)

   ===================================  =========  ========  =========  ========
   Part                                 c12, full  c12, one  c13, full  c13, one
   ===================================  =========  ========  =========  ========
   Lanes of slot 0 and their branches   4.289      4.297     4.226      4.235
   Lanes of slot 1 and their branches   3.852      0.009     3.910      0.008
   Banks, sequencer and their branches  0.959      0.867     0.950      0.860
   Clock trunk                          0.676      0.676     0.477      0.477
   Differential unit and its branch     0.899      0.899     0.896      0.895
   Top-level hold and repair buffers    0.340      0.259     0.376      0.300
   Output unit and its branch           0.612      0.341     0.637      0.354
   Sequencer, intake and register file  0.692      0.645     0.507      0.457
   Other units                          0.354      0.307     0.340      0.294
   Total                                12.676     8.301     12.321     7.880
   ===================================  =========  ========  =========  ========

.. table:: Power by run, final layouts (mW, ratio to full load)

   ========  ======  =========  ======  =========  =========  =========
   Run       c12     c12 clock  c13     c13 clock  c12 ratio  c13 ratio
   ========  ======  =========  ======  =========  =========  =========
   Full      12.676  3.201      12.321  2.995      100%       100%
   Idle      1.563   0.979      0.751   0.621      12.3%      6.1%
   One       8.301   2.334      7.880   2.107      65.5%      64.0%
   ========  ======  =========  ======  =========  =========  =========

The power that runs in both runs besides the lanes of slot 0 fell from
4.004 to 3.645 mW. The trunk fell by 0.199 mW and the sequencer, intake and
register file by 0.188 mW in the one-start run; the top-level repair and
hold buffers rose by 0.041 mW. The trunk figure holds the 51 padding
buffers of the early port registers (32 in b0, section 6).

5.2 Clock wire
--------------

.. table:: Routed clock wire by layer, c12 and c13 (um)

   ==========  =========  ========  =========  ========
   Layer       c12 upper  c12 leaf  c13 upper  c13 leaf
   ==========  =========  ========  =========  ========
   Metal2      15,053     31,889    18,079     30,839
   Metal3      36,703     47,855    51,514     50,074
   Metal4      11,766     8,038     8,604      9,046
   Metal5      10,344     4,560     843        10,124
   TopMetal1   0          0         22         0
   ==========  =========  ========  =========  ========

.. table:: Clock wire capacitance, flow's extraction (pF; length in mm)

   =====  ======  =====  ======  ======  ========  =====
   Run    Level   Nets   Length  Ground  Coupling  Total
   =====  ======  =====  ======  ======  ========  =====
   c12    upper   681    73.9    7.58    5.02      12.60
   c12    leaf    925    92.3    8.95    9.14      18.09
   c12    all     1,606  166.2   16.53   14.16     30.70
   c13    upper   689    79.1    9.31    0.00      9.31
   c13    leaf    922    100.1   9.72    10.54     20.26
   c13    all     1,611  179.1   19.03   10.54     29.57
   =====  ======  =====  ======  ======  ========  =====

The upper nets read no coupling capacitance at all in c13, in the flow's
extraction and in sign-off's alike (both OpenRCX with the kit's rules), and
the 330 root nets with the tree builder's rule read none in c12 either.
This is how the kit's extraction rules split the capacitance, not a loss.
Their tables (``rcx_patterns.rules`` of the flow's platform) give a
coupling capacitance only to a neighbour at the minimum spacing of 0.21 um,
and count a neighbour at 0.42 um or more as fringe to ground. On Metal3
over Metal2, for example, one side of a 0.2 um wire carries 0.117 fF/um of
coupling and 0.018 fF/um of fringe with a neighbour at 0.21 um, 0.086 fF/um
of fringe and no coupling at 0.42 um, and 0.049 fF/um with none within
2.52 um; Metal2 and Metal4 read within 3% of this. Every wire of a net with
twice the minimum spacing has its neighbours at 0.42 um or more, so its
whole capacitance is ground in the SPEF, and the total is the rules'
figure. Timing and power read the total, so the spacing rule is credited
with what the rules give it, a cut of about a third per side where a
neighbour would otherwise sit at minimum spacing. A probe on c13's final
layout confirmed that the rule on the nets plays no part: the DEF written
from the final database with every ``NONDEFAULTRULE`` taken off its nets,
read back and extracted with the same rules, gave the same upper-net
capacitance (9.36 pF against 9.31 pF from the database with the rules on),
again all ground. An earlier reading of this record took the zero coupling
for a loss and bounded the ratio at 64.2% with c12's coupling per micron
put back; that bound counted the neighbours' capacitance twice and is
withdrawn. The upper nets moved from Metal5 to Metal3 and grew 5.2 mm; the
router was given no layer for clock nets.

5.3 Sign-off
------------

Sign-off of c13 failed on one item: ``electrical`` read the output of the
repair buffer ``place13051`` (sg13g2_buf_1) at 307.2 fF against its 300 fF
at the slow corner, in both modes. The ECO had sized every buffer over its
limit on its own extraction (x 1.12) before its routing; this one was under
it there. The other checks read: setup +0.593 ns (slow, func), hold +0.099
ns (fast), clocks 16 of 16 items, IR drop VSS 1.90 mV (0.16%) and VDD 0.43
mV (0.04%), LVS 11 of 11 items, routing 6 of 6, antenna 1 of 1, coverage,
mutants (26 of 30, 18 of 20), gate-level simulation 24 of 24, DRC with the kit's 862 rules 0 violations
(9,306 s), goals 2 of 2. Verdict: SIGNOFF FAIL, 28 checks passed, failed
electrical; frozen, rebuilt, levels, faults and record not applicable. The
run wrote 14 figures to its own ``runs/signoff.csv``; the committed record
stays that of run c12.

The own steps, which now run beside sign-off, all passed: scan-sim,
xcheck, xcheck-rtl, floorplan-scan, gds-layers, clock-report, power-final,
clock-wire, layout-image and handoff (25 of 25 delivery checks).

5.4 ECO capacitance round, trials v1 and v2
-------------------------------------------

The ECO now sizes a buffer from 10% below its limit (``ECO_CAP_MARGIN``).
Trial v1 ran that ECO on a copy of c13's routed database: it sized
``place13051`` and the port buffer ``output4521``, but after its own
routing and one antenna round its extraction read the port buffer
``input4499`` over its limit, which had been under 90% before. v1 was
stopped there (its final stage had begun to rebuild the flow, since the
copied results were older than the clone's sources). The ECO then gained a
post-route round: the patch is extracted again, and a buffer over its
limit is sized up and its nets routed again, twice at most. Trial v2 ran
the ECO so changed on a fresh copy, sized ``input4499`` in the first
post-route round and found nothing in the second, then ran the final stage
(``do-finish do-gds``). ``signoff run --only electrical,slack,clocks`` on
v2 passed 19 of 19, 39 of 39 and 16 of 16 items, with setup +0.593 ns and
hold +0.099 ns. v2 is no closing run: its flow up to the route is c13's,
and the rest of sign-off was not run on it.

6. Closing run c14
==================

Run c14 is ``make signoff`` from a clean clone of commit e535f25 beside the
locked limits, with HOME unset and ``SIGNOFF_RECORD=1``. It holds the RTL
and flow of c13 and the ECO capacitance round of section 5.4. Its route
matched c13's (global route 0 overflow and 3,091,543 um, detailed route 0
violations after two antenna rounds) and took 5,535 s, the ECO 2,545 s and
the final stage 284 s. Its final netlist and DEF equal those of trial v2.

.. table:: ECO of c14

   ==========================================  =================================
   Figure                                      c14
   ==========================================  =================================
   ECO, before (extraction x 1.12 / x 0.88)    setup +0.600 ns, hold -0.003 ns
   Buffers sized from 10% below their limit    ``place13051``, ``output4521``
                                               (sg13g2_buf_4), ``u_buffer/
                                               place13215`` (sg13g2_buf_8)
   ECO                                         23 hold delay cells, 1 SRAM
                                               slew buffer
   Post-route round                            ``input4499`` sized to
                                               sg13g2_buf_4, 2 nets routed again
   ECO, after                                  setup +0.593 ns, hold +0.099 ns
   ==========================================  =================================

Sign-off read: SIGNOFF PASS, 29 checks passed, and frozen, rebuilt,
levels, faults and record not applicable. Electrical passed 19 of 19 items, setup
+0.593 ns (slow, func), hold +0.099 ns (fast), clocks 16 of 16, IR drop VSS
1.90 mV (0.16%) and VDD 0.43 mV (0.04%), LVS 11 of 11 items, routing 6 of 6,
antenna 1 of 1, DRC with the kit's 862 rules 0 violations (8,017 s), goals 2 of 2, lock 3 of 3. The
run wrote its figures to ``runs/signoff.csv``, which is committed as the
record of release 1.1. ``signoff run signoff/rcb.toml --release`` on the
run's build gave SIGNOFF PASS, 30 checks passed with the record (16 of
16 items), its DRC with the kit's 590 release rules (0 violations, 1,131
s).

Every own step passed beside sign-off: scan-sim, xcheck, xcheck-rtl,
floorplan-scan, gds-layers, clock-report, power-final, clock-wire,
layout-image and handoff (25 of 25 delivery checks). The power figures of
c14 equal c13's within 1 uW in each part (section 5.1), since the ECO
changed four buffers and the clock is untouched.

.. table:: Power of c14, make power-final, typical corner (mW)

   ========  ======  ======  =====
   Run       Total   Clock   Ratio
   ========  ======  ======  =====
   Full      12.322  2.996   100%
   Idle      0.751   0.621   6.1%
   One       7.881   2.107   64.0%
   ========  ======  ======  =====

4,318 of 4,337 flops (99.6%) are behind clock gates, and no idle operand
toggles in the three runs. The clock wire of c14 is that of c13 (section
5.2): 79.1 mm and 9.32 pF above the leaves, 100.1 mm and 20.26 pF at the
leaves.

7. Not done and noticed
=======================

* No layer range was given to the clock nets in c13. It was tried later
  at global route on a copy of c13's tree (section 9) and gained 0.04
  points, so it was not taken into the flow.
* The gain of the spacing rule alone was not measured by a run without
  it; the run's figures change the RTL and the rule together (section 5.2
  gives how the extraction credits the rule).
* The early port registers took 51 padding buffers after the tree, in 20
  rounds, the loop's limit, against 32 in b0, and the mean clk arrival on
  the estimate rose from 2.715 ns (b0) to 2.964 ns in c13 (2.709 ns in t1).
  A later study of the tree databases of b0, t1, t2 and c13 (section 8)
  found the causes, and the padding was left as it is for this release.
* The post-tree hold repair of t1 stopped at -0.151 ns on
  ``u_screen/threshold_c[17]`` (RSZ-0064), a path from a register-file
  threshold across a skew of 1.7 ns into the screen's second gate level.
  Global route and the ECO repaired the rest in c13 (hold +0.099 ns at
  sign-off).
* ``make lint`` stops on warnings of the kit's SRAM models and of the
  locked clock-gate model; it is not part of ``make test``, and the RTL of
  this attempt adds none of its own.
* Sign-off's routing check notes that nets with a non-default rule were
  held to the LEF's spacing, not to that rule's.

8. Port-register padding
========================

The study read the four trees after the post-tree script, and the same
trees with the padding taken out in memory, on the flow's estimate at the
slow corner. In this flow ``4_1_cts.odb`` is written after that script, so
all four are after the padding.

.. table:: Clock tree and padding by trial (slow corner, estimate)

   ===========================================  =====  =====  ===========
   Figure                                       b0     t1     t2 and c13
   ===========================================  =====  =====  ===========
   clk mean arrival (ns)                        2.715  2.709  2.964
   Depth of the root tree                       3      3      4
   Trunk buffers                                12     13     15
   Arrival at the trunk gates' clock pin (ns)   1.089  1.115  1.341
   Registers on the free clock                  60     8      8
   ``u_input/re_ready`` before padding (ns)     -1.51  -1.98  -2.25
   Padding cells (clk and reg_clk)              32     72     51
   Padding rounds                               12     17     20
   ===========================================  =====  =====  ===========

The mean is later because the root tree is one level deeper in t2 and c13,
which moves every gated register 0.23 to 0.25 ns. The branches below the
gates average out within 0.02 ns, the new gate groups kept t1's root tree
at three levels, and the spacing rule is applied after the padding (taking
all 689 rules off c13's tree leaves the mean at 2.964 ns). The deeper root
tree follows a wider spread of its sinks: in the placement of t2 and c13
the register file lies 305 um further east and the screen 203 um further
west than in b0 and t1, and the trunk's gates reach x = 1,626 um. That
global placement ran 19 routability rounds against 10 and ended with 6.5%
more wire length. Only ``rcb_input.v`` differs between t1 and t2, so this
reads as placer variation, which a second placement would have to confirm.

The padding grew for three reasons. A later mean delays the gated port
registers with it, so only the one free-clock port register,
``u_input/re_ready``, loses the 0.25 ns (about two buffers). The 53 flags
that are now gated emptied the free-clock branch from 60 registers to 8,
which the tree builder built two levels deep in place of five, so
``re_ready`` arrives 0.50 ns earlier still (about four buffers). And the
split skid gate left ``u_input/skid_valid`` alone under its gate with no
buffer below it, so it takes a chain of 13 buffers where b0 shared 4. On
c13's final layout the padding draws 0.109 mW in the full-load run, 0.061
mW of it on the ``re_ready`` chain.

A change to the padding was tried on a copy of c13's tree only: delay cells
(``sg13g2_dlygate4sd3_1``, about 0.6 ns at the slow corner) while more than
0.65 ns is missing, then ``sg13g2_buf_2``, and padding at a leaf buffer's
input where every load of that buffer is an early port register. It placed
30 cells in 6 rounds in place of 51 in 20, narrowed the port registers'
window at the slow corner from -0.469 to +0.527 ns to -0.255 to +0.527 ns,
and cut the padding's power on the estimate from 0.086 to 0.035 mW, about
0.2 points of the one-start ratio. It was not routed, and delay cells in a
clock path still need the clock-pin slew, hold and sign-off's clock checks
on a routed layout, so it is left for a later release.

9. Clock layer range at global route
====================================

OpenROAD has no layer range for a single net, but the global router applies
the block's clock layer range (``set_routing_layers -clock``) only to the
clock nets it counts as non-leaf, and on c13's tree those are exactly the
689 upper nets of ``make clock-wire``. The trial set Metal4 to Metal5 for
them in a pre-global-route hook and ran the global-route stage on a copy of
c13's tree. The baseline, the same stage unchanged, matched c13's own
global route in wire length and slack. The figures below are the global
router's wire, the flow's estimate from it (``flow/layer_rc.tcl``) and the
power script with that estimate, at the typical corner.

.. table:: Upper clock nets on Metal4 and Metal5, global route of c13's tree

   ==========================================  ==========  ==========
   Figure                                      Baseline    Metal4-5
   ==========================================  ==========  ==========
   Overflow                                    0           0
   Upper wire on Metal2 and Metal3 (mm)        90.4        0
   Upper wire on Metal4 and Metal5 (mm)        5.9         95.4
   Upper-net wire capacitance (pF)             16.81       15.90
   Setup, slow (ns)                            +0.323      +0.329
   Hold, fast (ns)                             +0.100      +0.102
   Full load (mW)                              13.704      13.658
   One start (mW)                              8.789       8.754
   One start / full load                       64.13%      64.10%
   ==========================================  ==========  ==========

The range moved the upper wire as intended, without overflow or detour,
but its capacitance fell by only 5%. Two thirds of it went to Metal5,
which the flow's model puts only 8% below Metal3 (0.194 against 0.210
fF/um), and a third to Metal4 (0.173 fF/um). The
one-start run fell by 0.034 mW, under the 0.05 mW that would have justified
a routed trial. It was not routed or extracted, and the via stacks that
the range adds on every upper net were not looked at in detailed routing.
