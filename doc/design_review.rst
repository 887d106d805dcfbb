..
   ==========================================================================
   design_review.rst : findings of the architecture review
   ==========================================================================

==================================
Cullera-RCB Design Review Findings
==================================

1. Findings
===========

The architecture was reviewed before design work by working concrete cases
through it: pin and area counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second reading of the plan against the requirements added R10 to
R13. Each finding below failed as first planned, and the specification was
changed before the RTL was written. R14 to R18 come from the review of the
shared bank sequencer, a later change for the one-start power target, and
the specification was changed with them. R19 to R23 come from the review of
the flag groups and the intake's RE value gate, the second change for the
one-start target. Severity is high where a
requirement or a sign-off check fails as planned.

.. table:: Review findings

   ====  ==============================================================  ========  ===============================================================  =========================================
   ID    Failing case                                                    Severity  Fix                                                              Covered by
   ====  ==============================================================  ========  ===============================================================  =========================================
   R1    Read data held in clk flops with a 9 ns output budget and a     high      Every reg\_ input and output is a reg_clk register, read data    Sign-off timing of the reg\_ ports in
         one-period crossing bound needs -0.3 ns; write data arriving              captured in reg_clk on the synchronized acknowledge, reg_irq     func; bench run regport
         into clk flops misses by 0.9 ns; reg_irq unsynchronized                   synchronized (10.4 ns per port path)
   R2    A reset of one domain between synchronizer and bus capture      high      Held address, data and read data have no reset and load only     Bench runs reset_core, reset_reg,
         makes the core perform a cleared access, or reg_ack rise                  on a transfer; each in-flight outcome is specified               reset_both
         with cleared read data
   R3    BINS = 5 does not fit the outline: a north row of three banks   high      Fifth bank in the middle of the channel in R0, outline about     Floorplan check on the placed design;
         needs 2,413 um                                                            2,017 x 1,345 um                                                 trial placement run record
   R4    Leaf gates clocked every cycle, about 500 ungated flops and     high      Two-level gating, per-slot bank halves and phases, a power       Power script on the three runs at trial
         shared bank registers give idle 36% and one start 78%                     budget, estimate on the first placed design                      placement and every full pass
   R5    Shared capture registers toggle idle adders and multipliers     high      Read and write data split and gated by slot, own stream          Power script operand-toggle check on all
         (closed slot's read half, stream reads, one port-B capture)               capture, two port-B captures, energy only when streaming         three runs
   R6    Macro input hold is 1.05 ns on A_DIN and A_BM at slow; a        medium    Macros clocked at least 0.8 ns (slow) and 0.35 ns (fast) early,  Sign-off hold at slow and fast; measured
         0.5 ns clock advance leaves 0.15 to 0.25 ns of hold missed                room for hold buffers at the pin edges                           clock advance in the full-pass record
   R7    A subframe of another length reads stale bank words and         medium    N latched at subframe 0; any other length or a missing or        Bench run framing
         differences REs two subframes apart                                       extra flag is a framing error with a stated outcome
   R8    Phase and frequency saturate at +/-500 Hz instead of wrapping   medium    Estimate, bin frequencies and phases wrap modulo 2^16            Bench run wrap
   R9    A hard blockage over the south pin window pushes the register   low       Pin windows are exempt from the gap blockages                    Floorplan check on the placed design
         port and clock entry 200 um from their pins
   R10   Winner chosen by raw magnitude: an old entry holding noise      high      Winner chosen by mag(S) x W(m), W(m) = 1024/sqrt(m)              Bench run contention; model cases
         (about 21P per subframe, 417P after 192 subframes) outvotes a
         newer entry holding signal (302P), and the estimate is 225 Hz
         off
   R11   The hypothesis chosen for streaming may be screen-only, so a    high      Stream chosen only among passing entries that hold a slot;       Bench run contention
         passing slotted hypothesis is never streamed                              others reported in DETECT
   R12   A core reset while reg_req is still held after reg_ack makes    high      Crossing request withdrawn when the acknowledge is captured;     Bench run reset_core
         the core perform an acknowledged write again                              minimum reset of 200 ns lets the withdrawal reach the core
   R13   One shared RE broadcast register moves the multiplier           high      One RE operand register per slot, clocked only while the slot    Power script operand-toggle check on the
         operands of a closed slot 432 times a subframe                            is open                                                          one-start run
   R14   One start stands at 68.0% of full load. The removed sequencing  high      Section 7 states the saving, (BINS - 1) x 56 flops, and the      Power script on the three runs
         runs alike in both runs, so it reaches 65% only if it saves               share of full load it must reach. The power script decides, and
         8.6% of full-load power, and even the whole bank port control             a shortfall needs a saving that only the one-start run sees
         (1.72 mW) does that only below 20 mW of full load
   R15   The coherent pass ends at the last buffer read, but the last    medium    Coherent-pass gate windows run to the cycle after the last bank  Bench sustained replay and reset_core
         bank writes fall in the drain up to 20 cycles later. A gate               access. The A_MEN, A_WEN and A_REN registers are cleared by      runs with A_MEN checked low outside
         that closes with the pass drops them, and pin registers                   rst_n and loaded low after the last access                       accesses; four-state reset simulation
         stopped after an access, a STOP or a reset hold A_MEN high, so
         the macro repeats its last access every cycle
   R16   The new row clocks a bin's pin registers through the whole      medium    The bin's gate covers the address and enable registers only,     Power script on the one-start run
         pass. If slot j's write-data or mask half is taken as a pin               and the data and mask halves stay on their slot's gate
         register, one start clocks 3 x 32 closed-slot flops per pass,
         about the 112 saved, and R5 is undone
   R17   Stream capture moved into each bank but kept on the row of the  low       Own row: the stream capture of bin b runs for the stream reads   Power script on the three runs
         output unit, so all three captures are clocked in a stream                of bin b
         while only the best bin is read
   R18   Section 8 places every unit but the new sequencer. Its address  low       Sequencer at the channel centre, about 820 um from each bank's   Sign-off setup and hold at slow and fast
         and strobes reach three banks whose control pins lie 1,646 um             control pins (about 1 ns at slow against 8.43 ns). Its outputs   in func
         apart (banks 1 and 2), about 1,400 um from the west end of the            leave flops and end at pin registers or lane gate enables, so
         channel                                                                   the 0.8 ns macro clock advance stays on the local hop
   R19   One start stands at 65.5% of full load. 73 flops clocked in     high      Flag groups of section 7: one gate for the register file's       Power script on the three runs; locked
         every cycle (the register file's and the sequencer's flags)               flags, two for the sequencer's (schedule, broadcast pipeline),   bench, all runs with the gate-window
         draw 0.34 mW in every run, and the branch of the trunk that               enabled by the XOR of each flag's next and present value or      checks
         feeds them most of the rest of its 0.68 mW                                rst_n low, so each flag takes its free-clock value
   R20   One change group for all of the sequencer's flags opens in      medium    The fetch, load, broadcast and differential RE flags form their  Power script on the one-start run
         every cycle of a pass, since the broadcast flags move with                own pipeline group; the schedule group moves only at phase
         each RE, and the schedule flags are clocked with them                     changes
   R21   A change enable through the sequencer's next state, an XOR and  medium    Groups of at most 23 flags; the enables are left to the flow's   Sign-off setup at slow in func and shift
         an OR of 21 terms is the deepest gate enable of the design,               timing repair and judged at sign-off
         and the gate sits above the leaf buffers, so it has less of
         the period than the flags' own inputs
   R22   A synchroniser in a change group would gate its own sampling    high      Synchronisers, reset synchronisers and the reg_clk side stay on  Sign-off crossings; bench runs regport,
         clock on its asynchronous input, and a port register's clock              the free clock, and so do re_ready and the discard flag, whose   reset_core, reset_reg, reset_both
         moved behind a gate would shift the port's timing                         clock is padded for the port
   R23   The intake takes re_i and re_q in every cycle that re_ready is  low       RE value register gated by re_ready and re_valid; start and end  Bench runs framing and backpressure;
         high, valid or not, so while a pass waits for REs the idle                flags stay on the skid gate, and the value is read only while    power script on the idle run
         port's value lines move the intake (0.42 mW in c12's idle run,            skid_valid is high
         0.19 mW at full load)
   ====  ==============================================================  ========  ===============================================================  =========================================

2. Checked and found sound
==========================

The macro sizes, pin edges and orientations from the kit's LEF views, the
outline of about 1,915 x 1,277 um at BINS = 4, the subframe and update cycle
budgets, the 16-bit phase scaling, the buffer's read-before-write order, the
stream fitting in the next input pass, the bank read path of about 6.5 ns,
the port margins, the sum widths and the lockup latch type were worked
through and held.

For the shared bank sequencer, the update schedule (first rotated RE at a+24,
within 28 cycles) and the budget of 1,344 cycles hold, because the
sequencer's flops take the place of the per-bin ones without an added stage.
A stream and a coherent pass never share a bank, since every bank waits for
the stream to end and the stream's bank reads finish before word N-1 is
taken. The cell area falls by under 1%, well within the 2% that reopens the
outline. The new flops join the scan chains, and their gate has scan_en on
the test enable. The gated-flop share loses 112 gated flops, which lowers a
90% share by about 0.1 point at 10,000 flops.

One proposal was not taken: choosing BINS on function, timing and power
rather than on the cell count. The requirements set BINS within 3 to 5 after
the first synthesis to come nearest the planned size, and the function is the
same at each value.
