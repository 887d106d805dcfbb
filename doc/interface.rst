..
   ==========================================================================
   interface.rst : Cullera-RCB ports and registers
   ==========================================================================

======================================
Cullera-RCB Ports and Registers
======================================

1. Ports
========

Every data port is synchronous to the clock named. Each group has its own
edge of the block.

.. table:: Ports

   ===============  ===  =====  =======  ======  =========================================
   Port             Dir  Width  Clock    Edge    Function
   ===============  ===  =====  =======  ======  =========================================
   re_valid         in   1      clk      west    RE valid
   re_ready         out  1      clk      west    RE accepted when valid and ready
   re_i             in   8      clk      west    In-phase component
   re_q             in   8      clk      west    Quadrature component
   re_sof           in   1      clk      west    First RE of a subframe
   re_eof           in   1      clk      west    Last RE of a subframe
   cmb_valid        out  1      clk      east    Combined word valid
   cmb_ready        in   1      clk      east    Combined word taken when valid and ready
   cmb_data         out  32     clk      east    {I[15:0], Q[15:0]}
   cmb_sof          out  1      clk      east    Word 0 of a stream
   cmb_eof          out  1      clk      east    Word N-1 of a stream
   reg_req          in   1      reg_clk  south   Request, four-phase
   reg_write        in   1      reg_clk  south   1 for a write, 0 for a read
   reg_addr         in   8      reg_clk  south   Word address
   reg_wdata        in   32     reg_clk  south   Write data
   reg_ack          out  1      reg_clk  south   Acknowledge
   reg_rdata        out  32     reg_clk  south   Read data, valid while reg_ack is high
   reg_irq          out  1      reg_clk  south   Interrupt, level, active high
   clk              in   1      .        south   Core clock, 115 MHz
   reg_clk          in   1      .        south   Register clock, 50 MHz
   rst_n            in   1      async    south   Core reset, active low
   reg_rst_n        in   1      async    south   Register reset, active low
   scan_mode        in   1      .        south   Test mode, 0 in operation
   scan_en          in   1      .        south   Scan shift enable, 0 in operation
   scan_in          in   8      both     south   Scan chain inputs
   scan_out         out  8      both     south   Scan chain outputs
   ===============  ===  =====  =======  ======  =========================================

The RE and combined streams follow the valid/ready rule: a word is
transferred in a cycle in which valid and ready are both high, and once valid
is high the word and its flags hold until it is transferred. ``re_ready`` and
every output of the block come straight from a register.

2. Register handshake
=====================

The register port is a four-phase handshake in ``reg_clk``. The processor
raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` held. The
block performs the access in the core domain and raises ``reg_ack`` with
``reg_rdata`` valid. The processor then drops ``reg_req``, and the block drops
``reg_ack``. At the rated clocks and any phase between them, ``reg_ack``
rises at the fifth rising ``reg_clk`` edge after the edge that registers
``reg_req`` high, 5 to 6 cycles after ``reg_req`` rises, by where in the cycle
it rises. ``reg_ack`` falls at the edge after the one that registers
``reg_req`` low. A request raised once ``reg_ack`` is low is taken with no
further wait, so a processor that samples ``reg_ack`` and drives ``reg_req``
at rising ``reg_clk`` edges completes an access every 10 cycles.

The block registers every ``reg_`` input in ``reg_clk``. The request level
crosses to ``clk`` through a two-flop synchronizer, and the held address and
data cross as a qualified bus. The core performs the access once when it
sees the request, and returns an acknowledge level. The ``reg_clk`` side
captures the read data and withdraws the crossing request in the cycle in
which it sees the synchronized acknowledge, and raises ``reg_ack`` in that
cycle. ``reg_ack`` then stays high until ``reg_req`` falls, for as long as the
processor holds it.

3. Registers
============

Addresses are word addresses. Unmapped addresses read 0 and ignore writes.
Reserved bits read 0.

.. table:: Register map

   =======  ==============  ====  ============  ==================================================
   Address  Name            Type  Reset         Fields
   =======  ==============  ====  ============  ==================================================
   0x00     ID              RO    0x5243_01BB   [31:16] 0x5243, [15:8] 0x01, [7:0] BINS
   0x01     CTRL            WO    0             [0] START, [1] STOP (write 1; read 0)
   0x02     STATUS          RO    0             [0] BUSY, [1] STREAMING, [2] SLOT0_OPEN,
                                                [3] SLOT1_OPEN, [6:4] PHASE
   0x03     EVENTS          W1C   0             [0] DETECT, [1] STREAM_DONE, [2] FRAME_ERROR,
                                                [3] CONFIG_ERROR, [4] START_SKIPPED,
                                                [5] SCREEN_ONLY, [6] WRITE_IGNORED,
                                                [7] SEARCH_END
   0x04     IRQ_ENABLE      RW    0             [7:0] one enable per EVENTS bit
   0x05     LEVELS          RW    0x0000_6543   [3:0] l_0, [7:4] l_1, [11:8] l_2, [15:12] l_3
   0x06     START_PERIOD    RW    0x0000_0008   [8:0] subframes between start candidates
   0x07     BIN_STEP        RW    0x0000_0000   [15:0] half the bin spacing, phase units
   0x08     THRESH0         RW    0             [23:0] threshold of level l_0
   0x09     THRESH1         RW    0             [23:0] threshold of level l_1
   0x0A     THRESH2         RW    0             [23:0] threshold of level l_2
   0x0B     THRESH3         RW    0             [23:0] threshold of level l_3
   0x0C     FRAME           RO    0             [8:0] N, [18:16] CAUSE
   0x0D     SUBFRAME        RO    0             [15:0] subframes accepted in the search
   0x0E     ESTIMATE        RO    0             [15:0] f, phase units per subframe
   0x10+e   ENTRY0..3       RO    0             [15:0] start subframe s, [23:16] m,
                                                [28] VALID, [29] HAS_SLOT, [30] SLOT
   0x14+e   DETECT0..3      RO    0             [15:0] subframe of the pass, [17:16] level
                                                index, [20:18] best bin, [28] VALID,
                                                [29] HAS_SLOT, [30] SLOT, [31] STREAMED
   0x18+e   DETECT_MAG0..3  RO    0             [23:0] mag(S) at the pass
   =======  ==============  ====  ============  ==================================================

``STATUS.PHASE`` is 0 when no search is active, 1 in the input pass (waiting
for or receiving a subframe), 2 in the update, 3 in the coherent pass, 4 from
a framing error or ``STOP`` until ``BUSY`` falls, also when only a stream is
left, and 5 while the coherent pass waits for a stream. ``reg_irq`` is high
while any bit of ``EVENTS`` and the same bit of ``IRQ_ENABLE`` are both set.
An ``EVENTS`` bit written with 1 clears; if the event recurs in the cycle of
the write, it stays set.

``SUBFRAME`` counts the subframes of the search whose last RE was accepted
without a framing error. ``FRAME.N`` is 0 until ``re_eof`` of subframe 0, and
stays 0 when subframe 0 has a framing error. An entry released at the end of a
subframe still reads ``VALID`` until the update of the next subframe, and
``STATUS.SLOT0_OPEN`` and ``SLOT1_OPEN`` show the slots of the last update.
``m`` in ``ENTRY`` is the number of sums after the last update.

``DETECT`` records are written at the update of the passing subframe, with
every field at one edge, except for ``BEST_BIN`` of the streamed entry, which
follows when the stream of that pass starts and is 0 until then. The stream
starts at the end of the coherent pass, or later while ``cmb_ready`` holds an
earlier stream back. ``BEST_BIN`` of any other record is 0. ``STREAMED`` is
set at the update for the pass chosen for the stream, and stays set if a
``STOP`` then abandons that pass, whose ``BEST_BIN`` stays 0. A later pass of
the same entry overwrites its record. An ``ENTRY`` or ``DETECT`` record that is not ``VALID`` reads 0
(``DETECT_MAG`` included), and ``SLOT`` reads 0 while ``HAS_SLOT`` is 0.
``ENTRY`` and ``DETECT`` are cleared by ``START``.

4. Requests that meet
=====================

The table below gives the outcome wherever two requests meet on one address
or resource.

.. table:: Outcomes of meeting requests

   =====================================================  =========================================================
   Case                                                   Outcome
   =====================================================  =========================================================
   Configuration write or START while ``STATUS.BUSY``     Ignored and ``EVENTS.WRITE_IGNORED`` set, with no other
   is high                                                effect
   STOP while no search is active, or after the search    No effect
   has ended while ``STATUS.BUSY`` is still high
   Status read while the core updates it                  The register is read in one core cycle, so its fields
                                                          are coherent. Reads of several registers are not atomic
   EVENTS write-1-clear in the cycle an event recurs      The bit stays set
   Output stall when the next coherent pass is due        The coherent pass starts once the output unit has read
                                                          the stream's last word from the bank, when at most seven
                                                          words (six queued and one on the port) remain to be
                                                          taken. ``re_ready`` stays low and ``STATUS.PHASE`` is 5
                                                          until then
   Two hypotheses complete in one subframe                The one with a slot and the larger mag(S) is streamed,
                                                          lower slot on a tie; both get ``DETECT`` records
   Completed hypothesis without a slot                    Reported in ``DETECT`` (``HAS_SLOT`` 0), never streamed
   Start candidate with no free entry                     Skipped, ``EVENTS.START_SKIPPED``
   Start candidate with no free slot                      Screen-only, ``EVENTS.SCREEN_ONLY``
   Framing error while a stream is in progress            The stream completes, then the search ends
   rst_n alone, request not yet acknowledged              The core performs it after its reset ends, on the reset
                                                          state, and the acknowledge follows. A write the core had
                                                          already performed is thus performed once after the reset
   rst_n alone, request acknowledged (``reg_ack`` high)   Never performed again: the crossing request was
                                                          withdrawn when the acknowledge was captured
   rst_n alone, stream or input pass in progress          Both end at once, ``re_ready`` and ``cmb_valid`` low,
                                                          the stream without ``cmb_eof``
   reg_rst_n alone, request in flight                     Never acknowledged. The core performs it only if the
                                                          request had reached its synchronizer output; the order
                                                          is free. ``reg_ack`` is low during the reset
   Both resets together                                   Both domains return to reset; no request survives
   First access after either reset ends                   Taken normally once the synchronizers release, within
                                                          3 cycles of the reset edge in each domain
   =====================================================  =========================================================
