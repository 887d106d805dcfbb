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

![Final layout of run c16, cells coloured by unit](doc/images/rcb_routed.png)

The picture shows the final layout of run c16 (commit 9a77f37) without
fill, drawn by `make layout-image`: banks 0 and 1 along the north edge, bank
2 on the south edge, the RE buffer at the west end of the channel, each
bin's lanes, phasor and bank port in one colour family, and the shared units
in their own colours. `doc/images/rcb_clock_tree.png` shows its clock tree.

## Status

**Signed off: release 1.2, commit 9a77f37.**

- Release 1.2: commit 9a77f37, run c16, `make signoff` from a clean clone
  beside the locked limits, with HOME unset and `SIGNOFF_RECORD=1`.
  Sign-off gave **SIGNOFF PASS** (29 checks passed; frozen, rebuilt,
  levels, faults and record not applicable; its DRC ran all 862 rules with
  0 violations in 4,241 s), every own step passed
  (`build/signoff-steps/summary.txt`), the delivery passed 25 of 25
  checks, and `signoff run signoff/rcb.toml --release` on the run's build
  gave **SIGNOFF PASS** (30 checks passed, the record among them; its DRC
  ran the kit's 590 release rules, the closing run all 862).
  `runs/signoff.csv` is c16's record.
  One-start power 64.2% of full load, idle 5.9%, 99.6% of flops behind
  clock gates.
- Release 1.1: commit e535f25, run c14; one-start power 64.0%.
- Release 1.0: commit 04571c3, figures from run c12 at commit 1ce5abd; one-start
  power 65.5% of full load against 65%, missed.

Commits after 9a77f37 change documents, run records, the sign-off record
(`runs/signoff.csv`) and the layout pictures, and add the register timing
measurement (`make reg-timing`); the RTL, flow and checks are those of
9a77f37. Specification section 7 (the screen row of the gated-unit table)
and interface section 2 (the register access figures) now state what the
RTL does (`runs/2026-12-27-document-corrections.rst`).

Release 1.2 repairs release 1.1 (`runs/2026-12-27-repairs.rst`). A STOP
after the search has ended (a discard or a stream still running) no longer
reaches the intake, so the RE held for the next search stays its first RE.
Every field of a `DETECT` record now changes at one edge of the update. The
acknowledge synchronizer of the register port is reset by `reg_rst_n`
alone, and the `reg_clk` copy of `rst_n` only blocks `reg_ack`, so the
port's decisions move only at `reg_clk` edges. The functional reset
crossing entries are narrowed to the reset synchronizers each reset clears,
and CI now fails on a single unconstrained endpoint and on an input without
a delay. Sign-off's crossing check does not follow a reset past its first
flops, so the reset crossing of the register port is checked in the
testbench instead (`make bench-gating`: the port's decisions must move only
at `reg_clk` edges). The padding chains of the port registers keep the
default routing rule, since the clock spacing rule on them made the global
router stop in run c15. No ECO script or metal change outside the flow is
left from earlier layouts; the flow's own ECO stage runs in every
`make signoff`. Three further runs of the testbench (`make bench-extra`:
stop_after_end, detect_read, detect_queue) fail on release 1.1 and pass on
release 1.2. CI (`.ci/run` on a clean clone of 9a77f37, HOME empty) passed
in 16 minutes.

The table gives the targets of the specification against the measured
figures. All come from run c16 at commit 9a77f37 unless a row says
otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, 432-RE subframes | at most 1,400 cycles | 1,313 cycles | bench run `workload`, sign-off `bench` |
| Update, last RE to first rotated RE | at most 28 cycles | 24 cycles | sequencer schedule in simulation, commit 34cabad |
| Size | 42,379 planned cells at BINS = 3 | 44,241 synthesized, 42,281 without buffers and ties | sign-off `size` |
| Macros | four: three banks and the RE buffer | four | sign-off `macros` |
| Outline | die 1,887.20 x 1,263.62 um (goal 2,384,704 um2) | die 1,887.20 x 1,263.62 um (2,384,704 um2); 54.6% of the core | sign-off `goals`, `make clock-report` |
| Setup, clk, slow corner, func | met | +0.461 ns | sign-off `slack` |
| Hold, every corner and mode | met | +0.099 ns (fast corner) | sign-off `slack` |
| Slew, capacitance, fanout, port buffers | within limits | 19 of 19 items pass | sign-off `electrical` |
| Port registers' clock arrival | within 0.5 ns of the mean | passed | sign-off `clocks` |
| Clock-pin slew | at most 150 ps at the typical corner | passed; 195 ps at most at the slow corner, 76 ps fast | sign-off `clocks`, `make clock-report` |
| SRAMs clocked early | at least 0.80 ns slow, 0.35 ns fast | 1.252 ns slow, 0.495 ns fast (smallest) | `make clock-report` |
| clk insertion delay and spread | recorded | 2.494 ns, spread 2.570 ns (slow); 0.978 ns, 0.998 ns (fast) | `make clock-report` |
| Idle power | at most 15% of full load | 5.9% (0.719 of 12.220 mW) | `make power-final`, typical |
| One-start power | at most 65% of full load | **64.2%** (7.842 mW); 64.0% in release 1.1 | `make power-final`, typical |
| Flops behind clock gates | at least 90% | 99.6% (4,422 of 4,441) | `make power-final` |
| Idle operands | none toggling | none in the three runs | `make power-final` |
| IR drop | at most 3% | VSS 0.155% (1.86 mV), VDD 0.035% (0.42 mV) | sign-off `ir` |
| Coverage | 90% of lines and branches | lines 99.4% (1,243 of 1,250), branches 99.4% (654 of 658) | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 27 of 30, 18 of 20 | sign-off `mutants` |
| Scan | 8 chains within one flop | 556 x 1, 555 x 7, one lockup latch; shift simulation passes | `make scan-sim` |
| Routing | no overflow, no violation | 0 overflow at global route, 0 router violations | flow logs, sign-off `routing` |
| Antennas | none | 0 nets over the rule | sign-off `antenna` |
| DRC and LVS | clean | DRC 0 violations (862 rules), LVS 0 opens and 0 shorts (11 of 11 items) | sign-off `drc`, `lvs` |
| No TopMetal2 shape | none | none | `make gds-layers`, sign-off `routing` |
| Delivery | builds and passes its checks | 25 of 25 delivery checks pass | `make handoff` |

Closed: every target in the table, in both modes and at every corner, on
the final layout of c16, with sign-off, the own steps, the delivery and the
release run passing; the integration notes (`doc/integration.rst`) give the
figures of c16.

Open: nothing of release 1.2. Noticed and left as it stands (run record,
section 8): a STOP in the first update cycle of subframe 0 lets BUSY fall
before that update ends; the screen's gate-window check is one window short
for a stream held back by an earlier one; the three further testbench runs
do not run on the netlists. Two power ideas from release 1.1 remain for a
later release: padding the early port registers with delay cells and a
Metal4-Metal5 layer range for the upper clock nets.

## Using the repository

The project needs, installed on the machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`).

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: model self-checks, the clock-gate window and register-port checks on the RTL (`make bench-gating`), the further runs (`make bench-extra`), `signoff run --only lock,design,bench,coverage`, the mutant check, the flow through placement with its checks (no unconstrained endpoint, unclocked register or input without a delay but the resets, no SDC name that matches nothing, legal placement, connected supplies), and `signoff run --early` on the placed database |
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
| `make bench-extra` | The three further runs of the same testbench, listed under `[[extra_bench]]` in `signoff/rcb.toml` (sign-off takes twelve runs at most in `design.json`) |
| `make reg-timing` | Register access timing at the rated clocks, from a random phase, for two processor styles (24 runs of 2,000 accesses), in `build/reg-timing/summary.txt`; a measurement, not a test |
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
