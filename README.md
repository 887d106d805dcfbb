# Cullera-RCB

Cullera-RCB is the MPDCCH differential repetition combiner of an LTE-M modem,
built as one hardened level (`rcb`, top module `rcb_top`) in IHP SG13G2 at
115 MHz. Each subframe of up to 432 resource elements is correlated with the
one before it, the differential sums of four start candidates are screened
against thresholds at four repetition levels, and the phase of the strongest
candidate sets a residual frequency estimate. The block then derotates every
RE at three Doppler bins around that estimate, adds it to per-RE accumulators
of up to two open start candidates in three 512x64 SRAM banks, and streams
the best bin of each completed hypothesis to the demodulator. A 512x16
two-port SRAM holds the previous subframe. The specification is
`doc/spec.rst`, the ports and registers are in `doc/interface.rst`.

![Routed layout at BINS = 3](doc/images/rcb_routed.png)

The picture (`make layout-image`) shows the final layout of run c7 (commit
f5d3786, `runs/2026-12-25-clean-run.rst`): banks 0 and 1 along the north
edge, bank 2 on the south edge, the RE buffer at the west end of the channel,
and the standard cells and fill (green) in the channel.

## Status

The design is **not signed off**. The RTL is frozen (commit 0269cc9, BINS =
3). `make signoff` from a clean checkout of commit f5d3786 with HOME unset
(run c7) built the level to GDS, ran `signoff run signoff/rcb.toml --record`
in both modes and the project's own steps, each once and in order.

The verdict of c7 is SIGNOFF FAIL with 26 checks passing, DRC and LVS among
them. Two checks failed by small amounts: `electrical` on two inputs of the
2P SRAM (0.648 ns and 0.616 ns against 0.5952 ns at the slow corner), and
`clocks` on the head of scan chain 0, a port register 0.501 ns after the
mean clock arrival against 0.5 ns. The flow now holds port registers within
0.40 ns after the tree and the ECO stage fixes both on the routed database
(commit 799a56b). On a copy of the routed layout of c7, that ECO stage and
`signoff run --only antenna,routing,slack,electrical,clocks` passed every
check (trial e3). No clean run has those changes yet. The block is one flat
level, so the timing that sign-off reports is flat timing of the whole
block. The table gives the targets of the specification against the measured
figures and the run that gave each.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, 432-RE subframes | at most 1,400 cycles | 1,313 cycles | bench run `workload`, sign-off `bench`, run c7 |
| Update, last RE to first rotated RE | at most 28 cycles | 24 cycles | sequencer schedule in simulation, commit 34cabad |
| Size | about 31,000 cells | 44,338 synthesized cells | sign-off figure `synth_cells`, run c7 |
| Outline | 56% at about 1.5:1 | core 1,867.20 x 1,243.62 um, die 1,887.20 x 1,263.62 um; 57.2% of the core | specification section 8; `make clock-report`, run c7 |
| Setup, clk, slow corner, func | met | +0.745 ns | sign-off `slack`, run c7 |
| Hold, every corner and mode | met | +0.104 ns (fast corner) | sign-off `slack`, run c7 |
| SRAM input slew, slow corner | at most 0.5952 ns | 0.648 ns on two pins | sign-off `electrical`, run c7 (passes on trial e3) |
| Port registers' clock arrival | within 0.5 ns of the mean | 0.501 ns on one register | sign-off `clocks`, run c7 (passes on trial e3) |
| SRAMs clocked early | at least 0.80 ns slow, 0.35 ns fast | 1.155 ns slow, 0.455 ns fast (smallest) | `make clock-report`, run c7 |
| clk insertion delay and spread | recorded | 3.463 ns, 1.579 ns (slow); 1.371 ns, 0.593 ns (fast) | `make clock-report`, run c7 |
| Clock-pin slew, typical corner | at most 150 ps (sign-off) | met | sign-off `clocks`, run c7 |
| Idle power | at most 15% of full load | 14.5% (2.147 of 14.814 mW) | `make power-final`, typical, run c7 |
| One-start power | at most 65% of full load | 68.0% (10.066 mW) | `make power-final`, run c7 |
| Flops behind clock gates | at least 90% | 98.4% (4,368 of 4,438) | `make power-final`, run c7 |
| Idle operands | none toggling | none in the three runs | `make power-final`, run c7 |
| IR drop | at most 3% | passes | sign-off `ir`, run c7 |
| Coverage | 90% of lines and branches | passes | sign-off `coverage`, run c7 |
| Mutants | 26 of 30 and 14 of 20 | passes | sign-off `mutants`, run c7 |
| Scan | 8 chains within one flop | 555 x 6, 554 x 2, one lockup latch, shift simulation passes | `make scan-sim`, run c7 |
| Routing, antennas, LVS | clean | pass | sign-off, run c7 |
| DRC | clean | pass (3 of 3 items, 6,657 s) | sign-off `drc`, run c7 |
| No TopMetal2 shape | none | none | `make gds-layers`, run c7 |

Closed: the RTL freeze and the outline, setup and hold in both modes at
every corner, the clock-pin slew, the clock trees with the SRAMs clocked
early, routing without overflow or router violation, antennas, DRC, LVS,
GDS, the idle power ratio, the scan chains and their shift simulation, the
four-state reset check, coverage in CI, the ECO stage on a routed database,
and the hand-off views.

Open: the SRAM input slew and the port-register clock arrival of c7, which
a clean run with commit 799a56b must confirm; the one-start power ratio
(68.0% against 65%), for which about 1.25 mW of the power that runs with
either slot must go (`runs/2026-12-25-clean-run.rst`, section 4); and the
locked cell count, which is twice the specification's estimate. Each stands
in `signoff/pending` with its figure and cause. With those rows, sign-off of
the layout of c7 reads the two misses as open (`signoff run --only
electrical,clocks`).

## Using the repository

The project needs, installed on the machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`).

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: model self-checks, `signoff run --only lock,design,bench,coverage`, the mutant check, the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make signoff` | The level from a clean checkout to GDS (`route`, `eco`, `finish`), `signoff run signoff/rcb.toml` in both modes, and the project's own checks below; one line a step in `build/signoff-steps/summary.txt` |
| `make scan-sim` | Shift simulation of the eight chains of the final netlist (Icarus) |
| `make xcheck`, `make xcheck-rtl` | Four-state reset check of the final netlist and of the RTL (Icarus) |
| `make check-floorplan CHECK_STAGE=6_final` | Floorplan, pin, layer and scan-chain check of a database |
| `make clock-report` | Utilization, clock insertion delay, spread, slew and the SRAM clock lead, each corner and mode |
| `make gds-layers` | Fails on any TopMetal2 shape in the GDS |
| `make power-final` | Power at the typical corner on the final netlist with the flow's SPEF: both ratios, gated flops, idle operands |
| `make wire-model` | Fits the flow's layer RC to sign-off's extraction of the final layout |
| `make handoff` | GDS, LEF, Liberty for slow, typical and fast (one corner a session), netlist, SPEF, SDC of both modes and the power report, in `build/handoff/` |
| `make bench` | The twelve testbench runs under Verilator |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make place`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` | The flow stages, into `build/rcb/` |
| `make power` | The power script on the placed design |
| `make lint` | Verilator lint of the RTL |

`build/` starts empty in a fresh checkout; every result is rebuilt from the
committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | Testbench, scan shift and four-state checks, and their make fragments |
| `model/` | Reference model, case generator and model self-checks |
| `tests/cases/` | Generated test cases (stimulus and expected streams) |
| `flow/` | ORFS settings, constraints and the project's Tcl hooks |
| `power/`, `scripts/` | Power script, floorplan check, CI flow script, pictures |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, verification plan, design review, integration notes |
| `runs/` | Run table and run records |
