#!/usr/bin/env python3
# =============================================================================
# reset_xprop.py : four-state reset simulation of one level in Icarus
# =============================================================================

import argparse
import json
import os
import re
import shutil
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "scan"))
import netlist  # noqa: E402
from netlist import CheckError, fail, say  # noqa: E402

ROOT = netlist.ROOT
KIT_VERILOG = os.path.join(netlist.PLATFORM, "verilog")

# Latency A of the reset, in cycles from the edge that first samples rst_n
# low, by level (Tropea-SO interface, section 5).
RESET_LATENCY = {"tropea_so": 3, "so_cluster": 0}
RESET_CYCLES = 4
PERIOD_NS = 10

# Control outputs, and those that must be low while in reset
CONTROL = re.compile(r"(valid|ready|^axi_idle|^axi_awlen|^axi_awsize|^axi_awburst|^axi_wlast|^scan_out)$")
LOW_IN_RESET = re.compile(r"(valid|ready|^axi_idle)$")
NEVER_RESET = {"pos_out_valid"}

# In function mode scan_out shows the last flop of each chain once the chains
# are stitched, and that flop may hold data that is never reset. An unknown
# scan_out is reported without failing the check.
NOTED = {"scan_out"}

# Idle inputs: valids low, write channel readies high, data unknown
READY_INPUT = re.compile(r"^axi_(aw|w)ready$")
DEFINED_INPUT = re.compile(r"(valid|^scan_en|^out_credit)$")

PORT = re.compile(r"^\s*(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*$")


def rtl_ports(path, top):
    """Ports of the level's RTL header: (direction, width, name)."""
    with open(path) as handle:
        text = handle.read()
    header = re.search(rf"module\s+{top}\b.*?\((.*?)\);", text, re.DOTALL)
    if not header:
        raise CheckError(f"no module {top} in {path}")
    ports = []
    for line in header.group(1).splitlines():
        line = re.sub(r"//.*", "", line)
        match = PORT.match(line)
        if match:
            direction, width, name = match.groups()
            msb = int(width[1:].split(":")[0]) if width else 0
            ports.append((direction, msb + 1, name))
    if not ports:
        raise CheckError(f"no ports read from {path}")
    return ports


def write_bench(path, top, ports, reset_cycles, latency, after, probes=()):
    """Bench that holds rst_n low from the first edge for reset_cycles edges,
    keeps every input idle, and reports unknown or wrongly high outputs, and
    probed register outputs unknown after the release."""
    first_edge = 1
    release_edge = first_edge + reset_cycles
    check_from = first_edge + latency
    low_until = release_edge + latency - 1
    check_until = release_edge + latency + after

    lines = ["`timescale 1ns / 1ps", "", "module xprop_bench;", ""]
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            if name == "clk":
                value = "1'b0"
            elif name == "rst_n":
                value = "1'b0"
            elif READY_INPUT.match(name):
                value = "'1"
            elif DEFINED_INPUT.search(name):
                value = "'0"
            else:
                value = "'x"
            lines.append(f"  logic {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
    lines += ["", "  integer edge_count = 0;", "",
              f"  {top} dut (",
              ",\n".join(f"    .{name}({name})" for _, _, name in ports),
              "  );", "",
              f"  always #{PERIOD_NS // 2} clk = ~clk;", "",
              "  always @(posedge clk) edge_count <= edge_count + 1;", "",
              "  // Outputs are read mid-cycle, after the edge that edge_count names.",
              "  initial begin",
              f"    #{PERIOD_NS * reset_cycles} rst_n = 1'b1;",
              "  end", "",
              "  always @(negedge clk) begin"]
    lines.append(f"    if (edge_count >= {check_from} && edge_count <= {check_until}) begin")
    for direction, _, name in ports:
        if direction != "output" or not CONTROL.search(name):
            continue
        lines.append(f"      if ((^{name}) === 1'bx)")
        lines.append(f"        $display(\"UNKNOWN %0d {name} %b\", edge_count, {name});")
        if LOW_IN_RESET.search(name) and name not in NEVER_RESET:
            lines.append(f"      else if (edge_count <= {low_until} && {name} !== 1'b0)")
            lines.append(f"        $display(\"HIGH %0d {name} %b\", edge_count, {name});")
    lines.append("    end")

    # Registers inside the level owe their reset value only once rst_n is
    # released, since their reset may pass more stages than a port's.
    if probes:
        lines.append(f"    if (edge_count >= {release_edge} && edge_count <= {check_until}) begin")
        for label, reference in probes:
            lines.append(f"      if (({reference}) === 1'bx)")
            lines.append(f"        $display(\"UNKNOWN %0d {label} %b\", edge_count, {reference});")
        lines.append("    end")
    lines += [f"    if (edge_count == {check_until}) begin",
              "      $display(\"DONE %0d\", edge_count);",
              "      $finish;",
              "    end",
              "  end", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return release_edge, check_from, low_until, check_until


def find_instance(modules, top, name):
    """Instance named as in a flat netlist (u_commit/name), in a flat or a
    hierarchical netlist: the instance names of its scope and the instance,
    or None."""
    module = modules.get(top)
    scope = []
    rest = name
    while module is not None:
        instances = {inst.name.replace("\\", ""): inst for inst in module.instances}
        if rest in instances:
            return scope, instances[rest]
        parts = rest.split("/")
        module = None
        for count in range(len(parts) - 1, 0, -1):
            owner = instances.get("/".join(parts[:count]))
            if owner and owner.cell in modules:
                scope.append(owner.name)
                module = modules[owner.cell]
                rest = "/".join(parts[count:])
                break
    return None


def register_probes(netlist_path, top, names, models):
    """Bench references to every output of the named registers, and the names
    not found."""
    modules = netlist.read_verilog(netlist_path)
    cells = netlist.read_verilog(models)
    probes = []
    missing = []
    for name in names:
        found = find_instance(modules, top, name)
        if found is None:
            missing.append(name)
            continue
        scope, inst = found
        if inst.cell not in cells:
            raise CheckError(f"register {name} is a {inst.cell}, which has no cell model")
        outputs = [pin for pin, direction in cells[inst.cell].ports.items() if direction == "output"]
        reference = "dut." + "".join(identifier(part) + "." for part in scope + [inst.name])
        probes += [(f"{name}/{pin}", reference + pin) for pin in outputs]
    return probes, missing


def identifier(name):
    """A Verilog identifier, escaped where it must be."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def kit_sram_model(work):
    """The kit's bank model without its specify block, which Icarus cannot
    parse (an edge path with no data source)."""
    source = netlist.require_file(os.path.join(KIT_VERILOG, "fakeram_256x128.v"), "kit SRAM model")
    with open(source) as handle:
        text = handle.read()
    text, count = re.subn(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.DOTALL)
    if count != 1:
        raise CheckError(f"expected one specify block in {source}, found {count}")
    target = os.path.join(work, "fakeram_256x128.v")
    with open(target, "w") as handle:
        handle.write(f"// Copy of {source} without its specify block, by tests/xprop/reset_xprop.py\n")
        handle.write(text)
    return target


def apply_edits(case_path, work):
    """Copy of the RTL with the edits of a case, for a check that must fail."""
    with open(case_path) as handle:
        case = json.load(handle)
    copy = os.path.join(work, "rtl_copy")
    if os.path.isdir(copy):
        shutil.rmtree(copy)
    edited = {}
    for edit in case["edits"]:
        source = os.path.join(ROOT, edit["file"])
        target = os.path.join(copy, edit["file"])
        if target not in edited:
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(netlist.require_file(source, "file to edit"), target)
            edited[target] = True
        with open(target) as handle:
            text = handle.read()
        count = text.count(edit["find"])
        if count != 1:
            raise CheckError(f"edit of {edit['file']} matches {count} times, expected once")
        with open(target, "w") as handle:
            handle.write(text.replace(edit["find"], edit["replace"]))
    return copy, case.get("description", "")


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of one level")
    parser.add_argument("--level", required=True, choices=sorted(RESET_LATENCY))
    parser.add_argument("--view", default="rtl", choices=["rtl", "netlist"])
    parser.add_argument("--netlist", help="netlist (.v) or database (.odb), default build/LEVEL/1_synth.v")
    parser.add_argument("--partition", help="partition netlist or database for the top,"
                        " default build/so_cluster/1_synth.v")
    parser.add_argument("--edit", help="case of RTL edits applied to a copy (a check that must fail)")
    parser.add_argument("--design", help="design description, default designs/LEVEL.json")
    parser.add_argument("--patch", help="ECO patch whose new registers must also be known after reset"
                        " (netlist view)")
    parser.add_argument("--reset-cycles", type=int, default=RESET_CYCLES)
    parser.add_argument("--after", type=int, default=40, help="cycles checked after the release")
    parser.add_argument("--out", default=None, help="work folder")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool run")
    args = parser.parse_args()

    started = time.time()
    name = f"{args.level}_{args.view}" + ("_edited" if args.edit else "")
    work = os.path.abspath(args.out or os.path.join(ROOT, "build", "checks", "xprop", name))
    os.makedirs(work, exist_ok=True)
    latency = RESET_LATENCY[args.level]

    try:
        design_path = args.design or os.path.join(ROOT, "designs", f"{args.level}.json")
        with open(netlist.require_file(design_path, "design description")) as handle:
            design = json.load(handle)
        rtl = [os.path.join(ROOT, path) for path in design["files"]]
        top_source = [path for path in rtl if os.path.basename(path) == f"{args.level}.sv"]
        ports = rtl_ports(netlist.require_file(top_source[0] if top_source else "", "top RTL"), args.level)
        sram_models = [netlist.require_file(os.path.join(ROOT, "sim", "fakeram7_64x256.sv"), "SRAM model"),
                       kit_sram_model(work)]

        description = ""
        probes = []
        missing = []
        if args.view == "rtl":
            if args.patch:
                raise CheckError("--patch applies to the netlist view only")
            if args.edit:
                copy, description = apply_edits(args.edit, work)
                rtl = [os.path.join(copy, os.path.relpath(path, ROOT))
                       if os.path.isfile(os.path.join(copy, os.path.relpath(path, ROOT))) else path
                       for path in rtl]
            files = rtl + [netlist.require_file(os.path.join(ROOT, "sim", "ICGx1_ASAP7_75t_R.sv"),
                                                "clock gate model")] + sram_models
        else:
            if args.edit:
                raise CheckError("--edit applies to the RTL view only")
            gates = [netlist.netlist_from_database(
                args.netlist or os.path.join(ROOT, "build", args.level, "1_synth.v"), work, args.timeout)]
            if args.level == "tropea_so":
                gates.append(netlist.netlist_from_database(
                    args.partition or os.path.join(ROOT, "build", "so_cluster", "1_synth.v"),
                    work, args.timeout))
            models = netlist.write_cell_models(netlist.cells_used(gates), work, args.timeout)
            files = gates + [models] + sram_models
            if args.patch:
                probes, missing = register_probes(gates[0], args.level, netlist.patch_registers(args.patch),
                                                  models)

        bench = os.path.join(work, "xprop_bench.sv")
        release_edge, check_from, low_until, check_until = write_bench(
            bench, args.level, ports, args.reset_cycles, latency, args.after, probes)
        image = os.path.join(work, "xprop_bench.vvp")
        build_seconds = netlist.run(["iverilog", "-g2012", "-s", "xprop_bench", "-o", image] + files + [bench],
                                    os.path.join(work, "iverilog.log"), args.timeout)
        log_path = os.path.join(work, "simulation.log")
        run_seconds = netlist.run(["vvp", "-n", image], log_path, args.timeout)
        with open(log_path) as handle:
            output = handle.read().splitlines()
    except CheckError as error:
        fail(f"reset xprop {args.level} {args.view}: {error}", 2)

    if args.view == "rtl":
        say("Coverage: RTL, which is X-optimistic. An if or case on an unknown value takes a branch,"
            " so a register that is unknown can still look reset. The netlist view is stricter.")
    else:
        say("Coverage: gate netlist with cell functions from Liberty. Gates pass X as Verilog"
            " operators do, which is pessimistic where an unknown reconverges.")
    if description:
        say(f"Edited copy of the RTL: {description}")
    say(f"rst_n low at edges 1 to {release_edge - 1}, high from edge {release_edge};"
        f" outputs checked after edges {check_from} to {check_until}, reset values until {low_until}")

    unknown = {}
    high = {}
    for line in output:
        fields = line.split()
        if len(fields) == 4 and fields[0] in ("UNKNOWN", "HIGH"):
            found = unknown if fields[0] == "UNKNOWN" else high
            entry = found.setdefault(fields[2], [int(fields[1]), int(fields[1]), fields[3]])
            entry[1] = int(fields[1])
    finished = any(line.startswith("DONE") for line in output)
    checked = [name for direction, _, name in ports
               if direction == "output" and CONTROL.search(name) and name not in NOTED]
    say(f"checked outputs ({len(checked)}): {' '.join(checked)}")
    if args.patch:
        say(f"checked register outputs of {args.patch} after edges {release_edge} to {check_until}"
            f" ({len(probes)}): {' '.join(label for label, _ in probes)}")
    reported = [name for direction, _, name in ports if direction == "output" and name in NOTED]
    if reported:
        say(f"reported only: {' '.join(reported)}")
    say(f"Icarus build {build_seconds:.0f} s, run {run_seconds:.0f} s, total {time.time() - started:.0f} s")

    problems = []
    if not finished:
        problems.append("the simulation ended before its last checked cycle")
    for port, (first, last, value) in sorted(unknown.items()):
        text = f"{port} unknown after edges {first} to {last} (first value {value})"
        if port in NOTED:
            say(f"note: {text}, allowed in function mode")
        else:
            problems.append(text)
    for name in missing:
        problems.append(f"register {name} of {args.patch} is not in the netlist")
    for port, (first, last, value) in sorted(high.items()):
        problems.append(f"{port} not low in reset after edges {first} to {last} (value {value})")
    if problems:
        for problem in problems:
            say(f"FAIL {args.level} {args.view}: {problem}")
        sys.exit(1)
    registers = f" and {len(probes)} register outputs" if probes else ""
    say(f"PASS reset xprop {args.level} {args.view}: {len(checked)} control outputs{registers}"
        f" known from edge {check_from} to {check_until}")


if __name__ == "__main__":
    main()
