#!/usr/bin/env python3
# =============================================================================
# eco_patch.py : functional patch from a resynthesised module
# =============================================================================

import argparse
import collections
import glob
import gzip
import random
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
WIDTH = 8192
SEGMENT = 64
MASK = (1 << WIDTH) - 1
BIASES = (0.5, 0.5, 0.03, 0.97, 0.2, 0.8)


# -----------------------------------------------------------------------------
# Liberty functions
# -----------------------------------------------------------------------------

def read_functions(patterns):
    functions = {}
    for pattern in patterns:
        for path in sorted(glob.glob(pattern)):
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
            for cell in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', text):
                name = cell.group(1)
                end = text.find("\n  cell", cell.end())
                body = text[cell.end():end if end > 0 else len(text)]
                pins = {}
                for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body):
                    pins[pin.group(1)] = pin.group(2)
                if pins:
                    functions.setdefault(name, pins)
    return functions


def evaluator(expression):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"([A-Za-z_]\w*)'", r"~\1", python)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", python)))
    code = compile(python, "<liberty>", "eval")
    return names, code


# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|\\\S+\s|[^()\s]*)\s*\)", re.S)
KEYWORDS = {"module", "input", "output", "wire", "assign", "inout", "endmodule"}


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_modules(path):
    text = open(path).read()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for block in re.finditer(r"module\s+(\\\S+|\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S):
        name = unescape(block.group(1))
        body = block.group(3)
        ports = {}
        for decl in re.finditer(r"^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\\\S+|\w+)\s*;", body, re.M):
            width = decl.group(2)
            port = unescape(decl.group(3))
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{port}[{bit}]"] = decl.group(1)
            else:
                ports[port] = decl.group(1)
        instances = []
        for match in INSTANCE.finditer(body):
            cell, instance, connections = match.groups()
            if cell in KEYWORDS:
                continue
            pins = {}
            for connection in CONNECTION.finditer(connections):
                pins[connection.group(1)] = connection.group(2).strip()
            instances.append((unescape(cell), unescape(instance), pins))
        assigns = re.findall(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", body, re.M)
        modules[name] = (ports, instances, [(unescape(a), unescape(b)) for a, b in assigns])
    return modules


def bus_bits(value):
    value = value.strip()
    if value.startswith("{"):
        return [unescape(part) for part in re.findall(r"\\\S+|[\w\[\]']+", value[1:-1])]
    return [unescape(value)]


def flatten(modules, top):
    """Instances as {name: (cell, {pin: net})}, with hierarchical names."""
    flat = {}
    aliases = {}

    def walk(module, prefix, bindings):
        ports, instances, assigns = modules[module]

        def net_name(local):
            local = unescape(local)
            if local in bindings:
                return bindings[local]
            return prefix + local

        for left, right in assigns:
            aliases[net_name(left)] = net_name(right)
        for cell, instance, pins in instances:
            if cell in modules:
                child_ports = modules[cell][0]
                inner = {}
                for pin, value in pins.items():
                    bits = bus_bits(value)
                    names = [name for name in child_ports if name == pin or name.startswith(pin + "[")]
                    names.sort(key=lambda name: -int(name[len(pin) + 1:-1]) if "[" in name[len(pin):] else 0)
                    for name, bit in zip(names, bits):
                        inner[name] = net_name(bit)
                walk(cell, prefix + instance + "/", inner)
            else:
                flat[prefix + instance] = (cell, {pin: net_name(value) for pin, value in pins.items()})

    walk(top, "", {port: port for port in modules[top][0]})
    return flat, aliases


def read_flat(path):
    text = open(path).read()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, instance, connections = match.groups()
        if cell in KEYWORDS:
            continue
        pins = {}
        for connection in CONNECTION.finditer(connections):
            pins[connection.group(1)] = unescape(connection.group(2))
        instances[unescape(instance)] = (cell, pins)
    return instances


def register_name(instance):
    return instance.split("$")[0]


def is_register(cell):
    return cell.startswith(("DFF", "SDF"))


# -----------------------------------------------------------------------------
# Signatures
# -----------------------------------------------------------------------------

class Circuit:
    def __init__(self, instances, functions, sources):
        self.instances = instances
        self.functions = functions
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.sources = sources
        self.substitute = False
        self.values = {}
        self.compiled = {}

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.sources(current, self)
            if source is not None:
                self.values[current] = source & MASK
                stack.pop()
                continue
            if current not in self.driver:
                raise KeyError(f"net {current} has no driver and no source")
            instance, pin = self.driver[current]
            cell, pins = self.instances[instance]
            inputs = [pins[name] for name in self.inputs(cell, pin) if name in pins]
            missing = [net for net in inputs if net not in self.values]
            if missing:
                stack.extend(missing)
                continue
            names, code = self.compiled_function(cell, pin)
            scope = {name: self.values[pins[name]] if name in pins else 0 for name in names}
            self.values[current] = eval(code, {}, scope) & MASK
            stack.pop()
        return self.values[net]

    def compiled_function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            self.compiled[key] = evaluator(self.functions[cell][pin])
        return self.compiled[key]

    def inputs(self, cell, pin):
        return self.compiled_function(cell, pin)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="flat netlist of the routed top")
    parser.add_argument("--new", required=True, help="netlist of the resynthesised module")
    parser.add_argument("--module", required=True, help="module name")
    parser.add_argument("--instance", required=True, help="its instance in the top")
    parser.add_argument("--top-rtl", required=True, help="top RTL with the instance's port map")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--same", nargs="*", default=[], help="TOP_NET=PORT for nets that the flat netlist merged")
    parser.add_argument("--kept", nargs="*", default=[], help="module nets that both netlists keep by name")
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    random.seed(args.seed)
    prefix = args.instance + "/"

    # Port map of the instance: top signal -> module port
    rtl = open(args.top_rtl).read()
    block = re.search(r"\b%s\s+%s\s*\((.*?)\);" % (args.module, args.instance), rtl, re.S).group(1)
    port_of = {}
    for port, signal in re.findall(r"\.(\w+)\s*\(\s*(\w+)\s*\)", block):
        port_of[signal] = port

    # Base netlist, flat
    base = read_flat(args.base)
    for name, (cell, pins) in base.items():
        if cell not in functions and not is_register(cell) and not cell.startswith(("ICG", "TAP", "FILL", "DECAP")):
            if name.startswith(prefix):
                sys.exit(f"no function for {cell} ({name})")

    # New netlist, flattened from the module down
    modules = read_modules(args.new)
    new, aliases = flatten(modules, args.module)
    module_ports = modules[args.module][0]

    variables = {}

    def variable(key):
        # Each segment of the vectors draws a variable's bits with a bias of
        # its own, so that long carries and wide compares also toggle.
        if key not in variables:
            value = 0
            for segment in range(WIDTH // SEGMENT):
                bias = random.choice(BIASES)
                bits = 0
                for bit in range(SEGMENT):
                    bits = (bits << 1) | (random.random() < bias)
                value = (value << SEGMENT) | bits
            variables[key] = value
        return variables[key]

    def is_buffer(cell):
        return cell.startswith("BUF")

    # Base sources: register outputs, module inputs (named top signals) and
    # constants; buffers and gates outside the instance pass through
    def base_source(net, circuit):
        if circuit.substitute and net in kept_base:
            return new_circuit.value(kept_base[net])
        if net not in circuit.driver:
            return variable(("net", net))
        instance, pin = circuit.driver[net]
        cell, pins = circuit.instances[instance]
        if is_register(cell):
            if not instance.startswith(prefix):
                return variable(("net", net))
            local = register_name(instance)[len(prefix):]
            state = variable(("reg", same_register.get(local, local)))
            return ~state if pin == "QN" else state
        if cell.startswith("TIELO"):
            return 0
        if cell.startswith("TIEHI"):
            return MASK
        if cell.startswith("ICG") or cell not in functions:
            return variable(("other", instance, pin))
        if not instance.startswith(prefix) and not is_buffer(cell):
            return variable(("net", net))
        return None

    # Top net that carries a module input: the port map, or a merged name
    net_of = {}
    for signal, port in port_of.items():
        for name in module_ports:
            if name == port or name.startswith(port + "["):
                net_of.setdefault(name, signal + name[len(port):])
    base_nets = {net for cell, pins in base.values() for net in pins.values()}
    for pair in args.same:
        signal, port = pair.split("=")
        for name in module_ports:
            if name == port or name.startswith(port + "["):
                top = signal + name[len(port):]
                if top not in base_nets or (name in net_of and net_of[name] in base_nets):
                    continue
                net_of[name] = top

    def new_source(net, circuit):
        while net in aliases:
            net = aliases[net]
        if net in module_ports and module_ports[net] == "input":
            top = net_of.get(net)
            if top is not None and (top in base_circuit.driver or top in base_circuit.loads):
                return base_circuit.value(top)
            return variable(("port", net))
        if net in ("1'h0", "1'b0"):
            return 0
        if net in ("1'h1", "1'b1"):
            return MASK
        if net not in circuit.driver:
            return variable(("port", net))
        instance, pin = circuit.driver[net]
        cell, pins = circuit.instances[instance]
        if is_register(cell):
            name = register_name(instance)
            state = variable(("reg", new_same.get(name, same_register.get(name, name))))
            return ~state if pin == "QN" else state
        if cell.startswith("TIELO"):
            return 0
        if cell.startswith("TIEHI"):
            return MASK
        if cell.startswith("ICG"):
            return variable(("other", instance, pin))
        return None

    same_register = {}
    new_same = {}
    base_circuit = Circuit(base, functions, base_source)
    new_circuit = Circuit(new, functions, new_source)

    # Kept nets stand in both netlists under the module's own name. The base
    # is simulated with the new values on them, as it will run once their
    # loads are moved to the new drivers, and the plain base beside it.
    kept_base = {}
    for local in sorted(set(new_circuit.driver) | set(aliases)):
        if any(local == name or local.startswith(name + "[") for name in args.kept):
            if prefix + local in base_circuit.driver:
                source = local
                while source in aliases:
                    source = aliases[source]
                kept_base[prefix + local] = source
    missing_kept = [name for name in args.kept
                    if not any(net == prefix + name or net.startswith(prefix + name + "[") for net in kept_base)]
    if missing_kept:
        sys.exit(f"kept nets missing from a netlist: {' '.join(missing_kept)}")
    base_circuit.substitute = True
    plain_circuit = Circuit(base, functions, base_source)

    # Registers that synthesis merged or that repair cloned differently in
    # the two netlists are matched by their next state.
    def register_inputs(instances, strip):
        found = {}
        for name, (cell, pins) in instances.items():
            if is_register(cell) and (not strip or name.startswith(prefix)):
                found[register_name(name[len(prefix):] if strip else name)] = pins["D"]
        return found
    base_registers = register_inputs(base, True)
    new_registers = register_inputs(new, False)
    by_next = {}
    for name in sorted(set(new_registers)):
        by_next.setdefault(new_circuit.value(new_registers[name]), name)
    for name in sorted(set(base_registers) - set(new_registers)):
        match = by_next.get(base_circuit.value(base_registers[name]))
        if match is not None:
            same_register[name] = match
    for name in sorted(set(new_registers) - set(base_registers)):
        match = None
        value = new_circuit.value(new_registers[name])
        for other in sorted(set(base_registers)):
            if base_circuit.value(base_registers[other]) == value and other != name:
                match = other
                break
        if match is not None:
            same_register[name] = same_register.get(match, match)
    print("registers matched by next state:", same_register)
    base_circuit.values.clear()
    new_circuit.values.clear()
    plain_circuit.values.clear()

    # Synthesis names the registers of a merged array differently from run
    # to run, so a name can stand for another register in each netlist. A
    # register whose next state also holds its own value is matched with its
    # own output as one shared variable, in rounds, because one pair found
    # can let the registers behind it match.
    def register_pins(instances, strip):
        found = {}
        for name, (cell, pins) in instances.items():
            if is_register(cell) and (not strip or name.startswith(prefix)):
                found[register_name(name[len(prefix):] if strip else name)] = pins
        return found
    base_pins = register_pins(base, True)
    new_pins = register_pins(new, False)
    own = variable(("own",))

    def own_next(circuit, pins):
        saved = circuit.values
        circuit.values = {}
        for pin, value in (("Q", own), ("QN", ~own & MASK)):
            if pin in pins:
                circuit.values[pins[pin]] = value
        try:
            return circuit.value(pins["D"])
        finally:
            circuit.values = saved

    def unpaired(name):
        return new_same.get(name, "new ").startswith("new ")

    for _ in range(4):
        taken = set(new_same.values())
        base_open = [name for name in sorted(base_pins)
                     if name not in same_register and name not in taken and
                     (name not in new_pins or name in new_same or
                      base_circuit.value(base_pins[name]["D"]) != new_circuit.value(new_pins[name]["D"]))]
        new_open = [name for name in sorted(new_pins)
                    if name not in same_register and unpaired(name) and
                    (name not in base_pins or name in new_same or name in base_open)]
        signatures = collections.defaultdict(list)
        for name in new_open:
            signatures[own_next(new_circuit, new_pins[name])].append(name)
        # Registers with one signature hold equal values from reset on, so a
        # group of them pairs in name order when both sides have as many.
        base_groups = collections.defaultdict(list)
        for name in base_open:
            base_groups[own_next(base_circuit, base_pins[name])].append(name)
        found = {}
        for signature, names in base_groups.items():
            match = signatures.get(signature, [])
            if len(match) == len(names):
                for new_name, base_name in zip(match, names):
                    if new_name != base_name:
                        found[new_name] = base_name
        if not found:
            break
        new_same.update(found)
        # A new register that lost its base namesake gets a variable of its own
        for name in set(found.values()):
            if name in new_pins and unpaired(name):
                new_same[name] = "new " + name
        base_circuit.values.clear()
        new_circuit.values.clear()
        plain_circuit.values.clear()
    print("registers matched with their own value shared:", len([name for name, value in new_same.items()
                                                               if not value.startswith("new ")]))

    # Endpoints: register D, clock gate enables, module outputs
    def endpoints(instances, strip):
        found = {}
        for name, (cell, pins) in instances.items():
            if strip and not name.startswith(prefix):
                continue
            local = name[len(prefix):] if strip else name
            if is_register(cell):
                found[("reg", register_name(local))] = (name, "D", pins["D"])
            elif cell.startswith("ICG"):
                gate = re.sub(r"_copy\d+$", "", local)
                found.setdefault(("gate", gate), [])
                found[("gate", gate)].append((name, "ENA", pins["ENA"]))
        return found

    base_ends = endpoints(base, True)
    new_ends = endpoints(new, False)
    def base_key(key):
        if key[0] != "reg" or key[1] not in new_same:
            return key
        name = new_same[key[1]]
        return None if name.startswith("new ") else ("reg", name)

    # An endpoint whose new cone reaches a register that the base lacks has
    # changed, even where the vectors never show it: wide carries differ
    # too rarely.
    new_only = {register_name(name) for name, (cell, pins) in new.items()
                if is_register(cell) and register_name(name) not in same_register
                and base_key(("reg", register_name(name))) not in base_ends}

    def reaches_new_register(net, stop=frozenset()):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            while current in aliases:
                current = aliases[current]
            if current in seen or current in stop or current not in new_circuit.driver:
                continue
            seen.add(current)
            instance, pin = new_circuit.driver[current]
            cell, pins = new[instance]
            if is_register(cell):
                if register_name(instance) in new_only:
                    return True
                continue
            if cell.startswith("ICG"):
                continue
            stack.extend(value for name, value in pins.items() if name not in OUTPUTS)
        return False

    # A kept net has changed where its value differs or its new cone reaches
    # the new register. Endpoints behind it are judged with its new value.
    kept_local = frozenset(kept_base.values())
    changed_kept = []
    for net, local in sorted(kept_base.items()):
        if plain_circuit.value(net) != new_circuit.value(local) or reaches_new_register(local):
            changed_kept.append((net, local))
    print("kept nets changed:", " ".join(local for _, local in changed_kept) or "none")

    changed = []
    added = []
    for key, end in sorted(new_ends.items()):
        ends = end if isinstance(end, list) else [end]
        new_value = new_circuit.value(ends[0][2])
        partner_key = base_key(key)
        if partner_key not in base_ends:
            added.append((key, ends[0]))
            continue
        base_list = base_ends[partner_key] if isinstance(base_ends[partner_key], list) else [base_ends[partner_key]]
        structural = reaches_new_register(ends[0][2], kept_local)
        for base_end in base_list:
            if structural or base_circuit.value(base_end[2]) != new_value:
                changed.append((key, base_end, ends[0]))
    groups = collections.Counter(re.sub(r"\[\d+\]", "[]", key[1]) for key, _, _ in changed)
    print("changed endpoints:", dict(groups))
    missing = sorted(key for key in set(base_ends) - {base_key(key) for key in new_ends}
                     if key[1] not in same_register)
    print(f"endpoints: {len(new_ends)} new, {len(base_ends)} base, {len(changed)} changed, "
          f"{len(added)} added, {len(missing)} only in the base")
    for key in missing:
        print(f"  only in the base: {key}")

    # Base nets by value, the root of each buffer tree first. A changed kept
    # net and every net behind it take their new values only through the
    # patch, so no new gate may read them.
    behind_kept = set()
    stack = [net for net, _ in changed_kept]
    while stack:
        net = stack.pop()
        if net in behind_kept:
            continue
        behind_kept.add(net)
        for instance, pin in base_circuit.loads.get(net, []):
            cell, pins = base[instance]
            if is_register(cell) or cell.startswith("ICG"):
                continue
            stack.extend(value for name, value in pins.items() if name in OUTPUTS)
    by_value = {}
    for net in list(base_circuit.driver):
        if net in behind_kept:
            continue
        instance, pin = base_circuit.driver[net]
        cell = base[instance][0]
        if not instance.startswith(prefix) and not is_register(cell):
            continue
        try:
            value = base_circuit.value(net)
        except KeyError:
            continue
        rank = 1 if is_buffer(cell) else 0
        if value not in by_value or rank < by_value[value][0]:
            by_value[value] = (rank, net)
    for port, direction in module_ports.items():
        if direction != "input":
            continue
        value = new_circuit.value(port)
        if value not in by_value:
            for signal, name in port_of.items():
                if name == port.split("[")[0]:
                    net = signal + port[len(name):]
                    if net in base_circuit.driver:
                        by_value[value] = (2, net)

    # Patch: new gates for values the base lacks
    cells = []
    connections = []
    made = {}
    counter = [0]

    def resolve(net):
        while net in aliases:
            net = aliases[net]
        value = new_circuit.value(net)
        if value in by_value:
            return by_value[value][1]
        if value == 0 or value == MASK:
            raise SystemExit(f"constant {net} has no base net")
        if net in made:
            return made[net]
        instance, pin = new_circuit.driver[net]
        cell, pins = new[instance]
        label = f"eco_{counter[0]}"
        counter[0] += 1
        output = f"{prefix}{label}_net"
        made[net] = output
        if is_register(cell):
            master = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", cell)
            name = prefix + instance
            cells.append((name, master, "register"))
        else:
            name = prefix + label
            cells.append((name, cell, "gate"))
        for input_pin, input_net in pins.items():
            if input_pin in OUTPUTS:
                continue
            if is_register(cell) and input_pin == "CLK":
                continue
            connections.append((name, input_pin, resolve(input_net)))
        connections.append((name, pin, output))
        return output

    rewired = []
    for key, base_end, new_end in changed:
        rewired.append((base_end[0], base_end[1], resolve(new_end[2]), base_end[2]))

    # Every load of a changed kept net moves to its new driver
    for net, local in changed_kept:
        driver = resolve(local)
        for instance, pin in sorted(base_circuit.loads.get(net, [])):
            rewired.append((instance, pin, driver, net))

    for key, new_end in added:
        if key[0] == "reg":
            resolve(new_circuit.instances[new_end[0]][1].get("QN") or new_circuit.instances[new_end[0]][1]["Q"])

    # Base cells left without a load
    loads = {net: set(pins) for net, pins in base_circuit.loads.items()}
    for instance, pin, net in connections:
        loads.setdefault(net, set()).add((instance, pin))
    for instance, pin, net, old in rewired:
        loads[old].discard((instance, pin))
        loads.setdefault(net, set()).add((instance, pin))
    removed = []
    queue = [old for _, _, _, old in rewired]
    while queue:
        net = queue.pop()
        if loads.get(net) or net not in base_circuit.driver:
            continue
        instance, pin = base_circuit.driver[net]
        cell, pins = base[instance]
        if is_register(cell) or instance in removed:
            continue
        outputs = [value for name, value in pins.items() if name in OUTPUTS]
        if any(loads.get(output) for output in outputs):
            continue
        removed.append(instance)
        for name, value in pins.items():
            if name not in OUTPUTS:
                loads[value].discard((instance, name))
                queue.append(value)

    # A removed cell keeps its pins as they were
    rewired = [entry for entry in rewired if entry[0] not in removed]

    with open(args.out, "w") as handle:
        for name, master, kind in cells:
            handle.write(f"cell {name} {master} {kind}\n")
        for instance, pin, net in connections:
            handle.write(f"connect {instance} {pin} {net}\n")
        for instance, pin, net, old in rewired:
            handle.write(f"rewire {instance} {pin} {net} {old}\n")
        for instance in removed:
            handle.write(f"remove {instance}\n")
    print(f"patch: {len(cells)} cells added, {len(rewired)} pins rewired, {len(removed)} cells removed")
    for key, base_end, new_end in changed:
        print(f"  changed {key[0]} {key[1]} at {base_end[0]}/{base_end[1]}")
    for net, local in changed_kept:
        print(f"  changed kept net {local}: {len(base_circuit.loads.get(net, []))} loads moved")
    for key, new_end in added:
        print(f"  added {key[0]} {key[1]}")


if __name__ == "__main__":
    main()
