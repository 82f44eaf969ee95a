#!/usr/bin/env python3
# =============================================================================
# scan_shift.py : shift patterns through every scan chain of a level
# =============================================================================

import argparse
import os
import random
import re
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from netlist import CheckError, fail, say  # noqa: E402

SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP = re.compile(r"^DLL")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
REGISTER = re.compile(r"^(DFF|DHL|DLL|SDF)")

MACRO_STUBS = """module fakeram_256x128 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [127:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [127:0] wd_in;
  input clk;
  input ce_in;
  assign rd_out = 128'b0;
endmodule

module fakeram7_64x256 (rd_out, addr_in, we_in, wd_in, clk, ce_in);
  output [255:0] rd_out;
  input [5:0] addr_in;
  input we_in;
  input [255:0] wd_in;
  input clk;
  input ce_in;
  assign rd_out = 256'b0;
endmodule
"""


# =============================================================================
# Chain tracing
# =============================================================================

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = 0
        self.members = []
        self.inversions = 0
        self.blocks = []
        self.last = None
        self.end = None
        self.error = None

    @property
    def polarity(self):
        return self.inversions & 1


def pin_directions(modules):
    directions = {}
    for module in modules.values():
        directions[module.name] = {port: direction for port, direction in module.ports.items()}
    directions["$assign"] = {"A": "input", "Y": "output"}
    return directions


def bit_index(name):
    return int(name.split("[")[1][:-1]) if "[" in name else 0


def trace(module, directions, block_chains):
    """Follow each chain from scan_in[k] through buffers, inverters, scan
    flip-flops, lock-up latches and the chains of hardened blocks."""
    loads = defaultdict(list)
    for inst in module.instances:
        cell_pins = directions.get(inst.cell)
        if cell_pins is None:
            raise CheckError(f"no model for cell {inst.cell} of {inst.name}")
        for pin, net in inst.pins.items():
            if cell_pins.get(pin.split("[")[0]) == "input":
                loads[net].append((inst, pin))
    for bit in module.port_bits("output"):
        loads[bit].append((None, bit))

    def next_elements(net):
        found = []
        pending = [(net, 0)]
        visited = set()
        while pending:
            net, inverted = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for inst, pin in loads.get(net, []):
                if inst is None:
                    if pin.startswith("scan_out["):
                        found.append((None, pin, inverted))
                elif inst.cell == "$assign" or BUFFER.match(inst.cell):
                    pending.append((inst.pins.get("Y"), inverted))
                elif INVERTER.match(inst.cell):
                    pending.append((inst.pins.get("Y"), inverted ^ 1))
                elif SCAN_FLOP.match(inst.cell) and pin == "SI":
                    found.append((inst, pin, inverted))
                elif LOCKUP.match(inst.cell) and pin == "D":
                    found.append((inst, pin, inverted))
                elif inst.cell in block_chains and pin.startswith("scan_in["):
                    found.append((inst, pin, inverted))
        return found

    scan_inputs = module.bits("scan_in") if "scan_in" in module.ports else []
    chains = []
    on_chain = set()
    block_use = defaultdict(int)
    for bit in sorted(scan_inputs, key=bit_index):
        chain = Chain(bit_index(bit))
        chains.append(chain)
        net = bit
        where = bit
        while True:
            found = next_elements(net)
            if not found:
                chain.error = f"cut after {where}: its output reaches no scan element"
                break
            if len(found) > 1:
                names = ", ".join((inst.name if inst else "port") + "/" + pin for inst, pin, _ in found)
                chain.error = f"forks after {where} into {names}"
                break
            inst, pin, inverted = found[0]
            chain.inversions += inverted
            if inst is None:
                chain.end = pin
                break
            key = (inst.name, pin) if inst.cell in block_chains else inst.name
            if key in on_chain:
                chain.error = f"loops back to {inst.name}"
                break
            on_chain.add(key)
            if SCAN_FLOP.match(inst.cell):
                chain.flops += 1
                chain.members.append(inst.name)
                chain.inversions += 1
                chain.last = "flop"
                net = inst.pins.get("QN")
            elif LOCKUP.match(inst.cell):
                chain.last = "latch"
                net = inst.pins.get("Q")
            else:
                inner = bit_index(pin)
                block = block_chains[inst.cell][inner]
                chain.flops += block.flops
                chain.inversions += block.inversions
                chain.blocks.append(f"{inst.name}/{inner}")
                block_use[(inst.name, inner)] += 1
                chain.last = "block"
                net = inst.pins.get(f"scan_out[{inner}]")
            where = inst.name
            if net is None:
                chain.error = f"cut at {inst.name}: its scan output is open"
                break

    registers = [inst for inst in module.instances if REGISTER.match(inst.cell)]
    off_chain = [inst.name for inst in registers if inst.name not in on_chain]
    blocks = [inst for inst in module.instances if inst.cell in block_chains]
    unused = [f"{inst.name}/{inner}" for inst in blocks
              for inner in range(len(block_chains[inst.cell]))
              if block_use[(inst.name, inner)] != 1]
    flop_count = sum(1 for inst in registers if SCAN_FLOP.match(inst.cell))
    return chains, off_chain, unused, flop_count


def check_chains(level, chains, off_chain, unused):
    problems = []
    for chain in chains:
        if chain.error:
            problems.append(f"{level} chain {chain.index} {chain.error}")
        elif chain.end != f"scan_out[{chain.index}]":
            problems.append(f"{level} chain {chain.index} ends at {chain.end}")
        elif chain.last != "latch":
            problems.append(f"{level} chain {chain.index} has no lock-up latch at its end")
    if off_chain:
        shown = ", ".join(off_chain[:5])
        problems.append(f"{level}: {len(off_chain)} registers on no chain ({shown})")
    if unused:
        problems.append(f"{level}: block chains not used exactly once: {', '.join(unused)}")
    if not chains:
        problems.append(f"{level} has no scan_in port")
    return problems


# =============================================================================
# Shift simulation
# =============================================================================

def write_bench(path, module, pattern_file, trace_file, cycles):
    lines = ["`timescale 1ns / 1ps", "", "module scan_bench;", ""]
    connections = []
    for port in module.port_order:
        direction = module.ports[port]
        width = ""
        if port in module.widths:
            msb, lsb = module.widths[port]
            width = f"[{msb}:{lsb}] "
        if direction == "input":
            value = "'1" if port == "scan_en" else "'0"
            lines.append(f"  logic {width}{port} = {value};")
        else:
            lines.append(f"  wire {width}{port};")
        connections.append(f"    .{port}({port})")
    chains = module.widths["scan_in"][0] + 1
    lines += [
        "",
        f"  logic [{chains - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer trace;",
        "",
        f"  {module.name} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // Drive while the clock is low, and read scan_out just ahead of the",
        "  // rising edge, when the lock-up latches show the last flops.",
        "  initial begin",
        f"    $readmemh(\"{pattern_file}\", pattern);",
        f"    trace = $fopen(\"{trace_file}\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        "      #4;",
        "      $fwrite(trace, \"%h\\n\", scan_out);",
        "      #1 clk = 1'b1;",
        "      #5 clk = 1'b0;",
        "    end",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def measure(inputs, outputs, cycles, margin):
    """Delays and polarities at which the output repeats the input."""
    input_bits = sum(bit << cycle for cycle, bit in enumerate(inputs))
    output_bits = sum(bit << cycle for cycle, bit in enumerate(outputs))
    matches = []
    for delay in range(cycles - margin + 1):
        mask = (1 << (cycles - delay)) - 1
        difference = (output_bits >> delay) ^ (input_bits & mask)
        if difference == 0:
            matches.append((delay, 0))
        elif difference == mask:
            matches.append((delay, 1))
    return matches


def simulate(module, files, chains, work, margin, seed, timeout):
    count = len(chains)
    longest = max([chain.flops for chain in chains] + [1])
    cycles = longest + margin
    generator = random.Random(seed)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(count)]
    pattern_file = os.path.join(work, "pattern.hex")
    trace_file = os.path.join(work, "scan_out.hex")
    bench = os.path.join(work, "scan_bench.sv")
    digits = (count + 3) // 4
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            word = sum(patterns[chain][cycle] << chain for chain in range(count))
            handle.write(f"{word:0{digits}x}\n")
    write_bench(bench, module, pattern_file, trace_file, cycles)
    if os.path.exists(trace_file):
        os.remove(trace_file)

    objects = os.path.join(work, "obj")
    build_seconds = netlist.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH", "-Wno-COMBDLY",
         "--timescale", "1ns/1ps", "--top-module", "scan_bench",
         "-Mdir", objects, "--build-jobs", "2", "-CFLAGS", "-O1",
         "-o", "scan_bench"] + files + [bench],
        os.path.join(work, "verilator.log"), timeout)
    run_seconds = netlist.run([os.path.join(objects, "scan_bench")],
                              os.path.join(work, "simulation.log"), timeout)
    netlist.require_file(trace_file, "scan_out trace")
    with open(trace_file) as handle:
        words = [int(line, 16) for line in handle.read().split()]
    if len(words) != cycles:
        raise CheckError(f"scan_out trace has {len(words)} cycles, expected {cycles}")
    results = []
    for chain in range(count):
        outputs = [(word >> chain) & 1 for word in words]
        results.append(measure(patterns[chain], outputs, cycles, margin))
    return results, cycles, build_seconds, run_seconds


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of one level")
    parser.add_argument("--level", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", required=True, help="netlist (.v) or database (.odb)")
    parser.add_argument("--partition", help="partition netlist or database, for a top with so_cluster blocks")
    parser.add_argument("--block", default="so_cluster", help="module name of the hardened block")
    parser.add_argument("--patch", help="ECO patch whose new registers must each be on a chain of the level")
    parser.add_argument("--out", default=None, help="work folder")
    parser.add_argument("--margin", type=int, default=256, help="cycles compared beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    args = parser.parse_args()

    started = time.time()
    work = os.path.abspath(args.out or os.path.join(netlist.ROOT, "build", "checks", "scan", args.level))
    os.makedirs(work, exist_ok=True)

    try:
        level_file = netlist.netlist_from_database(args.netlist, work, args.timeout)
        files = [level_file]
        if args.partition:
            files.append(netlist.netlist_from_database(args.partition, work, args.timeout))

        modules = {}
        for path in files:
            modules.update(netlist.read_verilog(path))
        if args.level not in modules:
            raise CheckError(f"module {args.level} not found in {level_file}")
        top = modules[args.level]
        block_cells = {inst.cell for inst in top.instances if inst.cell == args.block}
        if block_cells and args.block not in modules:
            raise CheckError(f"{args.level} holds {args.block} blocks: give --partition")

        cells = netlist.cells_used(files)
        models = netlist.write_cell_models(cells, work, args.timeout)
        stubs = os.path.join(work, "macro_stubs.v")
        with open(stubs, "w") as handle:
            handle.write(MACRO_STUBS)
        library = {}
        library.update(netlist.read_verilog(models))
        library.update(netlist.read_verilog(stubs))
        library.update(modules)
        directions = pin_directions(library)

        # partition chains first, then the level through them
        problems = []
        block_chains = {}
        if block_cells:
            block = modules[args.block]
            chains, off_chain, unused, flop_count = trace(block, directions, {})
            problems += check_chains(args.block, chains, off_chain, unused)
            block_chains[args.block] = chains
            say(f"{args.block}: {flop_count} scan flip-flops, chains of "
                + " ".join(str(chain.flops) for chain in chains))
        chains, off_chain, unused, flop_count = trace(top, directions, block_chains)
        problems += check_chains(args.level, chains, off_chain, unused)
        say(f"{args.level}: {flop_count} scan flip-flops of its own, {len(chains)} chains")

        # new registers of an ECO, each on a chain
        if args.patch:
            added = netlist.patch_registers(args.patch)
            say(f"{args.patch}: {len(added)} new registers")
            holders = {name.replace("\\", ""): chain for chain in chains for name in chain.members}
            for name in added:
                found = holders.get(name)
                if found:
                    say(f"{name}: new register on chain {found.index} of {found.flops} flip-flops")
                else:
                    problems.append(f"{args.level}: new register {name} of {args.patch} is on no chain")

        results, cycles, build_seconds, run_seconds = simulate(
            top, [models, stubs] + files, chains, work, args.margin, args.seed, args.timeout)
    except CheckError as error:
        fail(f"scan shift {args.level}: {error}", 2)

    # traced against simulated length and polarity
    say(f"{'chain':>5} {'traced':>7} {'inverting':>9} {'blocks':<18} {'shifted':>7} {'inverting':>9}  result")
    for chain, matches in zip(chains, results):
        traced = f"{chain.flops}" if not chain.error else "cut"
        traced_polarity = "-" if chain.error else "yes" if chain.polarity else "no"
        if len(matches) == 1:
            delay, polarity = matches[0]
            shifted, shown = str(delay), "yes" if polarity else "no"
            seen = f"repeats the pattern after {delay} cycles ({'inverted' if polarity else 'true'})"
        else:
            shifted, shown = ("none", "-") if not matches else ("many", "-")
            seen = "never repeats the pattern" if not matches else "repeats the pattern at several delays"
        ok = (not chain.error and len(matches) == 1
              and matches[0] == (chain.flops, chain.polarity))
        if not ok and not chain.error:
            problems.append(f"{args.level} chain {chain.index}: traced {chain.flops} flops"
                            f" ({'inverted' if chain.polarity else 'true'}), but scan_out {seen}")
        say(f"{chain.index:>5} {traced:>7} {traced_polarity:>9}"
            f" {','.join(chain.blocks) or '-':<18} {shifted:>7} {shown:>9}  {'ok' if ok else 'MISMATCH'}")
    say(f"simulation: {cycles} shift cycles, Verilator build {build_seconds:.0f} s,"
        f" run {run_seconds:.0f} s, total {time.time() - started:.0f} s")

    if problems:
        for problem in problems:
            say(f"FAIL {problem}")
        sys.exit(1)
    lengths = " ".join(str(chain.flops) for chain in chains)
    say(f"PASS scan shift {args.level}: {len(chains)} chains of {lengths} flip-flops")


if __name__ == "__main__":
    main()
