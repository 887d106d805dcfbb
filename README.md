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

The picture (`make layout-image`) shows the final layout of run c8 (commit
87f30da, `runs/2026-12-25-clean-run.rst`): banks 0 and 1 along the north
edge, bank 2 on the south edge, the RE buffer at the west end of the channel,
and the standard cells and fill (green) in the channel.

## Status

**SIGNOFF PASS.** `make signoff` from a clean checkout of commit 87f30da
with HOME unset (run c8) built the level to GDS, ran `signoff run
signoff/rcb.toml --record` in both modes, and the verdict was SIGNOFF PASS
with 28 checks passing, DRC and LVS among them. Lock, frozen, rebuilt,
levels, faults and record had nothing to judge. The RTL is frozen (commit
0269cc9, BINS = 3).

One target of the specification is still missed: the one-start power ratio
is 68.0% of full load against 65%. Sign-off's own power check does not judge
that ratio, and the project's power script (`make power-final`) fails on it.
The block is one flat level, so the timing that sign-off reports is flat
timing of the whole block. The table gives the targets of the specification
against the measured figures and the run that gave each.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, 432-RE subframes | at most 1,400 cycles | 1,313 cycles | bench run `workload`, sign-off `bench`, run c8 |
| Update, last RE to first rotated RE | at most 28 cycles | 24 cycles | sequencer schedule in simulation, commit 34cabad |
| Size | about 31,000 cells | 44,338 synthesized cells | sign-off figure `synth_cells`, run c8 |
| Outline | 56% at about 1.5:1 | core 1,867.20 x 1,243.62 um, die 1,887.20 x 1,263.62 um; 57.2% of the core | specification section 8; `make clock-report`, run c8 |
| Setup, clk, slow corner, func | met | +0.580 ns | sign-off `slack`, run c8 |
| Hold, every corner and mode | met | +0.080 ns (fast corner) | sign-off `slack`, run c8 |
| Slew, capacitance, fanout, port buffers | within limits | pass | sign-off `electrical`, run c8 |
| Port registers' clock arrival | within 0.5 ns of the mean | pass | sign-off `clocks`, run c8 |
| Clock-pin slew, typical corner | at most 150 ps (sign-off) | pass | sign-off `clocks`, run c8 |
| SRAMs clocked early | at least 0.80 ns slow, 0.35 ns fast | 1.161 ns slow, 0.456 ns fast (smallest) | `make clock-report`, run c8 |
| clk insertion delay and spread | recorded | 3.443 ns, 1.600 ns (slow); 1.357 ns, 0.600 ns (fast) | `make clock-report`, run c8 |
| Idle power | at most 15% of full load | 14.5% (2.150 of 14.819 mW) | `make power-final`, typical, run c8 |
| One-start power | at most 65% of full load | 68.0% (10.074 mW), **missed** | `make power-final`, run c8 |
| Flops behind clock gates | at least 90% | 98.4% (4,368 of 4,438) | `make power-final`, run c8 |
| Idle operands | none toggling | none in the three runs | `make power-final`, run c8 |
| IR drop | at most 3% | passes | sign-off `ir`, run c8 |
| Coverage | 90% of lines and branches | passes | sign-off `coverage`, run c8 |
| Mutants | 26 of 30 and 14 of 20 | passes | sign-off `mutants`, run c8 |
| Scan | 8 chains within one flop | 555 x 6, 554 x 2, one lockup latch, shift simulation passes | `make scan-sim`, run c8 |
| Routing, antennas, LVS | clean | pass | sign-off, run c8 |
| DRC | clean | pass (3 of 3 items, 7,244 s) | sign-off `drc`, run c8 |
| No TopMetal2 shape | none | none | `make gds-layers`, run c8 |

The project's own steps of c8 (scan-sim, xcheck, xcheck-rtl,
floorplan-scan, gds-layers, clock-report, layout-image and handoff) passed,
and power-final failed on the one-start ratio alone. The gate-level results
and the hand-off views in `doc/` come from c8. The run before it, c7 (commit
f5d3786), failed two sign-off checks by small amounts that c8 fixes: two
inputs of the 2P SRAM at 0.648 ns against 0.5952 ns, and one port register
0.501 ns after the mean clock arrival against 0.5 ns.

Closed: the RTL freeze and the outline, sign-off in both modes at every
corner (setup, hold, slew, capacitance, port buffers, clock trees, port
register arrival, clock-pin slew), the SRAMs clocked early, routing without
overflow or router violation, antennas, DRC, LVS, GDS, the idle power
ratio, the scan chains and their shift simulation, the four-state reset
check, coverage in CI, the ECO stage on a routed database, and the hand-off
views.

Open, each in `signoff/pending` with its figure and cause: the one-start
power ratio (68.0% against 65%), for which about 1.25 mW of the power that
runs with either slot must go (`runs/2026-12-25-clean-run.rst`, section 4),
and the locked cell count, which is twice the specification's estimate.

## Using the repository

The project needs, installed on the machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`).

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: model self-checks, the clock-gate window checks on the RTL (`make bench-gating`), `signoff run --only lock,design,bench,coverage`, the mutant check, the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make signoff` | The level from a clean checkout to GDS (`route`, `eco`, `finish`), `signoff run signoff/rcb.toml` in both modes, and the project's own checks below; one line a step in `build/signoff-steps/summary.txt` |
| `make scan-sim` | Shift simulation of the eight chains of the final netlist (Icarus) |
| `make xcheck`, `make xcheck-rtl` | Four-state reset check of the final netlist and of the RTL (Icarus) |
| `make check-floorplan CHECK_STAGE=6_final` | Floorplan, pin, layer and scan-chain check of a database |
| `make clock-report` | Utilization, clock insertion delay, spread, slew and the SRAM clock lead, each corner and mode |
| `make gds-layers` | Fails on any TopMetal2 shape in the GDS |
| `make power-final` | Power at the typical corner on the final netlist with the flow's SPEF: both ratios, gated flops, idle operands |
| `make wire-model` | Fits the flow's layer RC to sign-off's extraction of the final layout |
| `make handoff` | The delivery in `build/handoff/`: GDS, LEF, Liberty for slow, typical and fast (one corner a session), netlists with and without supply pins, SPEF for each corner, SDC of both modes, the power report and summary, and `CHECKS`, the delivery's own checks (LEF against GDS, no TopMetal2, plain SDC loading on the netlist with no unconstrained endpoint, Liberty pins, SPEF scaling, power figures) |
| `make bench-gating` | The twelve testbench runs on the RTL with the clock-gate window and closed-slot operand checks |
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
