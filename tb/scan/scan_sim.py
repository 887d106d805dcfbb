#!/usr/bin/env python3
# ============================================================================
# scan_sim.py : scan shift simulation through every chain
# ============================================================================

import argparse
import re
import sys
import time
from pathlib import Path

# no bytecode cache in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import gatesim  # noqa: E402

CHAINS = 8
COLUMNS = ["chain", "position", "instance", "clock", "kind"]
PREFIX_BITS = 32
MARGIN = 32
SNAPSHOTS = 64
SHIFT_LINE = re.compile(r"^SHIFT (\d+) ([01xz]{8})$")
CHAIN_LINE = re.compile(r"^CHAIN (\d+) (\d+) ([01xz]*)$")


# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

def read_chains(path):
    path = Path(path)
    if not path.is_file():
        raise gatesim.Failure(f"chain file {path} not found")
    lengths = {chain: 0 for chain in range(CHAINS)}
    order = {chain: [] for chain in range(CHAINS)}
    instances = {}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise gatesim.Failure(f"{path}: header {header} is not {COLUMNS}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise gatesim.Failure(f"{path}:{number}: {len(fields)} fields")
            row = dict(zip(COLUMNS, fields))
            chain = int(row["chain"])
            if chain not in lengths:
                raise gatesim.Failure(f"{path}:{number}: chain {chain} is outside 0 to {CHAINS - 1}")
            if row["kind"] == "flop":
                if int(row["position"]) != lengths[chain]:
                    raise gatesim.Failure(f"{path}:{number}: position {row['position']} out of order")
                lengths[chain] += 1
            elif row["kind"] != "lockup":
                raise gatesim.Failure(f"{path}:{number}: unknown kind {row['kind']}")
            name = row["instance"].replace("\\[", "[").replace("\\]", "]")
            instances[name] = row["kind"]
            if row["kind"] == "flop":
                order[chain].append(name)
    empty = [chain for chain, length in lengths.items() if length == 0]
    if empty:
        raise gatesim.Failure(f"{path}: chains {empty} hold no flop")
    return lengths, order, instances


def match_netlist(instances, masters):
    """Fail when the chain file and the netlist come from different runs."""
    kinds = {"flop": gatesim.DELAYED, "lockup": {"sg13g2_dllrq_1"}}
    for name, kind in instances.items():
        if masters.get(name) not in kinds[kind]:
            raise gatesim.Failure(f"{kind} {name} of the chain file is {masters.get(name, 'missing')} "
                                  "in the netlist")


# ----------------------------------------------------------------------------
# Pattern
# ----------------------------------------------------------------------------

def lfsr_bits(seed):
    """Bits of a 31-bit Galois LFSR, x^31 + x^28 + 1."""
    state = seed
    while True:
        bit = state & 1
        state >>= 1
        if bit:
            state ^= 0x48000000
        yield bit


def chain_pattern(chain, length):
    """0011 repeated, then alternating runs of one to eight equal bits with
    pseudo-random lengths. The netlist's switching sets the run time, and
    runs toggle about a fifth of the flops per cycle where a random bit per
    cycle toggles half. Each chain has its own seed, so a chain that
    reaches another chain's scan_out is caught too."""
    bits = [1 if (k + chain) % 4 >= 2 else 0 for k in range(PREFIX_BITS)]
    source = lfsr_bits(0x1234567 + 7919 * chain)
    value = 1 - bits[-1]
    while len(bits) < length:
        run = 1 + next(source) + 2 * next(source) + 4 * next(source)
        bits.extend([value] * run)
        value = 1 - value
    return bits[:length]


def write_positions(path, order):
    """A task that prints the state of each chain's flops in chain order."""
    with open(path, "w") as file:
        file.write("task automatic show_positions(input int cycle);\n")
        for chain in range(CHAINS):
            file.write(f'    $write("CHAIN %0d {chain} ", cycle);\n')
            for name in order[chain]:
                file.write(f'    $write("%b", dut.\\{name} .Q);\n')
            file.write('    $display("");\n')
        file.write("endtask\n")


def write_pattern(path, cycles):
    patterns = [chain_pattern(chain, cycles) for chain in range(CHAINS)]
    with open(path, "w") as file:
        for cycle in range(cycles):
            file.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    return patterns


# ----------------------------------------------------------------------------
# Delay of each chain
# ----------------------------------------------------------------------------

def find_delay(sent, seen, longest):
    """Return the delays d at which seen[k] equals sent[k - d] in every
    recorded cycle, and the best delay with its miss count otherwise."""
    matches = []
    best = (None, len(seen) + 1)
    for delay in range(0, longest + 1):
        misses = 0
        for cycle in range(delay, len(seen)):
            if seen[cycle] != str(sent[cycle - delay]):
                misses += 1
                if misses >= best[1]:
                    break
        if misses == 0:
            matches.append(delay)
        if misses < best[1]:
            best = (delay, misses)
    return matches, best


def check():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=150)
    options = parser.parse_args()

    start = time.time()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    expected, order, instances = read_chains(options.chains)
    longest = max(expected.values()) + MARGIN
    random_bits = max(expected.values()) + MARGIN
    cycles = PREFIX_BITS + random_bits + longest

    masters = gatesim.prepare_netlist(options.netlist, work / "netlist.v")
    match_netlist(instances, masters)
    patterns = write_pattern(work / "pattern.txt", cycles)
    write_positions(work / "chain_positions.svh", order)
    sources = [gatesim.HERE / "scan_tb.sv", work / "netlist.v"] + gatesim.cell_models()
    image = gatesim.compile_bench("scan_tb", sources, work, includes=[work])
    plusargs = [f"+pattern={work / 'pattern.txt'}", f"+cycles={cycles}", f"+snapshots={SNAPSHOTS}"]
    text, log = gatesim.simulate(image, plusargs, work, options.timeout)

    # ------------------------------------------------------------------------
    # Recorded words and chain states
    # ------------------------------------------------------------------------

    words = {}
    states = {}
    for line in text.splitlines():
        match = SHIFT_LINE.match(line)
        if match:
            words[int(match.group(1))] = match.group(2)
        match = CHAIN_LINE.match(line)
        if match:
            states[int(match.group(1)), int(match.group(2))] = match.group(3)
    if f"SHIFT DONE {cycles}" not in text or sorted(words) != list(range(cycles)):
        raise gatesim.Failure(f"the shift bench did not record {cycles} cycles, see {log}")
    snapshot_cycles = range(cycles - SNAPSHOTS, cycles)
    if sorted(states) != [(cycle, chain) for cycle in snapshot_cycles for chain in range(CHAINS)]:
        raise gatesim.Failure(f"the shift bench did not print every chain's state, see {log}")

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    # A flop is in order when it holds the bit of its chain file position in
    # every snapshot. Consecutive snapshots span several runs of the pattern,
    # so even two neighbours swapped in the file are caught.
    failed = 0
    print(f"{'chain':<6} {'found':>6} {'expected':>9} {'in order':>10}  result")
    for chain in range(CHAINS):
        seen = [words[cycle][CHAINS - 1 - chain] for cycle in range(cycles)]
        matches, best = find_delay(patterns[chain], seen, longest)
        wrong = sorted({p for cycle in snapshot_cycles for p in range(expected[chain])
                        if states[cycle, chain][p] != str(patterns[chain][cycle - 1 - p])})
        if len(matches) == 1 and matches[0] == expected[chain] and not wrong:
            found, result = str(matches[0]), "PASS"
        elif len(matches) == 1:
            found, result = str(matches[0]), "FAIL"
        elif matches:
            found, result = "many", f"FAIL, delays {matches} all match"
        else:
            found, result = "none", f"FAIL, best delay {best[0]} misses {best[1]} of {cycles - best[0]} bits"
        if wrong:
            result += f", chain file order breaks at position {wrong[0]}"
        if result != "PASS":
            failed += 1
        in_order = f"{expected[chain] - len(wrong)}/{expected[chain]}"
        print(f"{chain:<6} {found:>6} {expected[chain]:>9} {in_order:>10}  {result}")

    print(f"{cycles} shift cycles, {time.time() - start:.0f} s")
    print("SCAN SIM " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    gatesim.main(check)
