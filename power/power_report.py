#!/usr/bin/env python3
# ============================================================================
# power_report.py : power report, ratios and verdict
# ============================================================================

import os
import re
import sys

RUNS = ["workload", "idle", "onestart"]
GROUPS = ["total", "sequential", "combinational", "clock", "macro", "pad"]
IDLE_LIMIT = 0.15
ONESTART_LIMIT = 0.65
GATED_LIMIT = 0.90


class Unreadable(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def read_figures(path):
    figures = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0] in GROUPS:
            figures[fields[0]] = [float(value) for value in fields[1:]]
    missing = [group for group in GROUPS if group not in figures]
    if missing:
        raise Unreadable(f"{path} has no {', '.join(missing)} power")
    return figures


def read_annotation(path):
    text = read_text(path)
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if not unannotated:
        raise Unreadable(f"{path} has no annotation counts")
    # the report leaves out the source line when nothing was annotated
    annotated = int(annotated.group(1)) if annotated else 0
    pins = [line.strip() for line in text.splitlines() if line.startswith(" ")]
    return annotated, int(unannotated.group(1)), pins


def read_parasitics(path):
    lines = read_text(path).splitlines()
    match = re.match(r"^unannotated (\d+)$", lines[0]) if lines else None
    if not match:
        raise Unreadable(f"{path} has no parasitics count")
    return int(match.group(1)), [line.strip() for line in lines[1:]]


def bench_result(path):
    text = read_text(path)
    lines = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if "BENCH FAIL" in text or not lines or lines[-1] != "BENCH PASS":
        return "FAIL"
    return "PASS"


def read_flops(path):
    counts = {}
    ungated = []
    for line in read_text(path).splitlines():
        fields = line.split()
        if fields[0] == "ungated":
            ungated.append((fields[1], fields[2]))
        elif len(fields) == 2:
            counts[fields[0]] = int(fields[1])
    if "flops" not in counts or "gated" not in counts:
        raise Unreadable(f"{path} has no flop counts")
    if counts["flops"] == 0:
        raise Unreadable(f"{path} counts no flops")
    return counts["flops"], counts["gated"], ungated


def read_operands(out):
    rows = []
    for line in read_text(os.path.join(out, "operand_rows.tsv")).splitlines():
        index, table_line, unit, operand, runs = line.split("\t")
        rows.append({"line": table_line, "unit": unit, "operand": operand, "runs": runs})
    results = {}
    for run in RUNS:
        path = os.path.join(out, "logs", f"operand-run-{run}.log")
        text = read_text(path)
        if "OPERAND END" not in text:
            raise Unreadable(f"{path} has no operand counts")
        counts = {}
        for match in re.finditer(r"^OPERAND (\d+) (\d+) (\d+) (\d+) (\S+)$", text, re.M):
            counts[int(match.group(1))] = (int(match.group(2)), int(match.group(3)),
                                           int(match.group(4)), float(match.group(5)))
        if sorted(counts) != list(range(len(rows))):
            raise Unreadable(f"{path} does not count every operand row")
        results[run] = (counts, bench_result(path))
    return rows, results


def read_units(path):
    units = {}
    for line in read_text(path).splitlines():
        unit, total = line.rsplit("\t", 1)
        units[unit] = float(total)
    if not units:
        raise Unreadable(f"{path} has no unit power")
    return units


def cell_power(figures):
    # standard cells are every group but the macros and pads
    return [sum(figures[group][column] for group in ("sequential", "combinational", "clock"))
            for column in range(4)]


def main():
    out = sys.argv[1]
    extracted = os.environ.get("POWER_PARASITICS") == "extracted"
    failures = []
    lines = []

    def verdict(ok, reason):
        if not ok:
            failures.append(reason)
        return "pass" if ok else "FAIL"

    try:
        inputs = read_text(os.path.join(out, "inputs.txt"))
        figures = {run: read_figures(os.path.join(out, "runs", run, "figures.txt")) for run in RUNS}
        annotation = {run: read_annotation(os.path.join(out, "runs", run, "annotation.txt")) for run in RUNS}
        parasitics = {run: read_parasitics(os.path.join(out, "runs", run, "parasitics.txt")) for run in RUNS}
        netlist_bench = {run: bench_result(os.path.join(out, "logs", f"netlist-run-{run}.log")) for run in RUNS}
        units = {run: read_units(os.path.join(out, "runs", run, "units.txt")) for run in RUNS}
        flops, gated, ungated = read_flops(os.path.join(out, "flops.txt"))
        rows, operand_results = read_operands(out)
    except Unreadable as error:
        print(f"power: {error}", file=sys.stderr)
        print("POWER FAIL")
        return 1

    lines.append("Cullera-RCB standard-cell power at typ_1p20V_25C")
    lines.append("")
    lines.extend(inputs.rstrip().splitlines())
    lines.append("")

    # ------------------------------------------------------------------------
    # Runs and annotation
    # ------------------------------------------------------------------------

    lines.append("1. Runs")
    lines.append("")
    lines.append(f"{'Run':<10} {'Netlist bench':<14} {'RTL bench':<10} {'Annotated pins':>15} {'Unannotated':>12}"
                 f" {'Nets without RC':>16}")
    for run in RUNS:
        annotated, unannotated, pins = annotation[run]
        bare, drivers = parasitics[run]
        rtl_result = operand_results[run][1]
        lines.append(f"{run:<10} {netlist_bench[run]:<14} {rtl_result:<10} {annotated:>15} {unannotated:>12}"
                     f" {bare:>16}")
        verdict(netlist_bench[run] == "PASS", f"netlist bench run {run} did not pass")
        verdict(rtl_result == "PASS", f"RTL bench run {run} did not pass")
        verdict(annotated > 0 and unannotated == 0,
                f"run {run} leaves {unannotated} pins without activity ({', '.join(pins[:5])})")
        # The placement estimate leaves the clock network without wires,
        # which an extracted layout must not.
        if extracted:
            verdict(bare == 0, f"run {run} leaves {bare} loaded nets without parasitics ({', '.join(drivers[:5])})")
    lines.append("")
    lines.append("Nets without RC counts the loaded nets whose driver has no parasitics.")
    lines.append("")

    # ------------------------------------------------------------------------
    # Power
    # ------------------------------------------------------------------------

    lines.append("2. Standard-cell power (mW)")
    lines.append("")
    lines.append(f"{'Run':<10} {'Clock':>8} {'Internal':>9} {'Switching':>10} {'Leakage':>9} {'Total':>8} {'Macros':>8}")
    totals = {}
    for run in RUNS:
        cells = cell_power(figures[run])
        totals[run] = cells[3]
        clock = figures[run]["clock"][3]
        macro = figures[run]["macro"][3]
        lines.append(f"{run:<10} {clock * 1e3:>8.3f} {cells[0] * 1e3:>9.3f} {cells[1] * 1e3:>10.3f} "
                     f"{cells[2] * 1e3:>9.4f} {cells[3] * 1e3:>8.3f} {macro * 1e3:>8.3f}")
    lines.append("")
    lines.append("Clock is the clock network (tree cells and clock gates) and is part of the")
    lines.append("internal and switching columns. Macros are reported apart and left out of")
    lines.append("the total and the ratios.")
    lines.append("")

    lines.append("Standard-cell power by unit, in mW and as a share of the workload total, is")
    lines.append("given below. Clock tree rows hold the buffers, dummy loads and delay")
    lines.append("buffers of the clock tree and of the SRAM clock branch: each under the unit")
    lines.append("whose clock gate drives its branch, or under trunk where no gate lies above")
    lines.append("it. Top level holds the repair buffers and the glue that synthesis placed")
    lines.append("outside the units.")
    lines.append("")
    lines.append(f"{'Unit':<40}" + "".join(f"{run:>18}" for run in RUNS))
    names = sorted(set().union(*(units[run] for run in RUNS)))
    for name in names:
        cells = []
        for run in RUNS:
            value = units[run].get(name, 0.0)
            share = value / totals["workload"] if totals["workload"] > 0 else 0.0
            cells.append(f"{value * 1e3:>10.3f} {share:>6.1%}")
        lines.append(f"{name:<40}" + " ".join(f"{cell:>17}" for cell in cells))
    lines.append("")

    if totals["workload"] <= 0:
        print("power: workload power is not positive", file=sys.stderr)
        print("POWER FAIL")
        return 1
    idle_ratio = totals["idle"] / totals["workload"]
    onestart_ratio = totals["onestart"] / totals["workload"]
    share = gated / flops

    lines.append("3. Targets")
    lines.append("")
    lines.append(f"{'Figure':<32} {'Value':>8} {'Limit':>8}  Verdict")
    lines.append(f"{'idle / workload':<32} {idle_ratio:>8.1%} {'<= 15%':>8}  "
                 + verdict(idle_ratio <= IDLE_LIMIT, f"idle / workload is {idle_ratio:.1%}"))
    lines.append(f"{'onestart / workload':<32} {onestart_ratio:>8.1%} {'<= 65%':>8}  "
                 + verdict(onestart_ratio <= ONESTART_LIMIT, f"onestart / workload is {onestart_ratio:.1%}"))
    lines.append(f"{'flops behind clock gates':<32} {share:>8.1%} {'>= 90%':>8}  "
                 + verdict(share >= GATED_LIMIT, f"gated-flop share is {share:.1%}"))
    lines.append("")
    lines.append(f"{gated} of {flops} flops are clocked by a clock gate. Ungated flops by clock source:")
    sources = {}
    for name, source in ungated:
        sources.setdefault(source, []).append(name)
    for source, names in sorted(sources.items()):
        lines.append(f"  {source:<24} {len(names):>6}  for example {names[0]}")
    lines.append("")

    # ------------------------------------------------------------------------
    # Operands
    # ------------------------------------------------------------------------

    lines.append("4. Operands of idle multipliers and adders")
    lines.append("")
    lines.append(f"{len(rows)} operands from {len(set(row['line'] for row in rows))} table rows. "
                 "A toggle is a change while the unit is idle.")
    lines.append("")
    lines.append(f"{'Unit':<28} {'Operand':<48} {'Run':<9} {'Moves':>6} {'Toggles':>8}  First (ns)")
    toggling = 0
    still = []
    for index, row in enumerate(rows):
        for run in RUNS:
            checked, moves, toggles, first = operand_results[run][0][index]
            if checked and toggles:
                toggling += 1
                failures.append(f"{row['unit']} {row['operand']} toggles {toggles} times while idle in {run}")
                lines.append(f"{row['unit']:<28} {row['operand']:<48} {run:<9} {moves:>6} {toggles:>8}  {first:.0f}")
        if all(operand_results[run][0][index][1] == 0 for run in RUNS):
            still.append(f"{row['unit']} {row['operand']}")
    if toggling == 0:
        lines.append("No idle operand toggles in any run.")
    lines.append("")

    # an operand that no run moves is either unused by these runs or misnamed
    if still:
        lines.append(f"{len(still)} operands never move in any run, so these runs do not exercise them:")
        lines.extend(f"  {name}" for name in still)
        lines.append("")

    lines.append("5. Verdict")
    lines.append("")
    for reason in failures:
        lines.append(f"FAIL {reason}")
    result = "POWER PASS" if not failures else "POWER FAIL"
    lines.append(result)

    with open(os.path.join(out, "report.txt"), "w") as report:
        report.write("\n".join(lines) + "\n")

    summary = [
        f"workload  {totals['workload'] * 1e3:.3f} mW",
        f"idle      {totals['idle'] * 1e3:.3f} mW  {idle_ratio:.1%} of workload (limit 15%)",
        f"onestart  {totals['onestart'] * 1e3:.3f} mW  {onestart_ratio:.1%} of workload (limit 65%)",
        f"gated     {gated} of {flops} flops, {share:.1%} (limit 90%)",
        f"operands  {toggling} idle toggles, {len(still)} operands not exercised",
    ]
    summary.extend(f"FAIL {reason}" for reason in failures)
    summary.append(result)
    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
