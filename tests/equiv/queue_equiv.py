#!/usr/bin/env python3
# =============================================================================
# queue_equiv.py : k-induction proof of the reorder queue against a commit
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

sys.path.insert(0, os.path.join(os.path.dirname(HERE), "xprop"))
from reset_xprop import apply_edits  # noqa: E402

ROOT = netlist.ROOT
QUEUE = "rtl/top/so_reorder_queue.sv"
SHARED = [
    "rtl/common/so_pkg.sv",
    "rtl/common/so_clock_gate.sv",
    "sim/ICGx1_ASAP7_75t_R.sv",
    "tests/equiv/so_sram_64x256_free.sv",
]
MITER = "tests/equiv/so_reorder_queue_equiv.sv"


# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

def base_queue(revision, work):
    """The queue as committed at the revision, renamed so_reorder_queue_base."""
    try:
        result = subprocess.run(["git", "-C", ROOT, "show", f"{revision}:{QUEUE}"],
                                capture_output=True, text=True)
    except FileNotFoundError:
        raise CheckError("git is not installed")
    if result.returncode != 0:
        raise CheckError(f"git show {revision}:{QUEUE}: {result.stderr.strip()}")
    text, count = re.subn(r"^module so_reorder_queue\b", "module so_reorder_queue_base",
                          result.stdout, flags=re.MULTILINE)
    if count != 1:
        raise CheckError(f"{revision}:{QUEUE} declares so_reorder_queue {count} times")
    path = os.path.join(work, "so_reorder_queue_base.sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------

# The clock gates become enables of their flops (formalff -declockgate).
# The enable that a gate's latch holds is don't-care while the clock is
# high, which opt_expr -mux_undef drops. A latch or a clock pin left on
# anything but the clock would be run as a free-running flop, so neither
# may remain.
def write_sby(path, files, depth):
    names = " ".join(os.path.basename(name) for name in files)
    lines = [
        "[options]",
        "mode prove",
        f"depth {depth}",
        "",
        "[engines]",
        "smtbmc yices",
        "",
        "[script]",
        f"read_slang {names} --top so_reorder_queue_equiv",
        "hierarchy -top so_reorder_queue_equiv",
        "proc",
        "flatten",
        "opt_clean",
        "formalff -declockgate",
        "opt_expr -mux_undef",
        "opt_clean",
        "select -assert-none t:$dlatch t:$adlatch t:$dlatchsr",
        "select -assert-none w:clk %co1 t:* %i t:$dff %d t:$dffe %d",
        "setundef -undriven -anyseq",
        "",
        "[files]",
    ] + files
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Proof that the reorder queue matches a commit at its ports")
    parser.add_argument("--base", required=True, help="commit of the reference queue")
    parser.add_argument("--edit", help="JSON case of edits to the current RTL, for a proof that must fail")
    parser.add_argument("--depth", type=int, default=4, help="cycles of the base case and the induction")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = os.path.abspath(args.out)
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "equiv.sby")
    log = os.path.join(work, "sby.log")
    try:
        base = base_queue(args.base, work)
        queue = os.path.join(ROOT, QUEUE)
        if args.edit:
            edited, description = apply_edits(args.edit, work)
            queue = os.path.join(edited, QUEUE)
            say(f"case: {description}")
        files = [netlist.require_file(os.path.join(ROOT, name), "source") for name in SHARED]
        files += [base, netlist.require_file(queue, "queue RTL"),
                  netlist.require_file(os.path.join(ROOT, MITER), "miter")]
        write_sby(script, files, args.depth)
        try:
            seconds = netlist.run(["sby", "-f", "-d", os.path.join(work, "equiv"), script], log, args.timeout)
            verdict = "PASS"
        except CheckError as error:
            seconds = 0
            verdict = None
            problem = error
        with open(log) if os.path.isfile(log) else open(os.devnull) as handle:
            text = handle.read()
        done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
        if verdict is None:
            if done and done[-1][0] == "FAIL":
                for line in text.splitlines():
                    if "Assert failed in" in line or "failed assertion" in line or "summary:" in line:
                        say(f"  {line.split(']', 1)[-1].strip()}")
                fail(f"reorder queue differs from {args.base} at its ports, see {log}")
            raise problem
    except CheckError as error:
        fail(f"reorder queue equivalence: {error}", 2)

    if not done or done[-1][0] != "PASS":
        fail(f"reorder queue equivalence: no proof reported in {log}", 2)
    if not re.search(r"induction: .*PASS|Status: passed", text):
        fail(f"reorder queue equivalence: no induction step reported in {log}", 2)
    say(f"PASS reorder queue equals {args.base} at its ports: k-induction, depth {args.depth},"
        f" {seconds:.0f} s")


if __name__ == "__main__":
    main()
