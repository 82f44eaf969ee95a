#!/usr/bin/env python3
# =============================================================================
# commit_trace.py : commit trace of the top against the reference model
# =============================================================================

import argparse
import filecmp
import importlib
import json
import os
import re
import sys
import tempfile
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "scan"))
import netlist  # noqa: E402
from netlist import CheckError, fail, say  # noqa: E402

ROOT = netlist.ROOT
sys.path.insert(0, ROOT)

FIELDS = ["cycle", "seq", "commit", "offset0", "offset1", "offset2", "offset3", "written", "needed"]
CONTENT = FIELDS[1:]
PERIOD_NS = "0.909"

# Registers of the base revision that carry the trace in the netlist:
# field, instance pattern, and the bits of the field taken from the match.
# A pattern without a group is one flip-flop.
REGISTERS = {
    "desc_rd":  (r"u_reorder/desc_rd\[(\d+)\]\$", 2),
    "slot_seq": (r"u_reorder/desc_mem\[(\d+)\]\[(\d+)\]\$", (4, 16, 5)),
    "limit":    (r"u_commit/limit_q\[(\d+)\]\[(\d+)\]\$", (4, 32, 0)),
    "remain":   (r"u_commit/remain_q\[(\d+)\]\[(\d+)\]\$", (4, 32, 0)),
    "written":  (r"u_commit/u_written/count\[(\d+)\]\$", 32),
    "needed":   (r"u_commit/u_needed/count\[(\d+)\]\$", 32),
}

# Fields that only the ECO revision's table gives, tied off for the base
TIED = {"active": "4'h0", "mode": "1'b0"}

# Generator of each case folder, whose cases also give the model's revision
GENERATORS = {"top": "gen_cases", "top_eco": "gen_eco_cases"}

RTL_BIND = """bind tropea_so commit_trace_writer u_commit_trace (
  .clk      (clk),
  .decision (u_commit.dec_valid),
  .seq      (u_commit.dec_seq),
  .commit   (u_commit.dec_commit),
  .offset0  (u_commit.limit_q[0] - u_commit.remain_q[0]),
  .offset1  (u_commit.limit_q[1] - u_commit.remain_q[1]),
  .offset2  (u_commit.limit_q[2] - u_commit.remain_q[2]),
  .offset3  (u_commit.limit_q[3] - u_commit.remain_q[3]),
  .written  (u_commit.written_q),
  .needed   (u_commit.needed_q)
);
"""


# =============================================================================
# Reference model
# =============================================================================

def model_trace(test, folder):
    """Decisions of the reference model for one run of the top bench, after
    checking that the generator still gives the committed stimulus."""
    from model import cases, stream_out

    if folder not in GENERATORS:
        raise CheckError(f"no case generator for tests/cases/{folder}")
    generator = importlib.import_module(f"model.{GENERATORS[folder]}")
    if test not in generator.CASES:
        raise CheckError(f"no case generator for {test} in model/{GENERATORS[folder]}.py")

    class TracedStreamOut(stream_out.StreamOut):
        def __init__(self, *args, **kwargs):
            self.trace = []
            super().__init__(*args, **kwargs)

        def decide(self, draw_set, sequence, primitive, lossy):
            super().decide(draw_set, sequence, primitive, lossy)
            self.trace.append(dict(seq=sequence & 0xFFFF, commit=self.commit_bits[-1],
                                   written=self.written, needed=self.needed,
                                   **{f"offset{b}": buffer.offset & 0xFFFFFFFF
                                      for b, buffer in enumerate(self.buffers)}))

    saved = cases.StreamOut
    cases.StreamOut = TracedStreamOut
    try:
        case = generator.CASES[test]()
        with tempfile.TemporaryDirectory() as scratch:
            model = case.write(scratch)
            committed = os.path.join(ROOT, "tests", "cases", folder, test)
            names = sorted(os.listdir(os.path.join(scratch, test)))
            _, differ, missing = filecmp.cmpfiles(os.path.join(scratch, test), committed, names,
                                                  shallow=False)
    finally:
        cases.StreamOut = saved
    if differ or missing:
        raise CheckError(f"tests/cases/{folder}/{test} is not what model/{GENERATORS[folder]}.py"
                         f" writes ({', '.join(differ + missing)}): run the generator")
    return model.revision, model.trace


# =============================================================================
# Traces
# =============================================================================

def read_trace(path):
    netlist.require_file(path, "commit trace")
    rows = []
    header = False
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("#"):
                if line == "# end":
                    ended = True
                elif line[1:].split() == FIELDS:
                    header = True
                continue
            if not header:
                raise CheckError(f"{path}:{number}: data before the header line")
            values = line.split()
            if len(values) != len(FIELDS):
                raise CheckError(f"{path}:{number}: {len(values)} fields, expected {len(FIELDS)}")
            try:
                row = {name: int(value, 16) for name, value in zip(FIELDS[1:], values[1:])}
                row["cycle"] = int(values[0])
            except ValueError:
                raise CheckError(f"{path}:{number}: cannot read {line}")
            rows.append(row)
    if not ended:
        raise CheckError(f"{path} has no end line: the simulation stopped early")
    return rows


def value(name, number):
    return str(number) if name == "cycle" else f"{number:x}"


def show(row, names):
    return " ".join(f"{name} {value(name, row[name])}" for name in names)


def compare(label, rows, reference, names, limit=10):
    """Mismatches of rows against reference, field by field, in order."""
    problems = []
    for index in range(max(len(rows), len(reference))):
        if index >= len(rows):
            problems.append(f"{label}: decision {index} missing ({show(reference[index], names)})")
        elif index >= len(reference):
            problems.append(f"{label}: decision {index} not expected ({show(rows[index], names)})")
        else:
            wrong = [name for name in names if rows[index][name] != reference[index][name]]
            if wrong:
                problems.append(f"{label}: decision {index} at cycle {rows[index]['cycle']}: "
                                + ", ".join(f"{name} {value(name, rows[index][name])}, expected"
                                            f" {value(name, reference[index][name])}" for name in wrong))
        if len(problems) > limit:
            problems.append(f"{label}: further mismatches not listed")
            break
    return problems


# =============================================================================
# Netlist probe
# =============================================================================

def identifier(name, module):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    vector = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[\d+\]", name)
    if vector and vector.group(1) in module.widths:
        return name
    return f"\\{name} "


def netlist_bind(module, registers):
    """Bind of the gate-level trace writer onto the registers of the trace,
    each read from its flip-flop's output net."""
    fields = {}
    for field, (pattern, shape) in registers.items():
        regex = re.compile(pattern)
        found = {}
        for inst in module.instances:
            match = regex.match(inst.name)
            if not match:
                continue
            if "QN" in inst.pins:
                value = f"~{identifier(inst.pins['QN'], module)}"
            elif "Q" in inst.pins:
                value = identifier(inst.pins["Q"], module)
            else:
                raise CheckError(f"flip-flop {inst.name} has no connected output")
            key = tuple(int(group) for group in match.groups())
            if key in found:
                raise CheckError(f"two flip-flops for {field} {key}: {inst.name}")
            found[key] = value
        if regex.groups == 0:
            keys = [()]
        elif isinstance(shape, int):
            keys = [(bit,) for bit in range(shape - 1, -1, -1)]
        else:
            words, width, low = shape
            keys = [(word, bit) for word in range(words - 1, -1, -1)
                    for bit in range(low + width - 1, low - 1, -1)]
        missing = [key for key in keys if key not in found]
        if missing:
            shown = ", ".join("[" + "][".join(map(str, key)) + "]" for key in missing[:6])
            raise CheckError(f"{len(missing)} flip-flops of {field} not in the netlist"
                             f" (pattern {pattern}): {shown}")
        fields[field] = "{" + ", ".join(found[key] for key in keys) + "}"
    for field, value in TIED.items():
        fields.setdefault(field, value)
    lines = ["bind tropea_so commit_trace_gates u_commit_trace (", "  .clk (clk),", "  .rst_n (rst_n),"]
    lines += [f"  .{field} ({value})," for field, value in fields.items()]
    lines[-1] = lines[-1].rstrip(",")
    return "\n".join(lines) + "\n);\n"


# =============================================================================
# Simulation
# =============================================================================

def bench_run(design, test):
    """Plusargs of the design's bench run with +test=TEST, and the case
    folder that the run reads."""
    for entry in design["bench"]["plusargs"]:
        plusargs = entry.split()
        if f"+test={test}" in plusargs:
            folders = [arg[len("+cases="):] for arg in plusargs if arg.startswith("+cases=")]
            return plusargs, folders[-1] if folders else "top"
    raise CheckError(f"the bench of {design['top']} has no run +test={test}")


def build(args, design, work):
    """Verilator build of the design's bench on the view, with the trace
    writer bound into the top. Returns the binary and the build time."""
    sram_models = [netlist.require_file(os.path.join(ROOT, "sim", name), "SRAM model")
                   for name in ("fakeram7_64x256.sv", "fakeram_256x128.sv")]
    bind = os.path.join(work, "commit_bind.sv")
    if args.view == "rtl":
        files = [netlist.require_file(os.path.join(ROOT, path), "RTL file") for path in design["files"]]
        files += [netlist.require_file(os.path.join(ROOT, "sim", "ICGx1_ASAP7_75t_R.sv"),
                                       "clock gate model")]
        text = RTL_BIND
    else:
        gates = [netlist.netlist_from_database(args.netlist, work, args.timeout),
                 netlist.netlist_from_database(args.partition, work, args.timeout)]
        modules = netlist.read_verilog(gates[0])
        if "tropea_so" not in modules:
            raise CheckError(f"module tropea_so not found in {gates[0]}")
        if "so_cluster" not in netlist.read_verilog(gates[1]):
            raise CheckError(f"module so_cluster not found in {gates[1]}")
        registers = REGISTERS
        if args.registers:
            with open(args.registers) as handle:
                registers = {field: (pattern, shape if isinstance(shape, int) else tuple(shape))
                             for field, (pattern, shape) in json.load(handle).items()}
        text = netlist_bind(modules["tropea_so"], registers)
        files = gates + [netlist.write_cell_models(netlist.cells_used(gates), work, args.timeout)]
    with open(bind, "w") as handle:
        handle.write(f"// generated by tests/trace/commit_trace.py for the {args.view} view\n")
        handle.write(text)

    objects = os.path.join(work, "obj")
    bench = [netlist.require_file(os.path.join(ROOT, path), "bench file") for path in design["bench"]["files"]]
    seconds = netlist.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY", "-Wno-TIMESCALEMOD",
         "--timescale", "1ns/1ps", "--top-module", "tropea_so_tb",
         "-Mdir", objects, "--build-jobs", str(args.jobs), "--verilate-jobs", str(args.jobs),
         "-CFLAGS", "-O1",
         "-o", "trace_bench"] + files + sram_models
        + [os.path.join(HERE, "commit_probe.sv"), bind] + bench,
        os.path.join(work, "verilator.log"), args.build_timeout)
    return os.path.join(objects, "trace_bench"), seconds


def simulate(binary, test, plusargs, work, timeout):
    trace = os.path.join(work, f"{test}.trace")
    log_path = os.path.join(work, f"{test}.log")
    if os.path.exists(trace):
        os.remove(trace)
    # the bench reads its case folder relative to the project root
    cwd = os.getcwd()
    os.chdir(ROOT)
    try:
        seconds = netlist.run([binary] + plusargs + [f"+period_ns={PERIOD_NS}", f"+commit_trace={trace}"],
                              log_path, timeout)
    finally:
        os.chdir(cwd)
    with open(log_path) as handle:
        output = handle.read()
    if "BENCH PASS" not in output:
        verdict = re.search(r"BENCH FAIL.*", output)
        raise CheckError(f"bench {test} did not pass ({verdict.group(0) if verdict else 'no verdict'}),"
                         f" see {log_path}")
    cycles = re.search(r"FIGURE cycles (\d+)", output)
    return trace, seconds, int(cycles.group(1)) if cycles else 0


# =============================================================================
# Main
# =============================================================================

def check(label, rows, test, folder, reference):
    revision, expected = model_trace(test, folder)
    problems = compare(f"{label} against the {revision} model", rows, expected, CONTENT)
    if reference is not None:
        problems += compare(f"{label} against the reference trace", rows, read_trace(reference), FIELDS)
    return revision, problems


def main():
    parser = argparse.ArgumentParser(description="Commit trace of the top against the reference model")
    parser.add_argument("--view", choices=["rtl", "netlist"], help="simulate this view of the top")
    parser.add_argument("--design", default=os.path.join(ROOT, "designs", "tropea_so.json"),
                        help="design description with the RTL files and the bench's runs")
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "tropea_so", "10_final.v"))
    parser.add_argument("--partition", default=os.path.join(ROOT, "build", "so_cluster", "10_final.v"))
    parser.add_argument("--registers", help="JSON table of the netlist registers, for another revision")
    parser.add_argument("--test", action="append", default=[], help="bench run (+test=), repeatable")
    parser.add_argument("--reference", help="folder of traces that must match cycle for cycle"
                        " (for example the RTL view's)")
    parser.add_argument("--trace", help="check this trace file instead of simulating")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "trace"))
    parser.add_argument("--jobs", type=int, default=2, help="threads of the Verilator build")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each simulation")
    parser.add_argument("--build-timeout", type=int, default=5400, help="seconds for the build")
    args = parser.parse_args()

    started = time.time()
    problems = []
    tests = args.test or ["workload", "overflow"]
    try:
        with open(netlist.require_file(args.design, "design description")) as handle:
            design = json.load(handle)
        if args.trace:
            if len(tests) != 1:
                raise CheckError("--trace needs exactly one --test")
            _, folder = bench_run(design, tests[0])
            rows = read_trace(args.trace)
            revision, problems = check(args.trace, rows, tests[0], folder, args.reference)
            say(f"{args.trace}: {len(rows)} decisions, {revision} model")
        else:
            if not args.view:
                raise CheckError("give --view or --trace")
            work = os.path.abspath(args.out)
            os.makedirs(work, exist_ok=True)
            runs = {test: bench_run(design, test) for test in tests}
            binary, build_seconds = build(args, design, work)
            say(f"{args.view}: Verilator build {build_seconds:.0f} s")
            for test, (plusargs, folder) in runs.items():
                trace, seconds, cycles = simulate(binary, test, plusargs, work, args.timeout)
                rows = read_trace(trace)
                reference = os.path.join(args.reference, f"{test}.trace") if args.reference else None
                revision, found = check(f"{args.view} {test}", rows, test, folder, reference)
                problems += found
                committed = sum(1 for row in rows if row["commit"] == 0xF)
                partial = sum(1 for row in rows if row["commit"] not in (0, 0xF))
                say(f"{args.view} {test}: {cycles} cycles in {seconds:.0f} s, {len(rows)} decisions,"
                    f" {committed} committed, {partial} in part, {revision} model,"
                    f" {'mismatch' if found else 'matches'}")
    except CheckError as error:
        fail(f"commit trace: {error}", 2)

    say(f"total {time.time() - started:.0f} s")
    if problems:
        for problem in problems:
            say(f"FAIL {problem}")
        sys.exit(1)
    say(f"PASS commit trace: {', '.join(tests)}")


if __name__ == "__main__":
    main()
