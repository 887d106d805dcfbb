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

The picture (`make layout-image`) shows the final layout of run c5 (commit
9af83a8, `runs/2026-12-25-first-pass.rst`): banks 0 and 1 along the north
edge, bank 2 on the south edge, the RE buffer at the west end of the channel,
and the standard cells and fill (green) in the channel.

## Status

The design is **not signed off**. The RTL is frozen (commit 0269cc9, BINS =
3). `make signoff` from a clean checkout of commit 9af83a8 (run c5) built the
level to GDS, ran `signoff run signoff/rcb.toml` in both modes and the
project's own steps, in 176 minutes. The verdict is SIGNOFF FAIL: 26 checks
pass, and `slack`, `electrical` and `record` fail (`record` has no reference
row yet). The own steps for the clock report, the GDS layer check and the
power on the final layout were committed after that clone was taken, so
they failed there as missing targets and were run from this tree on the
results of c5 (`runs/2026-12-25-first-pass.rst`). The block is one flat level, so the timing that sign-off reports is flat
timing of the whole block. The table gives the
targets of the specification against the measured figures and the run that
gave each.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, 432-RE subframes | at most 1,400 cycles | 1,313 cycles | bench run `workload`, sign-off `bench`, run c5 |
| Update, last RE to first rotated RE | at most 28 cycles | 24 cycles | sequencer schedule in simulation, commit 34cabad |
| Size | about 31,000 cells | 44,338 synthesized cells (signoff `size`), 57,858 placed cells without fill | run c5 |
| Outline | 56% at about 1.5:1 | core 1,867.20 x 1,243.62 um, die 1,887.20 x 1,263.62 um; 60.7% of the rows | specification section 8; `make clock-report`, run c5 |
| Setup, clk, slow corner, func | met | -3.464 ns, 88 endpoints, TNS -71.1 ns | sign-off `slack`, run c5 |
| Hold, every corner and mode | met | met | sign-off `slack`, run c5 |
| Shift mode | met | met | sign-off `slack`, run c5 |
| SRAMs clocked early | at least 0.80 ns slow, 0.35 ns fast | 1.279 ns slow, 0.556 ns fast (smallest) | `make clock-report`, run c5 |
| clk insertion delay and spread | recorded | 2.398 ns, 0.543 ns (slow); 1.048 ns, 0.241 ns (fast) | `make clock-report`, run c5 |
| Idle power | at most 15% of full load | 21.9% (4.800 of 21.878 mW) | `make power-final`, typical, run c5 |
| One-start power | at most 65% of full load | 71.6% (15.669 mW) | `make power-final`, typical, run c5 |
| Flops behind clock gates | at least 90% | 98.4% (4,368 of 4,438) | `make power-final`, run c5 |
| Idle operands | none toggling | none in the three runs | `make power-final`, run c5 |
| IR drop | at most 3% | passes | sign-off `ir`, run c5 |
| Coverage | 90% of lines and branches | 99.4% and 99.4% | sign-off `coverage`, commit 4a39755 |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30, 17 of 20 | sign-off `mutants`, commit 4a39755 |
| Scan | 8 chains within one flop | 555 x 6, 554 x 2, one lockup latch, shift simulation passes | `make scan-sim`, run c5 |
| DRC, LVS, antennas, routing | clean | pass (DRC with the extra rules, 93 minutes) | sign-off, run c5 |
| No TopMetal2 shape | none | none | `make gds-layers`, run c5 |

Closed: the RTL freeze and the outline, the clock trees with the SRAMs clocked
early, routing without overflow or router violation, antennas, GDS, DRC, LVS,
hold in both modes, IR drop, the scan chains and their shift simulation, the
four-state reset check, coverage in CI, and the hand-off views.

Open, each with its figure and cause in `signoff/pending`: setup at the slow
corner, the slew and capacitance limits of a few SRAM pins and the buffers of
the scan outputs, both power ratios, and the ECO stage, which does not yet
converge on a routed database. The cause of the setup and electrical misses
is the wire model. The flow repairs against estimates that leave out the
coupling capacitance that sign-off's extraction carries, so the loads on the
lane logic are two to five times what the flow saw (`runs/2026-12-25-first-pass.rst`,
section 5). The hold margin of 0.4 ns, which stands in for the ECO, adds 7%
of area and puts the layout at 60.7% against the 56% of the outline.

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
