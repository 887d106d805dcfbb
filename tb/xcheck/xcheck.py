#!/usr/bin/env python3
# ============================================================================
# xcheck.py : four-state reset check on the RTL or a netlist
# ============================================================================

import argparse
import sys
import time
from pathlib import Path

# no bytecode cache in the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scan"))
import gatesim  # noqa: E402

BENCH = Path(__file__).resolve().parent / "xcheck_tb.sv"
CLOCK_GATE_MODEL = gatesim.ROOT / "tb" / "models" / "sg13g2_slgcp_1.v"


def check():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate-level netlist of rcb_top")
    source.add_argument("--rtl", action="store_true", help="the RTL files of design.json")
    parser.add_argument("--root", default=str(gatesim.ROOT), help="tree that holds the RTL files")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=120)
    options = parser.parse_args()

    start = time.time()
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)

    if options.rtl:
        rtl = [Path(options.root) / name for name in gatesim.design()["files"]]
        sources = [BENCH] + rtl + [CLOCK_GATE_MODEL] + gatesim.memory_models()
        subject = f"RTL of {options.root}"
    else:
        gatesim.prepare_netlist(options.netlist, work / "netlist.v")
        sources = [BENCH, work / "netlist.v"] + gatesim.cell_models()
        subject = options.netlist

    image = gatesim.compile_bench("xcheck_tb", sources, work)
    text, log = gatesim.simulate(image, [], work, options.timeout)

    verdicts = [line for line in text.splitlines() if line.startswith("XCHECK")]
    for line in verdicts:
        print(line)
    if not verdicts or not (verdicts[-1] == "XCHECK PASS" or verdicts[-1].startswith("XCHECK FAIL")):
        raise gatesim.Failure(f"the bench gave no verdict, see {log}")
    passed = verdicts[-1] == "XCHECK PASS" and not any(line.startswith("XCHECK FAIL") for line in verdicts)

    print(f"{subject}, {time.time() - start:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    gatesim.main(check)
