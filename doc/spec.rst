..
   ==========================================================================
   spec.rst : Cullera-RCB design specification
   ==========================================================================

=============================================
Cullera-RCB MPDCCH Repetition Combiner
=============================================

1. Function
===========

Cullera-RCB combines the repeated MPDCCH subframes of an LTE-M modem. Each
subframe arrives from the RE demapper as N resource elements (REs) of 8-bit
I and Q, with 1 <= N <= 432. Doppler rotates the phase of each repetition, so
the block first correlates every subframe with the one before it
(differential combining) and uses the phase of those correlations to derotate
and add the subframes coherently.

The block is one hardened level, ``rcb``, with top module ``rcb_top``. Its
parameter ``BINS`` is the number of Doppler bins per start candidate (3 to 5,
3 as built). It was chosen at the first synthesis as the value nearest the
planned 31,000 cells. The planned size of the block as built is 42,379 logic
cells (without buffers and ties) at that synthesis with ``BINS`` = 3 (50,496
at 4 and 57,982 at 5), with four SRAM macros: three banks and the RE buffer.
The five macros of the first plan belong to ``BINS`` = 4. For every subframe
the block:

1. accepts the N REs, writes them to the RE buffer and forms the differential
   sum D(n) with the previous subframe,
2. adds D(n) to the running sums of up to four start candidates, tests each
   completed repetition level against its threshold and turns the phase of
   the strongest candidate into a residual frequency estimate,
3. re-reads the subframe from the buffer, derotates each RE at ``BINS``
   frequencies around the estimate, and adds it to the accumulators of up to
   two start candidates that hold a slot,
4. streams the combined REs of the best bin of a completed hypothesis to the
   demodulator during the next subframe.

A *search* is started by the ``CTRL.START`` command and runs until
``CTRL.STOP``, a framing error or a reset. Subframes of a search are numbered
n = 0, 1, 2, ... from the first subframe accepted after ``START``.

2. Units
========

The units below form the data path from west to east. Each is one module in
``rtl/``.

.. table:: Units

   ==================  ========================================  ==============================================
   Unit                Module                                    Function
   ==================  ========================================  ==============================================
   RE intake           rcb_input                                 Skid buffer, RE index, framing checks
   RE buffer           rcb_sram_buf                              Wrapper of RM_IHPSG13_2P_512x16_c2_bm_bist
   Differential unit   rcb_diff                                  r(n,k) conj r(n-1,k), complex sum D(n)
   Screen              rcb_screen                                Running sums, threshold tests, winner, CORDIC
   Phasor generator    rcb_phasor                                Bin frequency, slot phases, cosine and sine
   Lane                rcb_lane                                  Derotation, rounding, saturating add, energy
   Bank sequencer      rcb_bank_seq                              Coherent-pass timing shared by every bank
   Bank port           rcb_bank                                  Pin registers, wrapper of the 512x64 bank
   Sequencer           rcb_ctrl                                  Schedule, entries, slots, completions
   Output unit         rcb_output                                Best bin, bank read, combined RE stream
   Register file       rcb_regs                                  Configuration, status, events, interrupt
   Register port       rcb_regport                               reg_clk front end of the register crossing
   Wrappers            rcb_clock_gate, rcb_sync, rcb_reset_sync
   ==================  ========================================  ==============================================

There is one ``rcb_phasor`` and one ``rcb_bank`` per bin, and two
``rcb_lane`` per bin (one per slot). Every bin receives the same RE
broadcast, so a single ``rcb_bank_seq`` times the read-modify-write of all
banks and the stage strobes of all lanes. Each ``rcb_bank`` keeps its own
macro pin registers, loaded from the shared sequencer in the coherent pass
and from the output unit in a stream, and its own stream capture. Every
output of the sequencer leaves a flop and ends at a pin register or a lane's
gate enable, so no macro pin is driven from the sequencer directly.

3. Arithmetic
=============

3.1 Conventions
---------------

All quantities are two's complement unless marked unsigned. ``x >> k`` is an
arithmetic shift (floor division by 2^k). Rounding half up to k fewer bits is
``(x + 2^(k-1)) >> k``. Saturation to w bits clamps to
[-2^(w-1), 2^(w-1)-1]. Phases and frequencies are unsigned 16-bit fractions
of a turn and wrap modulo 2^16. One phase unit per subframe is
1000/65536 Hz, so the 16-bit range spans -500 Hz to +500 Hz.

3.2 Differential sum
--------------------

For RE k of subframe n, r = a + jb, and the same RE of subframe n-1,
p = c + jd:

.. table:: Differential unit widths

   =====================  ==========================================  =====
   Quantity               Definition                                  Bits
   =====================  ==========================================  =====
   Product, real          a*c + b*d                                   17
   Product, imaginary     b*c - a*d                                   17
   D(n)                   sum over k = 0 .. N-1 of the products       25
   d(n)                   round half up of D(n) by 9 bits             16
   =====================  ==========================================  =====

The largest product component is 2 x 128 x 128 = 32,768, and 432 of them sum
to 14,155,776 < 2^24, so D(n) never overflows 25 bits and d(n) lies within
+/-27,648, which needs no saturation. D(0) is not formed, since subframe 0 has
no predecessor in the search.

3.3 Screen
----------

The screen holds four *entries*. Each entry belongs to one start candidate
with first subframe s and holds:

* S, the complex running sum, 24 bits per component,
* m, the number of differential sums it holds (0 to 255),
* its slot, if it has one.

In subframe n > s, S = S + d(n) and m = m + 1. An entry holds at most 255
sums of at most 32,767, and 255 x 32,767 = 8,355,585 < 2^23, so S never
overflows.

The magnitude used for the threshold tests and the winner is unsigned, 24
bits::

   mag(x, y) = max(|x|, |y|) + ((3 * min(|x|, |y|) + 4) >> 3)

A repetition level L = 2^l (l = 1 .. 8) of an entry completes in the subframe
n with n - s = L - 1, that is when m = L - 1. The level *passes* when
mag(S) >= THRESH[l_index] (unsigned 24-bit compare).

3.4 Winner and estimate
-----------------------

After the sums of subframe n are updated, every valid entry with m >= 1 is a
candidate for the frequency estimate. Its score is::

   score = mag(S) * W(m)        (35 bits unsigned)
   W(m)  = floor(1024 / sqrt(m) + 0.5),   m = 1 .. 255 (11 bits, W(1) = 1024)

The candidate with the largest score wins, and on equal scores the lowest
entry index wins. Scaling by 1/sqrt(m) compares the entries by their
signal-to-noise ratio rather than by their raw magnitude, which grows with m
for noise and signal alike, so an old entry that holds only noise does not
outvote a newer one that holds signal.

The estimate f is the angle of the winner's S from a 12-step CORDIC in
vectoring mode, with 26-bit x and y:

1. If x < 0: x0 = -x, y0 = -y, z0 = 32768. Otherwise x0 = x, y0 = y, z0 = 0.
2. For i = 0 .. 11: if y_i >= 0, x_{i+1} = x_i + (y_i >> i),
   y_{i+1} = y_i - (x_i >> i), z_{i+1} = z_i + A_i. Otherwise
   x_{i+1} = x_i - (y_i >> i), y_{i+1} = y_i + (x_i >> i),
   z_{i+1} = z_i - A_i.
3. f = z_12 modulo 2^16.

A_i = floor(65536 * atan(2^-i) / (2*pi) + 0.5), which gives 8192, 4836, 2555,
1297, 651, 326, 163, 81, 41, 20, 10, 5. The gain of 1.647 keeps x and y
within 2^25.

If no entry has m >= 1, f keeps its value. ``START`` sets f to 0.

3.5 Bins and phases
-------------------

The frequency of bin b (b = 0 .. BINS-1) in subframe n is::

   f_b(n) = f(n) + (2b - BINS + 1) * BIN_STEP      (modulo 2^16)

``BIN_STEP`` is half the bin spacing, so the bins lie symmetrically around
the estimate for every ``BINS``. A bin beyond +500 Hz wraps to near -500 Hz.

Each slot j holds one phase theta(j, b) per bin. In the first subframe s of
its start candidate, theta(j, b) = 0. In every later subframe n,
theta(j, b) = theta(j, b) + f_b(n), modulo 2^16.

The phasor is taken from a quarter-wave table T of 257 entries, 9 bits
unsigned::

   T[k]  = floor(511 * sin(pi * k / 512) + 0.5),  k = 0 .. 256
   idx   = ((theta + 32) >> 6) modulo 1024            (10 bits)
   q     = idx[9:8],  k = idx[7:0]

.. table:: Phasor by quadrant (cos, sin), 10 bits each

   ===  ==============  ==============
   q    cos             sin
   ===  ==============  ==============
   0    T[256-k]        T[k]
   1    -T[k]           T[256-k]
   2    -T[256-k]       -T[k]
   3    T[k]            -T[256-k]
   ===  ==============  ==============

3.6 Rotate and accumulate
-------------------------

Each RE r = a + jb of subframe n is derotated in slot j and bin b by the
phasor (c, s) of theta(j, b)::

   y_I = (a*c + b*s + 256) >> 9
   y_Q = (b*c - a*s + 256) >> 9

Each product needs 17 bits, each sum 18, and y lies within -255 .. 256, so it
fits 10 bits and needs no saturation. The accumulator of word k, slot j,
bank b is 16 bits per component::

   first subframe of the slot:  acc = y
   later subframes:             acc = sat16(acc + y)

3.7 Energy and best bin
-----------------------

In the coherent pass of a subframe in which slot j is chosen for streaming
(section 4.5), each of its lanes sums the energy of its new accumulator
values::

   E(b) = sum over k of (acc_I^2 + acc_Q^2)         (40 bits unsigned)

The largest value is 2 x 2^30 x 432 < 2^40. The best bin is the b with the
largest E(b), and on equal energies the lowest b.

4. Operation
============

4.1 Configuration and start
---------------------------

The configuration registers (``LEVELS``, ``START_PERIOD``, ``BIN_STEP``,
``THRESH0`` to ``THRESH3``) are written while ``STATUS.BUSY`` is low. A write
to any of them, or a ``START``, while ``STATUS.BUSY`` is high is ignored and
sets ``EVENTS.WRITE_IGNORED``.

``IRQ_ENABLE`` and the write-1-clear of ``EVENTS`` are taken at any time.
Writes to read-only and unmapped addresses are ignored without an event. A
``CTRL`` write with both ``START`` and ``STOP`` is judged against the state
before it: while ``STATUS.BUSY`` is high, ``STOP`` ends an active search and
``START`` is ignored with ``WRITE_IGNORED``, and while idle, ``STOP`` has no
effect and ``START`` starts a search.

``LEVELS`` holds four 4-bit fields l_0 .. l_3. A field of 0 disables that
level, and 1 to 8 select level 2^l. ``START`` is refused, with
``EVENTS.CONFIG_ERROR``, when no level is enabled, when the enabled fields are
not strictly increasing from l_0 to l_3 (disabled fields are skipped), when
a field is above 8, or when ``START_PERIOD`` is 0. A refused ``START``
changes nothing else. L_max is the largest enabled level, and a level's
index (its field position) selects its threshold and is reported in
``DETECT``.

``START`` clears the screen entries, slots, ``DETECT`` records, ``FRAME``,
the subframe count and the estimate, and sets ``STATUS.BUSY``. The first accepted RE of
the search must carry ``re_sof``.

4.2 Start candidates, entries and slots
---------------------------------------

A start candidate opens at every subframe n with n modulo ``START_PERIOD`` =
0, counted without bound (the 16-bit subframe registers show n modulo
2^16). It takes the lowest free screen entry, and if none is free it is skipped
and ``EVENTS.START_SKIPPED`` is set. An entry that opens also takes the lowest
free slot of two. If no slot is free the candidate is *screen-only*: it is
screened and reported, but nothing is combined for it, and
``EVENTS.SCREEN_ONLY`` is set.

An entry and its slot are released at the end of the subframe in which the
entry's L_max level is tested, so a candidate opening in the next subframe
can take them.

The processing of subframe n, in order:

1. Entries opened before n add d(n) (n >= 1).
2. Every level that completes in subframe n is tested.
3. The winner is chosen and the estimate updated (section 3.4).
4. If n modulo ``START_PERIOD`` = 0, a candidate opens (m = 0, theta = 0).
5. The phases of the slots opened before n advance by f_b(n).
6. The coherent pass adds the derotated REs of subframe n to every open slot.
   A slot opened in subframe n writes all N words of its half without reading.
7. Entries whose L_max level was tested in subframe n are released.

4.3 Subframe schedule
---------------------

A subframe passes through three phases. The input pass accepts one RE per
cycle, writes it to the buffer and feeds the differential unit. The update
runs steps 1 to 5 above. The coherent pass re-reads every RE from the buffer
and sends it to every lane of the open slots. Each bank alternates a read and
a write, so the coherent pass takes two cycles per RE. ``re_ready`` falls one
cycle after the last RE of the input pass is taken from the intake's holding
register, so after every ``re_eof`` one more RE can be taken into that
register, and it becomes RE 0 of the next subframe. ``re_ready`` then stays
low until the coherent pass has read the last RE from the buffer. A subframe
with no open slot has no coherent pass, and ``re_ready`` rises once its
update has ended.

.. table:: Cycle budget of a 432-RE subframe, input always valid, output always ready

   ==============================================  ============
   Phase                                           Cycles
   ==============================================  ============
   Input pass, one RE per cycle                    432
   Update, last RE accepted to first rotated RE    28 at most
   Coherent pass, two cycles per RE                864
   Lane and bank drain, turnaround                 20 at most
   Total                                           1,344 at most
   ==============================================  ============

The update is built as the registered steps below, counted from the edge
that accepts the last RE (edge a).

.. table:: Update schedule

   ==========================================================  ========
   Step                                                        Edge
   ==========================================================  ========
   Last RE and its predecessor captured by the differential    a+2
   D(n) complete, screen update starts                         a+4
   Sums updated, scores of the four entries one per cycle,     a+16
   CORDIC of each entry at one iteration per cycle, winner's
   last two iterations, estimate and slots loaded
   Phase step starts                                           a+17
   Coherent pass starts (energies cleared)                     a+18
   First RE broadcast to the lanes                             a+21
   First rotated RE registered in a lane                       a+24
   ==========================================================  ========

Two CORDIC iterations in one cycle do not fit the period at the slow corner,
so each entry vectors its own running sum, one iteration per cycle, while the
scores are formed.

The budget is met against 1,400 cycles per subframe, so buffered subframes
replay at about 115e6 / 1,344 / 1,000 = 86 times real time.

4.4 Buffer and bank access
--------------------------

The RE buffer word at address k is {I[7:0], Q[7:0]} of RE k. In the input
pass, port B reads RE k of subframe n-1 one cycle before port A writes RE k of
subframe n, so the two ports never address one word in the same cycle. In
the coherent pass port B re-reads subframe n.

Bank b holds, at address k, {slot 1 I, slot 1 Q, slot 0 I, slot 0 Q} (16 bits
each, slot 1 in bits 63:48 and 47:32). ``A_BM`` writes only the halves of
open slots. A closed slot's half is neither written nor read into any lane.

4.5 Completion and streaming
----------------------------

A passing level sets ``EVENTS.DETECT`` and updates the entry's ``DETECT``
record (level index, magnitude, slot, subframe). When levels of several
entries pass in one subframe, the stream goes to the passing entry with the
largest mag(S) among those that hold a slot, and on equal magnitudes to the
lower slot index. Passing entries without a slot, and passing entries with a
slot that were not chosen, are reported in their ``DETECT`` records only.

The chosen slot's lanes compute E(b) in the coherent pass of that subframe.
After the pass, the output unit streams words 0 .. N-1 of the chosen slot's
half of the best bin's bank, as {I[15:0], Q[15:0]}, with ``cmb_sof`` on word 0
and ``cmb_eof`` on word N-1. The stream reads the bank during the next input
pass and update, when the banks are otherwise idle. If ``cmb_ready`` holds the
stream back, the next coherent pass starts once the output unit has read the
last word of the stream from the bank, when at most seven words (six queued
and one on the port) remain to be taken. ``re_ready`` stays low and
``STATUS.PHASE`` is 5 until then, and the throughput of section 4.3 no longer
applies. ``EVENTS.STREAM_DONE`` is set when word N-1 is taken.

4.6 Framing
-----------

The RE count N of subframe 0 is latched at its ``re_eof`` (1 to 432), and
every later subframe of the search must have exactly N REs. For each accepted
RE with index c (0-based within its subframe) the checks below are made in
order, and the first that holds is the framing error with that cause:

.. table:: Framing error causes

   =====  ===========================================================
   Cause  Condition
   =====  ===========================================================
   1      c = 0 and ``re_sof`` is low
   2      c > 0 and ``re_sof`` is high
   3      ``re_eof`` is high, the subframe is not subframe 0, c + 1 != N
   4      ``re_eof`` is low and c + 1 = N (432 in subframe 0)
   =====  ===========================================================

A framing error ends the search. The faulting RE and every later RE up to
and including the next RE with ``re_eof`` high are accepted and discarded
(the faulting RE alone if it carries ``re_eof``). The subframe in error is
never combined, tested or streamed, and no bank word is read for a stream
that the search has not written. ``EVENTS.FRAME_ERROR`` is set and the cause
is held in ``FRAME.CAUSE`` until the next ``START``.

4.7 Stop and search end
-----------------------

``STOP`` ends an active search at once. A coherent pass in progress is
abandoned, a subframe of which at least one RE has been accepted is discarded
up to its ``re_eof`` as after a framing error (it is not counted in
``SUBFRAME``), and a stream in progress is completed. The discard takes REs
from the cycle after the core performs the ``STOP``, before its acknowledge
returns. A ``STOP`` before the input pass of the RE held after a ``re_eof``
(section 4.3) discards that RE's subframe up to its ``re_eof``, as for any
subframe with an accepted RE. An update in progress completes with its
register results and events, and no coherent pass follows. After a ``STOP`` or
a framing error, a coherent pass that has read its last RE from the buffer
completes, and its stream is sent. A search waiting for the first RE of a
subframe ends at once. An RE accepted before the cycle in which the core
performs the ``STOP`` opens a subframe that is discarded up to its ``re_eof``,
and one accepted in that cycle is held as the first RE of the next search.
``STATUS.BUSY`` falls, and ``EVENTS.SEARCH_END`` is set, when the discard and
the stream have ended. The same holds for a search ended by a framing error.
The ``ENTRY``, ``DETECT``, ``FRAME``, ``SUBFRAME``, ``ESTIMATE`` and slot-open
values of the ended search stay readable until the next ``START``. No RE is
accepted while no search is active (``re_ready`` low), with one exception: the
RE taken into the intake's holding register after a search-ending ``re_eof``
(section 4.3) is neither discarded nor checked then, and becomes the first RE
of the next search.

5. Clocks, resets and modes
===========================

.. table:: Clocks and resets

   ===========  ============================  ============================
   Name         Kind                          Value
   ===========  ============================  ============================
   clk          Core clock                    8.695 ns (115 MHz)
   reg_clk      Register clock, asynchronous  20 ns (50 MHz)
   rst_n        Core reset, active low        200 ns minimum
   reg_rst_n    Register reset, active low    200 ns minimum
   ===========  ============================  ============================

Each reset asserts asynchronously and is released through a two-flop reset
synchronizer in its own domain, bypassed by ``scan_mode``. Both clocks must
run during a reset.

``rst_n`` alone returns the core domain to its reset state. The search, the
configuration, the events and the core half of the register crossing are
cleared, ``re_ready`` and ``cmb_valid`` are low at once (a stream in progress
ends without ``cmb_eof``), and no register request is acknowledged. The
register domain keeps running. It sees ``rst_n`` only through a ``reg_clk``
copy that asserts at once and holds ``reg_ack`` low. An answer that this copy
blocks still withdraws the request, which is raised again from the held port
once the acknowledge has fallen, so the core performs it once after its reset.

``reg_rst_n`` alone clears the register domain. ``reg_ack`` is low, no request
reaches the core, and the core keeps running. The held address, write data
and read data registers of the crossing have no reset and load only on a
transfer, so a reset of the other domain cannot change a request that has
already crossed.

The minimum length of 200 ns (10 ``reg_clk`` cycles, 23 ``clk`` cycles) covers
the longest handshake that a reset must let settle: an acknowledge that
crosses to ``reg_clk`` in 3 cycles, a blocked request raised again within 4
``reg_clk`` cycles of the fall of ``rst_n``, and the request that crosses back
to ``clk`` in 3 cycles, plus the two-cycle release of each synchronizer.
Section 4 of the interface document gives the outcome of a request in flight
at either reset.

.. table:: Modes

   =====  ==============================  ===================================
   Mode   Setting                         Clocks
   =====  ==============================  ===================================
   func   scan_mode = 0, scan_en = 0      clk 8.695 ns, reg_clk 20 ns
   shift  scan_mode = 1, scan_en = 1      clk and reg_clk 40 ns, one phase
   =====  ==============================  ===================================

The ``clk`` tree is built without latency padding between its gated
branches, since padding above a gate runs in every cycle, idle included.
Skew between branches is left to timing repair, with two exceptions. The
SRAMs are clocked at least 0.80 ns (slow corner) and 0.35 ns (fast corner)
before the registers' mean arrival, to give their read path time. Every
register on a port path is clocked within 0.5 ns of that mean, because the
port budgets count from it, and registers on shallow branches get delay at
their clock pins for it. The scan chains visit their flops by clock branch,
so that few shift paths cross between skewed branches.

6. Memories
===========

.. table:: Macros at BINS = 4

   ============  ===================================  ===========================
   Memory        Macro                                Size (um)
   ============  ===================================  ===========================
   RE buffer     RM_IHPSG13_2P_512x16_c2_bm_bist      402.61 x 219.77
   Bank b        RM_IHPSG13_1P_512x64_c2_bm_bist      784.48 x 191.34
   ============  ===================================  ===========================

``A_DLY`` and ``B_DLY`` are tied to 1, and the BIST inputs to 0. ``A_MEN`` is
low whenever a macro is not accessed. The bank pin registers of ``A_MEN``,
``A_WEN`` and ``A_REN`` are cleared by ``rst_n``. Their clock is gated
between accesses, so they are loaded low after the last access of a pass, an
abandoned pass or a stream. The memories have no reset, and no word is read
into a result before the search has written it.

7. Clock gating and power
=========================

Every multiplier and adder takes its operands from clock-gated registers that
hold their value while the unit is idle. Gates are ``sg13g2_slgcp_1`` behind
``rcb_clock_gate``, with ``scan_en`` on the test enable. Each gate enable
comes from a flop or one gate level after it, except the enables of the flag
groups and of the intake's RE value register below.

.. table:: Gated units

   ======================================  ========================================
   Unit                                    Clock runs
   ======================================  ========================================
   Differential unit                       Input pass of subframes n >= 1
   Screen                                  Update, START, and the cycle in which a
                                           stream starts (BEST_BIN)
   Phasor generators                       Update
   Lanes of slot j, bank half of slot j    Coherent pass while slot j is open
   Slot RE operand register of slot j      Coherent pass while slot j is open
   Bank sequencer                          Coherent pass
   Pin registers of bin b                  Coherent pass, and stream reads of bin b
   Energy metric of slot j                 Coherent pass of a streaming subframe
   Stream capture of bin b                 Stream reads of bin b
   Output unit                             While a stream is due
   Register file flags                     A cycle in which one of them changes
   Sequencer schedule flags                A cycle in which one of them changes
   Broadcast pipeline flags                A cycle in which one of them changes
   Intake RE value register                A valid RE while the intake is ready
   ======================================  ========================================

The flag groups hold the single-bit state that the register file and the
sequencer update in most cycles with their present value: the access,
acknowledge, command, load, event and interrupt flags of the register file;
the schedule state, the window, subframe, differential, update, coherent
pass and stream flags of the sequencer; and the fetch, load and broadcast
valid and last flags of the broadcast pipeline with the differential unit's
RE valid and last. Each group's gate enable is the OR of the XOR of each
flag's next and present value, and rst_n low, so every flag takes the value
that a free-running clock would give it. The pipeline group moves with the
REs of a coherent or input pass and is kept apart from the schedule group.
The synchronisers, the intake's ready and discard flags (a port register and
its state) and the RE buffer's enables stay on the free clock. The intake's
RE value register takes re_i and re_q only with re_valid high, so the value
lines of an idle port stop at its inputs; its start and end flags stay on
the skid gate, and the value is read only while the skid register holds a
valid RE.

In this table a coherent pass runs on through the drain of section 4.3 to
the cycle after the last bank access. The gate of a bin's pin registers
covers the address and enable registers only. Any write-data or bit-mask
register of slot j's half stays behind the gate of slot j.

The RE broadcast of the coherent pass loads one register per slot, so a
closed slot's multipliers keep their operands. The read-modify-write timing
is the same in every bin, so one sequencer serves all banks, and
(``BINS`` - 1) x 56 flops (112 at ``BINS`` = 3) no longer run in a coherent
pass. The saving is the same in the full-load and one-start runs. It brings
a one-start ratio r down to 65% only if it is at least (r - 0.65) / 0.35 of
full-load power, which is 8.6% from a ratio of 68.0%.

The power targets at the typical corner, from the testbench's sustained
replay (two slots open), the idle run (clocks running, no REs) and the
one-start run, are: idle at most 15% of full load, one start at most 65%, and
at least 90% of flops behind clock gates.

8. Floorplan
============

The outline is frozen at ``BINS`` = 3 with the RTL. It is derived from the
cell and macro area measured on the global-routed database of run f1
(see the run table of the repository), after scan insertion, the clock tree and timing repair. The
table below gives the derivation.

.. table:: Outline at BINS = 3

   ====================================================  ==============
   Item                                                  Value
   ====================================================  ==============
   Three banks, 784.48 x 191.34 um each                  450,307 um2
   RE buffer, 402.61 x 219.77 um                         88,482 um2
   Standard cells, 51,076 (4,030 of them buffers)        762,834 um2
   Total                                                 1,301,622 um2
   Core at 56% utilization                               2,324,325 um2
   Core at 1.5:1                                         1,867.20 x 1,243.62 um
   Utilization of that core                              56.1%
   Die, 10 um margin on each side                        1,887.20 x 1,263.62 um
   ====================================================  ==============

The width is a multiple of the 0.48 um site. The rows fill 328 x 3.78 um =
1,239.84 um of the core height, so they hold 2,314,434 um2.

On the final layout of run c8 the cells and macros fill 57.2% of the rows
(1,324,858 um2). The 1.1 points above the derivation are the hold buffers
of the 0.25 ns margin that the flow repairs to before routing.

The banks stand in two rows that face a central channel with their pin
edges, in two columns against the east core edge. Banks 0 and 1 stand against
the north edge in R0, pins facing south. Bank 2 stands against the south edge
in MX, pins facing north, in the west column. The space east of bank 2 is the
south pin window, which holds the register port and the clock entry. The RE
buffer stands against the west edge at the west end of the channel in R0,
pins facing south. The screen, sequencer and phasor generators sit in the
west and centre of the channel, the lanes near their own bank, and the output
unit at the east end. The bank sequencer sits at the centre of the channel,
about 820 um of route from the control pins of each bank, which lie at the
middle of the pin edge. Macros carry a 15 um halo, the gap between the north
banks a hard placement blockage and the channel mouths soft ones, with the
pin windows exempt. Cells along each bank's pin edge are held to half density
to leave room for hold buffers on the macro inputs.

Signals use Metal1 to Metal5 and TopMetal1. The clock nets above the
leaves, those that drive only buffers and gates, are routed with twice the
minimum spacing on Metal2 to Metal5. The supply grid has Metal1
followpins, vertical TopMetal1 straps that are also the supply pins, and
Metal5 straps over each macro. No shape of the block is on TopMetal2.

9. RTL freeze
=============

The RTL is frozen at ``BINS`` = 3 as it stands in commit 0269cc9, with the
outline of section 8. Scan insertion, the scan output gating and the clock
tree belong to the flow and are not RTL changes. A later RTL change needs a
reason from a report, a review finding or a failing test, and is named in
the run record that follows it. The outline is derived again only when the
measured cell area moves by more than 2% for a reason other than the hold
margin of section 8.

The RTL has changed once since the freeze, for the one-start power ratio of
68.0% in run c8 (the run record of the power attempts). The shared bank
sequencer of section 2 replaced three copies of the coherent-pass timing,
and a STOP in the coherent pass now ends the sequencer's pass. The cell and
macro area at the clock tree fell by 1.2% with it.

It has changed a second time for the one-start ratio of 65.5% in run c12
(the run record of the fourth power attempt). The per-instance power report
of c12 gave 0.34 mW to 73 flops clocked in every cycle and most of the
clock trunk's register branch to their clock, in all three runs. The flag
groups of section 7 gate 53 of them by change, and the intake's RE value
register takes only valid REs. The function, the ports and the model are
unchanged.
