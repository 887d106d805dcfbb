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

![Final layout of run c14, cells coloured by unit](doc/images/rcb_routed.png)

The picture shows the final layout of run c14 (commit e535f25) without
fill, drawn by `make layout-image`: banks 0 and 1 along the north edge, bank
2 on the south edge, the RE buffer at the west end of the channel, each
bin's lanes, phasor and bank port in one colour family, and the shared units
in their own colours. `doc/images/rcb_clock_tree.png` shows its clock tree.

## Status

**Signed off: release 1.1, commit e535f25.**

- Release 1.1: commit e535f25, run c14, `make signoff` from a clean clone
  beside the locked limits, with HOME unset and `SIGNOFF_RECORD=1`.
  Sign-off gave **SIGNOFF PASS** (29 checks passed; frozen, rebuilt, levels, faults
  and record not applicable), every own step passed
  (`build/signoff-steps/summary.txt`), the delivery passed 25 of 25
  checks, and `signoff run signoff/rcb.toml --release` on the run's build
  gave **SIGNOFF PASS** (30 checks passed, the record among them; its
  DRC runs the kit's 590 release rules, the closing run all 862). `runs/signoff.csv` is c14's record. One-start
  power 64.0% of full load, idle 6.1%, 99.6% of flops behind clock gates.
- Release 1.0: commit 04571c3, figures from run c12 at commit 1ce5abd; one-start
  power 65.5% of full load against 65%, missed.

Commits after e535f25 change documents, run records, the sign-off record
(`runs/signoff.csv`) and the sign-off time-out only.

Release 1.1 is the fourth power attempt on release 1.0
(`runs/2026-12-26-power-recovery.rst`). It gates 53 register-file and
sequencer flags that ran on the free clock by change (three gates whose
enable is the flags' next value XOR their present value), lets the intake
take its RE value and flags only with a valid RE and move its index and
frame registers only when an RE is taken, gives the clock nets above the
leaves twice the minimum spacing, and sizes up any buffer that comes within
10% of its capacitance limit in the ECO, before and after the ECO's own
routing. The spaced clock nets read no coupling capacitance in the
extraction, because the kit's extraction rules tabulate coupling only at
minimum spacing and count farther neighbours as fringe to ground; their
total capacitance is the rules' figure (run record, section 5.2).

The table gives the targets of the specification against the measured
figures. All come from run c14 at commit e535f25 unless a row says
otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, 432-RE subframes | at most 1,400 cycles | 1,313 cycles | bench run `workload`, sign-off `bench` |
| Update, last RE to first rotated RE | at most 28 cycles | 24 cycles | sequencer schedule in simulation, commit 34cabad |
| Size | 42,379 planned cells at BINS = 3 | 44,184 synthesized, 42,232 without buffers and ties | sign-off `size` |
| Macros | four: three banks and the RE buffer | four | sign-off `macros` |
| Outline | die 1,887.20 x 1,263.62 um (goal 2,384,704 um2) | die 1,887.20 x 1,263.62 um (2,384,704 um2); 54.3% of the core | sign-off `goals`, `make clock-report` |
| Setup, clk, slow corner, func | met | +0.593 ns | sign-off `slack` |
| Hold, every corner and mode | met | +0.099 ns (fast corner) | sign-off `slack` |
| Slew, capacitance, fanout, port buffers | within limits | 19 of 19 items pass | sign-off `electrical` |
| Port registers' clock arrival | within 0.5 ns of the mean | passed | sign-off `clocks` |
| Clock-pin slew | at most 150 ps at the typical corner | passed; 216 ps at most at the slow corner, 81 ps fast | sign-off `clocks`, `make clock-report` |
| SRAMs clocked early | at least 0.80 ns slow, 0.35 ns fast | 1.200 ns slow, 0.485 ns fast (smallest) | `make clock-report` |
| clk insertion delay and spread | recorded | 2.511 ns, spread 2.490 ns (slow); 0.981 ns, 0.968 ns (fast) | `make clock-report` |
| Idle power | at most 15% of full load | 6.1% (0.751 of 12.322 mW) | `make power-final`, typical |
| One-start power | at most 65% of full load | **64.0%** (7.881 mW); 65.5% in release 1.0 | `make power-final`, typical |
| Flops behind clock gates | at least 90% | 99.6% (4,318 of 4,337) | `make power-final` |
| Idle operands | none toggling | none in the three runs | `make power-final` |
| IR drop | at most 3% | VSS 0.16% (1.90 mV), VDD 0.04% (0.43 mV) | sign-off `ir` |
| Coverage | 90% of lines and branches | lines 99.4% (1,240 of 1,247), branches 99.4% (654 of 658) | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30, 18 of 20 | sign-off `mutants` |
| Scan | 8 chains within one flop | 543 x 1, 542 x 7, one lockup latch; shift simulation passes | `make scan-sim` |
| Routing | no overflow, no violation | 0 overflow at global route, 0 router violations | flow logs, sign-off `routing` |
| Antennas | none | 0 nets over the rule | sign-off `antenna` |
| DRC and LVS | clean | DRC 0 violations (862 rules), LVS 0 opens and 0 shorts (11 of 11 items) | sign-off `drc`, `lvs` |
| No TopMetal2 shape | none | none | `make gds-layers`, sign-off `routing` |
| Delivery | builds and passes its checks | 25 of 25 delivery checks pass | `make handoff` |

Closed: every target in the table, in both modes and at every corner, on
the final layout of c14, with sign-off, the own steps, the delivery and the
release run passing; the integration notes (`doc/integration.rst`) give the
figures of c14.

Open: nothing of release 1.1. Two power ideas were measured and left for a
later release (run record, sections 8 and 9): padding the early port
registers with delay cells (30 cells in place of 51, about 0.2 points of
the one-start ratio on the estimate, not routed) and a Metal4-Metal5 layer
range for the upper clock nets (0.04 points at global route).

## Using the repository

The project needs, installed on the machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`).

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: model self-checks, the clock-gate window checks on the RTL (`make bench-gating`), `signoff run --only lock,design,bench,coverage`, the mutant check, the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make signoff` | The level from a clean checkout to GDS (`route`, `eco`, `finish`), `signoff run signoff/rcb.toml` in both modes, and beside it the project's own checks below; one line a step in `build/signoff-steps/summary.txt` |
| `make scan-sim` | Shift simulation of the eight chains of the final netlist (Icarus) |
| `make xcheck`, `make xcheck-rtl` | Four-state reset check of the final netlist and of the RTL (Icarus) |
| `make check-floorplan CHECK_STAGE=6_final` | Floorplan, pin, layer and scan-chain check of a database |
| `make clock-report` | Utilization, clock insertion delay, spread, slew and the SRAM clock lead, each corner and mode |
| `make gds-layers` | Fails on any TopMetal2 shape in the GDS |
| `make power-final` | Power at the typical corner on the final netlist with the flow's SPEF: both ratios, gated flops, idle operands |
| `make wire-model` | Fits the flow's layer RC to sign-off's extraction of the final layout |
| `make clock-wire` | Routed clock wire of the final layout by layer and tree level, with its ground and coupling capacitance from the flow's SPEF |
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
