#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBRARY_GROUPS = {
    "AO": "211120.lib.gz",
    "INVBUF": "220122.lib.gz",
    "OA": "211120.lib.gz",
    "SIMPLE": "211120.lib.gz",
    "SEQ": "220123.lib",
}
VTS = ("LVT", "RVT", "SLVT")

# A link register must be clocked within this share of its clock's period of the mean arrival at the
# registers of each tile that it joins. The tile's port budgets leave the top about 90 ps for skew and
# detours, and 5% of the ring period takes about half of that.
LINK_SKEW_SHARE = 0.05

# tile pins that are static in the signed-off modes or carry scan data between latches
STATIC_PINS = ("scan_en", "scan_in", "scan_out", "stop_id", "test_mode")

NO_PATH = 1e20

results = []


def report(item, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)


def liberty_files(corner):
    files = []
    for vt in VTS:
        for group, stamp in LIBRARY_GROUPS.items():
            files.append(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{stamp}"))
    return files


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def session_script(name, corner, design, netlists, spefs, blocks, views, sdc, out_dir, flat, resolved=None):
    """spefs: the design's own SPEF; blocks: {module: SPEF} read under every instance of the module;
    resolved: a path for the constraints as this session resolved them, reference registers by name."""
    lines = [f"foreach library {tcl_list(liberty_files(corner) + views)} {{ read_liberty $library }}",
             f"foreach netlist {tcl_list(netlists)} {{ read_verilog $netlist }}",
             f"link_design {design}",
             f"read_spef {spefs}",
             "set instances {}",
             "foreach cell [get_cells *] {",
             f"  foreach {{module spef}} {tcl_list([item for pair in blocks.items() for item in pair])} {{",
             "    if {[get_property $cell ref_name] eq $module} {",
             "      read_spef -path [get_full_name $cell] $spef",
             "      lappend instances [get_full_name $cell]",
             "    }",
             "  }",
             "}",
             "puts \"INSTANCES $instances\"",
             "set ::clock_tree_built 1",
             f"read_sdc {sdc}",
             "set_propagated_clock [all_clocks]",
             ] + ([
             "# the constraints as resolved here, the reference registers of the port delays by name, as the",
             "# hand-off SDC gives them to the chip",
             f"write_sdc -no_timestamp {resolved}.new",
             f"set channel [open {resolved}.new]",
             "set text [read $channel]",
             "close $channel",
             f"file delete {resolved}.new",
             f"set channel [open {resolved} w]",
             "puts $channel \"set_units -time [sta::unit_scale_abbrev_suffix time] "
             "-capacitance [sta::unit_scale_abbrev_suffix capacitance]\"",
             "puts -nonewline $channel $text",
             "close $channel",
             ] if resolved else []) + [
             "",
             "# the register that each clock's port delays count from, as the constraints chose it",
             "foreach {key pin} [array get ::clock_arrival::chosen] {",
             "  lassign [split $key ,] clock label",
             "  set early [get_property $pin arrival_min_rise]",
             "  set late [get_property $pin arrival_max_rise]",
             "  puts \"REFERENCE $clock $label [expr {($early + $late) / 2}]\"",
             "}",
             "",
             "# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, which would leave",
             "# the gated registers untimed in shift. The constant moves from scan_en to the scan flops' SE pins.",
             "set scan_enable [get_ports -quiet scan_en]",
             "if {[llength $scan_enable] && [sta::pin_case_logic_value [sta::get_port_pin $scan_enable]] eq \"1\"} {",
             "  unset_case_analysis $scan_enable",
             "  set scan_pins [get_pins -of_objects [all_registers -edge_triggered -cells] -filter \"lib_pin_name == SE\"]",
             "  set_case_analysis 1 $scan_pins",
             "  puts \"NOTE scan_en held at 1 on [llength $scan_pins] scan flops, not on the clock gates\"",
             "}",
             "",
             "# drivers without parasitics, leaving out those that drive nothing; the report indents the loads",
             "# that a partly annotated driver leaves out below it",
             "sta::redirect_string_begin",
             "report_parasitic_annotation -report_unannotated",
             "set annotation [sta::redirect_string_end]",
             "set missing 0",
             "foreach line [split $annotation \\n] {",
             "  if {[string match {  *} $line]} continue",
             "  set name [string trim $line]",
             "  if {$name eq \"\" || [string match Found* $name]} {",
             "    puts \"ANNOTATION $name\"",
             "    continue",
             "  }",
             "  set object [get_pins -quiet $name]",
             "  if {![llength $object]} { set object [get_ports -quiet $name] }",
             "  if {[llength [get_fanout -from $object -flat -pin_levels 2 -trace_arcs all]] > 1} {",
             "    if {[incr missing] <= 5} { puts \"UNANNOTATED $name\" }",
             "  }",
             "}",
             "puts \"MISSING $missing\"",
             "",
             "proc ps {seconds} { return [format %.1f [expr {$seconds * 1e12}]] }",
             "foreach side {max min} {",
             "  puts \"SLACK $side [ps [sta::worst_slack_cmd $side]] [ps [sta::total_negative_slack_cmd $side]] "
             "[sta::endpoint_violation_count $side]\"",
             f"  report_checks -path_delay $side -group_path_count 1 -format json > {out_dir}/{name}_$side.json",
             "}",
             "",
             "# clock arrival at every rising-edge register, midway between early and late",
             "set clocked {}",
             "foreach clock [all_clocks] {",
             "  set period [get_property $clock period]",
             "  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {",
             "    set early [get_property $pin arrival_min_rise]",
             "    set late [get_property $pin arrival_max_rise]",
             "    if {[catch {expr {($early + $late) / 2}} mean] || abs($mean) > 1e20} continue",
             "    puts \"ARRIVAL [get_full_name $pin] [get_name $clock] $period $mean\"",
             "    dict set clocked [get_full_name $pin] 1",
             "  }",
             "}",
             "foreach pin [all_registers -edge_triggered -clock_pins] {",
             "  if {![dict exists $clocked [get_full_name $pin]]} { puts \"NOCLOCK [get_full_name $pin]\" }",
             "}"]
    if flat:
        lines += [
            "set crossing {}",
            "foreach instance $instances { lappend crossing {*}[get_pins $instance/*] }",
            "if {[llength $crossing]} {",
            "  foreach side {max min} {",
            f"    report_checks -path_delay $side -through $crossing -group_path_count 1 -format json "
            f"> {out_dir}/{name}_across_$side.json",
            "  }",
            "}",
            "",
            "# registers beside each tile pin, inside the tile and outside it, leaving out the clock pins,",
            "# which reach every register of the tile",
            f"set static {tcl_list(STATIC_PINS)}",
            "set clock_sources {}",
            "foreach clock [all_clocks] {",
            "  foreach source [get_property $clock sources] { lappend clock_sources [get_full_name $source] }",
            "}",
            "foreach instance $instances {",
            "  foreach pin [get_pins $instance/*] {",
            "    if {[regsub {\\[.*} [get_name $pin] {}] in $static} continue",
            "    if {[get_property $pin direction] eq \"input\"} {",
            "      set outside [get_fanin -to $pin -startpoints_only -flat]",
            "      set clocked 0",
            "      foreach object $outside { if {[get_full_name $object] in $clock_sources} { set clocked 1 } }",
            "      if {$clocked} continue",
            "      set inside [get_fanout -from $pin -endpoints_only -flat]",
            "    } else {",
            "      set outside [get_fanout -from $pin -endpoints_only -flat]",
            "      set inside [get_fanin -to $pin -startpoints_only -flat]",
            "    }",
            "    foreach object $outside { puts \"OUTSIDE $instance [get_full_name $pin] [get_full_name $object]\" }",
            "    foreach object $inside { puts \"INSIDE $instance [get_full_name $pin] [get_full_name $object]\" }",
            "  }",
            "}",
            "foreach port [all_inputs -no_clocks] {",
            "  foreach object [get_fanout -from $port -endpoints_only -flat] { puts \"PORT [get_full_name $port] "
            "[get_full_name $object]\" }",
            "}",
            "foreach port [all_outputs] {",
            "  foreach object [get_fanin -to $port -startpoints_only -flat] { puts \"PORT [get_full_name $port] "
            "[get_full_name $object]\" }",
            "}"]
    lines.append("puts \"SESSION DONE\"")
    path = os.path.join(out_dir, f"{name}.tcl")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    return path


def run_session(name, script, out_dir, mode):
    log = os.path.join(out_dir, f"{name}.log")
    environment = dict(os.environ, SIGNOFF_MODE=mode)
    with open(log, "w") as output:
        finished = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                  stdout=output, stderr=subprocess.STDOUT, env=environment)
    with open(log) as source:
        text = source.read()
    if finished.returncode != 0 or "SESSION DONE" not in text:
        tail = [line for line in text.splitlines() if "Warning 1212" not in line][-10:]
        raise RuntimeError(f"sta session {name} failed (see {log}):\n" + "\n".join(tail))
    return text


def parse_session(name, text, out_dir):
    figures = {"slack": {}, "arrivals": {}, "outside": [], "inside": [], "ports": [], "references": {}}
    annotation = re.findall(r"^ANNOTATION Found (\d+) (unannotated|partially unannotated) drivers\.$", text, re.M)
    missing = re.findall(r"^MISSING (\d+)$", text, re.M)
    if len(annotation) != 2 or len(missing) != 1:
        raise RuntimeError(f"{name}: no parasitic annotation report")
    figures["unannotated"] = int(missing[0])
    figures["unannotated_names"] = re.findall(r"^UNANNOTATED (\S+)$", text, re.M)
    figures["unclocked"] = re.findall(r"^NOCLOCK (\S+)$", text, re.M)
    figures["notes"] = re.findall(r"^NOTE (.+)$", text, re.M)
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "SLACK":
            if len(fields) != 5:
                raise RuntimeError(f"{name}: unparsed line {line!r}")
            figures["slack"][fields[1]] = (float(fields[2]), float(fields[3]), int(fields[4]))
        elif key == "INSTANCES":
            figures["instances"] = fields[1:]
        elif key == "ARRIVAL":
            if len(fields) != 5:
                raise RuntimeError(f"{name}: unparsed line {line!r}")
            figures["arrivals"][fields[1]] = (fields[2], float(fields[3]), float(fields[4]))
        elif key in ("OUTSIDE", "INSIDE"):
            if len(fields) != 4:
                raise RuntimeError(f"{name}: unparsed line {line!r}")
            figures[key.lower()].append(tuple(fields[1:]))
        elif key == "REFERENCE":
            if len(fields) != 4:
                raise RuntimeError(f"{name}: unparsed line {line!r}")
            figures["references"][fields[1]] = (fields[2], float(fields[3]))
        elif key == "PORT":
            if len(fields) != 3:
                raise RuntimeError(f"{name}: unparsed line {line!r}")
            figures["ports"].append(tuple(fields[1:]))
    if set(figures["slack"]) != {"max", "min"} or "instances" not in figures:
        raise RuntimeError(f"{name}: slack report incomplete")
    for side in ("max", "min"):
        figures[f"path_{side}"] = worst_path(os.path.join(out_dir, f"{name}_{side}.json"))
        worst = figures["slack"][side][0]
        path = figures[f"path_{side}"]
        # the JSON report keeps four significant digits
        if worst < NO_PATH and (path is None or abs(path[0] - worst) > 0.1 + 1e-3 * abs(worst)):
            raise RuntimeError(f"{name}: worst {side} slack {worst:.1f} ps, but the reported path has "
                               f"{'none' if path is None else f'{path[0]:.1f} ps'}")
        across = os.path.join(out_dir, f"{name}_across_{side}.json")
        figures[f"across_{side}"] = worst_path(across) if os.path.exists(across) else None
    return figures


# report_checks gives one path for each path group, in no order of slack
def worst_path(path):
    with open(path) as source:
        checks = json.load(source)["checks"]
    if not checks:
        return None
    check = min(checks, key=lambda check: check["slack"])
    return check["slack"] * 1e12, check["startpoint"], check["endpoint"]


def slack_text(figures):
    words = []
    for side, label in (("max", "setup"), ("min", "hold")):
        worst, total, count = figures["slack"][side]
        if worst > NO_PATH:
            words.append(f"{label} no path")
        else:
            words.append(f"{label} {worst:.1f} ps (TNS {total:.1f} ps, {count} endpoints failing)")
    return ", ".join(words)


def register_of(pin):
    return pin.rsplit("/", 1)[0]


def owner(register, instances):
    for instance in instances:
        if register.startswith(instance + "/"):
            return instance
    return None


def judge_flat(figures, label):
    for side, name in (("max", "setup"), ("min", "hold")):
        worst, total, count = figures["slack"][side]
        path = figures[f"path_{side}"]
        if worst > NO_PATH or path is None:
            report(f"flat {name} {label}", False, "no constrained path")
            continue
        detail = f"worst {worst:.1f} ps ({path[1]} to {path[2]})"
        across = figures[f"across_{side}"]
        if across:
            detail += f"; across the levels {across[0]:.1f} ps ({across[1]} to {across[2]})"
        elif figures["instances"]:
            detail += "; no path across the levels"
        if count:
            detail += f"; TNS {total:.1f} ps over {count} endpoints"
        report(f"flat {name} {label}", worst >= 0, detail)


def judge_skew(figures, label, design):
    instances = figures["instances"]
    registers = {}
    sums = {}
    for pin, (clock, period, arrival) in figures["arrivals"].items():
        register = register_of(pin)
        level = owner(register, instances)
        registers[register] = (clock, period, arrival, level)
        total, count = sums.get((level, clock), (0.0, 0))
        sums[(level, clock)] = (total + arrival, count + 1)
    means = {key: total / count for key, (total, count) in sums.items()}

    # link registers against the tiles that they join
    for instance in instances:
        worst = None
        for name, _, neighbour in figures["outside"]:
            register = register_of(neighbour)
            if name != instance or register not in registers or registers[register][3] is not None:
                continue
            clock, period, arrival, _ = registers[register]
            if (instance, clock) not in means:
                continue
            offset = arrival - means[(instance, clock)]
            limit = LINK_SKEW_SHARE * period
            if worst is None or abs(offset) - limit > abs(worst[0]) - worst[1]:
                worst = (offset, limit, register, clock)
        if worst is None:
            print(f"note: {instance} has no register of the other level beside its pins")
            continue
        offset, limit, register, clock = worst
        report(f"link skew {instance} {label}", abs(offset) <= limit,
               f"{register} clocked {offset:+.1f} ps from the mean of {instance}'s {clock} registers "
               f"(limit {limit:.1f} ps)")

    # port registers of each level against their level's mean, as figures
    sides = {instance: {register_of(other): pin for name, pin, other in figures["inside"] if name == instance}
             for instance in instances}
    sides[None] = {register_of(other): port for port, other in figures["ports"]
                   if port.split("[")[0] not in STATIC_PINS}
    for level, near in sides.items():
        worst = None
        for register, pin in sorted(near.items()):
            if register not in registers or registers[register][3] != level:
                continue
            clock, _, arrival, _ = registers[register]
            offset = arrival - means[(level, clock)]
            if worst is None or abs(offset) > abs(worst[0]):
                worst = (offset, register, pin)
        if worst:
            print(f"figure port registers of {level or design} {label}: worst {worst[0]:+.1f} ps "
                  f"from the mean of their level's registers ({worst[1]}, at {worst[2]})")


def main():
    parser = argparse.ArgumentParser(description="Flat timing of a hardened hierarchy in sta, one corner and mode.")
    parser.add_argument("--corner", required=True, choices=["SS", "FF"])
    parser.add_argument("--mode", required=True, help="SIGNOFF_MODE for the constraints, e.g. func or shift")
    parser.add_argument("--top", nargs=4, required=True, metavar=("MODULE", "NETLIST", "SPEF", "SDC"))
    parser.add_argument("--block", nargs=5, action="append", default=[],
                        metavar=("MODULE", "NETLIST", "SPEF", "SDC", "VIEW"),
                        help="a hardened block: its final netlist, SPEF, constraints and Liberty view at the corner")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--out", default=None)
    arguments = parser.parse_args()
    label = f"{arguments.corner} {arguments.mode}"
    top = arguments.top[0]
    out_dir = os.path.abspath(arguments.out or
                              f"/var/cache/ers-build/checks/flat_timing/{top}_{arguments.corner}_{arguments.mode}")

    try:
        os.makedirs(out_dir, exist_ok=True)
        for stale in os.listdir(out_dir):
            if stale.endswith((".json", ".log", "_resolved.sdc")):
                os.remove(os.path.join(out_dir, stale))
        for path in arguments.top[1:] + [path for block in arguments.block for path in block[1:]] + \
                liberty_files(arguments.corner):
            if not os.path.exists(path):
                raise RuntimeError(f"missing {path}")
        top_netlist, top_spef, top_sdc = (os.path.abspath(path) for path in arguments.top[1:])
        blocks = {block[0]: [os.path.abspath(path) for path in block[1:]] for block in arguments.block}

        # The sessions of each level alone run first. The flat session then reads the top's constraints as
        # the top's own session resolved them, so that its port delays count from the top register that the
        # top's sign-off and its hand-off SDC name, not from one picked again over both levels' registers.
        resolved = os.path.join(out_dir, f"{top}_resolved.sdc")
        sessions = {}
        if blocks:
            sessions[top] = session_script(top, arguments.corner, top, [top_netlist], top_spef, {},
                                           [files[3] for files in blocks.values()], top_sdc, out_dir, False,
                                           resolved)
            for module, files in blocks.items():
                sessions[module] = session_script(module, arguments.corner, module, [files[0]], files[1], {}, [],
                                                  files[2], out_dir, False)
        texts = {}
        with ThreadPoolExecutor(max_workers=max(1, arguments.threads)) as pool:
            futures = {name: pool.submit(run_session, name, script, out_dir, arguments.mode)
                       for name, script in sessions.items()}
            for name, future in futures.items():
                try:
                    texts[name] = future.result()
                except RuntimeError as error:
                    report(f"session {name} {label}", False, str(error))
        flat_sdc = top_sdc
        if blocks:
            if top not in texts or not os.path.exists(resolved):
                raise RuntimeError(f"the top's session wrote no resolved constraints ({resolved})")
            flat_sdc = resolved
        script = session_script("flat", arguments.corner, top,
                                [files[0] for files in blocks.values()] + [top_netlist], top_spef,
                                {module: files[1] for module, files in blocks.items()}, [], flat_sdc, out_dir, True)
        try:
            texts["flat"] = run_session("flat", script, out_dir, arguments.mode)
        except RuntimeError as error:
            report(f"session flat {label}", False, str(error))
        figures = {name: parse_session(name, text, out_dir) for name, text in texts.items()}

        for name in list(blocks) + [top]:
            if name in figures and (blocks or name != top):
                print(f"{name} alone, {label}: {slack_text(figures[name])}")
        if "flat" in figures:
            flat = figures["flat"]
            print(f"{'flat' if blocks else top + ' alone'}, {label}: {slack_text(flat)}")
            for name, values in figures.items():
                for note in values["notes"]:
                    print(f"note: {name}: {note}")
                for clock, (pin, arrival) in sorted(values["references"].items()):
                    print(f"note: {name}: port delays on {clock} count from {pin}, clocked at {arrival:.1f} ps")
                if values["unannotated"]:
                    report(f"parasitics {name} {label}", False, f"{values['unannotated']} loaded drivers without "
                           f"parasitics or with some of their loads left out, e.g. "
                           f"{', '.join(values['unannotated_names'][:3])}")
                else:
                    report(f"parasitics {name} {label}", True, "every loaded driver annotated" +
                           (f", {len(values['instances'])} block instances by -path" if values["instances"] else ""))
                report(f"clocks {name} {label}", not values["unclocked"],
                       f"{len(values['unclocked'])} registers with no clock arrival, e.g. {values['unclocked'][0]}"
                       if values["unclocked"] else f"{len(values['arrivals'])} registers clocked")
            judge_flat(flat, label)
            judge_skew(flat, label, top)
    except Exception as error:
        report("check", False, f"could not run: {error}")

    failed = results.count(False)
    print(f"flat timing of {top}, {label}: {len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


if __name__ == "__main__":
    main()
