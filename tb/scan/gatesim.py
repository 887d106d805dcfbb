# ============================================================================
# gatesim.py : Icarus netlist preparation, build and run
# ============================================================================

import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

# ----------------------------------------------------------------------------
# Kit models
# ----------------------------------------------------------------------------

# Flops are simulated through a wrapper that delays Q. The clock gates and
# the lockup latch keep the kit's model, since their inputs change only
# while they are closed, just after a rising edge.
DELAYED = {"sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
LATCHES = {"sg13g2_slgcp_1", "sg13g2_dllrq_1"}
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl]|s?lgcp)\w*$")
INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+|RM_IHPSG13_\w+)(\s+)(\\\S+|\w+)")


class Failure(Exception):
    pass


def kit_dir():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise Failure("PDK_ROOT is not set")
    return Path(pdk) / "ihp-sg13g2" / "libs.ref"


def design():
    with open(ROOT / "design.json") as file:
        return json.load(file)


def memory_models():
    sram = kit_dir() / "sg13g2_sram" / "verilog"
    models = [sram / f"{name}.v" for name in design()["macros"]]
    models.append(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    models.append(sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    return models


def cell_models():
    cells = kit_dir() / "sg13g2_stdcell" / "verilog"
    wrappers = [HERE / f"{name}_delayed.v" for name in sorted(DELAYED)]
    return [cells / "sg13g2_udp.v", cells / "sg13g2_stdcell.v"] + wrappers + memory_models()


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def prepare_netlist(source, target):
    """Copy the netlist with its flops renamed to the delayed wrappers, and
    return the master of every instance."""
    source = Path(source)
    if not source.is_file():
        raise Failure(f"netlist {source} not found")

    masters = {}
    counts = {}
    lines = []
    with open(source) as file:
        for line in file:
            match = INSTANCE.match(line)
            if match:
                master = match.group(2)
                masters[match.group(4).lstrip("\\")] = master
                counts[master] = counts.get(master, 0) + 1
                if master in DELAYED:
                    line = f"{match.group(1)}{master}_delayed{match.group(3)}{line[match.end(3):]}"
            lines.append(line)

    unknown = sorted(m for m in counts if SEQUENTIAL.match(m) and m not in DELAYED | LATCHES)
    if unknown:
        raise Failure(f"no delayed model for the sequential cells {', '.join(unknown)}")
    flops = sum(counts.get(m, 0) for m in DELAYED)
    if flops == 0:
        raise Failure(f"netlist {source} holds no flop of {', '.join(sorted(DELAYED))}")

    Path(target).parent.mkdir(parents=True, exist_ok=True)
    with open(target, "w") as file:
        file.writelines(lines)
    return masters


# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

def run(command, log, timeout):
    """Run one tool with its output in a log, and fail on any error."""
    try:
        with open(log, "w") as file:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise Failure(f"{Path(command[0]).name} ran past {timeout} s, see {log}")
    except FileNotFoundError:
        raise Failure(f"{command[0]} is not installed")
    if result.returncode != 0:
        raise Failure(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return Path(log).read_text()


def compile_bench(top, sources, work, includes=(), timeout=120):
    """Build an Icarus image. The kit's models draw a 'sorry' line for every
    conditional edge path of their specify blocks, which are not simulated,
    so only an error fails the build."""
    image = Path(work) / f"{top}.vvp"
    log = Path(work) / "compile.log"
    for source in sources:
        if not Path(source).is_file():
            raise Failure(f"source {source} not found")
    command = ["iverilog", "-g2012", "-o", str(image), "-s", top, "-DFUNCTIONAL"]
    command += [f"-I{include}" for include in includes]
    command += [str(source) for source in sources]
    text = run(command, log, timeout)
    if re.search(r"\berror\b", text, re.IGNORECASE):
        raise Failure(f"iverilog reported an error, see {log}")
    return image


def simulate(image, plusargs, work, timeout=120):
    log = Path(work) / "simulate.log"
    text = run(["vvp", "-n", str(image)] + list(plusargs), log, timeout)
    return text, log


def main(body):
    """Run a check body, and turn a failure to run into exit code 2."""
    try:
        sys.exit(body())
    except Failure as error:
        print(f"ERROR {error}")
        sys.exit(2)
