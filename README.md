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

![Final layout of run c12, cells coloured by unit](doc/images/rcb_routed.png)

The picture shows the final layout of run c12 (commit 1ce5abd) without
fill, drawn by `make layout-image`: banks 0 and 1 along the north edge, bank
2 on the south edge, the RE buffer at the west end of the channel, each
bin's lanes, phasor and bank port in one colour family, and the shared units
in their own colours. `doc/images/rcb_clock_tree.png` shows its clock tree.

## Status

**Release 1.0, not signed off.** One target of the specification, which
sign-off does not judge, is missed: the one-start power ratio is **65.5%**
of full load against 65% (`make power-final` on the final layout of run
c12, typical corner, 8.301 of 12.676 mW). Three attempts at its causes
(`runs/2026-12-25-power-attempts.rst`) took it from 68.0% in run c8, and the
miss stands in `signoff/pending` with its cause. Everything else is met.

Run c12 is `make signoff` from a clean clone of commit 1ce5abd, with HOME
unset and the clone beside the locked limits. Its sign-off step gave
**SIGNOFF PASS** in both modes, with 29 checks passing (lock and goals among
them, DRC with the kit's 862 rules) and frozen, rebuilt, levels, faults and
record not applicable, since the run wrote its figures to
`runs/signoff.csv` (`runs/2026-12-25-closing-run.rst`). `signoff run signoff/rcb.toml
--release` on the build of c12 gave **SIGNOFF PASS**, with 30 checks
passing and frozen, rebuilt, levels and faults not applicable. It ran from
a checkout of 1ce5abd whose `runs/signoff.csv` held the record of run c10,
since c12 writes its own record only at the end of its sign-off, and its
record check found c12's figures within 2% of c10's. Release 1.0
is this README's commit, and its figures come from run c12 at commit
1ce5abd; the commits after 1ce5abd change documents, pictures and records only.

The table gives the targets of the specification against the measured
figures. All come from run c12 at commit 1ce5abd unless a row says
otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, 432-RE subframes | at most 1,400 cycles | 1,313 cycles | bench run `workload`, sign-off `bench` |
| Update, last RE to first rotated RE | at most 28 cycles | 24 cycles | sequencer schedule in simulation, commit 34cabad |
| Size | 42,379 planned cells at BINS = 3 | 44,126 synthesized, 42,156 without buffers and ties | sign-off `size` |
| Macros | four: three banks and the RE buffer | four | sign-off `macros` |
| Outline | die 1,887.20 x 1,263.62 um (goal 2,384,704 um2) | die 1,887.20 x 1,263.62 um (2,384,704 um2); 54.2% of the core | sign-off `goals`, `make clock-report` |
| Setup, clk, slow corner, func | met | +0.742 ns | sign-off `slack` |
| Hold, every corner and mode | met | +0.101 ns (fast corner) | sign-off `slack` |
| Slew, capacitance, fanout, port buffers | within limits | 0 pins over; worst SRAM input 0.476 ns against 0.5952 ns | sign-off `electrical` |
| Port registers' clock arrival | within 0.5 ns of the mean | 0.393 ns after the mean at most (slow) | sign-off `clocks` |
| Clock-pin slew, typical corner | at most 150 ps | 116.3 ps at most | sign-off `clocks` |
| SRAMs clocked early | at least 0.80 ns slow, 0.35 ns fast | 1.209 ns slow, 0.478 ns fast (smallest) | `make clock-report` |
| clk insertion delay and spread | recorded | 2.360 ns, spread 2.041 ns (slow); 0.927 ns, 0.777 ns (fast) | `make clock-report` |
| Idle power | at most 15% of full load | 12.3% (1.563 of 12.676 mW) | `make power-final`, typical |
| One-start power | at most 65% of full load | 65.5% (8.301 mW), **missed** | `make power-final`, typical |
| Flops behind clock gates | at least 90% | 98.4% (4,266 of 4,337) | `make power-final` |
| Idle operands | none toggling | none in the three runs | `make power-final` |
| IR drop | at most 3% | VSS 0.140% (1.68 mV), VDD 0.046% (0.55 mV) | sign-off `ir` |
| Coverage | 90% of lines and branches | lines 99.4% (1,250 of 1,257), branches 99.4% (652 of 656) | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30, 18 of 20 | sign-off `mutants` |
| Scan | 8 chains within one flop | 543 x 1, 542 x 7, one lockup latch; shift simulation passes | `make scan-sim` |
| Routing | no overflow, no violation | 0 overflow at global route, 0 router violations | flow logs, sign-off `routing` |
| Antennas | none | 0 nets over the rule | sign-off `antenna` |
| DRC and LVS | clean | DRC 0 markers (862 rules), LVS 0 opens and 0 shorts | sign-off `drc`, `lvs` |
| No TopMetal2 shape | none | none | `make gds-layers`, sign-off `routing` |
| Delivery | builds and passes its checks | 25 of 25 delivery checks pass | `make handoff` |

The project's own steps of c12 then passed (scan-sim, xcheck, xcheck-rtl,
floorplan-scan, gds-layers, clock-report, layout-image, and handoff with 25
of 25 delivery checks), and power-final failed on the one-start ratio
alone. The clock and power figures above are theirs.

Closed: the RTL freeze and the outline goal, sign-off in both modes at every
corner, the SRAMs clocked early, routing, antennas, DRC, LVS, GDS without
TopMetal2, the idle power ratio, the gated-flop share, the scan chains and
their shift simulation, the four-state reset checks, coverage and mutants in
CI, the ECO stage on a routed database, and the delivery with its checks.

Open: the one-start power ratio, 65.5% against 65% (8.301 of 12.676 mW).
The final layout reads 1.4 points above the estimate at the clock tree,
most of it clock wire. The power that runs with either slot is now the
differential unit (0.90 mW), the banks with their shared sequencer (0.87
mW), the clock trunk (0.68 mW, the distribution to 140 clock gates and the
SRAM branch), and the sequencer, intake and register file (0.65 mW). About
0.18 mW more of it must go.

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
