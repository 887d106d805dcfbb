#!/usr/bin/env python3
# ============================================================================
# saif_hierarchy.py : nests flat hierarchical names of an activity file
# ============================================================================

# The placed netlist is flat, and its instance and net names keep the RTL
# hierarchy with a slash (g_bin[0].u_bin/u_lane1/_5315_). The simulator
# writes such a name as one SAIF instance, which the power tool cannot
# parse, so every name is split at its slashes into nested instances.

import sys


class Scope:
    def __init__(self, name):
        self.name = name
        self.nets = []
        self.children = {}

    def child(self, path):
        scope = self
        for part in path:
            if part not in scope.children:
                scope.children[part] = Scope(part)
            scope = scope.children[part]
        return scope


def parse(lines):
    header = []
    root = Scope(None)
    stack = [root]
    in_nets = False
    for line in lines:
        text = line.strip()
        if text.startswith("(INSTANCE "):
            path = text[len("(INSTANCE "):].split("/")
            scope = stack[-1].child(path)
            stack.append(scope)
            in_nets = False
        elif text == "(NET":
            in_nets = True
        elif text == ")":
            if in_nets:
                in_nets = False
            elif len(stack) > 1:
                stack.pop()
        elif in_nets:
            name, rest = text[1:].split(" ", 1)
            path = name.split("/")
            stack[-1].child(path[:-1]).nets.append(f"({path[-1]} {rest}")
        elif len(stack) == 1 and text != "(SAIFILE":
            header.append(text)
    if len(stack) != 1:
        raise SystemExit("activity file: unbalanced instance")
    return header, root


def write(scope, depth, out):
    indent = " " * depth
    out.append(f"{indent}(INSTANCE {scope.name}")
    if scope.nets:
        out.append(f"{indent} (NET")
        out.extend(f"{indent}  {net}" for net in scope.nets)
        out.append(f"{indent} )")
    for child in scope.children.values():
        write(child, depth + 1, out)
    out.append(f"{indent})")


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        lines = handle.read().splitlines()
    header, root = parse(lines)
    if not root.children:
        raise SystemExit(f"{source}: no instance")
    out = ["(SAIFILE"]
    out.extend(line for line in header if line and not line.startswith("//"))
    for scope in root.children.values():
        write(scope, 1, out)
    out.append(")")
    with open(target, "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
