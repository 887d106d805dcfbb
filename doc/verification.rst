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
                       missing and extra flags; discard and search end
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
