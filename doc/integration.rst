..
   ==========================================================================
   integration.rst : Cullera-RCB chip integration notes
   ==========================================================================

=====================================
Cullera-RCB Chip Integration Notes
=====================================

Cullera-RCB is delivered as one hardened block, ``rcb_top``, in IHP SG13G2.
It takes resource elements from the RE demapper on its west edge, streams
combined REs to the demodulator on its east edge, and is configured by the
modem's control processor through a register port on its south edge. It has
one supply pair (``VDD``, ``VSS``), two clocks that are asynchronous to each
other, and a functional and a scan shift mode. Signals are routed on Metal1
to Metal5 and TopMetal1, and TopMetal2 is left to the chip.

Every figure that was measured on a layout comes from run c16, a
``make signoff`` of a clean checkout of commit 9a77f37, and each table of
such figures names its run. The outline of that layout is given below.

.. table:: Outline, run c16

   ===========  ==========================  =====
   Item         Value                       Run
   ===========  ==========================  =====
   Die          1,887.20 x 1,263.62 um      c16
   Core         1,867.20 x 1,243.62 um      c16
   Margin       10 um on each side          c16
   ===========  ==========================  =====

1. Delivery
===========

1.1 Files
---------

``make handoff`` writes the views of the final layout into
``build/handoff/`` once the flow has reached its final stage and the power
figures have been measured on that layout. The files are listed below.

.. table:: Hand-off files

   ======================  ============================================================
   File                    Contents
   ======================  ============================================================
   rcb.gds                 Layout of the block, SRAM macros merged
   rcb.lef                 Abstract with outline, pins, supply straps and obstructions
   rcb_slow.lib            Timing model, slow corner, functional mode
   rcb_typ.lib             Timing model, typical corner, functional mode
   rcb_fast.lib            Timing model, fast corner, functional mode
   rcb.v                   Final netlist without supply pins
   rcb_powered.v           Final netlist with supply pins (for LVS and power analysis)
   rcb_slow.spef           Parasitics for the slow corner
   rcb_typ.spef            Parasitics for the typical corner
   rcb_fast.spef           Parasitics for the fast corner
   rcb_func.sdc            Functional mode constraints
   rcb_shift.sdc           Scan shift mode constraints
   rcb_check_slow.txt      Slow timing model against the layout at every data port
   rcb_check_typ.txt       Typical timing model against the layout
   rcb_check_fast.txt      Fast timing model against the layout
   rcb_power.txt           Power report of the final layout, typical corner
   rcb_power_summary.txt   Power figures of the three power runs (section 9)
   README                  Notes of the delivery
   MANIFEST                SHA-256 of every file above (``sha256sum -c MANIFEST``)
   CHECKS                  Result of every check of the delivery
   ======================  ============================================================

The Liberty cell and the LEF macro are both named ``rcb_top``. Neither
netlist holds a fill, decap or antenna cell. Both constraint files are
written on the final layout from the mode files that the block's sign-off
reads, with every port delay counted from a named register clock pin
(section 6).

1.2 Corners and parasitics
--------------------------

Each timing model is written in an OpenROAD session with one corner loaded,
because with several corners loaded the fast model takes the slow corner's
clock-to-output and hides hold misses at the chip. The corners are given
below.

.. table:: Corners of the views

   =======  ================================  =================================
   Corner   Standard cells                    SRAM macros
   =======  ================================  =================================
   slow     sg13g2_stdcell_slow_1p08V_125C    RM_IHPSG13_*_slow_1p08V_125C
   typ      sg13g2_stdcell_typ_1p20V_25C      RM_IHPSG13_*_typ_1p20V_25C
   fast     sg13g2_stdcell_fast_1p32V_m40C    RM_IHPSG13_*_fast_1p32V_m55C
   =======  ================================  =================================

The flow platform ships one set of OpenRCX rules, the nominal
``IHP_rcx_patterns.rules``. The typical parasitics are that extraction.
The slow and fast files scale its ground and coupling capacitance by 1.12
and 0.88 and keep its resistance, as the block's sign-off does. Every timing
model is written from the nominal extraction. The via resistance is taken
from the technology LEF, because the rules hold none.

The names of the flat layout hold a literal slash (``u_regport/hold_clk``),
except those of the clock tree, in which the tree builder escapes it. The
netlists, parasitics and timing models are written from a copy of the final
database in which the escaped slashes are made plain, so the delivered
netlist differs from the flow's own in these names alone. Each parasitics
file declares the bar (``|``) as its divider, and OpenSTA finds its names
only after ``sta::set_path_divider |``. The slash must be set back before
constraints that name inner pins are read.

1.3 Timing models
-----------------

The models are written from the functional constraints without their
driving cells, port loads and port delays. A driving cell would be counted
into every arc that starts at its port, and a port load into every arc that
ends at it, so the chip would count both twice. Each model therefore
describes the block from a sharp edge at its input pins, and the chip
supplies the drive and load of its own nets.

Every model is timed in the chip's place before it is delivered. One
OpenROAD session times the final layout with the corner's parasitics, and
another links the model, the abstract and a netlist holding one instance of
the block. Both time every data port (``re_*``, ``cmb_*``, ``reg_*``)
against its clock at the pin, and the setup slack of every port and the
hold slack of every input must agree within 10 ps. The check file of each
corner also gives the insertion delay that the model gives each clock, the
hold allowance of the outputs and the derate margins of the port paths.

The chip must allow for the points below, which the models do not carry.

* On-chip variation. The models hold no derate. The block's sign-off
  derates cells and nets by 5% early and late. A cell derate of the chip
  reaches the clock-to-output arcs but not the setup and hold arcs of the
  inputs, so the chip adds the derate margins of the corner's check file to
  the setup and hold requirements of the inputs.
* Early clock-to-output. Each output has one clock-to-output arc, the late
  one. The early arrival can be shorter by the output hold allowance of the
  corner's check file, which the chip keeps as margin in the hold checks of
  paths that start at the block's outputs.
* Slow edges. The input constraints and the clock arcs are scalars for a
  sharp edge at the pin. A slow edge from the chip adds delay inside the
  block that the models do not show.
* The shift mode. The models are of the functional mode with ``scan_mode``
  and ``scan_en`` held low. The chip's scan wiring is timed with
  ``rcb_shift.sdc``.
* Antennas and power. The abstract carries no antenna data (section 2),
  and the Liberty files carry no power, which section 9 gives instead.

2. Pins
=======

The ports, their directions and their functions are listed in section 1 of
the Cullera-RCB Ports and Registers document. Each interface has its own
edge, and the signal pins of run c16 lie on the edges as given below. The
span runs between the centres of the outermost pins of a group, along the
edge (y on the west and east edges, x on the south edge, from the lower
left corner of the die).

.. table:: Signal pins by group, final layout of run c16

   ===================  =====  =====  ======  ===========  ====================  =====
   Group                Pins   Edge   Layer   Pin (um)     Span (um)             Run
   ===================  =====  =====  ======  ===========  ====================  =====
   ``re_*``             20     West   Metal3  0.72 x 0.20  417.90 to 493.50      c16
   ``cmb_*``            36     East   Metal3  0.72 x 0.20  575.82 to 690.06      c16
   ``reg_*`` inputs     42     South  Metal2  0.20 x 0.72  947.04 to 1,003.68    c16
   ``clk``              1      South  Metal2  0.20 x 0.72  1,006.56              c16
   ``reg_clk``          1      South  Metal2  0.20 x 0.72  1,007.52              c16
   ``rst_n``            1      South  Metal2  0.20 x 0.72  1,004.64              c16
   ``reg_rst_n``        1      South  Metal2  0.20 x 0.72  1,005.60              c16
   ``reg_*`` outputs    34     South  Metal2  0.20 x 0.72  1,020.00 to 1,076.64  c16
   ``scan_*``           18     South  Metal2  0.20 x 0.72  59.04 to 132.00       c16
   ===================  =====  =====  ======  ===========  ====================  =====

Each signal pin is a rectangle that touches the die edge. The register
inputs are ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata``, and
the register outputs ``reg_ack``, ``reg_rdata`` and ``reg_irq``. The
register port, clock and reset pins sit in the south window east of
bank 2, with the clocks and resets at its centre, the register inputs west
of them and the register outputs east of them. The scan pins sit at the
west end of the south edge.

Every functional output comes from a register through a buffer. Each
``scan_out`` passes an AND with ``scan_mode``, so it is low in operation.
The abstract carries no antenna data, so the chip's antenna check cannot see
the gate areas behind the pins. The chip must therefore place an
``sg13g2_antennanp`` diode beside each input pin of the block and beside
each gate that a block output drives, before global routing.

3. Supply straps
================

The block has no ring. Its supply pins are vertical TopMetal1 straps over
the whole core, which the chip feeds from above. The grid below them is
given in the table.

.. table:: Supply grid of the block

   ==========  ==========  ==========  ============  ==========================================
   Layer       Direction   Width (um)  Pitch (um)    Function
   ==========  ==========  ==========  ============  ==========================================
   Metal1      Horizontal  0.44        Row, 3.78     Follow-pins of the standard-cell rows
   Metal5      Horizontal  2.0         12.0          Over each SRAM, joins its Metal4 supply
                                                     pins to TopMetal1
   TopMetal1   Vertical    2.2         75.6 a net    Supply pins, ``VDD`` and ``VSS``
                                                     alternating every 37.8 um
   ==========  ==========  ==========  ============  ==========================================

The SRAM supplies ``VDD!`` and ``VDDARRAY!`` are both tied to ``VDD`` inside
the block, and ``VSS!`` to ``VSS``. The supply pins of run c16 are placed as
given below. Each x is the left edge of a strap.

.. table:: TopMetal1 supply pins, final layout of run c16

   =====  =======  ===========  ==========  ===========  ===================  =====
   Net    Straps   First x      Last x      Pitch (um)   Common y extent      Run
   =====  =======  ===========  ==========  ===========  ===================  =====
   VDD    25       60.38        1,874.78    75.6         11.12 to 1,251.40    c16
   VSS    25       22.58        1,836.98    75.6         11.12 to 1,251.40    c16
   =====  =======  ===========  ==========  ===========  ===================  =====

The chip feeds the block from horizontal TopMetal2 straps, through TopVia2
where they cross the TopMetal1 pins. A crossing may be placed anywhere
within the common y extent of the straps, and a chip strap that crosses
the whole width meets every pin of its net. The block holds no TopMetal2
or TopVia2 shape, so the chip may run TopMetal2 anywhere over it. Where
two TopMetal2 lines wider than 5 um run side by side for more than 50 um
over the block, they must be at least 5 um apart (kit rule TM2.bR), in
supply straps too.

4. Static IR drop
=================

The block's sign-off limits the static drop of each rail to 3% at the
typical corner, from the power of the sustained replay. The sign-off held
every TopMetal1 pin at the ideal supply over its whole length, so the
figures below are the drop inside the block alone. The drop along the
TopMetal1 straps between the chip's crossings, in TopVia2 and in the chip's
own grid is not in them and must come out of the chip's share of the 3%.

.. table:: Static IR drop of the block, sign-off check ir, run c16

   =====  ==================  ==========  ===========  ============  ======================  =====
   Rail   Worst drop (mV)     Of 1.2 V    Limit        Average (mV)  Worst place (um)        Run
   =====  ==================  ==========  ===========  ============  ======================  =====
   VDD    0.424               0.035%      3%           0.0770        795.84, 415.80          c16
   VSS    1.856               0.155%      3%           0.0815        24.20, 502.53           c16
   =====  ==================  ==========  ===========  ============  ======================  =====

The power behind these figures is given below.

.. table:: Power of the IR analysis, sign-off check power, run c16

   ==================================  ==========  =====
   Figure                              Value       Run
   ==================================  ==========  =====
   Total power, workload run, typical  25.9 mW     c16
   Of which SRAM macros (estimate)     13.6 mW     c16
   ==================================  ==========  =====

5. Clocks
=========

5.1 Clock entry and insertion delay
-----------------------------------

The block has two clocks, given below with the figures of the constraints.

.. table:: Clocks

   =========  ==================  ==================  ==================  ===============
   Clock      Period, func        Setup uncertainty   Hold uncertainty    Period, shift
   =========  ==================  ==================  ==================  ===============
   clk        8.695 ns (115 MHz)  0.26 ns             0.05 ns             40 ns (25 MHz)
   reg_clk    20 ns (50 MHz)      0.6 ns              0.05 ns             40 ns (25 MHz)
   =========  ==================  ==================  ==================  ===============

Every register takes the rising edge. ``clk`` enters at the centre of the
south window (section 2) and runs as a trunk to the centre of the channel,
from which the tree reaches the clock gates and registers with a fanout of
at most 8 at every level. ``reg_clk`` drives a small tree at the south
window. The insertion delay is the mean clock arrival at the register
clock pins, midway between early and late, with clock gates and macros
left out. The port budgets of section 6 count from it, and the chip
balances its own tree against it. The figures of run c16 are given below.

.. table:: Clock trees in the functional mode, make clock-report, run c16

   ======  =========  =========  ==============  ==============  ==============  ===========  =====
   Corner  Clock      Registers  Smallest (ns)   Insertion (ns)  Largest (ns)    Spread (ns)  Run
   ======  =========  =========  ==============  ==============  ==============  ===========  =====
   slow    clk        4,366      0.584           2.494           3.153           2.570        c16
   slow    reg_clk    76         0.431           0.790           0.871           0.440        c16
   fast    clk        4,366      0.237           0.978           1.235           0.998        c16
   fast    reg_clk    76         0.179           0.326           0.358           0.179        c16
   ======  =========  =========  ==============  ==============  ==============  ===========  =====

5.2 SRAM clocks
---------------

The SRAM macros are clocked early against the registers at their pins, so
that their 6.4 ns clock-to-output at the slow corner leaves time for the
read path and the hold requirement of their inputs is covered. Their clock
pins are taken off the tree before it is built, and each macro gets a
buffer beside its pins, fed from the trunk net whose arrival lies ahead of
the registers' mean arrival by at least the required lead. The lead lies
inside the block and the timing models already contain it, so the chip
does nothing for it. The lead is the clk insertion delay less the latency
at the macro's clock pin, and the figures of run c16 are given below.

.. table:: SRAM clock lead, make clock-report, run c16

   ==========================================  ==========  =========  ==========  =========  =====
   Macro clock pin                             Slow (ns)   Slow lead  Fast (ns)   Fast lead  Run
   ==========================================  ==========  =========  ==========  =========  =====
   Required lead                                           0.80                   0.35
   ``g_bin[0].u_bin/u_bank/u_macro/A_CLK``     1.206       1.289      0.483       0.495      c16
   ``g_bin[1].u_bin/u_bank/u_macro/A_CLK``     1.194       1.301      0.474       0.504      c16
   ``g_bin[2].u_bin/u_bank/u_macro/A_CLK``     1.164       1.331      0.452       0.526      c16
   ``u_buffer/u_sram/A_CLK``                   1.242       1.252      0.483       0.495      c16
   ``u_buffer/u_sram/B_CLK``                   1.243       1.252      0.484       0.495      c16
   ==========================================  ==========  =========  ==========  =========  =====

The slow and fast columns give the latency at the macro's clock pin. The
banks of bins 0 to 2 are ``g_bin[b]``, and the RE buffer is ``u_buffer``.

6. Port budgets
===============

6.1 Budgets by mode
-------------------

Each budget is an external delay that counts from the mean clock arrival at
the block's registers (section 5.1), with a minimum of 0 ns at every port.
An input budget is the latest arrival of the input after that clock edge,
and an output budget is the time that the chip may take, with its own
setup, before the next edge. The budgets, drivers and loads with which the
block was closed are given below.

.. table:: Port budgets

   ==========================  =====  ========  ==========  ===========  ============  =======
   Ports                       Mode   Clock     Input max   Output max   Driver        Load
   ==========================  =====  ========  ==========  ===========  ============  =======
   ``re_*``                    func   clk       3.5 ns      3.5 ns       sg13g2_buf_4  10 fF
   ``cmb_*``                   func   clk       4.3 ns      4.3 ns       sg13g2_buf_4  20 fF
   ``reg_*``                   func   reg_clk   9.0 ns      9.0 ns       sg13g2_buf_4  10 fF
   ``scan_in``, ``scan_out``   func   clk       4.3 ns      4.3 ns       sg13g2_buf_4  10 fF
   Every data port             shift  own       10 ns       10 ns        sg13g2_buf_4  10 fF
   ``rst_n``, ``reg_rst_n``    both   async                              sg13g2_buf_4  10 fF
   ``scan_mode``, ``scan_en``  both   static                             sg13g2_buf_4  10 fF
   ``clk``, ``reg_clk``        both                                      sg13g2_buf_8  10 fF
   ==========================  =====  ========  ==========  ===========  ============  =======

``scan_out[7]`` counts from ``reg_clk`` and the other scan ports from
``clk``. ``scan_mode`` and ``scan_en`` are held by case analysis (section 8).
The chip's drivers must be no weaker than those in the table, and its
loads on the outputs no larger, or the block's own paths grow beyond what
its sign-off covered.

6.2 Budgets at the pins
-----------------------

At the chip the budgets are met against the clock edge at the block's
clock pin, which reaches the registers one insertion delay later. For run
c16 the functional budgets translate as given below. An input must arrive
no later than the figure given and must not change earlier than the
insertion delay of its clock. An output is valid at the pin no later than
the figure given, after the clock edge that launched it, and the chip must
capture it by the next edge at the block's registers.

.. table:: Functional budgets against the edge at the clock pin, run c16

   ===========================================  ==========  ==========  =====
   Figure (ns after the edge at the clock pin)  Slow        Fast        Run
   ===========================================  ==========  ==========  =====
   ``re_*`` inputs, latest arrival              5.994       4.478       c16
   ``cmb_ready``, latest arrival                6.794       5.278       c16
   ``reg_*`` inputs, latest arrival             9.790       9.326       c16
   ``clk`` inputs, earliest change              2.494       0.978       c16
   ``reg_clk`` inputs, earliest change          0.790       0.326       c16
   ``re_ready``, valid by                       7.689       6.173       c16
   ``cmb_*`` outputs, valid by                  6.889       5.373       c16
   ``reg_*`` outputs, valid by                  11.790      11.326      c16
   ===========================================  ==========  ==========  =====

An input figure is the budget plus the insertion delay of section 5.1. An
output figure is the insertion delay plus the period less the budget. If the
chip clocks its own registers at the interface earlier or later than the
block's insertion delay, the difference moves these figures. The register
port and the two resets are asynchronous to ``clk``, and every crossing
between the clocks lies inside the block, so the chip times no path between
``clk`` and ``reg_clk`` at the block's pins.

7. Resets
=========

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain.
Each asserts asynchronously and is released through a two-flop synchronizer
in its own domain, so the chip needs no synchronizer of its own. Both clocks
must run during a reset, and either reset may be asserted alone. What each
reset does is given below.

.. table:: Resets

   =============  ==============  ===================================================  =====================================
   Reset          Minimum length  Alone                                                First access after release
   =============  ==============  ===================================================  =====================================
   ``rst_n``      200 ns          Clears the search, the configuration, the events     Register requests are taken within
                                  and the core half of the register crossing.          3 ``clk`` cycles of the rising edge
                                  ``re_ready`` and ``cmb_valid`` fall at once, and a   of ``rst_n``. RE input is taken only
                                  stream in progress ends without ``cmb_eof``. No      after a ``START``, as in operation
                                  register request is acknowledged. The register
                                  domain keeps running
   ``reg_rst_n``  200 ns          Clears the register domain. ``reg_ack`` is low and   Register requests are taken within
                                  no request reaches the core. The core keeps          3 ``reg_clk`` cycles of the rising
                                  running                                              edge of ``reg_rst_n``
   =============  ==============  ===================================================  =====================================

The minimum length of 200 ns (23 ``clk`` cycles, 10 ``reg_clk`` cycles)
covers the longest handshake that a reset must let settle, as derived in
section 5 of the Cullera-RCB MPDCCH Repetition Combiner specification. The
outcome of a register request that is in flight when either reset asserts
is given in section 4 of the Cullera-RCB Ports and Registers document. A
request that the core has not yet acknowledged when ``rst_n`` asserts is
performed after the reset ends, on the reset state.

The block bounds the delay from each reset pin to its synchronizers to one
core period (8.695 ns), and the timing models carry that bound as setup
arcs of ``rst_n`` and ``reg_rst_n``. The chip treats both resets as
asynchronous inputs. In the shift mode ``scan_mode`` bypasses both reset
synchronizers, so the resets then act on the flops directly and must be
held high.

8. Scan
=======

The flops are on eight chains, from ``scan_in[i]`` to ``scan_out[i]``, equal
in length to within one flop. The modes are set by the two test inputs as
given below.

.. table:: Test modes

   ======  ===========  =========  ==============================================
   Mode    scan_mode    scan_en    Clocks
   ======  ===========  =========  ==============================================
   func    0            0          clk 8.695 ns, reg_clk 20 ns, asynchronous
   shift   1            1          Both 40 ns (25 MHz) from the tester, one phase
   ======  ===========  =========  ==============================================

In operation the chip holds ``scan_mode`` and ``scan_en`` low. ``scan_en``
is the test enable of every clock gate and selects the scan input of every
flop. In the shift mode both clocks must come from one tester source at one
phase, because one chain passes from ``clk`` flops to ``reg_clk`` flops.
Every data port then has a 10 ns budget against its clock. The chains of
run c16 are given below.

.. table:: Scan chains, final layout of run c16

   ======  =====================================================  ======  =====
   Chain   Contents, from ``scan_in`` to ``scan_out``             Flops   Run
   ======  =====================================================  ======  =====
   0       ``clk`` flops                                          556     c16
   1 to 6  ``clk`` flops                                          555     c16
   7       479 ``clk`` flops, lockup latch, 76 ``reg_clk`` flops  555     c16
   ======  =====================================================  ======  =====

The lockup latch is an ``sg13g2_dllrq_1`` clocked by ``clk`` and open while
``clk`` is low, so the first ``reg_clk`` flop of chain 7 takes data that
the last ``clk`` flop launched half a shift period earlier. ``scan_out[7]``
changes on ``reg_clk`` and the other scan outputs on ``clk``. The shift
simulation of every chain through the final netlist is given below.

.. table:: Shift simulation, make scan-sim, run c16

   ==============================  ===================  =====
   Figure                          Value                Run
   ==============================  ===================  =====
   Chains found and in order       8 of 8               c16
   Shift cycles                    1,208                c16
   Verdict                         SCAN SIM PASS        c16
   ==============================  ===================  =====

9. Keep-outs and power
======================

9.1 Keep-outs
-------------

The keep-outs and rules that the chip must observe over the block are
given below.

.. table:: Keep-outs and rules over the block, run c16

   ======================  ===========================================================  =====
   Layer                   Rule                                                         Run
   ======================  ===========================================================  =====
   Metal1 to TopMetal1     Obstructed in the abstract over the full width from          c16
                           y = 0 to 1,251.81 um. The chip routes none of these
                           layers there
   Metal1 to TopMetal1     The strip from y = 1,251.81 um to the north edge at          c16
                           1,263.62 um holds no shape of the block
   TopMetal2               Free to the chip over the whole outline, since the block     c16
                           holds no TopMetal2 or TopVia2 shape (``make gds-layers``)
   TopMetal2               5 um between lines wider than 5 um that run side by side
                           for more than 50 um (TM2.bR)
   Signal pins             An antenna diode at each input pin and at each gate that a
                           block output drives (section 2)
   ======================  ===========================================================  =====

9.2 Power
---------

Power is measured at the typical corner on the final netlist with its
extracted parasitics, by the block's power script (``make power-final``),
from three runs of the testbench. The workload run is the sustained replay
with both start slots open, the idle run has both clocks running and no
REs, and the one-start run has one start candidate open. The standard
cells and the SRAM macros are reported apart. The SRAM figures rest on the
typical Liberty model of the macros alone and are estimates.

.. table:: Power at the typical corner, make power-final, run c16

   ==========  ==============  ============  ============  ========  =================  =====
   Test        Standard cells  Of workload   Limit         Clock     SRAM macros        Run
               (mW)                                        (mW)      (mW, estimate)
   ==========  ==============  ============  ============  ========  =================  =====
   workload    12.220          100%                        2.947     13.553             c16
   idle        0.719           5.9%          15%, met      0.589     0.098              c16
   onestart    7.842           64.2%         65%, met      2.077     12.002             c16
   ==========  ==============  ============  ============  ========  =================  =====

The limits are those of the specification, on the standard-cell power
alone. The clock column is the clock network (tree cells and clock gates),
which is part of the standard-cell power. Further figures of the same
report are given below.

.. table:: Clock gating and trunk power, make power-final, run c16

   ======================================  =======================  =====
   Figure                                  Value                    Run
   ======================================  =======================  =====
   Flops behind clock gates                4,422 of 4,441 (99.6%)   c16
   Clock trunk above the gates, each run   0.444 mW                 c16
   Idle operands that toggle               none in the three runs   c16
   ======================================  =======================  =====
