..
   ==========================================================================
   2026-12-24-power-trial.rst : power estimate on the trial placement
   ==========================================================================

=====================================
Power Estimate on the Trial Placement
=====================================

1. Run
======

``make power`` (``scripts/power.sh``) simulated the testbench runs
``workload``, ``idle`` and ``onestart`` on the netlist of the placed
``BINS`` = 3 database, at the typical corner (typ_1p20V_25C), with wire
parasitics estimated from placement and no clock tree yet. Every cell pin
took its activity from the simulation. The operand check ran on the RTL of
the same commit. Macro power is reported apart and left out of the ratios.

2. Diagnosis and fixes
======================

The first estimate read one-start power at 75.9% of full load, and the
operand check failed: the rounding adder and the multiplier select of every
slot-1 lane moved in passes where slot 1 was closed (13,824 toggles a bin in
the one-start run). The lanes' stage controls came from one register per
bank, shared by both slots. Each slot now has its own multiplier select,
rounding term and metric select, held low while the slot is closed
(commit 6542e59).

The workload case also understated the full load. With a start candidate
every fourth subframe, slot 1 was closed in a quarter of the passes. The
case now opens a candidate every subframe, so both slots are open in every
pass after subframe 0 (commit db2d295), which is the full load that the
specification defines.

.. table:: One-start ratio by step

   =========================================  ==========  =========  ===========  =======
   Netlist and case                           Workload    Idle       One start    Ratio
   =========================================  ==========  =========  ===========  =======
   Shared lane controls, old workload         9.553 mW    0.674 mW   7.254 mW     75.9%
   Shared lane controls, full-load workload   10.595 mW   0.674 mW   7.264 mW     68.6%
   Per-slot lane controls (6542e59)           10.574 mW   0.674 mW   6.924 mW     65.5%
   Per-slot broadcast and strobes (0269cc9)   10.646 mW   0.676 mW   6.852 mW     64.4%
   =========================================  ==========  =========  ===========  =======

The third row, from the placement of commit 6542e59 (``build/rcb-a2``,
worst setup slack +0.59 ns, 54% utilization), still missed by half a point:
the closed slot's lanes saw the shared broadcast RE on their operand
registers' inputs and the shared leaf-gate strobes on their gates' enables.
Commit 0269cc9 gives each slot its own broadcast register, loaded only while
the slot is open, and holds the closed slot's lane strobes low. Its placement
(``build/rcb-a3``, worst setup slack +0.62 ns, TNS 0, 54% utilization)
reads::

   workload  10.646 mW
   idle      0.676 mW  6.3% of workload (limit 15%)
   onestart  6.852 mW  64.4% of workload (limit 65%)
   gated     4368 of 4438 flops, 98.4% (limit 90%)
   operands  0 idle toggles, 0 operands not exercised
   POWER PASS

By unit, the slot-1 lanes fell from 0.411 mW to 0.016 mW in the one-start
run. The shared units take most of what is left: bank ports 1.17 mW,
differential unit 0.76 mW, sequencer 0.29 mW and output unit 0.28 mW.

3. Open
=======

The one-start ratio passes by 0.6 points only. The estimate has no clock
tree and no extracted parasitics, and each run is averaged over its whole
length, register set-up included, so the margin must be confirmed after the
tree. The bank ports' address and stage registers are replicated in every
bank and clocked in every pass, which is the next lever if the margin is
lost.
