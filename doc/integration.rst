..
   ==========================================================================
   integration.rst : Cullera-RCB chip integration notes
   ==========================================================================

=====================================
Cullera-RCB Chip Integration Notes
=====================================

1. Block
========

Cullera-RCB is delivered as one hardened block, ``rcb_top``, in IHP SG13G2.
It has one supply pair (``VDD``, ``VSS``), two clocks that are asynchronous
to each other, and a functional and a scan shift mode. The outline is
1,887.20 x 1,263.62 um, a core of 1,867.20 x 1,243.62 um with a 10 um margin
on every side, as derived in section 8 of the Cullera-RCB MPDCCH Repetition
Combiner specification. Signals are routed on Metal1 to Metal5 and
TopMetal1, and the block holds no TopMetal2 shape, so the chip routes
TopMetal2 freely over it.

2. Views
========

2.1 Files
---------

``make handoff`` collects the views of the final layout into
``build/handoff/`` once the flow has reached its final stage. The files are
listed below with their source.

.. table:: Hand-off files

   ===================  =========================================================  ==========================================
   File                 Contents                                                   Source
   ===================  =========================================================  ==========================================
   rcb.gds              Full layout, SRAM macros merged                            Final stage of the flow
   rcb.lef              Abstract: outline, pins, supply straps, obstructions       ``write_abstract_lef``, typical session
   rcb_slow.lib         Timing model at the slow corner, functional mode           ``write_timing_model``, one corner loaded
   rcb_typ.lib          Timing model at the typical corner, functional mode        ``write_timing_model``, one corner loaded
   rcb_fast.lib         Timing model at the fast corner, functional mode           ``write_timing_model``, one corner loaded
   rcb.v                Final netlist without fill, tap and antenna cells          Final layout, names of section 2.3
   rcb_typ.spef         Parasitics, nominal extraction rules                       OpenRCX, names of section 2.3
   rcb_func.sdc         Functional constraints, written on the final layout        ``write_sdc``, slow and fast corners
   rcb_shift.sdc        Scan shift constraints, written on the final layout        ``write_sdc``, slow and fast corners
   rcb_check_*.txt      Each timing model against the layout at every data port    Check of section 2.5
   rcb_power.txt        Power of the final layout at the typical corner            ``make power-final``
   MANIFEST             SHA-256 of every file (``sha256sum -c MANIFEST``)
   ===================  =========================================================  ==========================================

The Liberty cell and the LEF macro are both named ``rcb_top``. Both
constraint files are written from the mode files that sign-off reads, with
every port delay counted from a named register pin. The flow's own final
constraints leave ``scan_en`` free for timing repair, and are not
delivered.

2.2 Corners
-----------

Each corner is written in an OpenROAD session of its own with one corner
loaded, because with several corners loaded the fast model takes the slow
corner's clock-to-output and hides hold misses at the chip. The corners are
given below.

.. table:: Corners of the views

   =======  ================================  =================================
   Corner   Standard cells                    SRAM macros
   =======  ================================  =================================
   slow     sg13g2_stdcell_slow_1p08V_125C    RM_IHPSG13_*_slow_1p08V_125C
   typ      sg13g2_stdcell_typ_1p20V_25C      RM_IHPSG13_*_typ_1p20V_25C
   fast     sg13g2_stdcell_fast_1p32V_m40C    RM_IHPSG13_*_fast_1p32V_m55C
   =======  ================================  =================================

2.3 Parasitics
--------------

The flow platform ships one set of OpenRCX rules, the nominal
``IHP_rcx_patterns.rules``, so one parasitics file is delivered and every
timing model is written with it. The file takes the via resistance of the
technology LEF, because the rules hold none and the flow's database carries
the platform's lower estimate.

The names of the flat layout hold a literal slash, for example
``u_regport/hold_clk``, except those of the clock tree cells and nets, in
which the tree builder escapes it (``clknet_0_u_regport\/hold_clk``). No
parasitics reader finds both kinds, so the netlist, the parasitics and the
timing models are written from a copy of the final database in which the
escaped slashes are made plain. The netlist differs from the flow's own in
these names alone. The parasitics file declares the bar (``|``) as its
divider, and OpenSTA finds its names only after ``sta::set_path_divider |``.
The slash must be set back before constraints that name inner pins are
read.

No slow or fast parasitics are delivered. The kit's minimum, nominal and
maximum rule sets derived from Magic (``libs.tech/librelane/openrcx``) do
not agree with the platform's rules. Extracted on the routed block, they
gave 2.3, 2.6 and 2.9 times the total wire capacitance of the platform's
rules (782, 884 and 985 pF against 334 pF), so they cannot stand for its
spread. The block's sign-off times the slow and fast corners on the
nominal extraction with the capacitance scaled by 1.12 and 0.88. A
chip-level run on the nominal file at those corners therefore sees
slightly less wire delay at the slow corner, and slightly more at the fast
one, than the block's sign-off.

2.4 Constraints of the timing models
------------------------------------

The models are written from the functional constraints without their
driving cells and port loads. The timing model counts a driving cell into
every arc that starts at its port, on ``clk`` every arc of the block, and a
port load into every arc that ends at its port, so the chip would count
both twice. Each model therefore describes the block from a sharp edge at
its input pins, and the chip supplies the drive and load of its own nets.
The port delays are left out as well. The model takes nothing from them,
and their reference pins cannot be found while the session holds the
divider of the parasitics.

2.5 Check of the models
-----------------------

Every model is timed in the chip's place before it is delivered. One
OpenROAD session times the final layout with the corner's parasitics, and
another links the model, the abstract and a netlist holding one instance of
the block. Both time every data port (``re_*``, ``cmb_*``, ``reg_*``)
against its clock at the pin, with no external delay, the loads of the
functional constraints, the delivered parasitics and no derate. The setup
slack of every port and the hold slack of every input must agree within
10 ps. A model written with several corners loaded, with the clock's
driving cell, or from parasitics read with the slash as divider fails the
check.

The check also reports, for each corner, the insertion delay that the model
gives each clock, the hold allowance of the outputs and the derate margins
of the port paths (section 9). The figures of the delivered set are given
below.

.. table:: Check figures of the delivered set, final layout of run c8 (commit 87f30da)

   ==================================  ============  ============  ============
   Figure                              slow          typ           fast
   ==================================  ============  ============  ============
   Largest port difference (ns)        0.0069        0.0063        0.0076
   Output hold allowance (ns)          0.0000        0.0001        0.0000
   Derate margin, input setup (ns)     0.2649        0.1693        0.1126
   Derate margin, input hold (ns)      0.2512        0.1582        0.1068
   clk insertion delay (ns)            1.164-3.932   0.747-2.481   0.506-1.651
   reg_clk insertion delay (ns)        0.624-0.779   0.401-0.495   0.271-0.337
   ==================================  ============  ============  ============

The views were written from the layout of run c8 by ``make handoff`` in the
clone of that run, and each passed its check at all 178 port checks. That
layout passed every sign-off check (see the README).

3. Pins
=======

The ports, their directions and functions are listed in section 1 of the
Cullera-RCB Ports and Registers document. Each interface has its own edge,
as the table below shows, and the LEF gives the exact places.

.. table:: Pin edges

   ====================================  =====================================  =========
   Interface                             Edge                                   Layer
   ====================================  =====================================  =========
   RE input (``re_*``)                   West, level with the RE buffer         Metal3
   Combined output (``cmb_*``)           East, at the centre of the channel     Metal3
   Clocks and resets                     South window, centre                   Metal2
   Register port inputs                  South window, west of the clocks       Metal2
   Register port outputs                 South window, east of the clocks       Metal2
   Scan (``scan_*``)                     South, west part                       Metal2
   ====================================  =====================================  =========

Every functional output comes from a register through a buffer. Each
``scan_out`` passes an AND with ``scan_mode``, so it is low in operation.
The abstract carries no antenna data, so the chip's antenna check cannot see
the gate areas behind the pins. The chip must therefore place an
``sg13g2_antennanp`` diode beside each input pin of the block and beside
each gate that a block output drives, before global routing.

4. Supply and power
===================

4.1 Supply grid
---------------

The block has no ring. Its supply pins are vertical TopMetal1 straps over
the whole core, 2.2 um wide, with ``VDD`` and ``VSS`` alternating every
37.8 um (``flow/pdn.tcl``). Metal1 follow-pins feed the rows, and Metal5
straps over each SRAM join its ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins to
TopMetal1. Both SRAM supplies are tied to ``VDD`` inside the block.

The chip feeds the block from horizontal TopMetal2 straps, through TopVia2
where they cross the TopMetal1 pins. These crossings are the supply points
of the block's sign-off, which limits its own static drop to 3% of each
rail at the typical corner. The chip's own drop adds to that of the block.
Where two TopMetal2 straps wider than 5 um run side by side for more than
50 um over the block, they must be at least 5 um apart (kit rule TM2.bR).

4.2 Power figures
-----------------

Power is measured at the typical corner on the final netlist with its
extracted parasitics, by the block's power script (``make power-final``),
from three runs of the testbench: the sustained replay with both slots
open, the idle run with the clocks running and no REs, and the run with
one start candidate open. Its report is delivered as ``rcb_power.txt``,
and ``make handoff`` stops if the report is older than the final layout.
The report gives the standard cells and the SRAM macros apart, as below.

.. table:: Power at the typical corner, final layout of run c8 (commit 87f30da)

   ==============  ====================  ==================
   Run             Standard cells (mW)   SRAM macros (mW)
   ==============  ====================  ==================
   Full load       14.819                13.553
   Idle            2.150                 0.098
   One start       10.074                12.002
   ==============  ====================  ==================

The idle ratio (14.5%) meets the specification's 15%, and the one-start
ratio (68.0%) misses its 65%. The clock trunk above the clock gates draws
1.098 mW in every run.

5. Clocks
=========

5.1 Clocks at the pins
----------------------

The block has two clocks, given below with the figures of the functional
constraints.

.. table:: Clocks

   =========  ==================  ==================  ==================  ==========
   Clock      Period              Setup uncertainty   Hold uncertainty    Shift mode
   =========  ==================  ==================  ==================  ==========
   clk        8.695 ns (115 MHz)  0.26 ns             0.05 ns             40 ns
   reg_clk    20 ns (50 MHz)      0.6 ns              0.05 ns             40 ns
   =========  ==================  ==================  ==================  ==========

Every register takes the rising edge. ``clk`` enters at the centre of the
south window, and its tree reaches the clock gates and registers with a
fanout of at most 8 at every level. ``reg_clk`` drives a small tree at the
south window. The insertion delay of each clock at each corner is the early
and late value of its clock tree arcs in the timing model (section 2.5).
The early value of ``clk`` is that of the SRAM clock pins, which are
clocked ahead of the registers (section 5.2), and the late value that of
the latest register, against which the chip balances its own tree.

5.2 SRAM clocks
---------------

The SRAM macros are clocked early against the registers at their pins, so
that their 6.4 ns clock-to-output at the slow corner leaves time for the
read path and the hold requirement of their inputs is covered. Their clock
pins are taken off the tree before it is built, and each macro then gets a
buffer beside its pins, fed from the trunk net whose arrival lies at least
the planned lead (1.2 ns at the slow corner) before the registers' mean
arrival (``flow/macro_clock.tcl``). ``make clock-report`` measures the lead
on the final layout, with the insertion delay and skew of both trees. The
lead lies inside the block, and the timing models already contain it. The
required and measured leads are given below.

.. table:: SRAM clock lead before the register mean, final layout of run c8

   ========  ==========  ==========
   Corner    Required    Measured
   ========  ==========  ==========
   slow      0.80 ns     1.161 ns
   fast      0.35 ns     0.456 ns
   ========  ==========  ==========

On the same layout the clk insertion delay is 3.443 ns at the slow corner
and 1.357 ns at the fast corner, and the register arrivals spread over
1.600 ns and 0.600 ns. The tree is built of sg13g2_buf_2 and sg13g2_buf_4,
which keeps its power low at the cost of a longer insertion delay. The
reg_clk insertion delay is 0.827 ns at the slow corner.

6. Resets and crossings
=======================

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain.
Each asserts asynchronously and is released through a two-flop
synchronizer in its own domain, so the chip needs no synchronizer of its
own. Each reset must stay low for at least 200 ns with both clocks running,
and either may be asserted alone. The outcome of a register access that is
in flight when a reset asserts is given in section 4 of the Cullera-RCB
Ports and Registers document.

The block bounds the delay from each reset pin to its synchronizers to one
core period, and the timing models carry that bound as setup arcs of
``rst_n`` and ``reg_rst_n``. The chip treats both resets as asynchronous
inputs.

``clk`` and ``reg_clk`` may come from unrelated sources. Every crossing
between them lies inside the block, through a two-flop synchronizer or a
held bus that such a synchronizer qualifies, so the chip times no path
between the two clocks at the block's pins.

7. Port timing budgets
======================

The budgets below are the external delays of the functional constraints.
Each counts from the mean clock arrival at the block's registers, and the
minimum external delay is 0 at every port. The driver and load are those
that the block was closed with.

.. table:: Port budgets, functional mode

   ==========================  ========  ============  ============  ============  ========
   Ports                       Clock     Input (max)   Output (max)  Driver        Load
   ==========================  ========  ============  ============  ============  ========
   ``re_*``                    clk       3.5 ns        3.5 ns        sg13g2_buf_4  10 fF
   ``cmb_*``                   clk       4.3 ns        4.3 ns        sg13g2_buf_4  20 fF
   ``reg_*``                   reg_clk   9.0 ns        9.0 ns        sg13g2_buf_4  10 fF
   ``scan_in``, ``scan_out``   clk       4.3 ns        4.3 ns        sg13g2_buf_4  10 fF
   ``rst_n``, ``reg_rst_n``                                          sg13g2_buf_4  10 fF
   ``clk``, ``reg_clk``                                              sg13g2_buf_8  10 fF
   ==========================  ========  ============  ============  ============  ========

``scan_out[7]`` counts from ``reg_clk`` and the other scan outputs from
``clk``. In the shift mode every data port has a budget of 10 ns against
its clock.

8. Scan
=======

The flops are on eight chains, from ``scan_in[i]`` to ``scan_out[i]``,
equal in length to within one flop. Chains 0 to 6 hold ``clk`` flops only.
Chain 7 ends with the ``reg_clk`` flops behind an ``sg13g2_dllrq_1``
lockup latch, so ``scan_out[7]`` changes on ``reg_clk``. The modes are set
by the two test inputs as given below.

.. table:: Test modes

   ======  ===========  =========  ==========================================
   Mode    scan_mode    scan_en    Clocks
   ======  ===========  =========  ==========================================
   func    0            0          clk 8.695 ns, reg_clk 20 ns, asynchronous
   shift   1            1          Both 40 ns from the tester, one phase
   ======  ===========  =========  ==========================================

In operation the chip holds ``scan_mode`` and ``scan_en`` low. ``scan_en``
is the test enable of every clock gate and selects the scan input of every
flop. ``scan_mode`` bypasses both reset synchronizers, so in the shift mode
the resets act on the flops directly and must be held inactive.

9. What the views leave out
===========================

The chip must allow for the points below, which the views do not carry.

* On-chip variation. The timing models hold no derate, since
  ``write_timing_model`` leaves out the derates of the constraints. The
  block's sign-off derates cells and nets by 5% early and late. A cell
  delay derate of the chip reaches the clock-to-output arcs, but not the
  setup and hold arcs of the inputs, which are checks. The chip therefore
  adds the derate margins of the inputs that the corner's check file gives
  to their setup and hold requirements.
* Early clock-to-output. Each output has one clock-to-output arc, the late
  one. The early arrival is shorter by up to the output hold allowance of
  the corner's check file, which the chip keeps as margin in the hold
  checks of paths that start at the block's outputs.
* Wire corners. Every timing model is written with the nominal
  parasitics (section 2.3).
* Slow edges. The input constraints and the clock tree arcs are scalars
  for a sharp edge at the pin. A slow edge from the chip adds delay inside
  the block that the models do not show.
* The shift mode. The models are of the functional mode, with
  ``scan_mode`` and ``scan_en`` held low, and the scan ports carry the
  arcs of that mode only. The chip's scan wiring in the shift mode is
  timed with ``rcb_shift.sdc``.
* Antenna data, which the abstract lacks (section 3).
* Power. The Liberty files carry no power or leakage, which section 4.2
  gives instead.
