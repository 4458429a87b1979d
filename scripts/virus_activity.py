#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys

LINK_STAGES = 14
FLIT_WIDTH = 160
DATA_MASK = (1 << 128) - 1
BRIDGE = 8
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$", re.M)
UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}

# Ring registers of each direction as the top names them: a node's output
# register and the register that feeds its input pins. The bridge's outputs
# drive stops 3 and 4 directly.
CLOCKWISE = [0, 1, 2, 3, BRIDGE, 4, 5, 6, 7]
COUNTERCLOCKWISE = [0, 7, 6, 5, 4, BRIDGE, 3, 2, 1]


def ports(node, clockwise):
    if node == BRIDGE:
        return ("eb_out", 3, "wb_in", 4) if clockwise else ("eb_out", 4, "wb_in", 3)
    lower = node < 4
    side = "eb" if lower == clockwise else "wb"
    return (f"{side}_in", node, f"{side}_out", node)


def fail(message):
    print(f"virus activity: {message}", file=sys.stderr)
    sys.exit(1)


class Trace:
    def __init__(self, path, wanted):
        self.ids = {}
        self.clock = None
        self.links = {}
        self.scale = None
        self.path = path
        self.wanted = wanted

    def read_header(self, source):
        scopes = []
        design = None
        variables = []
        timescale = ""
        in_timescale = False
        for line in source:
            if in_timescale:
                timescale += " " + line.replace("$end", "")
                if "$end" in line:
                    in_timescale = False
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "$enddefinitions":
                break
            if words[0] == "$timescale":
                timescale = " ".join(word for word in words[1:] if word != "$end")
                in_timescale = "$end" not in words
            elif words[0] == "$scope":
                scopes.append(words[2])
            elif words[0] == "$upscope":
                scopes.pop()
            elif words[0] == "$var":
                name = words[4]
                variables.append((tuple(scopes), name, words[3], int(words[2])))
                if name == "eb_out_flit[0]":
                    design = tuple(scopes)
        else:
            fail(f"{self.path} has no $enddefinitions")

        match = re.match(r"\s*(\d+)\s*([munpf]?s)\s*$", timescale)
        if not match:
            fail(f"unreadable timescale {timescale!r}")
        self.scale = int(match.group(1)) * UNITS[match.group(2)]
        if design is None:
            fail("the trace holds no eb_out_flit[0], so it is not a trace of ers_top")

        for scope, name, code, width in variables:
            if scope == design and name == "ring_clk":
                self.clock = code
            if scope == design and name in self.wanted:
                self.ids.setdefault(code, []).append(name)
            inside = scope[:len(design)] == design and len(scope) > len(design)
            if inside and scope[-1].endswith("_link") and name == "out_flit" and width == FLIT_WIDTH:
                self.links.setdefault(code, []).append(".".join(scope[len(design):]))
        if self.clock is None:
            fail("the trace holds no ring_clk in the top")
        if len(self.links) != LINK_STAGES:
            fail(f"found {len(self.links)} link stage registers of {FLIT_WIDTH} bits, expected {LINK_STAGES}")
        missing = set(self.wanted) - {name for names in self.ids.values() for name in names}
        if missing:
            fail(f"the trace lacks {', '.join(sorted(missing)[:6])}")

    def samples(self):
        # values after each rising edge of ring_clk, with the edge's time in ns
        with open(self.path) as source:
            self.read_header(source)
            watched = dict.fromkeys(list(self.ids) + list(self.links), 0)
            clock = 0
            rose = False
            now = 0
            for line in source:
                head = line[0]
                if head == "#":
                    if rose:
                        yield now * self.scale, watched
                        rose = False
                    now = int(line[1:])
                elif head == "b":
                    value, code = line[1:].split()
                    if code in watched:
                        watched[code] = int(value.replace("x", "0").replace("z", "0"), 2)
                elif head in "01xz":
                    code = line[1:].strip()
                    if code == self.clock:
                        level = 1 if head == "1" else 0
                        rose = rose or (level == 1 and clock == 0)
                        clock = level
                    elif code in watched:
                        watched[code] = 1 if head == "1" else 0
            if rose:
                yield now * self.scale, watched


def window_of(log_path):
    if not os.path.exists(log_path):
        fail(f"no bench log: {log_path} is not there")
    with open(log_path) as source:
        figures = dict(FIGURE.findall(source.read()))
    if "virus_start_ns" not in figures or "virus_end_ns" not in figures:
        fail(f"{log_path} gives no FIGURE virus_start_ns and virus_end_ns, so it is not a log of the workload run")
    return float(figures["virus_start_ns"]), float(figures["virus_end_ns"])


def schedule_names():
    names = set()
    for clockwise in (True, False):
        for node in CLOCKWISE:
            source, source_index, drain, drain_index = ports(node, clockwise)
            names |= {f"{source}_flit[{source_index}]", f"{drain}_flit[{drain_index}]", f"{drain}_valid[{drain_index}]"}
    for stop in range(8):
        names |= {f"cl{stop}_inj_valid", f"cl{stop}_inj_ready", f"cl{stop}_inj_flit"}
    return names | {"mesh_in_valid", "mesh_in_flit"}


def slot_positions(order):
    # cycles from stop 0's output register to each node's, two a node and one a link stage
    positions = {}
    cycles = 0
    for index, node in enumerate(order):
        positions[node] = cycles
        following = order[(index + 1) % len(order)]
        cycles += 2 if BRIDGE in (node, following) else 3
    return positions, cycles


def write_schedule(path, phases, taken, lap):
    words = 512
    lines = [f"// written by scripts/virus_activity.py: two bits a tag, [0] slot parity, [1] taken cycle parity;",
             f"// {sum(len(entries) for entries in phases.values())} flits, a lap of {lap} cycles"]
    for node in range(9):
        entries = phases.get(node, {})
        if not entries:
            continue
        top = max(max(entries), max(taken.get(node, {0: 0})))
        if top >= words * 32:
            fail(f"node {node} used tag {top}, beyond the schedule's {words * 32}")
        lines.append(f"@{node * words:04x}")
        for word in range(top // 32 + 1):
            value = 0
            for slot in range(32):
                tag = word * 32 + slot
                value |= (entries.get(tag, 0) | taken.get(node, {}).get(tag, 0) << 1) << (2 * slot)
            lines.append(f"{value:016x}")
    with open(path, "w") as sink:
        sink.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Data-bit toggles of the ring's link stage registers in the virus window "
                                                 "of an RTL trace of the workload run, and the slot schedule it implies.")
    parser.add_argument("vcd", help="VCD of the workload run of ers_top_tb on the RTL")
    parser.add_argument("--log", required=True, help="that run's log, which gives the virus window")
    parser.add_argument("--min", type=float, default=None, help="fail below this mean rate of toggles per bit and cycle")
    parser.add_argument("--schedule", help="write the slot schedule of the run's flits for tests/cases/virus.hex")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.vcd):
        fail(f"no trace: {arguments.vcd} is not there")
    start, end = window_of(arguments.log)
    wanted = schedule_names() if arguments.schedule else set()
    trace = Trace(arguments.vcd, wanted)

    clockwise_positions, lap = slot_positions(CLOCKWISE)
    counterclockwise_positions, lap_back = slot_positions(COUNTERCLOCKWISE)
    if lap != lap_back:
        fail(f"the two directions' laps differ: {lap} and {lap_back} cycles")

    toggles = {}
    held = {}
    cycles = 0
    previous = None
    phases = {}
    taken = {}
    before = None
    index = -1
    for time, values in trace.samples():
        index += 1
        if start <= time <= end:
            if previous is not None:
                cycles += 1
                for code in trace.links:
                    changed = bin((values[code] ^ previous[code]) & DATA_MASK).count("1")
                    toggles[code] = toggles.get(code, 0) + changed
                    held[code] = held.get(code, 0) + (changed == 0)
            previous = {code: values[code] for code in trace.links}

        if arguments.schedule:
            named = {name: values[code] for code, names in trace.ids.items() for name in names}
            if before is None:
                before = named
                continue

            # a cluster's flit is taken at the edge after a cycle with valid and ready, and the
            # mesh partner's in the cycle it is sent, as the testbench counts them
            for stop in range(8):
                if before[f"cl{stop}_inj_valid"] and before[f"cl{stop}_inj_ready"]:
                    taken.setdefault(stop, {})[(before[f"cl{stop}_inj_flit"] >> 128) & 0xffff] = index & 1
            if named["mesh_in_valid"]:
                taken.setdefault(BRIDGE, {})[(named["mesh_in_flit"] >> 128) & 0xffff] = index & 1
            for clockwise, positions in ((True, clockwise_positions), (False, counterclockwise_positions)):
                for node, position in positions.items():
                    _, _, drain, drain_index = ports(node, clockwise)
                    if not named[f"{drain}_valid[{drain_index}]"]:
                        continue
                    flit = named[f"{drain}_flit[{drain_index}]"]
                    kind = flit >> 157
                    source = (flit >> 149) & 0xf
                    tag = (flit >> 128) & 0xffff
                    if kind <= 2 and source == node and tag not in phases.setdefault(node, {}):
                        phases[node][tag] = (index - position) % lap & 1
            before = named

    if cycles == 0:
        fail(f"no cycle of ring_clk in the window {start} to {end} ns")
    rates = {code: toggles[code] / (128 * cycles) for code in trace.links}
    print(f"virus window {start} to {end} ns, {cycles} ring cycles")
    for code in sorted(trace.links, key=lambda code: trace.links[code][0]):
        print(f"{trace.links[code][0]:16s} data toggles per bit and cycle {rates[code]:.3f}, "
              f"unchanged in {held[code]} cycles ({100 * held[code] / cycles:.1f}%)")
    values = sorted(rates.values())
    mean = statistics.mean(values)
    print(f"link stages: {len(values)}, data toggles per bit and cycle mean {mean:.3f}, min {values[0]:.3f}, "
          f"max {values[-1]:.3f}")

    if arguments.schedule:
        write_schedule(arguments.schedule, phases, taken, lap)
        print(f"slot schedule of {sum(len(entries) for entries in phases.values())} flits written to {arguments.schedule}")

    if arguments.min is not None and mean < arguments.min:
        fail(f"mean {mean:.3f} toggles per bit and cycle is below {arguments.min}")


if __name__ == "__main__":
    main()
