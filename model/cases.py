# =============================================================================
# cases.py : case builder and hex writer for the top testbench
# =============================================================================

import os

from . import layout
from . import packets
from .stream_out import (StreamOut, Primitive, CTRL_SEND, CTRL_PAUSE,
                         CTRL_SPURIOUS_RESPONSE, CTRL_STALL_AXI, CTRL_IDLE_WINDOW,
                         REVISION_BASE, REVISION_ECO)

# params.hex: 0 magic, 1 command words, 2 lines in lines.hex, 3 counter lines,
# 4 image checksum, 5 image bytes, 6 sampled image, 7 watchdog cycles, 8 salt,
# 9..14 cluster, command, awready and wready percentages and response latency
# range, 15 error line, 16 lossy tag, 17 phases, 18 data line writes,
# 19..22 runs per cluster, 23 position valid percentage, 24 lossy lines,
# 25 percentage per cluster, 26 drain records, 27..30 lines written in phase
# p (counter lines, data lines), 31 port checks,
# 32 + 8p phase p (command start, run starts, trigger, counter start, lossy),
# 64 + 8m measure m (kind, from, to, bytes a primitive, threshold, figure)
MAGIC = 0x50A00001
PARAMS = 80
TABLE_LINES = 16384
COUNTER_REGION = 0xF


# Measure kinds and figure codes read by the testbench
MEASURE_LINE = 1
MEASURE_COMMIT = 2
MEASURE_INPUT = 3
FIGURE_NONE = 0
FIGURE_LINE_RATE = 1
FIGURE_COMMIT_RATE = 2

TRIGGER_NONE = 0
TRIGGER_RESET_BUSY = 1
TRIGGER_RESET_IDLE = 2
TRIGGER_RESET_DATA_SENT = 3
TRIGGER_RESET_ON_IDLE = 4
TRIGGER_RESET_PORT_HELD = 5
RESET_TRIGGERS = (TRIGGER_RESET_BUSY, TRIGGER_RESET_IDLE, TRIGGER_RESET_DATA_SENT,
                  TRIGGER_RESET_ON_IDLE, TRIGGER_RESET_PORT_HELD)

# Port checks that the testbench makes in a case, all of them by default
CHECK_DRAIN = 1
CHECK_RESET_VALID = 2
CHECK_ALL = CHECK_DRAIN | CHECK_RESET_VALID


def entry(buffer, attribute, component=0, count=4, gap=0):
    return layout.encode_entry(buffer, attribute, component, count, gap)


def gap(buffer, count):
    return layout.encode_entry(buffer, 0, 0, count, 1)


class Phase:
    def __init__(self, lossy=False):
        self.commands = []
        self.draws = []
        self.records = [[] for _ in range(4)]
        self.trigger = TRIGGER_NONE
        self.lossy = lossy


# A case's expected results come from the model of its revision, the base
# revision unless REVISION_ECO is given. The files have the same format.
class Case:
    def __init__(self, name, salt=1, revision=REVISION_BASE):
        self.name = name
        self.salt = salt
        self.revision = revision
        self.generator = "model/gen_cases.py"
        self.phases = [Phase()]
        self.index = [0] * 4
        self.pending_wait = [0] * 4
        self.policy = dict(cluster=100, command=100, awready=100, wready=100,
                           latency_min=4, latency_max=4, position=50, clusters=None)
        self.checks = CHECK_ALL
        self.measures = []
        self.watchdog = 200000
        self.error_line = None
        self.lossy_tag = None
        self.samples = None
        self.next_control = None

    # ---------------------------------------------------------------- commands
    @property
    def phase(self):
        return self.phases[-1]

    def command(self, words, control=CTRL_SEND, argument=0):
        if self.next_control is not None:
            control, argument = self.next_control
            self.next_control = None
        for i, word in enumerate(words):
            self.phase.commands.append(((control, argument) if i == 0 else (CTRL_SEND, 0), word))

    def declare(self, draw, entries, strides):
        for i, value in enumerate(list(entries) + [0] * (32 - len(entries))):
            self.command(packets.declaration(draw, i, value))
        self.strides(draw, strides)

    def strides(self, draw, strides):
        for b, stride in enumerate(strides):
            self.command(packets.stride(draw, b, stride))

    def setup(self, buffer, enable, base, size, offset=0):
        self.command(packets.buffer_setup(buffer, enable, base, size, offset))

    def flush(self):
        self.command(packets.flush())

    def counter_write(self, address):
        assert address >> 36 == COUNTER_REGION
        self.command(packets.counter_write(address))

    def counter_reset(self):
        self.command(packets.counter_reset())

    def mode(self, bit):
        self.command(packets.mode(bit))

    def pause(self, cycles):
        self.next_control = (CTRL_PAUSE, cycles)

    def spurious_response(self):
        self.next_control = (CTRL_SPURIOUS_RESPONSE, 0)

    def stall_axi(self, cycles):
        self.next_control = (CTRL_STALL_AXI, cycles)

    def idle_window(self, lines):
        self.next_control = (CTRL_IDLE_WINDOW, lines)

    def wait(self, cluster, cycles):
        self.pending_wait[cluster] += cycles

    # Primitives are (vertices, attributes, cluster) in sequence order.
    def draw(self, draw, first, primitives, control=CTRL_SEND, argument=0):
        self.command(packets.draw_start(draw, first, len(primitives)), control, argument)
        if not primitives:
            return
        traffic = []
        for i, (vertices, attributes, cluster) in enumerate(primitives):
            traffic.append(Primitive(cluster, self.index[cluster], vertices, attributes))
            self.phase.records[cluster].append([self.pending_wait[cluster], (first + i) & 0xFFFF,
                                                draw, vertices, attributes, self.index[cluster]])
            self.pending_wait[cluster] = 0
            self.index[cluster] += 1
        self.phase.draws.append(traffic)

    def new_phase(self, trigger):
        assert self.next_control is None
        self.phase.trigger = trigger
        self.phases.append(Phase())

    def measure(self, kind, start, stop, bytes_per_primitive=0, threshold=95, figure=FIGURE_NONE):
        self.measures.append((kind, start, stop, bytes_per_primitive, threshold, figure))

    # ------------------------------------------------------------------ model
    def evaluate(self):
        model = StreamOut(self.salt, self.error_line, self.revision)
        counter_starts = []
        self.drains = []
        self.phase_lines = []
        for phase in self.phases:
            counter_start = len(model.counter_lines)
            line_start = len(model.line_writes)
            drain_start = len(model.drains)
            counter_starts.append(counter_start)
            commands = [(control, word) for (control, _), word in phase.commands]
            model.run(commands, phase.draws, phase.lossy)

            # line counts from the phase's start, as the testbench counts responses
            self.drains.append([(index, lines - line_start, counters - counter_start)
                                for index, lines, counters in model.drains[drain_start:]])
            self.phase_lines.append((len(model.line_writes) - line_start,
                                     len(model.counter_lines) - counter_start))
            if phase.trigger in RESET_TRIGGERS:
                model.reset()
        self.model = model
        self.counter_starts = counter_starts
        return model

    # ----------------------------------------------------------------- output
    @staticmethod
    def compress(records):
        runs = []
        for wait, sequence, draw, vertices, attributes, _ in records:
            if runs and wait == 0:
                run = runs[-1]
                step = (sequence - run["last"]) & 0xFFFF
                same = (run["draw"] == draw and run["vertices"] == vertices
                        and run["attributes"] == attributes)
                if same and 0 < step < 256 and (run["count"] == 1 or step == run["step"]):
                    run["step"] = step
                    run["count"] += 1
                    run["last"] = sequence
                    continue
            runs.append(dict(wait=wait, count=1, first=sequence, step=1, last=sequence, draw=draw,
                             vertices=vertices, attributes=attributes))
        return runs

    def write(self, root):
        model = self.evaluate()
        directory = os.path.join(root, self.name)
        os.makedirs(directory, exist_ok=True)
        revision = " of the ECO revision" if self.revision == REVISION_ECO else ""
        banner = f"// generated by {self.generator} for the {self.name} run{revision}, do not edit\n"

        # command words
        commands = []
        phase_command_start = []
        for phase in self.phases:
            phase_command_start.append(len(commands))
            for (kind, argument), word in phase.commands:
                assert argument < 1 << 12
                commands.append((kind << 12 | argument, word))
        with open(os.path.join(directory, "cmd.hex"), "w") as f:
            f.write(banner)
            for control, word in commands:
                f.write(f"{control:04x}{word:016x}\n")

        # cluster runs
        run_starts = []
        run_totals = [0] * 4
        for cluster in range(4):
            with open(os.path.join(directory, f"cl{cluster}.hex"), "w") as f:
                f.write(banner)
                starts = []
                for phase in self.phases:
                    starts.append(run_totals[cluster])
                    for run in self.compress(phase.records[cluster]):
                        assert run["count"] < 1 << 24 and run["wait"] < 1 << 16
                        f.write(f"{run['wait']:04x}{run['count']:06x}{run['first']:04x}"
                                f"{run['step']:02x}{run['draw']:04x}{run['vertices']:02x}"
                                f"{run['attributes']:02x}\n")
                        run_totals[cluster] += 1
                run_starts.append(starts)

        # expected lines
        lines = model.image.lines()
        self.check_table(lines, model)
        if self.samples is None:
            chosen = sorted(lines)
            exact = 1
        else:
            chosen = sorted(a for a in self.samples(sorted(lines)) if a in lines)
            exact = 0
        if self.lossy_tag is not None:
            for address, (strobe, data) in model.lossy_image.lines().items():
                assert address >> 20 == self.lossy_tag
        with open(os.path.join(directory, "lines.hex"), "w") as f:
            f.write(banner)
            for address in chosen:
                strobe, data = lines[address]
                f.write(f"{address:012x}{strobe:016x}{data:0128x}\n")
        lossy_lines = model.lossy_image.lines() if self.lossy_tag is not None else {}
        with open(os.path.join(directory, "lossy.hex"), "w") as f:
            f.write(banner)
            for address in sorted(lossy_lines):
                strobe, data = lossy_lines[address]
                f.write(f"{address:012x}{strobe:016x}{data:0128x}\n")

        # expected counter lines
        with open(os.path.join(directory, "counters.hex"), "w") as f:
            f.write(banner)
            for address, data, checksum, count in model.counter_lines:
                f.write(f"{address:012x}{checksum:016x}{count:08x}{data:0128x}\n")

        # lines that must have their responses before axi_idle rises
        drains = []
        for p, records in enumerate(self.drains):
            for index, lines_due, counters_due in records:
                drains.append((phase_command_start[p] + index, lines_due, counters_due))
        with open(os.path.join(directory, "drains.hex"), "w") as f:
            f.write(banner)
            for index, lines_due, counters_due in drains:
                f.write(f"{index:08x}{lines_due:08x}{counters_due:04x}\n")

        # parameters
        data_writes = sum(1 for w in model.line_writes if not w[3])
        params = [0] * PARAMS
        params[0] = MAGIC
        params[1] = len(commands)
        params[2] = len(chosen)
        params[3] = len(model.counter_lines)
        params[4] = model.image.checksum
        params[5] = len(model.image.bytes)
        params[6] = 0 if exact else 1
        params[7] = self.watchdog
        params[8] = self.salt
        params[9] = self.policy["cluster"]
        params[10] = self.policy["command"]
        params[11] = self.policy["awready"]
        params[12] = self.policy["wready"]
        params[13] = self.policy["latency_min"]
        params[14] = self.policy["latency_max"]
        params[15] = (1 << 63 | self.error_line) if self.error_line is not None else 0
        params[16] = (1 << 63 | self.lossy_tag) if self.lossy_tag is not None else 0
        params[17] = len(self.phases)
        params[18] = data_writes
        for cluster in range(4):
            params[19 + cluster] = run_totals[cluster]
        params[23] = self.policy["position"]
        params[24] = len(lossy_lines)
        if self.policy["clusters"] is not None:
            params[25] = 1 << 63
            for cluster, percent in enumerate(self.policy["clusters"]):
                assert 0 < percent <= 100
                params[25] |= percent << (8 * cluster)
        params[26] = len(drains)
        for p, (lines_due, counters_due) in enumerate(self.phase_lines):
            params[27 + p] = counters_due << 32 | lines_due
        params[31] = self.checks
        assert len(self.phases) <= 4 and len(self.measures) <= 2
        for p, phase in enumerate(self.phases):
            base = 32 + 8 * p
            params[base] = phase_command_start[p]
            for cluster in range(4):
                params[base + 1 + cluster] = run_starts[cluster][p]
            params[base + 5] = phase.trigger
            params[base + 6] = self.counter_starts[p]
            params[base + 7] = int(phase.lossy)
        for m, values in enumerate(self.measures):
            for i, value in enumerate(values):
                params[64 + 8 * m + i] = value
        with open(os.path.join(directory, "params.hex"), "w") as f:
            f.write(banner)
            for value in params:
                f.write(f"{value:016x}\n")
        return model

    def check_table(self, lines, model):
        # the testbench memory is direct mapped on address bits 19:6
        slots = {}
        for address in list(lines) + [w[0] for w in model.line_writes]:
            assert address >> 36 != COUNTER_REGION, f"{self.name}: data line {address:#x} in counter region"
            index = (address >> 6) % TABLE_LINES
            other = slots.setdefault(index, address)
            assert other == address, f"{self.name}: lines {address:#x} and {other:#x} alias"
