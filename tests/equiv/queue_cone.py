#!/usr/bin/env python3
# =============================================================================
# queue_cone.py : start decision kept out of the metadata entries' inputs
# =============================================================================

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "scan"))
import netlist  # noqa: E402
from netlist import CheckError, fail, say  # noqa: E402

ROOT = netlist.ROOT
QUEUE = "rtl/top/so_reorder_queue.sv"
SOURCES = [
    "rtl/common/so_pkg.sv",
    "rtl/common/so_clock_gate.sv",
    "sim/ICGx1_ASAP7_75t_R.sv",
    "tests/equiv/so_sram_64x256_free.sv",
]
FLOPS = "$dff,$dffe,$sdff,$sdffe,$sdffce,$adff,$adffe,$aldff,$aldffe,$dffsr,$dffsre,$dlatch"
LATE = ["pop", "pop_start", "in_prim", "peer_busy", "write_stage"]


def queue_source(revision, work):
    if not revision:
        return netlist.require_file(os.path.join(ROOT, QUEUE), "queue RTL")
    result = subprocess.run(["git", "-C", ROOT, "show", f"{revision}:{QUEUE}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError(f"git show {revision}:{QUEUE}: {result.stderr.strip()}")
    path = os.path.join(work, "so_reorder_queue.sv")
    with open(path, "w") as handle:
        handle.write(result.stdout)
    return path


# The cone runs from the entries' D pins and gate enables back to the first
# register or latch. Each entry's flop must be found, and the cone must not
# be empty, so that renamed signals cannot pass unseen.
def write_script(path, files, work):
    late = " ".join(f"w:{name}" for name in LATE)
    lines = [
        f"read_slang {' '.join(files)} --top so_reorder_queue",
        "hierarchy -top so_reorder_queue",
        "proc",
        "flatten",
        "opt_clean",
        "select -set flops w:g_meta[*].entry %ci1 t:$dff %i",
        "select -assert-count 64 @flops",
        "select -set enables w:g_meta[*].u_meta_gate.u_icg.ENA",
        "select -assert-count 64 @enables",
        "select -set start @flops %x:+[D] w:* %i @enables %u",
        f"select -set cone @start %ci*:-{FLOPS}",
        "select -assert-min 1 @cone w:* %i @start %d",
        f"tee -q -o {work}/cone.txt select -list @cone w:* %i w:$* %d w:g_meta* %d",
        f"select -set late @cone {late} " + "%u " * (len(LATE) - 1) + "%i",
        f"tee -q -o {work}/late.txt select -list @late",
        "select -assert-none @late",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Start decision kept out of the metadata entries' inputs")
    parser.add_argument("--base", help="commit whose queue is checked instead of the current one")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    work = os.path.abspath(args.out)
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "cone.ys")
    log = os.path.join(work, "cone.log")
    name = args.base or "the current queue"
    try:
        files = [netlist.require_file(os.path.join(ROOT, source), "source") for source in SOURCES]
        files.append(queue_source(args.base, work))
        write_script(script, files, work)
        try:
            netlist.run(["yosys", "-q", "-l", log, "-s", script], log + ".out", args.timeout, env={})
        except CheckError as error:
            text = ""
            for path in (log, log + ".out"):
                if os.path.isfile(path):
                    with open(path) as handle:
                        text += handle.read()
            if "Assertion failed: selection is not empty" in text and os.path.isfile(os.path.join(work, "late.txt")):
                with open(os.path.join(work, "late.txt")) as handle:
                    late = sorted(set(re.findall(r"/(\S+)$", handle.read(), flags=re.MULTILINE)))
                fail(f"{name}: metadata entries' D pins or gate enables see {', '.join(late)}")
            raise error
    except CheckError as error:
        fail(f"metadata cone: {error}", 2)

    with open(os.path.join(work, "cone.txt")) as handle:
        cone = sorted(set(re.findall(r"/(\S+)$", handle.read(), flags=re.MULTILINE)))
    say(f"PASS {name}: metadata entries' D pins and gate enables see only {', '.join(cone)}")


if __name__ == "__main__":
    main()
