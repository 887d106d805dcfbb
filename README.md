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

![Placed layout at BINS = 3](doc/images/rcb_placed.png)

The picture (`make layout-image`) shows the placed design of commit 0269cc9: banks 0
and 1 along the north edge, bank 2 on the south edge, the RE buffer at the
west end of the channel, and the standard cells (green) in the channel.

## Status

The design is **not signed off**. The RTL, reference model, testbench,
constraints and the flow through placement are in place; the clock tree,
routing, GDS and the full `signoff run` are the next work. The table gives
the targets of the specification against the measured figures and the run
that gave each.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput, 432-RE subframes | at most 1,400 cycles | 1,313 cycles | bench run `workload`, `signoff run --only bench`, commit 0269cc9 |
| Update, last RE to first rotated RE | at most 28 cycles | 24 cycles | sequencer schedule in simulation, commit 34cabad |
| Size | about 31,000 cells | 42,379 logic cells at BINS = 3 (50,496 at 4) | trial synthesis, `runs/2026-12-24-trial-place.rst` |
| Core clock, slow corner, placed | WNS no worse than -0.43 ns | +0.62 ns, TNS 0 (ideal clocks) | `runs/2026-12-24-power-trial.rst`, commit 0269cc9 |
| Core clock, slow corner, global route | met at sign-off | -0.05 ns after repair, no overflow | `runs/2026-12-24-bins3-place.rst` |
| Utilization | 56% | 54% placed (commit 0269cc9), 57% after the clock tree (40b7308) | `runs/2026-12-24-power-trial.rst`, `runs/2026-12-24-bins3-place.rst` |
| Idle power | at most 15% of full load | 6.3% (0.676 of 10.646 mW) | `make power`, placement of commit 0269cc9, `runs/2026-12-24-power-trial.rst` |
| One-start power | at most 65% of full load | 64.4% (6.852 mW), estimate before the clock tree | `make power`, placement of commit 0269cc9, `runs/2026-12-24-power-trial.rst` |
| Flops behind clock gates | at least 90% | 98.4% (4,368 of 4,438) | `make power`, placement of commit 0269cc9 |
| Idle operands | none toggling | none in the three runs (RTL) | `make power`, commit 0269cc9 |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30, 16 of 20 | `signoff run --only mutants`, commit 0269cc9 |
| Scan | 8 chains within one flop | 551 x 4, 550 x 4, one lockup latch | floorplan and scan check on the placed design |
| Setup and hold in both modes, IR drop 3%, DRC, LVS, antennas | pass at sign-off | not run | open |

Closed: the specification and review table, the bit-exact reference model
and its cases, the RTL of every unit at full size, the self-checking
testbench (twelve runs, 3 s), mutants in CI, the constraints of both modes,
the floorplan, power grid, pin and scan scripts, placement within the timing
target, the power estimate within both ratios, and the CI checks of the
placed design.

Open: the clock tree with the macros clocked early against the registers at
their pins, routing, antennas, GDS, the full sign-off run in both modes,
coverage, the scan shift simulation, hold in the shift mode, and the
one-start power margin (0.6 points before the clock tree). A trial of the
stock clock tree and of global routing on an earlier commit is recorded in
`runs/2026-12-24-bins3-place.rst`. `signoff/pending` lists what the
specification's limits themselves get wrong.

## Using the repository

The project needs, installed on the machine: the `signoff` command (the
project's sign-off), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys, Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit
(`$PDK_ROOT/ihp-sg13g2`).

| Command | What it does |
|---|---|
| `make test` | The test command that CI runs: model self-checks, `signoff run --only lock,design,bench`, the mutant check, the flow through placement with its checks, and `signoff run --early` on the placed database |
| `make bench` | The twelve testbench runs under Verilator |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make place` | The flow through placement, into `build/rcb/` |
| `make power` | The power script on the placed design |
| `make lint` | Verilator lint of the RTL |

`build/` starts empty in a fresh checkout; every result is rebuilt from the
committed files.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog RTL, one module per file |
| `tb/` | Testbench and its make fragment |
| `model/` | Reference model, case generator and model self-checks |
| `tests/cases/` | Generated test cases (stimulus and expected streams) |
| `flow/` | ORFS settings, constraints and the project's Tcl hooks |
| `power/`, `scripts/` | Power script, floorplan check, CI flow script, pictures |
| `signoff/` | Sign-off configuration, the locked limits and the pending list |
| `doc/` | Specification, interface, verification plan, design review |
| `runs/` | Run table and run records |
