..
   ==========================================================================
   2026-12-27-repairs.rst : repairs of release 1.1 and their layout
   ==========================================================================

=========================================
Repairs of Release 1.1 and Their Layout
=========================================

1. Starting point
=================

Release 1.1 (commit e535f25, run c14) held three faults of its RTL and two
checks weaker than their reasons: a STOP after the end of a search that
discarded the RE held for the next search, DETECT records whose fields
changed at two edges of an update, a core reset that cleared the
acknowledge synchronizer of the register port in mid-cycle, a reset crossing
entry wider than its reason, and a CI count that read only the plural form
of OpenSTA's messages. Each was mended at its cause, and the level was laid
out again.

2. STOP after the end of a search
=================================

``rcb_regs`` issues ``search_stop`` whenever BUSY is high, and BUSY includes
the ending state of ``rcb_ctrl``, in which the search is over and only a
discard or a stream still runs. The intake counts a held RE as a begun
subframe, so a STOP in the ending state started a discard of the subframe
that the held RE opens for the next search. The same happened when a STOP
was registered in the cycle after a framing error had moved the control to
the ending state.

The control now passes STOP to the intake only while the search is active
(``intake_stop``, not in the idle or ending state). Gating it in the
register file would not cover the second case, since ``search_stop`` is
registered there and arrives one cycle after the state has moved.

.. table:: Run stop_after_end

   ==============  ==========================================================================
   RTL             Result
   ==============  ==========================================================================
   Release 1.1     ``BENCH FAIL stop_after_end: STOP after a framing error with re_eof, N =
                   2: re_ready high after the search had ended (7 REs taken), where a STOP
                   has no effect``. The second STOP after a STOP (N = 3) and the STOP two
                   edges after the end of a discard fail alike
   Repaired        PASS, seeds 1 to 16
   ==============  ==========================================================================

3. DETECT read during an update
===============================

In ``rcb_screen`` the subframe, level, magnitude, HAS_SLOT and SLOT of a
record loaded on the entry's own test, in steps 5 to 8 of the update, while
VALID came with them and STREAMED and BEST_BIN were written at step 8. A
read in between saw new fields with an old STREAMED or BEST_BIN.

Every field of a record now loads at step 9, once the last entry has been
tested and the stream is chosen. The level and magnitude of each entry wait
in 26 flops from its test until then, and a gate per entry clocks the record.
A drop of a queued best bin whose entry had taken a newer record was added
first and then taken out again, since it can never act: two passes of one
entry are at least two subframes apart (the smallest level is 2), and the
bin of pass n is written before coherent pass n+1 ends.

.. table:: Runs detect_read and detect_queue

   ==============  ==========================================================================
   RTL             Result
   ==============  ==========================================================================
   Release 1.1     ``BENCH FAIL detect_read: DETECT, START_PERIOD 2, record 0, delay 11:
                   DETECT0 read 30000001, neither the old record 00000000 nor the new
                   b0000001 (BEST_BIN aside)`` and ``BENCH FAIL detect_queue: sweep,
                   subframe 3: DETECT0 read b0050003 during the update, neither b0040001
                   before it nor b0010003 after it``
   Repaired        PASS
   ==============  ==========================================================================

The first detect_queue failed on the repaired RTL as well. It expected
BEST_BIN at the end of the coherent pass, as the interface document said,
while the output unit chooses the best bin when the pass's stream starts,
which is later while ``cmb_ready`` holds an earlier stream back. The
interface document now states the stream start, and the run follows the
streams queued behind the held one. The gate-window check of the screen
has the same window and fails on that run (verification notes, section 6.1).

4. rst_n in the register crossing
=================================

``u_ack_reset`` in ``rcb_top`` asserted ``ack_rst_n`` as soon as rst_n fell,
and it cleared ``u_ack_sync`` of ``rcb_regport`` at once, so ``ack_seen``,
``take`` and ``answer`` could change at any point of a reg_clk cycle. They
feed the D inputs of ``cross_req`` and ``reg_ack``, which only reg_rst_n
resets, and the enables of the gates of ``hold_*`` and ``reg_rdata``, which
have no reset.

4.1 What sign-off's crossing check sees
---------------------------------------

The functional-mode reset entry was split by reset and given the reset
synchronizer flops that each reset clears as its ``to`` list. On the
synthesized netlist of release 1.1 (``--only crossings`` with
``stage=1_synth``) the check then passed as before, because it lists a raw
reset only up to the first flops it clears. crossings.tsv holds six rst_n
and reg_rst_n rows in func, all to ``u_core_reset``, ``u_ack_reset`` and
``u_port_reset``, and none to ``cross_req``, ``reg_ack``, ``hold_*`` or
``reg_rdata``. With only each domain's own synchronizer listed, the check
named the reg_clk copy of the core reset::

   fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_n
   (asynchronous) to u_ack_reset.release_q (reg_clk).

The check leaves reset-domain crossings to the bench, as its help says, so
the flops of part 3 of the fault cannot be shown through it. A check in the
gate-window build stands in: ``ack_seen``, ``take`` and ``answer`` may change
only at a rising edge of reg_clk or when reg_rst_n falls. On release 1.1::

   BENCH FAIL reset_core: register port: ack_seen 0, take 0, answer 0
   changed between reg_clk edges (at 16264000 ps, clk cycle 1870)

4.2 Repair
----------

The acknowledge synchronizer is now reset by reg_rst_n alone, so those
three signals move only at reg_clk edges. The reg_clk copy of rst_n clears
no flop. It only blocks ``reg_ack``, whose flop alone samples its
assertion, so no request is acknowledged during rst_n and no second flop
can resolve the same edge differently. An answer that the copy blocks still
withdraws the request. The request is taken again from the held port once
the acknowledge has fallen, within 4 reg_clk cycles of the fall of rst_n,
and the core performs it once after its reset, which is the outcome of the
interface document's row for a request not yet acknowledged. The existing
reset_core run, which checks that outcome in each cycle of a write and of a
read, passes, and so does the edge check above.

The reg_clk copy keeps its own crossing entry, whose reason now says what
it does.

5. CI counts
============

``scripts/ci_flow.sh`` read ``There are (\d+) unconstrained endpoints`` and
``There are (\d+) unclocked register``, and OpenSTA prints the singular form
for one. Both patterns now take either form. Seen by hand on the placed
database of commit 74c67a6, a missing input delay reaches no unconstrained
endpoint when the registers behind the port are timed from other inputs, so
the inputs without a delay are now counted apart (``check_setup
-no_input_delay``), and only rst_n and reg_rst_n may lack one.

.. table:: Constraint session on the placed database of 74c67a6, func

   ==================================  ============  =============  ==============
   SDC                                 Endpoints     Registers      Inputs
   ==================================  ============  =============  ==============
   Committed                           0             0              0
   Input delay of cmb_ready removed    0             0              1 (fails)
   Output delay of re_ready removed    1 (fails)     0              0
   ==================================  ============  =============  ==============

With the output delay removed OpenSTA printed ``There is 1 unconstrained
endpoint.``, which the old pattern read as 0. The shift mode reads 0 for
all three on the committed SDC.

6. Testbench runs
=================

Sign-off takes twelve runs at most in design.json, which the bench already
held, so the three new runs are a second list of the same testbench in the
``[[extra_bench]]`` entry of ``signoff/rcb.toml``. Sign-off counts them for
coverage and mutants except at a release, and ``make bench-extra``, a step
of ``make test``, runs them. They do not run on the netlists.

.. table:: Coverage and mutants, sign-off groups on the repaired RTL

   ==========  ==========================  ==========================
   Measure     Release 1.1 (c14)           Repaired RTL
   ==========  ==========================  ==========================
   Lines       99.4% (1,240 of 1,247)      99.4% (1,243 of 1,250)
   Branches    99.4% (654 of 658)          99.4% (654 of 658)
   Mutants     26 of 30, 18 of 20          27 of 30, 18 of 20
   ==========  ==========================  ==========================

7. Layout runs
==============

7.1 Trial t15
-------------

The flow ran in the working build on commit 74c67a6 (with the best-bin
drop of section 3): 0 overflow and +0.13 ns at global route, 0 router
violations, +0.58 ns setup and +0.01 ns hold before the ECO. It was stopped
in the ECO stage, since the RTL had moved on.

7.2 Closing run c15
-------------------

``make signoff`` from a clean clone of ad4b757 stopped in the first global
route::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
   (110, 58) usage=65462 limit=3400

Gcell (110, 58) lies at x 792 to 799 um, y 418 to 425 um, at the root of
the clk tree, where the 51 buffers of the port-register padding chains and
the root buffers stand together. The usage has wrapped below zero. The rule
of twice the minimum spacing of the upper clock nets was on each of the 51
padding nets. On a copy of c15's clock-tree database, the same global route
stopped again with GRT-0228, and with the rule taken off the 51 padding
nets before it, ended with 0 overflow and +0.28 ns. The padding nets are a
few microns long and gain nothing from the spacing, so the rule now leaves
them out (commit 9a77f37).

7.3 Closing run c16
-------------------

``make signoff`` from a clean clone of 9a77f37 with HOME unset and
``SIGNOFF_RECORD=1`` gave SIGNOFF PASS, with 29 checks passed and frozen,
rebuilt, levels, faults and record not applicable. Every own step passed,
and the delivery passed 25 of 25 checks. ``signoff run signoff/rcb.toml
--release`` on its build gave SIGNOFF PASS with 30 checks, the record
among them, and its DRC ran the kit's 590 release rules. The figures below come from its
sign-off report and its own steps.

.. table:: Release 1.1 against release 1.2

   ================================  ==================  ==================
   Figure                            c14 (e535f25)       c16 (9a77f37)
   ================================  ==================  ==================
   Setup, slow, func                 +0.593 ns           +0.461 ns
   Hold, fast                        +0.099 ns           +0.099 ns
   Synthesized cells                 44,184              44,241
   Flops, power script               4,337               4,441
   DRC (862 rules)                   0, 8,017 s          0, 4,241 s
   IR drop, VSS                      0.158%              0.155%
   Full load                         12.322 mW           12.220 mW
   Idle                              6.1%                5.9%
   One start                         64.0%               64.2%
   Flops behind gates                99.6%               99.6%
   Flow route, ECO, finish (s)       not recorded        2,506, 971, 165
   Sign-off (s)                      8,017 at least      4,244
   ================================  ==================  ==================

The worst setup path runs from the subframe count to the start register
of a screen entry. Full load fell by 0.10 mW and one start by 0.04 mW, so
the one-start ratio rose from 64.0% to 64.2%, within its 65%. The 104
register flops more are the DETECT staging registers.

8. Not done and noticed
=======================

- A STOP in the first update cycle of subframe 0 lets BUSY fall, and
  SEARCH_END rise, before that update has ended, because the ending state
  reads ``update_wait``, which is set one cycle after ``first_update``. A
  START then would cut the update short. No run aims a STOP at that cycle,
  and the RTL was not changed. The surviving mutant that leaves
  ``stage_active`` uncleared by START depends on it.
- The gate-window check of the screen allows the end of a pass that owes a
  stream, and a stream held back by an earlier one starts later, in PHASE
  5. The check fails on the detect_queue run in the gate-window build and
  was left as it stands.
- Back-to-back register reads repeat every 22 clk cycles in the testbench
  (about 9.6 reg_clk cycles), less than the access of about 10 reg_clk
  cycles and the withdrawal of about six that interface section 2 gives.
  The estimates were not changed.
