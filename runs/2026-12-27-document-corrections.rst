..
   ==========================================================================
   2026-12-27-document-corrections.rst : two statements of the documents
   set to what the RTL of release 1.2 does
   ==========================================================================

==========================================
Corrections to the Gated Units and Timing
==========================================

1. Starting point
=================

Release 1.2 (commit 9a77f37) meets its requirements, but two statements of
its documents did not describe it. The RTL, the flow and every check are
unchanged; no layout or sign-off run was made, and release 1.2's figures
stand.

2. The screen's clock
=====================

The gated-unit table of specification section 7 gave the screen's clock as
running in the update only. The enable of the screen's unit gate in
``rcb_screen`` is ``update_start | search_start | best_bin_valid | busy``
(and ``!rst_n``, so that the reset reaches its control flops), so the clock
also runs at START and in the cycle in which a stream starts, when
``BEST_BIN`` of the streamed ``DETECT`` record is written. The row now
reads "Update, START, and the cycle in which a stream starts (BEST_BIN)".
The verification notes, which had pointed out the difference when
explaining the screen's gate-window check, now cite the table for it.

3. Register access timing
=========================

Interface section 2 gave about six ``reg_clk`` cycles before a new request
is taken and about 10 from ``reg_req`` to ``reg_ack``.

Counted on the RTL: the edge E0 registers ``reg_req`` in ``request_q``, E1
sets ``cross_req``, two ``clk`` flops of ``u_request_sync`` see it,
``access`` follows in the next ``clk`` cycle and ``cross_ack`` in the one
after, which at 8.695 ns is 46 to 55 ns after E0, between E2 and E3 at any
phase of ``clk``. ``u_ack_sync`` then gives ``ack_seen`` at E4, and
``answer`` sets ``reg_ack`` at E5. ``reg_ack`` holds while ``request_q`` was
high at the edge before, so it falls at the edge after the one that
registers ``reg_req`` low. ``cross_req`` fell at E5, and ``ack_seen`` falls
at E7 or E8, by the phase of ``clk``. E8 is the earliest edge that can
register a next request with ``reg_ack`` low, so the condition on
``ack_seen`` in ``take`` never adds a wait at the rated clocks.

Measured with ``make reg-timing`` (the commit of this record): ``clk`` and
``reg_clk`` within 0.2% of 8.695 and 20 ns from a random phase, 12 seeds
of each processor style, 2,000 accesses a run, reads and writes mixed.

.. table:: make reg-timing

   ============================================  ======================  ======================
   Count, in rising reg_clk edges                Falling-edge style      Rising-edge style
   ============================================  ======================  ======================
   reg_req registered to cross_req rising        1 (24,000 of 24,000)    1 (24,000 of 24,000)
   reg_req registered to reg_ack rising          5 (24,000 of 24,000)    5 (24,000 of 24,000)
   reg_req low registered to reg_ack falling     1 (24,000 of 24,000)    1 (24,000 of 24,000)
   Successive requests raised                    8 (23,988 of 23,988)    10 (23,988 of 23,988)
   ============================================  ======================  ======================

Interface section 2 now gives ``reg_ack`` at the fifth rising edge after
the edge that registers ``reg_req`` high (5 to 6 cycles after ``reg_req``
rises, by where in the cycle it rises), its fall at the edge after the one
that registers ``reg_req`` low, no further wait for a request raised once
``reg_ack`` is low, and an access every 10 cycles for a processor that
works on rising ``reg_clk`` edges.

4. Not done
===========

The measurement bench is not a test and is not run by ``make test`` or CI.
The figures hold at the rated clocks; at other clock ratios the crossing
takes a different number of ``reg_clk`` edges and was not measured.
