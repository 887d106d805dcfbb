..
   ==========================================================================
   verification.rst : Cullera-RCB verification plan
   ==========================================================================

===================================
Cullera-RCB Verification Plan
===================================

1. Approach
===========

The reference model ``model/rcb_model.py`` implements the specification at
transaction level and is bit-exact in every result the ports show: combined
words, their framing, and the register values. It has no notion of cycles.
``model/gen_cases.py`` writes the test cases of ``tests/cases/``: for each
case a stimulus file ``NAME.stim`` and the expected combined stream
``NAME.exp``. Both are generated files, committed with their generator.

The self-checking testbench ``tb/rcb_tb.sv`` drives the stimulus through the
ports, compares every combined word and every register read with the model,
and times the schedule. It runs under Verilator with ``+test=NAME``.

2. Case files
=============

A stimulus file has one command per line. Numbers are hexadecimal without a
prefix, and lines starting with ``#`` are comments.

.. table:: Stimulus commands

   ===========================  =========================================================
   Command                      Meaning
   ===========================  =========================================================
   ``W aa dddddddd``            Register write of address aa
   ``R aa dddddddd mmmmmmmm``   Register read of address aa; the bits set in the mask
                                must equal the expected data
   ``E ii qq f``                One RE: I, Q, and flags f = {re_eof, re_sof}
   ``Q``                        Wait until every RE so far is accepted, the block has
                                left the update and coherent pass of the last subframe,
                                and no stream is in progress
   ``P nnnn``                   Let nnnn core cycles pass with no RE offered
   ===========================  =========================================================

An expected stream file has one line per combined word in stream order:
``dddddddd f`` with f = {cmb_eof, cmb_sof}.

``Q`` is found by polling ``STATUS`` after the last RE: the block has settled
when ``PHASE`` is 0 or 1 and ``STREAMING`` is 0, read at least 64 core cycles
after the last RE was accepted. ``STREAMING`` rises in the cycle in which the
coherent pass that owes a stream ends.

3. Runs
=======

.. table:: Testbench runs

   ==================  =====================================================================
   Run                 Checks
   ==================  =====================================================================
   workload            Sustained replay with two slots open; prints
                       ``FIGURE subframe_cycles N``, the largest interval between the first
                       REs of two consecutive subframes, against 1,400
   idle                Clocks running, no REs, registers configured, no output
   onestart            One start candidate open at a time
   backpressure        Random gaps on re_valid and random stalls on cmb_ready, results
                       equal to the model's; a stall past the due coherent pass
   framing             Each framing cause, lengths 1, 431, 432, over 432 and over 512,
                       missing and extra flags; discard and search end; 1,040 subframes
                       of one RE; a stream in every subframe of one to three REs;
                       STOP in the update, in the coherent pass and while the pass
                       waits for a stream
   saturation          Full-scale REs, accumulator saturation, largest sums, threshold
                       equal to the magnitude
   contention          Slot contention, screen-only starts, skipped starts, two
                       completions in one subframe, winner by scaled magnitude
   wrap                Estimate near +/-500 Hz with bins crossing the wrap
   reset_core          rst_n alone in mid-traffic and in each cycle of a register transfer,
                       at minimum length from a random state, access in the first cycle after
   reset_reg           reg_rst_n alike
   reset_both          Both resets together
   regport             Register map, write-1-clear, writes during a search, back-to-back
                       requests
   ==================  =====================================================================

Sign-off takes twelve runs at most in design.json, so three further runs of
the same testbench stand in the ``[[extra_bench]]`` list of
``signoff/rcb.toml``. Sign-off counts them for coverage and mutants, except
at a release, and ``make bench-extra``, a step of ``make test``, runs them.
They do not run on the netlists or in the gate-window build.

.. table:: Further testbench runs

   ==================  =====================================================================
   Run                 Checks
   ==================  =====================================================================
   stop_after_end      STOP after a framing error and after a STOP, with the last stream
                       held back by ``cmb_ready`` and an RE held; a STOP swept around the
                       end of a discard; ``re_ready``, the REs discarded and the first RE of
                       the next search
   detect_read         ``DETECT`` read back to back across updates, the first read swept
                       over every cycle of the update; each value is the old record or
                       the new one
   detect_queue        Records under queued best bins: the changing record read in each
                       cycle of the update, streamed and unstreamed passes of one entry,
                       and streams held by ``cmb_ready`` with two best bins owed
   ==================  =====================================================================

4. Gate-level checks
====================

Two Icarus simulations check the netlist that the flow writes, by default
``6_final.v`` and ``scan_chains.tsv`` of the flow's results folder. Other
files are given with ``NETLIST`` and ``SCAN_CHAINS``. The cell and SRAM
models are read from the PDK. The kit's flop models have no delay, and in
Icarus a flop behind a deeper clock branch then samples the new value of a
flop behind a shallower one. The netlist is therefore simulated with every
``sg13g2_sdfrbpq`` renamed to a wrapper in ``tb/scan/`` that delays Q by
0.1 ns. Without it, the chains of the netlist with its clock tree shift as
if they were 501 to 551 flops long.

Each check exits with 0 when it passes, 1 when it finds a fault, and 2 when
it cannot run (a missing file, a simulator error or a time-out).

.. table:: Gate-level targets

   ==============  =========================================  =============
   Target          Checks                                     Run time
   ==============  =========================================  =============
   scan-sim        Shift through every chain of ``NETLIST``   40 to 65 s
   xcheck          Reset check of ``NETLIST``                 10 to 16 s
   xcheck-rtl      Reset check of the RTL of design.json      1 to 3 s
   ==============  =========================================  =============

4.1 Scan shift simulation
-------------------------

``tb/scan/scan_sim.py`` holds ``scan_mode`` and ``scan_en`` at 1 and both
resets inactive, and drives ``clk`` and ``reg_clk`` from one 40 ns clock. Each
scan input receives 32 bits of 0011 repeated, followed by alternating runs of
one to eight equal bits whose lengths come from a 31-bit LFSR seeded per
chain. The runs continue for the longest chain plus 32 bits, and the
shift goes on for as long again, so that every bit leaves the chains.

A chain passes when exactly one delay maps its scan input onto its scan
output in every cycle, that delay equals the number of flops that the chain
file gives it, and in each of the last 64 cycles every flop holds the bit of
its position in the chain file. The lockup latch of chain 7 adds no stage. A
stuck or inverted cell leaves no delay that matches, a dropped or doubled
flop shows as a delay one short or one long, and a wrong chain file shows as
flops out of order.

4.2 Four-state reset check
--------------------------

``tb/xcheck/xcheck.py`` runs ``tb/xcheck/xcheck_tb.sv`` as a four-state
simulation in which every flop and memory starts unknown. Both clocks run at their functional
periods on the unknown state for three ``reg_clk`` cycles. ``rst_n`` and
``reg_rst_n`` are then asserted together for 200 ns, the specification's
minimum, and released. From the release on, the control outputs are checked
at the falling edge of every cycle of both clocks through 40 idle ``clk``
cycles, a write of 0xA5 to ``IRQ_ENABLE`` and a read of it through the
four-phase handshake, and 40 further idle cycles. ``scan_mode``, ``scan_en``
and the other inputs are held at 0, except ``cmb_ready``, which is held at 1.

The outputs are checked as listed below.

.. table:: Outputs of the reset check

   ====================  ==============================================================
   Output                Check
   ====================  ==============================================================
   re_ready              Known in every cycle
   cmb_valid             Known in every cycle
   cmb_sof, cmb_eof      Known in every cycle
   reg_ack               Known in every cycle
   reg_irq               Known in every cycle
   scan_out[7:0]         Known in every cycle. In functional mode each shows the last
                         flop of its chain
   reg_rdata             Known and equal to 0xA5 while reg_ack is high after the read.
                         It is held read data without a reset (section 5 of the
                         specification), so it is unknown until a read
   cmb_data              Not checked. It is bank data, valid only with cmb_valid, and
                         the banks have no reset
   ====================  ==============================================================

4.3 Results
-----------

The results below are those of the final netlist of run c16 (commit 9a77f37),
with the clock tree, hold buffers, antenna diodes and the scan_out port
buffers. The placed netlist of
an earlier commit failed the reset check because every chain ended on a
flop without a reset and drove scan_out straight. The stitching now gates
each scan_out with ``scan_mode``, as the RTL's tie does.

.. table:: Gate-level results, final netlist of run c16

   ==============  ======  ==================================================================
   Target          Result  Finding
   ==============  ======  ==================================================================
   scan-sim        PASS    Chain 0 of 556 flops and chains 1 to 7 of 555, all in order,
                           1,208 shift cycles in 28 s
   xcheck          PASS    169 checks of 14 control outputs known after reset, in 8 s
   xcheck-rtl      PASS    The RTL ties scan_out low
   ==============  ======  ==================================================================

Each check was seen to fail on a bad input. The shift simulation found 554
flops in chain 3 of a netlist copy in which one flop was bypassed, found no
delay for chain 5 with an inverter in its path or for chain 1 with a scan
input tied low, and found chain 2 out of order from position 10 in a chain
file with two neighbours swapped. The reset check on a copy of the RTL in
which ``re_ready`` resets to X reported ``re_ready`` unknown in every check.

Sign-off's own gate-level runs (check ``gatesim``) passed all twelve bench
runs on the synthesized and the final netlist of run c16, the layout of
release 1.2, each from four initial states, as for runs c12 and c14, the
layouts of releases 1.0 and 1.1. The three further runs of section 3 do
not take part.

5. Coverage
===========

Line and branch coverage are measured by ``signoff run signoff/rcb.toml
--only coverage`` over the twelve runs of design.json, and CI runs the check
in its sign-off group. The sign-off bar is 90% for each. The figures below
were measured before and after the framing run gained its long search, its
short streamed subframes and its STOPs, on the RTL of run c12 (commit
1ce5abd), which holds the shared bank sequencer, and on the RTL of run c13
(commit ca3ce56), which holds the flag groups and the intake gates. Run c16
(commit 9a77f37, release 1.2) adds the repairs and counts the three further
runs of section 3 as well. Without them, as at a release, lines and branches
also read 99.4%.

.. table:: Coverage of the RTL

   ==========  ========================  ========================  ========================  ========================  ========================
   Measure     Before                    After                     Run c12                   Run c13                   Run c16
   ==========  ========================  ========================  ========================  ========================  ========================
   Lines       98.7% (1,232 of 1,248)    99.4% (1,241 of 1,248)    99.4% (1,250 of 1,257)    99.4% (1,240 of 1,247)    99.4% (1,243 of 1,250)
   Branches    98.6% (645 of 654)        99.4% (650 of 654)        99.4% (652 of 656)        99.4% (654 of 658)        99.4% (654 of 658)
   ==========  ========================  ========================  ========================  ========================  ========================

The branches that no run reaches are listed below.

.. table:: Branches not reached

   ===========================  ==============================================================
   Place                        Reason
   ===========================  ==============================================================
   rcb_ctrl.v, STOP in          Reachable. ``PREPARE`` lasts one cycle, and no run aims a STOP
   ``PREPARE``                  at that cycle. The outcome is that of a STOP in the input pass
   rcb_ctrl.v, ``default`` of   Unreachable. The state register never holds code 7
   the schedule
   rcb_reset_sync.v,            Reached only in shift, since every run holds ``scan_mode`` low
   ``scan_mode`` arm
   rcb_screen.v, pop and push   Unreachable. A third stream is chosen only in the update after
   with two entries queued      a coherent pass, and that pass waits for the reads of the
                                first stream, whose best bin has then left the queue
   ===========================  ==============================================================

6. Mutants
==========

``signoff run signoff/rcb.toml --only mutants`` draws 30 mutants over all
modules and 20 in control logic, and CI runs it. The bars are 26 of 30 and
14 of 20. The long search of the framing run kills the control mutant that
holds bit 10 of the subframe count at 0.

.. table:: Mutants caught

   ==========  =====  ========  ========  ========
   Draw        Bar    Run c8    Run c12   Run c13
   ==========  =====  ========  ========  ========
   All         26     26        26        26
   Control     14     17        18        18
   ==========  =====  ========  ========  ========

Run c12 (commit 1ce5abd) holds the shared bank sequencer and run c13
(commit ca3ce56) the flag groups and the intake gates. Run c14 (commit
e535f25, release 1.1) has the RTL of c13 and read the same coverage and
the same mutant counts. Run c16 (commit 9a77f37, release 1.2), with the
repairs and the three further runs, caught 27 of 30 and 18 of 20. The draw is made
anew from the changed RTL, so its mutants differ from run to run.

The gate-window checks of section 6.1 do not take part in the draw. The
draw builds the bench on the RTL as Yosys reads it, flattened and with its
nets renamed, and the design check rejects a bench that reaches inside the
design, so the checks are compiled only into the RTL build of
``tb/gating.mk``. The counts above are therefore unchanged by them.

The mutants that survive are listed below. All but the reset synchronizer
and the screen's ``stage_active`` clear change no output in any state that
the ports can reach. The sign-off proof
gives up on them within its time limit, so they count as survivors.

.. table:: Surviving mutants

   ===========================  ==============================================================
   Mutant                       Reason
   ===========================  ==============================================================
   rcb_phasor.v, bin 2: column  Equivalent. Every entry of row 15 (k = 240 to 255) has bit 6
   match of entry 251 stuck at  set, so forcing bit 6 in that row changes no value
   1 in bit 6 of the sine row
   rcb_bin.v, bin 1: lane 0     Equivalent at the ports. The write gate of the lane is clocked
   ``add_load`` not masked by   from its slot gate, which ``slot_run`` already stops, so only
   ``slot_run[0]``              the enable latch of the leaf gate moves. The gate-window check
                                of the contention run catches it in the RTL build of
                                ``tb/gating.mk``, which the draw does not run
   rcb_screen.v: ``part2[26]``  Equivalent. ``part2`` is mag(S) times bits 8 to 6 of W(m).
   stuck at 0 in the score      Those bits exceed 4 only for m = 5 to 10, where mag(S) is
                                below 400,000, and for every m ``part2`` stays below
                                9.7 million, under 2^26
   rcb_screen.v:                Not shown equivalent. START is taken only while BUSY is low.
   ``search_start`` does not    A STOP in the first update cycle of subframe 0 lets BUSY fall
   clear ``stage_active``       before that update ends, since the ending state does not yet
                                see ``update_wait``, so a START then would meet a live
                                ``stage_active``. No run aims a STOP at that cycle
   rcb_diff.v: ``pair_valid``   Equivalent under the specified reset. The unit clock runs
   never reset                  during reset, and ``pair_valid`` loads the capture strobe,
                                which is low while the sequencer is in reset, at the first
                                ``clk`` edge of the 23-cycle minimum
   rcb_reset_sync.v, core:      Not equivalent. The core leaves reset one ``clk`` cycle
   ``release_meta`` stuck at 1  earlier. The interface bounds the first access after a reset
                                but does not fix its cycle, so no run can tell
   ===========================  ==============================================================

6.1 Gate-window checks
----------------------

The testbench holds checks of the gated-unit table of the specification
(section 7) that read clock-gate enables and operand registers inside the
design. They exist only in the RTL, so they are compiled under
``GATE_WINDOW_CHECKS``, which ``make -f Makefile -f tb/gating.mk
bench-gating`` sets and which no sign-off build sets. The windows come from
``STATUS.PHASE``, ``STATUS.SLOT0_OPEN``, ``STATUS.SLOT1_OPEN``,
``STATUS.STREAMING`` and ``SUBFRAME``, read at the inputs of the register
file. Each enable is judged one cycle late and may stay high for the drain
given below after its window closes. Every run is checked throughout, and a
reset exempts the first four cycles after ``rst_n`` rises.

.. table:: Gate-window checks

   ==========================  =========================================  ====================================  =====
   Unit                        Gates read                                 Window                                Drain
   ==========================  =========================================  ====================================  =====
   Differential unit           unit, pair, product and sum gates          PHASE 1 with SUBFRAME >= 1            8
   Screen                      unit, entry and four DETECT gates          PHASE 2, search start, end of a       8
                                                                          pass that owes a stream
   Phasor generator, each bin  unit, frequency, two phase and two         PHASE 2, search start                 8
                               output gates
   Lanes of slot j, each bin   slot, operand, product, two rounding,      PHASE 3 with slot j open              20
                               read and write gates
   Energy metric of slot j     metric, square and energy gates            PHASE 3 with slot j open, in a pass   20
                                                                          that owes a stream, one slot only
   RE operand register of      broadcast gate of slot j                   PHASE 3 with slot j open              8
   slot j
   Output unit, stream         unit gate, six queue gates, both capture   STREAMING                             8
   capture                     gates of every bank
   Bank sequencer              sequencer gate                             PHASE 3                               20
   Bank pin registers, each    control gate of the bank                   PHASE 3 or STREAMING                  20
   bin
   ==========================  =========================================  ====================================  =====

A second check holds the operands of a closed slot through the coherent
pass: the broadcast RE register of slot j, and in every bin the lane's RE,
product, rounded, read-data, write-data, metric and square registers and the
phasor outputs of slot j, while PHASE is 3 and slot j is closed.

A third check holds the register port's decisions to ``reg_clk`` edges.
``ack_seen``, ``take`` and ``answer`` of the port may change only at a rising
edge of ``reg_clk`` or when ``reg_rst_n`` falls. A zero-delay run cannot place
a reset inside a setup window, so this check stands in for one: a signal that
moves between edges can do so inside one. On the RTL of release 1.1 (commit
e535f25), whose acknowledge synchronizer ``rst_n`` cleared at once, the
reset_core run failed it when ``rst_n`` fell in the answer cycle of a transfer.

The screen runs when a stream starts, to write ``BEST_BIN`` into the
``DETECT`` record, as the register map requires and the gated-unit table
gives. The check allows for it only at the end of a pass that owes a stream,
where the stream starts unless an earlier stream is held back. A stream
started later, in ``PHASE`` 5, falls outside this window. The twelve runs of
the gate-window build pass, but the detect_queue run, which holds streams back
over two passes, fails this check on the screen's unit gate in ``PHASE`` 5
when built with it. The window, not the design, is short there, and the check
is left as it stands.

Each check was seen to fail on a copy of the RTL. With lane 0's ``add_load``
not masked by ``slot_run[0]``, the contention run failed on the write gate of
lane 0 while only slot 1 was open. With the read-data registers of the lane
clocked by ``clk``, the contention run failed on the operands of closed
slot 1. The contention run gained a short search in which slot 1 is open
alone, since no other run reaches that state. With the gate enable of the bank sequencer, and then that of bank 0's
pin registers, tied high, the idle run failed on that gate.

.. table:: Gate-window results

   ==============  ======  ==============================================================
   Run             Result  Finding
   ==============  ======  ==============================================================
   framing         PASS    Failed on the RTL before commit 95d0af4: after a STOP in the
                           coherent pass the slot gates of every lane stayed open, through
                           the idle time and the next search, until the next pass started
                           (689 cycles in this run). ``slot_run`` cleared only on the last
                           broadcast, which an abandoned pass never sends. The sequencer
                           now ends an abandoned pass once its REs have drained
   other eleven    PASS
   ==============  ======  ==============================================================

