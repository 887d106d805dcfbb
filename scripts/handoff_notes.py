#!/usr/bin/env python3
# ============================================================================
# handoff_notes.py : README and power summary of the delivery
# ============================================================================

import argparse
import os
import re
import sys

RUNS = ("workload", "idle", "onestart")

FILES = [
    ("rcb.gds", "Layout of the block alone, SRAM macros merged"),
    ("rcb.lef", "Abstract: outline, pins, supply straps, obstructions to TopMetal1"),
    ("rcb_slow.lib", "Timing model, slow corner, functional mode"),
    ("rcb_typ.lib", "Timing model, typical corner, functional mode"),
    ("rcb_fast.lib", "Timing model, fast corner, functional mode"),
    ("rcb.v", "Final netlist without supply pins"),
    ("rcb_powered.v", "Final netlist with supply pins"),
    ("rcb_slow.spef", "Parasitics for the slow corner"),
    ("rcb_typ.spef", "Parasitics for the typical corner"),
    ("rcb_fast.spef", "Parasitics for the fast corner"),
    ("rcb_func.sdc", "Functional constraints"),
    ("rcb_shift.sdc", "Scan shift constraints"),
    ("rcb_check_slow.txt", "Slow timing model against the layout at every data port"),
    ("rcb_check_typ.txt", "Typical timing model against the layout"),
    ("rcb_check_fast.txt", "Fast timing model against the layout"),
    ("rcb_power.txt", "Power report of the final layout, typical corner"),
    ("rcb_power_summary.txt", "Power figures of the three runs"),
    ("MANIFEST", "SHA-256 of every file above and of this README"),
    ("CHECKS", "Result of every check of the delivery"),
]


class Unreadable(Exception):
    pass


def power_figures(path):
    with open(path) as handle:
        text = handle.read()
    corner = re.search(r"standard-cell power at (\S+)", text)
    if not corner:
        raise Unreadable(f"{path}: no corner line")
    figures = {"corner": corner.group(1), "runs": {}}
    number = r"([0-9.]+)"
    for run in RUNS:
        row = re.search(rf"^{run}\s+" + r"\s+".join([number] * 6) + r"\s*$", text, re.M)
        if not row:
            raise Unreadable(f"{path}: no power row of run {run}")
        figures["runs"][run] = {"cells": row.group(5), "macros": row.group(6)}
    for key, label in (("idle", r"idle / workload"), ("onestart", r"onestart / workload"),
                       ("gated", r"flops behind clock gates")):
        row = re.search(rf"^{label}\s+([0-9.]+%)\s+([<>]=\s*[0-9.]+%)\s+(\w+)\s*$", text, re.M)
        if not row:
            raise Unreadable(f"{path}: no target row '{label}'")
        figures[key] = row.groups()
    count = re.search(r"^(\d+) of (\d+) flops are clocked by a clock gate", text, re.M)
    if not count:
        raise Unreadable(f"{path}: no count of gated flops")
    figures["gated_count"] = count.groups()
    return figures


def write_summary(path, figures):
    lines = [
        f"Cullera-RCB power of the final layout at {figures['corner']}",
        "",
        f"{'Run':<10} {'Standard cells (mW)':>20} {'SRAM macros (mW, estimate)':>28}",
    ]
    for run in RUNS:
        row = figures["runs"][run]
        lines.append(f"{run:<10} {row['cells']:>20} {row['macros']:>28}")
    lines += [
        "",
        f"{'Figure':<26} {'Value':>7}  {'Limit':<8} Verdict",
        f"{'idle / workload':<26} {figures['idle'][0]:>7}  {figures['idle'][1]:<8} {figures['idle'][2]}",
        f"{'onestart / workload':<26} {figures['onestart'][0]:>7}  {figures['onestart'][1]:<8} {figures['onestart'][2]}",
        f"{'flops behind clock gates':<26} {figures['gated'][0]:>7}  {figures['gated'][1]:<8} {figures['gated'][2]}"
        f" ({figures['gated_count'][0]} of {figures['gated_count'][1]})",
        "",
        "The ratios count standard cells only. The SRAM macro power is an estimate,",
        "because it rests on the typical-only Liberty power model of the macros.",
        "The figures are taken from rcb_power.txt.",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def parasitics(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                raise Unreadable(f"{path}: cannot read '{line.strip()}'")
            rows.append(fields)
    if sorted(row[0] for row in rows) != ["fast", "slow", "typ"]:
        raise Unreadable(f"{path}: corners {[row[0] for row in rows]}, not slow, typ and fast")
    return rows


def write_readme(path, rows):
    lines = [
        "Cullera-RCB hand-off views",
        "==========================",
        "",
        "1. Block",
        "",
        "The block is rcb_top, the MPDCCH differential repetition combiner, in IHP",
        "SG13G2. Its signals are routed on Metal1 to TopMetal1 and it holds no",
        "TopMetal2 shape. The supply pins VDD and VSS are its TopMetal1 straps.",
        "",
        "2. Files",
        "",
        "The delivery holds the files below.",
        "",
    ]
    lines += [f"{name:<22} {text}" for name, text in FILES]
    lines += [
        "",
        "3. Parasitics",
        "",
        "The flow platform ships one set of OpenRCX rules, which are nominal. The",
        "three files come from one extraction of the final layout with those rules",
        "and the via resistance of the technology LEF. For the slow and fast files",
        "the ground and coupling capacitance of that extraction was multiplied by",
        "the factor below (OpenRCX adjust_rc), which is the rule of the block's own",
        "sign-off at those corners. Resistance is nominal in every file. Each file",
        "declares the bar as its divider, because instance names of the flat",
        "layout hold a literal slash.",
        "",
        f"{'File':<22} {'Corner':<7} {'Capacitance':<12} Rules",
    ]
    for corner, scale, rules in sorted(rows, key=lambda row: ("slow", "typ", "fast").index(row[0])):
        lines.append(f"{'rcb_' + corner + '.spef':<22} {corner:<7} {'x ' + scale:<12} {rules}")
    lines += [
        "",
        "The three timing models were all written from the nominal file",
        "(rcb_typ.spef), so they carry no wire corner.",
        "",
        "4. Checks",
        "",
        "make handoff writes CHECKS with one line for every check and fails when",
        "any check fails. A check that cannot run counts as failed.",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("delivery")
    parser.add_argument("parasitics")
    args = parser.parse_args()

    try:
        figures = power_figures(os.path.join(args.delivery, "rcb_power.txt"))
        rows = parasitics(args.parasitics)
    except (Unreadable, OSError) as error:
        print(f"handoff notes: {error}", file=sys.stderr)
        return 1
    write_summary(os.path.join(args.delivery, "rcb_power_summary.txt"), figures)
    write_readme(os.path.join(args.delivery, "README"), rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
