#!/usr/bin/env python3
# =============================================================================
# rtl_equiv.py : Yosys proof that a level's RTL matches a commit
# =============================================================================

import argparse
import json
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
BLACK_BOXES = {
    "so_cluster": ["ICGx1_ASAP7_75t_R", "fakeram_256x128"],
}
LIBERTY = ["asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "fakeram_256x128.lib"]


# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

def git_show(revision, path):
    try:
        result = subprocess.run(["git", "-C", ROOT, "show", f"{revision}:{path}"],
                                capture_output=True, text=True)
    except FileNotFoundError:
        raise CheckError("git is not installed")
    if result.returncode != 0:
        raise CheckError(f"git show {revision}:{path}: {result.stderr.strip()}")
    return result.stdout


def base_files(level, revision, work):
    """The level's RTL as committed at the revision, copied under work."""
    files = json.loads(git_show(revision, f"designs/{level}.json"))["files"]
    copies = []
    for path in files:
        target = os.path.join(work, "base", path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        with open(target, "w") as handle:
            handle.write(git_show(revision, path))
        copies.append(target)
    return copies


def current_files(level, edited):
    with open(os.path.join(ROOT, "designs", f"{level}.json")) as handle:
        files = json.load(handle)["files"]
    result = []
    for path in files:
        copy = os.path.join(edited, path) if edited else None
        result.append(copy if copy and os.path.isfile(copy) else
                      netlist.require_file(os.path.join(ROOT, path), "RTL file"))
    return result


# -----------------------------------------------------------------------------
# Proof
# -----------------------------------------------------------------------------

def synthesis(level, files, name):
    """Generic synthesis, flattened, with the black boxes turned into ports so
    that both sides share their outputs and have their inputs compared."""
    liberty = " ".join(os.path.join(netlist.LIBERTY_DIR, lib) for lib in LIBERTY)
    boxes = " ".join(f"t:{box}" for box in BLACK_BOXES[level])
    return [
        f"read_liberty -lib {liberty}",
        f"read_slang {' '.join(files)} --top {level}",
        f"hierarchy -top {level}",
        f"synth -top {level} -flatten -noabc",
        f"expose -evert {boxes}",
        f"rename {level} {name}",
    ]


def write_script(path, level, gold, gate):
    lines = synthesis(level, gold, "gold")
    lines += ["design -stash gold"]
    lines += synthesis(level, gate, "gate")
    lines += [
        "design -copy-from gold -as gold gold",
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        "equiv_struct",
        "equiv_simple",
        "equiv_induct",
        "equiv_status -assert",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Proof that a level's RTL matches a commit")
    parser.add_argument("--level", required=True, choices=sorted(BLACK_BOXES))
    parser.add_argument("--base", required=True, help="commit of the reference RTL")
    parser.add_argument("--edit", help="JSON case of edits to the current RTL, for a check that must fail")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = os.path.abspath(args.out)
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "equiv.ys")
    log = os.path.join(work, "equiv.log")
    try:
        gold = base_files(args.level, args.base, work)
        edited, description = apply_edits(args.edit, work) if args.edit else (None, "")
        gate = current_files(args.level, edited)
        if description:
            say(f"case: {description}")
        write_script(script, args.level, gold, gate)
        try:
            seconds = netlist.run(["yosys", "-q", "-l", log, "-s", script], log + ".out", args.timeout)
        except CheckError as error:
            # equiv_status -assert ends Yosys with an error when a cell is unproven.
            with open(log) if os.path.isfile(log) else open(os.devnull) as handle:
                text = handle.read()
            if re.search(r"ERROR: Found \d+ unproven \$equiv cells in 'equiv_status -assert'", text):
                unproven = [line.strip() for line in text.splitlines() if line.strip().startswith("Unproven $equiv")]
                for line in unproven[:10]:
                    say(f"  {line}")
                fail(f"{args.level} RTL differs from {args.base}: {len(unproven)} signals unproven, see {log}")
            raise error
    except CheckError as error:
        fail(f"RTL equivalence {args.level}: {error}", 2)

    with open(log) as handle:
        text = handle.read()
    if "Equivalence successfully proven!" not in text:
        fail(f"RTL equivalence {args.level}: no proof reported in {log}", 2)
    counts = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not counts or counts[-1][1] != "0":
        fail(f"RTL equivalence {args.level}: no count of proven cells in {log}", 2)
    say(f"PASS {args.level} RTL equals {args.base}: {counts[-1][0]} signals proven, {seconds:.0f} s")


if __name__ == "__main__":
    main()
