#!/usr/bin/env python3
# ============================================================================
# handoff_check.py : checks of the delivery folder
# ============================================================================

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

import klayout.db as kdb

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
TOP = "rcb_top"
HIGHEST = "TopMetal1"
ROUTING = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
EXCLUDED_CELLS = re.compile(r"^\s*sg13g2_(fill|decap|antenna)", re.M)
SPEF_TOLERANCE = 0.001


class Unreadable(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{os.path.basename(path)} not found")
    return path


def read_text(path):
    with open(need(path)) as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def tech_layers(path):
    """Layer names of the technology LEF, bottom to top."""
    text = re.sub(r"#.*", "", read_text(path))
    names = re.findall(r"^\s*LAYER\s+(\S+)\s*$", text, re.M)
    if not names:
        raise Unreadable(f"{path} defines no layer")
    return names


def to_nm(value):
    return round(float(value) * 1000)


def read_lef(path):
    """The one macro of an abstract: size, origin, pins and obstructions."""
    text = re.sub(r"#.*", "", read_text(path)).replace(";", " ; ")
    tokens = text.split()
    macro = None
    stack = []
    layer = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "END":
            if not stack:
                if tokens[index + 1:index + 2] != ["LIBRARY"]:
                    raise Unreadable(f"unexpected END at token {index}")
                index += 2
                continue
            kind, name = stack.pop()
            if name is not None:
                if tokens[index + 1:index + 2] != [name]:
                    raise Unreadable(f"END of {kind} {name} not found")
                index += 2
            else:
                index += 1
            layer = None
            continue
        if token == "MACRO":
            if macro is not None:
                raise Unreadable("more than one macro")
            macro = {"name": tokens[index + 1], "origin": (0, 0), "pins": {}, "obs": {}}
            stack.append(("MACRO", tokens[index + 1]))
            index += 2
            continue
        if token == "PIN":
            name = tokens[index + 1]
            macro["pins"][name] = {"use": "SIGNAL", "shapes": []}
            stack.append(("PIN", name))
            index += 2
            continue
        if token in ("PORT", "OBS"):
            stack.append((token, None))
            index += 1
            continue
        if token in ("UNITS", "PROPERTYDEFINITIONS"):
            stack.append((token, token))
            index += 1
            continue

        end = tokens.index(";", index)
        words = tokens[index:end]
        index = end + 1
        context = stack[-1][0] if stack else None
        keyword = words[0]
        if context in ("PORT", "OBS"):
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5 and layer:
                box = tuple(to_nm(value) for value in words[1:])
                if context == "PORT":
                    macro["pins"][stack[-2][1]]["shapes"].append((layer, box))
                else:
                    macro["obs"].setdefault(layer, []).append(box)
            elif keyword != "CLASS":
                raise Unreadable(f"cannot read '{' '.join(words)}' in {context}")
        elif context == "PIN" and keyword == "USE":
            macro["pins"][stack[-1][1]]["use"] = words[1]
        elif context == "MACRO" and keyword == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise Unreadable(f"cannot read '{' '.join(words)}'")
            macro["size"] = (to_nm(words[1]), to_nm(words[3]))
        elif context == "MACRO" and keyword == "ORIGIN":
            macro["origin"] = (to_nm(words[1]), to_nm(words[2]))
    if macro is None or "size" not in macro:
        raise Unreadable(f"{path} holds no macro with a size")
    if stack:
        raise Unreadable(f"{path} ends inside {stack[-1][0]}")
    return macro


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def layer_table(path):
    """'Layer.purpose' to (layer, datatype), from the kit's layer properties."""
    text = read_text(path)
    table = {}
    for name, layer, datatype in re.findall(
            r"<name>\s*([\w.]+)\s*</name>\s*<source>\s*(\d+)/(\d+)(?:@\d+)?\s*</source>", text):
        table[name] = (int(layer), int(datatype))
    if not table:
        raise Unreadable(f"{path} names no layer")
    return table


def gds_pins(layout, top, table, layers):
    """Pin shapes of the top cell by (pin, layer), named by label or property."""
    pins = {}
    unnamed = 0
    for layer in layers:
        if f"{layer}.pin" not in table:
            raise Unreadable(f"no {layer}.pin in the layer properties")
        labels = []
        for purpose in ("text", "label"):
            key = table.get(f"{layer}.{purpose}")
            if key is None:
                continue
            for shape in top.shapes(layout.layer(*key)).each(kdb.Shapes.STexts):
                labels.append((shape.text.string, shape.text.trans.disp))
        for shape in top.shapes(layout.layer(*table[f"{layer}.pin"])).each():
            if shape.is_text():
                continue
            # The label is the port name. The property holds the net name,
            # which differs where a port's net was renamed (scan_out).
            polygon = shape.polygon
            names = {name for name, point in labels if polygon.inside(point)}
            if not names and shape.property(1) is not None:
                names.add(str(shape.property(1)))
            if len(names) != 1:
                unnamed += 1
                continue
            pins.setdefault((names.pop(), layer), kdb.Region()).insert(polygon)
    return pins, unnamed


def check_layout(args, delivery):
    """LEF against GDS: size, pins, layers, edges and supply straps."""
    results = []
    order = tech_layers(args.tech_lef)
    lef = read_lef(os.path.join(delivery, "rcb.lef"))
    table = layer_table(args.layer_properties)
    layout = kdb.Layout()
    layout.read(need(os.path.join(delivery, "rcb.gds")))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != TOP:
        raise Unreadable(f"GDS top cells {[cell.name for cell in tops]}, not {TOP} alone")
    top = tops[0]
    scale = round(layout.dbu * 1000, 6)

    # Layers of the abstract
    used = {layer for pin in lef["pins"].values() for layer, _ in pin["shapes"]} | set(lef["obs"])
    unknown = sorted(layer for layer in used if layer not in order)
    above = sorted(layer for layer in used if layer in order and order.index(layer) > order.index(HIGHEST))
    highest = max(used, key=lambda layer: order.index(layer) if layer in order else len(order))
    results.append(("lef-layers", not unknown and not above,
                    f"highest layer {highest}, {len(above)} above {HIGHEST}, {len(unknown)} unknown"
                    + (f" ({', '.join(above + unknown)})" if above or unknown else "")))

    width, height = lef["size"]
    missing = [layer for layer in ROUTING if layer not in lef["obs"]]
    extent = [box for boxes in lef["obs"].values() for box in boxes]
    if extent:
        span = (min(box[0] for box in extent), min(box[1] for box in extent),
                max(box[2] for box in extent), max(box[3] for box in extent))
        reach = "{:.2f} {:.2f} {:.2f} {:.2f} um".format(*(value / 1000 for value in span))
    else:
        reach = "none"
    results.append(("lef-obstructions", not missing,
                    f"{len(ROUTING) - len(missing)} of {len(ROUTING)} layers Metal1 to {HIGHEST}, extent {reach}"
                    + (f", missing {', '.join(missing)}" if missing else "")))

    # Outline
    boundary = table.get("prBoundary.boundary")
    if boundary is None:
        raise Unreadable("no prBoundary.boundary in the layer properties")
    outline = top.bbox_per_layer(layout.layer(*boundary))
    if outline.empty():
        raise Unreadable("the GDS top cell has no prBoundary shape")
    gds_box = tuple(round(value * scale) for value in (outline.left, outline.bottom, outline.right, outline.top))
    lef_box = (-lef["origin"][0], -lef["origin"][1], width - lef["origin"][0], height - lef["origin"][1])
    whole = top.bbox()
    inside = outline.contains(whole.p1) and outline.contains(whole.p2)
    results.append(("lef-gds-size", gds_box == lef_box and inside,
                    "LEF {:.3f} x {:.3f} um, GDS boundary {:.3f} x {:.3f} um at {:.3f} {:.3f}{}".format(
                        width / 1000, height / 1000, (gds_box[2] - gds_box[0]) / 1000,
                        (gds_box[3] - gds_box[1]) / 1000, gds_box[0] / 1000, gds_box[1] / 1000,
                        "" if inside else ", shapes outside the boundary")))

    # Pins against the GDS
    pin_layers = sorted({layer for pin in lef["pins"].values() for layer, _ in pin["shapes"]})
    gds, unnamed = gds_pins(layout, top, table, pin_layers)
    lef_names = set(lef["pins"])
    gds_names = {name for name, _ in gds}
    only_lef = sorted(lef_names - gds_names)
    only_gds = sorted(gds_names - lef_names)
    results.append(("lef-gds-pin-names", not only_lef and not only_gds and unnamed == 0,
                    f"{len(lef_names)} in the LEF, {len(gds_names)} in the GDS, {len(only_lef)} only in the LEF,"
                    f" {len(only_gds)} only in the GDS, {unnamed} GDS pin shapes without one name"
                    + (f" (for example {(only_lef + only_gds)[0]})" if only_lef or only_gds else "")))

    shapes = 0
    off = []
    lef_regions = {}
    for name, pin in lef["pins"].items():
        for layer, box in pin["shapes"]:
            shapes += 1
            region = kdb.Region(kdb.Box(*(round(value / scale) for value in box)))
            lef_regions.setdefault((name, layer), kdb.Region()).insert(region)
            target = gds.get((name, layer))
            if target is None or not (region - target).is_empty():
                off.append(f"{name} on {layer}")
    uncovered = [f"{name} on {layer}" for (name, layer), region in gds.items()
                 if not (region - lef_regions.get((name, layer), kdb.Region())).is_empty()]
    results.append(("lef-gds-pin-shapes", shapes > 0 and not off and not uncovered,
                    f"{shapes - len(off)} of {shapes} LEF pin shapes on a GDS pin shape of their name and layer,"
                    f" {len(uncovered)} GDS pin shapes outside the LEF"
                    + (f" (for example {(off + uncovered)[0]})" if off or uncovered else "")))

    # Edges and layers of the pins, supply on the straps
    sides = {"west": 0, "east": 0, "south": 0}
    wrong = []
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if name.startswith("re_"):
            side, layer = "west", "Metal3"
        elif name.startswith("cmb_"):
            side, layer = "east", "Metal3"
        else:
            side, layer = "south", "Metal2"
        for shape_layer, box in pin["shapes"]:
            touches = {"west": box[0] == 0, "east": box[2] == width, "south": box[1] == 0}[side]
            if shape_layer != layer or not touches:
                wrong.append(name)
                break
        else:
            sides[side] += 1
    results.append(("lef-pin-edges", not wrong and sum(sides.values()) > 0,
                    f"{sides['west']} west on Metal3, {sides['east']} east on Metal3, {sides['south']} south on Metal2,"
                    f" {len(wrong)} elsewhere" + (f" (for example {wrong[0]})" if wrong else "")))

    straps = {}
    bad_supply = []
    for name, pin in lef["pins"].items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        straps[name] = len(pin["shapes"])
        for layer, box in pin["shapes"]:
            if layer != HIGHEST or box[3] - box[1] < height / 2:
                bad_supply.append(name)
                break
    results.append(("lef-supply", sorted(straps) == ["VDD", "VSS"] and not bad_supply,
                    ", ".join(f"{name} {count} {HIGHEST} straps" for name, count in sorted(straps.items()))
                    + (f", {', '.join(bad_supply)} not on full-height {HIGHEST} straps" if bad_supply else "")))
    return results, lef


# ----------------------------------------------------------------------------
# Other views
# ----------------------------------------------------------------------------

def check_manifest(delivery, expected):
    listed = {}
    for line in read_text(os.path.join(delivery, "MANIFEST")).splitlines():
        fields = line.split()
        if len(fields) != 2:
            raise Unreadable(f"cannot read MANIFEST line '{line}'")
        listed[fields[1]] = fields[0]
    missing = sorted(set(expected) - set(listed))
    extra = sorted(set(listed) - set(expected))
    changed = []
    for name, digest in listed.items():
        sha = hashlib.sha256()
        with open(need(os.path.join(delivery, name)), "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
        if sha.hexdigest() != digest:
            changed.append(name)
    present = sorted(set(os.listdir(delivery)) - set(listed) - {"MANIFEST", "CHECKS"})
    return ("manifest", not missing and not extra and not changed and not present,
            f"{len(listed)} files, {len(changed)} changed, {len(missing)} missing, {len(extra) + len(present)} unlisted"
            + (f" ({', '.join(missing + extra + changed + present)})" if missing or extra or changed or present else ""))


def check_topmetal2(args, delivery):
    command = [sys.executable, args.gds_layers, os.path.join(delivery, "rcb.gds"),
               "--layers", args.layer_properties]
    run = subprocess.run(command, capture_output=True, text=True)
    verdict = re.search(r"^GDS LAYERS (PASS|FAIL)$", run.stdout, re.M)
    if not verdict:
        raise Unreadable(f"no verdict from {os.path.basename(args.gds_layers)}: {run.stderr.strip()}")
    number = re.search(r"^TopMetal2\s+GDS layer (\d+)", run.stdout, re.M)
    shapes = sum(int(count) for count in re.findall(r"^FAIL .*?: (\d+) shape\(s\) on TopMetal2", run.stdout, re.M))
    reasons = re.findall(r"^FAIL (.*)$", run.stdout, re.M)
    passed = verdict.group(1) == "PASS" and run.returncode == 0
    return ("gds-topmetal2", passed,
            f"{shapes} shapes on TopMetal2 (GDS layer {number.group(1) if number else 'unknown'})"
            + (f", {reasons[0]}" if reasons and not passed else ""))


def liberty_pins(path):
    text = read_text(path)
    cells = re.findall(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M)
    if cells != [TOP]:
        raise Unreadable(f"{os.path.basename(path)} holds cells {cells}, not {TOP}")
    widths = {}
    for name, body in re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        found = re.search(r"bit_from\s*:\s*(\d+)\s*;.*?bit_to\s*:\s*(\d+)", body, re.S)
        if found:
            widths[name] = (int(found.group(1)), int(found.group(2)))
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', text, re.M))
    for name in re.findall(r'^\s*bus\s*\(\s*"?(\w+)"?\s*\)', text, re.M):
        if name not in widths:
            raise Unreadable(f"{os.path.basename(path)}: no width of bus {name}")
        low, high = sorted(widths[name])
        pins |= {f"{name}[{bit}]" for bit in range(low, high + 1)}
    return pins


def check_liberty(delivery, lef):
    if lef is None:
        raise Unreadable("the LEF could not be read")
    names = set(lef["pins"])
    results = []
    for corner in CORNERS:
        pins = liberty_pins(os.path.join(delivery, f"rcb_{corner}.lib"))
        results.append((f"liberty-{corner}", pins == names,
                        f"{len(pins)} pins, {len(names - pins)} LEF pins missing, {len(pins - names)} not in the LEF"))
        text = read_text(os.path.join(delivery, f"rcb_check_{corner}.txt"))
        summary = re.search(rf"^{corner}: (\d+) port checks, largest difference ([0-9.]+) ns", text, re.M)
        verdict = text.strip().splitlines()[-1] if text.strip() else ""
        if not summary or not verdict.startswith("HANDOFF CHECK "):
            raise Unreadable(f"rcb_check_{corner}.txt has no summary or verdict")
        results.append((f"liberty-layout-{corner}", verdict == "HANDOFF CHECK PASS" and int(summary.group(1)) > 0,
                        f"{summary.group(1)} port checks, largest difference {summary.group(2)} ns"))
    return results


def netlist_figures(path):
    text = read_text(path)
    modules = re.findall(r"^module\s+(\S+)", text, re.M)
    instances = len(re.findall(r"^\s*(?:sg13g2_\w+|RM_IHPSG13_\w+)\s+\S", text, re.M))
    excluded = len(EXCLUDED_CELLS.findall(text))
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.M | re.S)
    ports = set(re.findall(r"[\w\\\[\]]+", header.group(1))) if header else set()
    supplies = len(re.findall(r"\.(?:VDD|VSS)\s*\(", text))
    return modules, instances, excluded, ports, supplies


def check_netlists(delivery):
    plain = netlist_figures(os.path.join(delivery, "rcb.v"))
    powered = netlist_figures(os.path.join(delivery, "rcb_powered.v"))
    results = []
    for name, figures, want_supply in (("netlist", plain, False), ("netlist-powered", powered, True)):
        modules, instances, excluded, ports, supplies = figures
        has_supply = {"VDD", "VSS"} <= ports
        passed = (modules == [TOP] and instances > 0 and excluded == 0 and has_supply == want_supply
                  and (supplies > 0) == want_supply and instances == plain[1])
        results.append((name, passed,
                        f"{instances} cells, {excluded} fill, decap or antenna, supply ports {'present' if has_supply else 'absent'},"
                        f" {supplies} supply connections, modules {' '.join(modules) or 'none'}"))
    return results


def spef_figures(path):
    nets = 0
    total = 0.0
    design = divider = None
    with open(need(path)) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                nets += 1
                total += float(fields[2])
            elif design is None and line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif divider is None and line.startswith("*DIVIDER"):
                divider = line.split()[1]
    return design, divider, nets, total


def check_spefs(delivery):
    scales = {}
    for corner, scale in re.findall(r"^rcb_(\w+)\.spef\s+\w+\s+x\s+([0-9.]+)\s",
                                    read_text(os.path.join(delivery, "README")), re.M):
        scales[corner] = float(scale)
    if sorted(scales) != sorted(CORNERS):
        raise Unreadable(f"README states the scale of {sorted(scales)}, not of {list(CORNERS)}")
    figures = {corner: spef_figures(os.path.join(delivery, f"rcb_{corner}.spef")) for corner in CORNERS}
    base = figures["typ"]
    results = []
    for corner in CORNERS:
        design, divider, nets, total = figures[corner]
        expected = base[3] * scales[corner] / scales["typ"]
        ratio = total / base[3] if base[3] else 0.0
        passed = (design == TOP and divider == "|" and nets == base[2] and nets > 0
                  and abs(total - expected) <= SPEF_TOLERANCE * expected)
        results.append((f"spef-{corner}", passed,
                        f"{nets} nets, {total:.2f} pF, {ratio:.4f} of typical against x {scales[corner]} in README,"
                        f" divider {divider}, design {design}"))
    return results


# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

def check_constraints(args, delivery):
    tool = shutil.which("sta")
    if tool is None:
        raise Unreadable("OpenSTA (sta) not found")
    need(args.constraints)
    sessions = {}
    for mode in MODES:
        environment = dict(os.environ, HANDOFF_SDC=need(os.path.join(delivery, f"rcb_{mode}.sdc")),
                           HANDOFF_NETLIST=need(os.path.join(delivery, "rcb.v")))
        sessions[mode] = subprocess.Popen([tool, "-no_splash", "-exit", args.constraints], env=environment,
                                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    results = []
    for mode in MODES:
        log, _ = sessions[mode].communicate()
        with open(os.path.join(args.logs, f"constraints_{mode}.log"), "w") as handle:
            handle.write(log)

        text = re.search(r"^SDC COMMANDS (\d+)$", log, re.M)
        foreign = re.search(r"^SDC FOREIGN (\d+)(.*)$", log, re.M)
        if not text or not foreign:
            error = re.search(r"^SDC TEXT ERROR (.*)$", log, re.M)
            results.append((f"sdc-plain-{mode}", False, error.group(1) if error else "the command check did not run"))
        else:
            results.append((f"sdc-plain-{mode}", int(foreign.group(1)) == 0 and int(text.group(1)) > 0,
                            f"{text.group(1)} SDC commands, {foreign.group(1)} other" +
                            (f" ({foreign.group(2).strip()})" if int(foreign.group(1)) else "")))

        complete = re.search(r"^REPORT COMPLETE$", log, re.M)
        load = re.search(r"^SDC BEGIN$(.*?)^SDC END$", log, re.M | re.S)
        setup = re.search(r"^SETUP BEGIN$(.*?)^SETUP END$", log, re.M | re.S)
        if not complete or not load or not setup:
            errors = re.findall(r"^Error.*$", log, re.M)
            results.append((f"sdc-load-{mode}", False,
                            f"the session did not finish{': ' + errors[0] if errors else ''}"))
            continue
        warnings = re.findall(r"^(?:Warning|Error).*$", load.group(1), re.M)
        unconstrained = re.search(r"There (?:is|are) (\d+) unconstrained endpoints?", setup.group(1))
        unconstrained = int(unconstrained.group(1)) if unconstrained else 0
        findings = re.findall(r"^Warning.*$", setup.group(1), re.M)
        passed = not warnings and unconstrained == 0 and not findings
        results.append((f"sdc-load-{mode}", passed,
                        f"{len(warnings)} warnings or errors while read, {unconstrained} unconstrained endpoints,"
                        f" {len(findings)} setup findings"
                        + (f" ({(warnings + findings)[0]})" if warnings or findings else "")))
    return results


def check_power(delivery):
    text = read_text(os.path.join(delivery, "rcb_power_summary.txt"))
    runs = {}
    for run, cells, macros in re.findall(r"^(workload|idle|onestart)\s+([0-9.]+)\s+([0-9.]+)\s*$", text, re.M):
        runs[run] = (cells, macros)
    ratios = dict(re.findall(r"^(idle|onestart) / workload\s+([0-9.]+%)", text, re.M))
    gated = re.search(r"^flops behind clock gates\s+([0-9.]+%)", text, re.M)
    estimate = "SRAM macros (mW, estimate)" in text and "estimate" in text.split("SRAM macro power", 1)[-1]
    passed = (sorted(runs) == ["idle", "onestart", "workload"] and sorted(ratios) == ["idle", "onestart"]
              and gated is not None and estimate)
    if not passed:
        raise Unreadable("rcb_power_summary.txt lacks a run, a ratio, the gated share or the estimate mark")
    source = read_text(os.path.join(delivery, "rcb_power.txt"))
    verdict = re.search(r"^POWER (PASS|FAIL)$", source, re.M)
    if verdict is None:
        raise Unreadable("rcb_power.txt has no POWER verdict line")
    return ("power", True,
            f"workload {runs['workload'][0]} mW, idle {ratios['idle']}, onestart {ratios['onestart']},"
            f" gated {gated.group(1)}, SRAM {runs['workload'][1]} mW (estimate);"
            f" power script verdict {verdict.group(1)}")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

FAULTS = (Unreadable, OSError, RuntimeError, ValueError, IndexError, KeyError, AttributeError)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("delivery")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--gds-layers", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--layer-properties", default=os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
    args = parser.parse_args()
    delivery = args.delivery
    os.makedirs(args.logs, exist_ok=True)

    expected = ["README", "rcb.gds", "rcb.lef", "rcb.v", "rcb_powered.v", "rcb_func.sdc", "rcb_shift.sdc",
                "rcb_power.txt", "rcb_power_summary.txt"]
    expected += [f"rcb_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    expected += [f"rcb_check_{corner}.txt" for corner in CORNERS]

    # A check that raises is reported as failed under its group name.
    results = []
    lef = None
    try:
        found, lef = check_layout(args, delivery)
        results += found
    except FAULTS as error:
        results.append(("lef-gds", False, f"cannot run: {error}"))
    groups = (
        ("manifest", lambda: [check_manifest(delivery, expected)]),
        ("gds-topmetal2", lambda: [check_topmetal2(args, delivery)]),
        ("liberty", lambda: check_liberty(delivery, lef)),
        ("netlist", lambda: check_netlists(delivery)),
        ("spef", lambda: check_spefs(delivery)),
        ("sdc", lambda: check_constraints(args, delivery)),
        ("power", lambda: [check_power(delivery)]),
    )
    for name, check in groups:
        try:
            results += check()
        except FAULTS as error:
            results.append((name, False, f"cannot run: {error}"))

    failed = sum(1 for _, passed, _ in results if not passed)
    lines = [f"{'PASS' if passed else 'FAIL'}  {name:<22} {figure}" for name, passed, figure in results]
    lines.append(f"HANDOFF CHECKS {'FAIL' if failed else 'PASS'} ({len(results) - failed} of {len(results)} passed)")
    with open(os.path.join(delivery, "CHECKS"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
