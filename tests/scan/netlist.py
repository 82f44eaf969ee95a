# =============================================================================
# netlist.py : gate netlists, ASAP7 cell models and tool runs
# =============================================================================

import gzip
import hashlib
import os
import re
import signal
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
LIBERTY_DIR = os.path.join(PLATFORM, "lib", "NLDM")
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]

CELL_NAME = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL)$")
OWN_MODEL = re.compile(r"^(ICG|DLL)")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    """A check that cannot run, reported as a failure."""


# =============================================================================
# Tool runs
# =============================================================================

def run(command, log_path, timeout, env=None):
    """Run a tool with its output in log_path. Any failure raises CheckError."""
    started = time.time()
    full_env = dict(os.environ)
    full_env["TMPDIR"] = "/tmp"
    if env:
        full_env.update(env)
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                       env=full_env, start_new_session=True)
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
        # The tool runs in its own session so that its compilers can be ended
        # together, which also keeps a stop of make from reaching them: end
        # the group on a time-out, an interrupt or a termination.
        previous = signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(128 + number))
        try:
            returncode = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")
        except BaseException:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise
        finally:
            signal.signal(signal.SIGTERM, previous)
    if returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-15:]
        raise CheckError(f"{command[0]} exited with {returncode}, see {log_path}\n  "
                         + "\n  ".join(tail))
    return time.time() - started


def require_file(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"{what} not found: {path}")
    return path


def netlist_from_database(path, out_dir, timeout=600):
    """Netlist of a placed or routed database, or the path itself if it is Verilog."""
    require_file(path, "netlist or database")
    if not path.endswith(".odb"):
        return path
    stem = os.path.basename(path)[:-4]
    digest = hashlib.sha256(os.path.abspath(path).encode()).hexdigest()[:8]
    netlist = os.path.join(out_dir, f"{stem}_{digest}.v")
    if os.path.isfile(netlist) and os.path.getmtime(netlist) > os.path.getmtime(path):
        return netlist
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_netlist.tcl")
    run(["openroad", "-no_init", "-no_splash", "-exit", script],
        os.path.join(out_dir, f"{stem}_write_netlist.log"), timeout,
        env={"NETLIST_DATABASE": os.path.abspath(path), "NETLIST_OUTPUT": netlist})
    require_file(netlist, "netlist written by OpenROAD")
    return netlist


# =============================================================================
# Structural Verilog
# =============================================================================

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[\[\]{}().,:=~#])
""", re.VERBOSE)


def tokens(text):
    return [match.group(0) for match in TOKEN.finditer(text)]


def strip_comments(text):
    """Text without comments and without the attributes that Yosys writes."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = re.sub(r"\(\*(?!\)).*?\*\)", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.widths = {}
        self.instances = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        result = []
        for port in self.port_order:
            if direction is None or self.ports[port] == direction:
                result.extend(self.bits(port))
        return result


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def parse_expression(items, position, module):
    """Bits of one connection expression, most significant first."""
    item = items[position]
    if item == "{":
        bits = []
        position += 1
        while items[position] != "}":
            if items[position] == ",":
                position += 1
                continue
            part, position = parse_expression(items, position, module)
            bits.extend(part)
        return bits, position + 1
    if "'" in item:
        width_text, value = item.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        width = int(width_text) if width_text else 32
        if base == "b" and len(digits) == width:
            return [f"1'b{digit}" for digit in digits], position + 1
        number = int(digits, {"h": 16, "d": 10, "o": 8, "b": 2}[base])
        return [f"1'b{(number >> bit) & 1}" for bit in range(width - 1, -1, -1)], position + 1
    name = net_name(item)
    position += 1
    if position < len(items) and items[position] == "[":
        if items[position + 2] == ":":
            msb, lsb = int(items[position + 1]), int(items[position + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position + 5
        return [f"{name}[{items[position + 1]}]"], position + 3
    return module.bits(name), position


def parse_declaration(module, items):
    direction = items[0]
    position = 1
    width = None
    if items[position] in ("reg", "wire", "logic"):
        position += 1
    if items[position] == "[":
        width = (int(items[position + 1]), int(items[position + 3]))
        position += 5
    for item in items[position:]:
        if item == ",":
            continue
        name = net_name(item)
        if width is not None:
            module.widths[name] = width
        if direction in ("input", "output", "inout"):
            module.ports[name] = direction


def parse_instance(module, items):
    cell = net_name(items[0])
    name = net_name(items[1])
    pins = {}
    position = 3
    while position < len(items) and items[position] != ")":
        if items[position] == ",":
            position += 1
            continue
        if items[position] != ".":
            raise CheckError(f"cannot read the connections of {name} in {module.name}")
        pin = items[position + 1]
        position += 3
        if items[position] == ")":
            position += 1
            continue
        bits, position = parse_expression(items, position, module)
        position += 1
        if len(bits) == 1:
            pins[pin] = bits[0]
        else:
            for index, bit in enumerate(bits):
                pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
    module.instances.append(Instance(cell, name, pins))


def read_verilog(path):
    """Modules of a structural Verilog file, by name."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = strip_comments(handle.read())
    modules = {}
    module = None
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement or statement.startswith("`"):
            continue
        items = tokens(statement)
        if not items:
            continue
        keyword = items[0]
        if keyword == "module":
            module = Module(net_name(items[1]))
            modules[module.name] = module
            if "(" in items:
                start = items.index("(")
                module.port_order = [net_name(item) for item in items[start + 1:]
                                     if item not in (",", ")")]
        elif module is None:
            continue
        elif keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            parse_declaration(module, items)
        elif keyword == "assign":
            equal = items.index("=")
            left, _ = parse_expression(items, 1, module)
            right, _ = parse_expression(items, equal + 1, module)
            for target, source in zip(left, right):
                module.instances.append(Instance("$assign", f"assign {target}",
                                                 {"A": source, "Y": target}))
        elif keyword in ("always", "initial", "parameter", "localparam", "specify"):
            continue
        elif len(items) > 2 and items[2] == "(":
            parse_instance(module, items)
    return modules


def cells_used(paths):
    """ASAP7 cell names instantiated in the given netlists."""
    pattern = re.compile(r"^\s*([A-Za-z0-9]+_ASAP7_75t_(?:L|R|SL))\s", re.MULTILINE)
    found = set()
    for path in paths:
        with open(path) as handle:
            found.update(pattern.findall(handle.read()))
    return found


def patch_registers(path):
    """Registers that an ECO patch adds ("cell NAME MASTER register" lines)."""
    with open(require_file(path, "ECO patch")) as handle:
        lines = [line.split() for line in handle]
    return [fields[1] for fields in lines
            if len(fields) == 4 and fields[0] == "cell" and fields[3] == "register"]


# =============================================================================
# Cell models
# =============================================================================

# Zero-delay latches: the clock gate holds its enable while CLK is high, and
# the lock-up latch is open while CLK is low.
CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latch;
  always @*
    if (!CLK)
      enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

LATCH_MODEL = """module {name} (Q, D, CLK);
  output Q;
  input D;
  input CLK;
  reg state;
  always @*
    if (!CLK)
      state = D;
  assign Q = state;
endmodule
"""

EMPTY_MODEL = "module {name} ();\nendmodule\n"


def liberty_file(group, vt):
    for name in sorted(os.listdir(LIBERTY_DIR)):
        if name.startswith(f"asap7sc7p5t_{group}_{vt}_TT_nldm") and ".lib" in name:
            return os.path.join(LIBERTY_DIR, name)
    raise CheckError(f"no typical Liberty for {group} {vt} in {LIBERTY_DIR}")


def write_cell_models(cells, out_dir, timeout=600):
    """Verilog models of the cells: Liberty functions through Yosys, own
    latches for clock gates and lock-up latches, empty physical cells."""
    for cell in cells:
        if not CELL_NAME.match(cell):
            raise CheckError(f"not an ASAP7 standard cell: {cell}")
    own = sorted(cell for cell in cells if OWN_MODEL.match(cell))
    empty = sorted(cell for cell in cells if PHYSICAL_ONLY.match(cell))
    functional = sorted(set(cells) - set(own) - set(empty))

    digest = hashlib.sha256(" ".join(sorted(cells)).encode()).hexdigest()[:12]
    path = os.path.join(out_dir, f"asap7_cells_{digest}.v")
    if os.path.isfile(path):
        return path

    generated = os.path.join(out_dir, f"asap7_liberty_{digest}.v")
    script = os.path.join(out_dir, f"asap7_liberty_{digest}.ys")
    vts = sorted({FLAVOURS[CELL_NAME.match(cell).group(1)] for cell in functional})
    with open(script, "w") as handle:
        for vt in vts:
            for group in LIBERTY_GROUPS:
                handle.write(f"read_liberty -ignore_miss_func {liberty_file(group, vt)}\n")
        handle.write("select -none\n")
        for cell in functional:
            handle.write(f"select -add {cell}\n")
        handle.write(f"write_verilog -noattr -selected {generated}\n")
    run(["yosys", "-q", "-s", script], os.path.join(out_dir, f"asap7_liberty_{digest}.log"), timeout)

    models = read_verilog(generated)
    missing = [cell for cell in functional if cell not in models]
    if missing:
        raise CheckError("no Liberty function for " + ", ".join(missing))

    with open(generated) as handle:
        text = handle.read()
    with open(path + ".new", "w") as handle:
        handle.write("// Cell models generated by tests/scan/netlist.py from the ASAP7 Liberty\n")
        handle.write(text)
        for cell in own:
            template = CLOCK_GATE_MODEL if cell.startswith("ICG") else LATCH_MODEL
            handle.write(template.format(name=cell))
        for cell in empty:
            handle.write(EMPTY_MODEL.format(name=cell))
    os.replace(path + ".new", path)
    return path


def say(text):
    print(text, flush=True)


def fail(text, code=1):
    say(f"FAIL {text}")
    sys.exit(code)
