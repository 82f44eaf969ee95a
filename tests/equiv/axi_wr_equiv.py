#!/usr/bin/env python3
# =============================================================================
# axi_wr_equiv.py : k-induction proof of the AXI master against a commit
# =============================================================================

import argparse
import os
import re
import shutil
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "scan"))
import netlist  # noqa: E402
from netlist import CheckError, fail, say  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(HERE), "xprop"))
from reset_xprop import apply_edits  # noqa: E402
from rtl_equiv import git_show  # noqa: E402

ROOT = netlist.ROOT
UNIT = "rtl/top/so_axi_wr.sv"
SHARED = ["rtl/common/so_clock_gate.sv", "sim/ICGx1_ASAP7_75t_R.sv"]
MITER = os.path.join(HERE, "so_axi_wr_miter.sv")

# Registers that the miter relates between both versions. out_line is a
# register in the reference and may be a net in the version under test.
STATE = ["rst_q", "aw_pend", "w_pend", "skid_valid", "awvalid_q", "wvalid_q",
         "ready_q", "idle_q", "issued", "awaiting", "out_line", "skid_line"]

# The select copies of the version under test, which must agree
GATE_STATE = ["out_from_skid"]


# -----------------------------------------------------------------------------
# Task
# -----------------------------------------------------------------------------

def read_unit(path, name, state):
    exposed = " ".join(f"w:{signal}" for signal in state)
    return [
        f"read_slang {path} {' '.join(os.path.basename(s) for s in SHARED)} --top so_axi_wr",
        "hierarchy -top so_axi_wr",
        "proc",
        "flatten",
        "opt_clean",
        f"expose so_axi_wr/{exposed.replace(' ', ' so_axi_wr/')}",
        f"rename so_axi_wr {name}",
    ]


def write_task(path, gold, gate, depth):
    script = read_unit("gold.sv", "so_axi_wr_gold", STATE)
    script += ["design -stash gold"]
    script += read_unit("gate.sv", "so_axi_wr", STATE + GATE_STATE)
    script += [
        "design -copy-from gold -as so_axi_wr_gold so_axi_wr_gold",
        "read_verilog -formal -sv miter.sv",
        "prep -top so_axi_wr_miter",
    ]
    files = [f"gold.sv {gold}", f"gate.sv {gate}", f"miter.sv {MITER}"]
    files += [os.path.join(ROOT, shared) for shared in SHARED]
    text = [
        "[options]",
        "mode prove",
        f"depth {depth}",
        "multiclock on",
        "",
        "[engines]",
        "smtbmc yices",
        "",
        "[script]",
        *script,
        "",
        "[files]",
        *files,
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="k-induction proof of so_axi_wr against a commit")
    parser.add_argument("--base", required=True, help="commit of the reference RTL")
    parser.add_argument("--edit", help="JSON case of edits to the current RTL, for a check that must fail")
    parser.add_argument("--depth", type=int, default=12, help="solver steps, two a clock cycle")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = os.path.abspath(args.out)
    os.makedirs(work, exist_ok=True)
    task = os.path.join(work, "so_axi_wr.sby")
    log = os.path.join(work, "sby.log")
    try:
        gold = os.path.join(work, "gold_so_axi_wr.sv")
        with open(gold, "w") as handle:
            handle.write(git_show(args.base, UNIT))
        gate = netlist.require_file(os.path.join(ROOT, UNIT), "RTL file")
        if args.edit:
            edited, description = apply_edits(args.edit, work)
            gate = os.path.join(edited, UNIT)
            say(f"case: {description}")
        for shared in SHARED:
            netlist.require_file(os.path.join(ROOT, shared), "RTL file")
        netlist.require_file(MITER, "miter")
        write_task(task, gold, gate, args.depth)
        shutil.rmtree(os.path.join(work, "so_axi_wr"), ignore_errors=True)
        try:
            seconds = netlist.run(["sby", "-f", "-d", os.path.join(work, "so_axi_wr"), task],
                                  log, args.timeout)
        except CheckError as error:
            # sby ends with a non-zero code on a counterexample as well.
            with open(log) if os.path.isfile(log) else open(os.devnull) as handle:
                text = handle.read()
            if re.search(r"DONE \(FAIL, rc=\d+\)", text):
                for line in text.splitlines():
                    if "Assert failed" in line or "counterexample" in line.lower():
                        say(f"  {line.strip()}")
                fail(f"so_axi_wr differs from {args.base}, see {log}")
            raise error
    except CheckError as error:
        fail(f"so_axi_wr equivalence: {error}", 2)

    with open(log) as handle:
        text = handle.read()
    if not re.search(r"DONE \(PASS, rc=0\)", text):
        fail(f"so_axi_wr equivalence: no proof reported in {log}", 2)
    if "Temporal induction successful" not in text or "successful proof by k-induction" not in text:
        fail(f"so_axi_wr equivalence: no induction result in {log}", 2)
    say(f"PASS so_axi_wr ports equal {args.base} by k-induction at {args.depth} steps, {seconds:.0f} s")


if __name__ == "__main__":
    main()
