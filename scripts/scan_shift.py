#!/usr/bin/env python3
import argparse
import math
import os
import random
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBRARY_GROUPS = {
    "AO": "211120.lib.gz",
    "INVBUF": "220122.lib.gz",
    "OA": "211120.lib.gz",
    "SIMPLE": "211120.lib.gz",
    "SEQ": "220123.lib",
}
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"[A-Za-z0-9]+_ASAP7_75t_(L|R|SL)$")
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")
SCAN_FLOP = re.compile(r"SDFH")
LOCKUP_LATCH = re.compile(r"DLL")
CHECK_WINDOW = 256

results = []


def report(item, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)


def run(command, log, **options):
    with open(log, "w") as output:
        finished = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, **options)
    if finished.returncode != 0:
        with open(log) as output:
            tail = output.read().splitlines()[-15:]
        raise RuntimeError(f"{command[0]} failed (see {log}):\n" + "\n".join(tail))


# netlist from a database, with the physical cells left out
def netlist_from_db(database, out_dir, number):
    name = f"{number}_{os.path.splitext(os.path.basename(database))[0]}"
    netlist = os.path.join(out_dir, f"{name}.v")
    script = os.path.join(out_dir, f"{name}_write.tcl")
    with open(script, "w") as output:
        output.write(f"read_db {database}\n"
                     "set physical {}\n"
                     "foreach lib [[ord::get_db] getLibs] {\n"
                     "  foreach master [$lib getMasters] {\n"
                     f"    if {{[$master getType] in {{{' '.join(PHYSICAL_TYPES)}}}}} {{ lappend physical [$master getName] }}\n"
                     "  }\n"
                     "}\n"
                     f"write_verilog -remove_cells $physical {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(out_dir, f"{name}_write.log"))
    return netlist


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Modules of a structural netlist: ports, vectors, instances with their pin connections, and assigns."""
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", source.read(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(3)
        ports = {}
        vectors = {}
        for declaration in re.finditer(r"\b(input|output|inout|wire)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?"
                                       r"\s*([^;]+);", body):
            width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1 if declaration.group(2) else 1
            for port in declaration.group(5).split(","):
                if declaration.group(2):
                    vectors[net_name(port.strip())] = (int(declaration.group(3)), int(declaration.group(4)))
                if declaration.group(1) != "wire":
                    ports[port.strip()] = (declaration.group(1), width)
        masters = {}
        instances = {}
        assigns = {}
        for statement in body.split(";"):
            assign = re.match(r"\s*assign\s+(\\\S+|[\w$.]+(?:\[\d+\])?)\s*=\s*(\\\S+|[\w$.]+(?:\[\d+\])?)\s*$",
                              statement)
            if assign:
                assigns[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            instance = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
            if instance and instance.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
                masters[instance.group(1)] = masters.get(instance.group(1), 0) + 1
                pins = {}
                for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s+|[^()\\])*?)\s*\)",
                                                  statement[instance.end():]):
                    bits = [net_name(token) for token in re.findall(r"\\\S+|[\w$.']+(?:\[\d+\])?", expression)]
                    if len(bits) == 1 and bits[0] in vectors and "[" not in bits[0]:
                        high, low = vectors[bits[0]]
                        step = 1 if high >= low else -1
                        bits = [f"{bits[0]}[{bit}]" for bit in range(high, low - step, -step)]
                    pins[pin] = bits[::-1]
                instances[net_name(instance.group(2))] = (instance.group(1), pins)
        modules[name] = {"ports": ports, "masters": masters, "instances": instances, "assigns": assigns}
    if not modules:
        raise RuntimeError(f"{path} holds no module")
    return modules


# Verilator refuses an instance named as a net, which the flow's buffer trees make, so every
# instance is renamed in a copy of the netlist. The copies are numbered, because the levels'
# final netlists share a file name.
def renamed_copy(path, out_dir, number):
    instance = re.compile(r"^(\s*(?!(?:input|output|inout|wire|assign|module|reg)\b)[A-Za-z_][\w$]*\s+)"
                          r"(\\\S+|[A-Za-z_][\w$]*)(\s*\()")
    copy = os.path.join(out_dir, f"renamed_{number}_{os.path.basename(path)}")
    with open(path) as source, open(copy, "w") as output:
        for line in source:
            output.write(instance.sub(r"\1\2_cell\3", line))
    return copy


def scan_flops(modules, name):
    count = 0
    for master, number in modules[name]["masters"].items():
        if SCAN_FLOP.match(master):
            count += number
        elif master in modules:
            count += number * scan_flops(modules, master)
    return count


def leaf_masters(modules):
    return {master for module in modules.values() for master in module["masters"] if master not in modules}


def cell_pins(models, modules):
    """Inputs and outputs of every cell and block, and whether a one-input cell inverts."""
    pins = {}
    text = ""
    for path in models:
        with open(path) as source:
            text += source.read()
    for match in re.finditer(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
        body = match.group(3)
        inputs = [pin for names in re.findall(r"^\s*input\s+([\w\s,]+);", body, re.M)
                  for pin in re.findall(r"\w+", names)]
        outputs = [pin for names in re.findall(r"^\s*output\s+([\w\s,]+);", body, re.M)
                   for pin in re.findall(r"\w+", names)]
        pins[match.group(1)] = (inputs, outputs, "~" in body)
    for name, module in modules.items():
        inputs = [port for port, (direction, _) in module["ports"].items() if direction == "input"]
        outputs = [port for port, (direction, _) in module["ports"].items() if direction == "output"]
        pins[name] = (inputs, outputs, False)
    return pins


def drivers(module, pins):
    found = {}
    for inst, (master, connections) in module["instances"].items():
        outputs = pins.get(master, ([], [], False))[1]
        for pin, bits in connections.items():
            if pin in outputs:
                for bit, net in enumerate(bits):
                    found[net] = (inst, pin, bit)
    return found


def pin_net(connections, pin, bit=0):
    bits = connections.get(pin, [])
    return bits[bit] if bit < len(bits) and bits[bit] else None


def clock_root(module, found, pins, net):
    """The port that a clock net comes from through buffers and inverters, and the number of inversions."""
    inversions = 0
    for _ in range(64):
        if net in module["ports"] or re.sub(r"\[\d+\]$", "", net) in module["ports"]:
            return net, inversions
        net = module["assigns"].get(net, net)
        if net not in found:
            return None, inversions
        inst, _, _ = found[net]
        master, connections = module["instances"][inst]
        inputs, outputs, inverting = pins[master]
        if len(inputs) != 1 or len(outputs) != 1:
            return None, inversions
        inversions += inverting
        net = pin_net(connections, inputs[0])
        if net is None:
            return None, inversions
    return None, inversions


def trace_chain(modules, pins, name, chain, cache):
    """A chain walked back from scan_out to scan_in: its own flops, the blocks' chains that it threads
    with the lockup latch ahead of each, and anything that is no part of a scan path."""
    key = (name, chain)
    if key in cache:
        return cache[key]
    module = modules[name]
    if "drivers" not in module:
        module["drivers"] = drivers(module, pins)
    found = module["drivers"]
    result = {"flops": 0, "latches": 0, "blocks": [], "problems": []}
    net = f"scan_out[{chain}]"
    waiting = None
    visited = set()
    while net != f"scan_in[{chain}]":
        if net is None:
            result["problems"].append(f"{inst} has an open scan input")
            break
        net = module["assigns"].get(net, net)
        if net in visited:
            result["problems"].append(f"loop at net {net}")
            break
        visited.add(net)
        if net not in found:
            result["problems"].append(f"net {net} has no driver")
            break
        inst, pin, bit = found[net]
        master, connections = module["instances"][inst]
        inputs, outputs, inverting = pins[master]
        if master in modules:
            if pin != "scan_out" or waiting:
                result["problems"].append(f"{inst}/{pin}[{bit}] drives the chain" +
                                          (f" straight into {waiting[0]}/scan_in[{waiting[1]}]" if waiting else ""))
                break
            inner = trace_chain(modules, pins, master, bit, cache)
            if inner["problems"]:
                result["problems"].append(f"{inst} chain {bit}: {inner['problems'][0]}")
            result["flops"] += inner["flops"]
            result["latches"] += inner["latches"]
            result["blocks"].append({"instance": inst, "chain": bit, "flops": inner["flops"], "latch": None})
            waiting = (inst, bit)
            net = pin_net(connections, "scan_in", bit)
        elif SCAN_FLOP.match(master) and pin in ("Q", "QN"):
            if waiting:
                result["problems"].append(f"{waiting[0]}/scan_in[{waiting[1]}] is reached from flop {inst} "
                                          "without a lockup latch")
                waiting = None
            result["flops"] += 1
            net = pin_net(connections, "SI")
        elif LOCKUP_LATCH.match(master):
            result["latches"] += 1
            if waiting:
                result["blocks"][-1]["latch"] = (inst, pin_net(connections, "CLK"))
                waiting = None
            net = pin_net(connections, "D")
        elif len(inputs) == 1 and len(outputs) == 1:
            net = pin_net(connections, inputs[0])
        else:
            result["problems"].append(f"net {net} is driven by {inst} ({master}), which is no scan cell or buffer")
            break
    if waiting and not result["problems"]:
        result["problems"].append(f"{waiting[0]}/scan_in[{waiting[1]}] is fed from scan_in[{chain}] "
                                  "without a lockup latch")

    # each latch ahead of a block is clocked from the block's own clock port, open while it is low
    for entry in result["blocks"]:
        if entry["latch"] is None:
            continue
        inst, clock_net = entry["latch"]
        master, connections = module["instances"][entry["instance"]]
        clock_pins = [pin for pin in connections if re.fullmatch(r"\w*_clk", pin)]
        if len(clock_pins) != 1:
            result["problems"].append(f"{entry['instance']} has {len(clock_pins)} clock pins")
            continue
        latch_root, latch_inversions = clock_root(module, found, pins, clock_net)
        block_root, block_inversions = clock_root(module, found, pins, pin_net(connections, clock_pins[0]))
        if latch_root is None or latch_root != block_root or (latch_inversions - block_inversions) % 2:
            result["problems"].append(f"lockup latch {inst} is clocked from {latch_root} with {latch_inversions} "
                                      f"inversions, {entry['instance']} from {block_root} with {block_inversions}")
    cache[key] = result
    return result


# cell models: Liberty functions through Yosys, and the clock gates written here
def cell_models(masters, corner, out_dir):
    unknown = sorted(master for master in masters if not CELL_NAME.match(master))
    if unknown:
        raise RuntimeError(f"cells outside the kit: {', '.join(unknown[:5])}")
    vts = sorted({CELL_NAME.match(master).group(1) for master in masters})
    libraries = []
    for vt in vts:
        for group, stamp in LIBRARY_GROUPS.items():
            library = os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_{corner}_nldm_{stamp}")
            if not os.path.exists(library):
                raise RuntimeError(f"missing {library}")
            libraries.append(library)
    models = os.path.join(out_dir, "cells.v")
    commands = "; ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {library}" for library in libraries)
    run(["yosys", "-q", "-p", f"{commands}; write_verilog -noattr {models}"], os.path.join(out_dir, "cells.log"))

    with open(models) as source:
        modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", source.read(), re.M))
    gates = sorted(master for master in masters if master.startswith("ICG"))
    missing = sorted(masters - modelled - set(gates))
    if missing:
        raise RuntimeError(f"no model for {', '.join(missing[:5])}")

    # latch open while the clock is low, so an enable change reaches GCLK only at the next rising edge
    clock_gates = os.path.join(out_dir, "clock_gates.v")
    with open(clock_gates, "w") as output:
        for gate in gates:
            output.write(f"module {gate} (GCLK, CLK, ENA, SE);\n"
                         "  output GCLK;\n"
                         "  input CLK, ENA, SE;\n"
                         "  reg open;\n"
                         "  always @* if (!CLK) open = ENA | SE;\n"
                         "  assign GCLK = CLK & open;\n"
                         "endmodule\n\n")
    return [models, clock_gates]


def testbench(level, ports, chains, cycles, out_dir):
    """Every clock port toggles, scan_en and test_mode are held high, the other inputs low."""
    lines = ["module scan_shift_tb;",
             "  logic clock = 1'b0;",
             f"  logic [{chains - 1}:0] pattern [{cycles}];",
             f"  logic [{chains - 1}:0] scan_in = '0;",
             f"  wire [{chains - 1}:0] scan_out;",
             "  integer record;"]
    connections = []
    for port, (direction, width) in ports.items():
        if port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input" and re.fullmatch(r"\w*_clk", port):
            connections.append(f".{port}(clock)")
        elif direction == "input" and port in ("scan_en", "test_mode"):
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}({width}'d0)")
        else:
            connections.append(f".{port}()")
    lines.append(f"  {level} dut (" + ",\n    ".join(connections) + ");")
    lines += ["  initial begin",
              '    $readmemb("pattern.mem", pattern);',
              '    record = $fopen("scan_out.txt", "w");',
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      scan_in = pattern[cycle];",
              "      #5 clock = 1'b1;",
              "      #5 clock = 1'b0;",
              "      #1 $fwrite(record, \"%b\\n\", scan_out);",
              "    end",
              "    $fclose(record);",
              "    $finish;",
              "  end",
              "endmodule"]
    path = os.path.join(out_dir, "scan_shift_tb.sv")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    return path


def expected_lengths(modules, level, blocks, chains, explicit):
    """Chains cut evenly, as the flow stitches a tile, unless the level holds blocks or lengths are given."""
    total = scan_flops(modules, level)
    if explicit:
        return total, explicit, {}
    if not blocks:
        per_chain = math.ceil(total / chains)
        return total, {chain: max(0, min(per_chain, total - chain * per_chain)) for chain in range(chains)}, {}

    # a level that threads its blocks' chains holds at least their flops on each chain
    least = {chain: 0 for chain in range(chains)}
    for block in blocks:
        block_chains = modules[block]["ports"]["scan_in"][1]
        block_total = scan_flops(modules, block)
        per_chain = math.ceil(block_total / block_chains)
        instances = modules[level]["masters"].get(block, 0)
        for chain in range(min(chains, block_chains)):
            least[chain] += instances * max(0, min(per_chain, block_total - chain * per_chain))
    return total, {}, least


def shift_of(sent, seen):
    """The delay and polarity at which scan_out repeats scan_in, or None."""
    cycles = len(sent)
    for delay in range(cycles - CHECK_WINDOW):
        for inverted in (0, 1):
            if all(seen[cycle] == sent[cycle - delay] ^ inverted for cycle in range(delay, cycles)):
                return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a final netlist.")
    parser.add_argument("level", help="module of the level, e.g. ers_stop or ers_top")
    parser.add_argument("netlist", help="the level's final netlist (.v), or its database (.odb)")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST",
                        help="netlist or database of a hardened block that the level instantiates")
    parser.add_argument("--length", action="append", default=[], metavar="CHAIN=FLOPS",
                        help="expected flops on a chain, in place of the even cut")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", default=None)
    arguments = parser.parse_args()
    out_dir = os.path.abspath(arguments.out or f"/var/cache/ers-build/checks/scan_shift/{arguments.level}")

    try:
        os.makedirs(out_dir, exist_ok=True)
        netlists = []
        for number, path in enumerate([arguments.netlist] + arguments.block):
            if not os.path.exists(path):
                raise RuntimeError(f"missing {path}")
            path = os.path.abspath(path)
            netlists.append(netlist_from_db(path, out_dir, number) if path.endswith(".odb") else path)
        modules = {}
        for path in netlists:
            found = read_netlist(path)
            twice = sorted(set(found) & set(modules))
            if twice:
                raise RuntimeError(f"module {twice[0]} is defined again in {path}")
            modules.update(found)
        level = arguments.level
        if level not in modules:
            raise RuntimeError(f"no module {level} in {netlists[0]}")
        blocks = [master for master in modules[level]["masters"] if master in modules]
        ports = modules[level]["ports"]
        for port, direction in (("scan_in", "input"), ("scan_out", "output"), ("scan_en", "input")):
            if ports.get(port, ("", 0))[0] != direction:
                raise RuntimeError(f"{level} has no {direction} {port}")
        chains = ports["scan_in"][1]
        if ports["scan_out"][1] != chains:
            raise RuntimeError(f"{chains} scan inputs but {ports['scan_out'][1]} scan outputs")
        explicit = {}
        for item in arguments.length:
            chain, _, flops = item.partition("=")
            explicit[int(chain)] = int(flops)
        total, exact, least = expected_lengths(modules, level, blocks, chains, explicit)
        if total == 0:
            raise RuntimeError(f"{level} holds no scan flop")
        # no chain can hold more than every scan flop of the level
        cycles = (2 * max(exact.values()) if exact else total) + 2 * CHECK_WINDOW

        # pattern, model and build
        generator = random.Random(1)
        pattern = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]
        with open(os.path.join(out_dir, "pattern.mem"), "w") as output:
            for bits in pattern:
                output.write("".join(str(bit) for bit in reversed(bits)) + "\n")
        models = cell_models(leaf_masters(modules), arguments.corner, out_dir)

        # chains as stitched, from each scan output back to its scan input
        pins = cell_pins(models, modules)
        instances = {block: sorted(inst for inst, (master, _) in modules[level]["instances"].items() if master == block)
                     for block in blocks}
        stitched = {}
        cache = {}
        for chain in range(chains):
            path = trace_chain(modules, pins, level, chain, cache)
            problems = list(path["problems"])
            for block in blocks:
                expected = instances[block] if chain < modules[block]["ports"]["scan_in"][1] else []
                threaded = sorted(entry["instance"] for entry in path["blocks"]
                                  if modules[level]["instances"][entry["instance"]][0] == block)
                if threaded != expected:
                    problems.append(f"threads chain {chain} of {len(threaded)} {block} instances, "
                                    f"expected {len(expected)}")
            for entry in path["blocks"]:
                if entry["chain"] != chain:
                    problems.append(f"threads chain {entry['chain']} of {entry['instance']}")
            own = path["flops"] - sum(entry["flops"] for entry in path["blocks"])
            detail = f"{path['flops']} flops"
            if path["blocks"]:
                sizes = sorted({entry["flops"] for entry in path["blocks"]})
                size_text = str(sizes[0]) if len(sizes) == 1 else f"{sizes[0]} to {sizes[-1]}"
                latched = sum(1 for entry in path["blocks"] if entry["latch"])
                detail += (f", {own} of {level} and {len(path['blocks'])} block chains of {size_text} flops, "
                           f"{latched} behind a lockup latch")
            if not problems:
                stitched[chain] = path["flops"]
            report(f"path {chain}", not problems, detail + (f"; {'; '.join(problems[:3])}" if problems else ""))

        bench = testbench(level, ports, chains, cycles, out_dir)
        build = os.path.join(out_dir, "obj")
        run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-LATCH",
             "-Wno-COMBDLY", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb", "--Mdir", build,
             "-j", str(arguments.threads), "-CFLAGS", "-O1", "-o", "scan_shift"] + models
            + [renamed_copy(path, out_dir, number) for number, path in enumerate(netlists)] + [bench],
            os.path.join(out_dir, "verilator.log"))
        if os.path.exists(os.path.join(out_dir, "scan_out.txt")):
            os.remove(os.path.join(out_dir, "scan_out.txt"))
        run([os.path.join(build, "scan_shift")], os.path.join(out_dir, "simulation.log"), cwd=out_dir)

        # scan_out against scan_in, chain by chain
        with open(os.path.join(out_dir, "scan_out.txt")) as source:
            lines = source.read().splitlines()
        if len(lines) != cycles:
            raise RuntimeError(f"scan_out.txt has {len(lines)} lines, expected {cycles}")
        seen = []
        for number, line in enumerate(lines, 1):
            if not re.fullmatch(f"[01]{{{chains}}}", line):
                raise RuntimeError(f"scan_out.txt line {number} is not {chains} bits: {line[:40]!r}")
            seen.append([int(bit) for bit in reversed(line)])
        measured = 0
        for chain in range(chains):
            found = shift_of([bits[chain] for bits in pattern], [bits[chain] for bits in seen])
            if found is None:
                report(f"chain {chain}", False, f"scan_out[{chain}] never repeats scan_in[{chain}] "
                       f"within {cycles - CHECK_WINDOW} cycles")
                continue
            delay, inverted = found
            flops = delay + 1
            measured += flops
            problems = []
            if inverted != flops % 2:
                problems.append(f"{'inverted' if inverted else 'not inverted'} through {flops} flops")
            if chain in exact and flops != exact[chain]:
                problems.append(f"expected {exact[chain]} flops")
            if chain in least and flops < least[chain]:
                problems.append(f"expected at least {least[chain]} flops, its blocks' share")
            if chain in stitched and flops != stitched[chain]:
                problems.append(f"{stitched[chain]} flops on its stitched path")
            polarity = "inverted" if inverted else "true"
            report(f"chain {chain}", not problems, f"{flops} flops, {polarity} at scan_out"
                   + (f"; {'; '.join(problems)}" if problems else f", {cycles - delay} bits matched"))
        report("flops on chains", measured == total, f"{measured} shifted of {total} scan flops in {level}")
    except Exception as error:
        report("check", False, f"could not run: {error}")

    failed = results.count(False)
    print(f"scan shift of {arguments.level}: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
