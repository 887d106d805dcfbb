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

![Final layout of run c13, cells coloured by unit](doc/images/rcb_routed.png)

The picture shows the final layout of run c13 (commit ca3ce56) without
fill, drawn by `make layout-image`: banks 0 and 1 along the north edge, bank
2 on the south edge, the RE buffer at the west end of the channel, each
bin's lanes, phasor and bank port in one colour family, and the shared units
in their own colours. `doc/images/rcb_clock_tree.png` shows its clock tree.

## Status

**Not signed off. The released design is release 1.0; release 1.1 is not
named.**

- Release 1.0: commit 04571c3, figures from run c12 at commit 1ce5abd.
  SIGNOFF PASS in both modes and `--release` PASS; one-start power 65.5% of
  full load against 65%, missed.
- Run c13: `make signoff` from a clean clone of commit ca3ce56 beside the
  locked limits, with HOME unset and `SIGNOFF_RECORD=1`. The one-start
  power target is **met** on its final layout: **64.0%** of full load
  (7.880 of 12.321 mW, `make power-final`), idle 6.1%, 99.6% of flops
  behind clock gates. Every own step passed, the delivery with 25 of 25
  checks. Sign-off gave **SIGNOFF FAIL** on one item of one check:
  `electrical`, where the output of the repair buffer `place13051`
  (sg13g2_buf_1) carries 307.2 fF against its 300 fF at the slow corner, in
  both modes. The other 28 checks passed, lock and goals among them
  (judged beside the locked limits), DRC with the kit's 862 rules and LVS
  clean, setup +0.593 ns and hold +0.099 ns; frozen, rebuilt, levels,
  faults and record were not applicable. The run wrote its figures to its
  own `runs/signoff.csv`; the committed one stays that of run c12, the
  record of release 1.0.
- The fix (`flow/eco.tcl`, commit dd719da): the ECO stage sizes up a
  buffer from 10% below its capacitance limit, and after its own routing
  and diodes extracts the patch again and sizes any buffer over its limit.
  Run as the ECO stage on a copy of c13's routed database, followed by the
  final stage (trial v2), it sized `place13051` and a port buffer before
  the route and a second port buffer that the route took over its limit;
  `signoff run --only electrical,slack,clocks` on the result passed (19 of
  19, 39 of 39 and 16 of 16 items; setup +0.593 ns, hold +0.099 ns). A
  clean closing run of that commit has not been made; it is the open step
  to release 1.1.

The fourth power attempt (`runs/2026-12-26-power-recovery.rst`) read c12's
per-instance power and changed three things: 53 register-file and
sequencer flags that ran on the free clock are gated by change (three gates
whose enable is the flags' next value XOR their present value), the intake
takes its RE value and flags only with a valid RE and its index and frame
registers only when an RE is taken, and the clock nets above the leaves
have twice the minimum spacing. It also found why the estimate at the clock
tree read a point low: the power script gave the nets of the ideal clocks
no wire. The spaced clock nets read no coupling
capacitance in the extraction, because the kit's extraction rules tabulate
coupling only at minimum spacing and count farther neighbours as fringe to
ground; their total capacitance is the rules' figure (run record, section
5.2).

The table gives the targets of the specification against the measured
figures. All come from run c13 at commit ca3ce56 unless a row says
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
| Slew, capacitance, fanout, port buffers | within limits | **1 pin over**: `place13051/X` 307.2 fF against 300 fF (slow, both modes); fixed by the ECO of dd719da on c13's database in trial v2 | sign-off `electrical` |
| Port registers' clock arrival | within 0.5 ns of the mean | passed | sign-off `clocks` |
| Clock-pin slew | at most 150 ps at the typical corner | passed; 216 ps at most at the slow corner, 81 ps fast | sign-off `clocks`, `make clock-report` |
| SRAMs clocked early | at least 0.80 ns slow, 0.35 ns fast | 1.200 ns slow, 0.485 ns fast (smallest) | `make clock-report` |
| clk insertion delay and spread | recorded | 2.511 ns, spread 2.490 ns (slow); 0.982 ns, 0.968 ns (fast) | `make clock-report` |
| Idle power | at most 15% of full load | 6.1% (0.751 of 12.321 mW) | `make power-final`, typical |
| One-start power | at most 65% of full load | **64.0%** (7.880 mW), met; 65.5% in release 1.0 | `make power-final`, typical |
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

Closed: the RTL freeze and the outline goal, the one-start and idle power
ratios and the gated-flop share on c13's final layout, timing at every
corner in both modes, the SRAMs clocked early, routing, antennas, DRC, LVS, GDS
without TopMetal2, the scan chains and their shift simulation, the
four-state reset checks, coverage and mutants in CI, the ECO stage on a
routed database, and the delivery with its checks.

Open: sign-off of the current commit. c13 failed `electrical` on one
buffer's load; the ECO margin that fixes it was shown on c13's database
only, and a clean closing run with it, `--record` and the `--release` run
on its build are still to be made before release 1.1 can be named. The
integration notes (`doc/integration.rst`) describe release 1.0 (run c12)
and stay so until then.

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
