#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import STATIC_PINS, liberty_files, tcl_list  # noqa: E402

# pins whose flat hold slack comes within this many ps of the target are listed, so that a
# cell put in for one corner can be judged against the other
LISTED_RANGE = 20.0


def session_script(corner, top, netlists, top_spef, blocks, sdc, listed_below):
    return "\n".join([
        f"foreach library {tcl_list(liberty_files(corner))} {{ read_liberty $library }}",
        f"foreach netlist {tcl_list(netlists)} {{ read_verilog $netlist }}",
        f"link_design {top}",
        f"read_spef {top_spef}",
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
        "",
        "# scan enable's constant on the scan flops rather than the clock gates, as in the flat check",
        "set scan_enable [get_ports -quiet scan_en]",
        "if {[llength $scan_enable] && [sta::pin_case_logic_value [sta::get_port_pin $scan_enable]] eq \"1\"} {",
        "  unset_case_analysis $scan_enable",
        "  set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered -cells] -filter \"lib_pin_name == SE\"]",
        "}",
        "",
        "proc ps {time} {",
        "  if {$time eq \"INF\" || $time eq \"\" || abs($time) > 1e20} { return 1e6 }",
        "  return [format %.2f $time]",
        "}",
        "proc worst {pins side} {",
        "  set least 1e6",
        "  foreach pin $pins {",
        "    set slack [ps [get_property $pin slack_$side]]",
        "    if {$slack < $least} { set least $slack }",
        "  }",
        "  return $least",
        "}",
        f"set static {tcl_list(STATIC_PINS)}",
        "set clock_names {}",
        "foreach clock [all_clocks] {",
        "  foreach source [get_property $clock sources] { lappend clock_names [get_name $source] }",
        "}",
        "",
        "# tile inputs, judged at the tile's own loads of the pin; leaving out the clock pins, whose loads carry the launch paths' slack",
        "foreach instance $instances {",
        "  foreach pin [get_pins $instance/*] {",
        "    if {[get_property $pin direction] ne \"input\"} continue",
        "    if {[regsub {\\[.*} [get_name $pin] {}] in $static} continue",
        "    if {[get_name $pin] in $clock_names} continue",
        "    set loads [get_pins -quiet -of_objects [get_nets [get_full_name $pin]]]",
        "    set loads [lmap load $loads {expr {[get_property $load direction] eq \"input\" ? $load : [continue]}}]",
        "    if {![llength $loads]} continue",
        "    set hold [worst $loads min]",
        f"    if {{$hold < {listed_below}}} {{",
        "      puts \"PIN [get_full_name $pin] $hold [worst $loads max]\"",
        "    }",
        "  }",
        "}",
        "",
        "# the top's own register inputs and output ports",
        "foreach pin [all_registers -data_pins] {",
        "  set name [get_full_name $pin]",
        "  if {[lindex [split $name /] 0] in $instances} continue",
        "  set hold [ps [get_property $pin slack_min]]",
        f"  if {{$hold < {listed_below}}} {{",
        "    puts \"PIN $name $hold [ps [get_property $pin slack_max]]\"",
        "  }",
        "}",
        "foreach port [all_outputs] {",
        "  set hold [ps [get_property $port slack_min]]",
        f"  if {{$hold < {listed_below}}} {{",
        "    puts \"PORT [get_full_name $port] $hold [ps [get_property $port slack_max]]\"",
        "  }",
        "}",
        "puts \"SESSION DONE\"",
    ]) + "\n"


def resolve_script(corner, top, top_netlist, top_spef, view, sdc, resolved):
    """The top alone with the block's timing view, as its sign-off reads it, writing its constraints as resolved:
    the register that each port delay counts from by name, as the hand-off SDC gives it to the chip."""
    return "\n".join([
        f"foreach library {tcl_list(liberty_files(corner) + [view])} {{ read_liberty $library }}",
        f"read_verilog {top_netlist}",
        f"link_design {top}",
        f"read_spef {top_spef}",
        "set ::clock_tree_built 1",
        f"read_sdc {sdc}",
        "set_propagated_clock [all_clocks]",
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
        "puts \"SESSION DONE\"",
    ]) + "\n"


def run_plain(label, script_path, log_path, mode, threads):
    environment = dict(os.environ, SIGNOFF_MODE=mode)
    with open(log_path, "w") as output:
        finished = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script_path],
                                  stdout=output, stderr=subprocess.STDOUT, env=environment)
    with open(log_path) as source:
        text = source.read()
    if finished.returncode != 0 or "SESSION DONE" not in text:
        raise RuntimeError(f"sta session {label} failed, see {log_path}")


def run_session(label, script_path, log_path, mode, threads):
    environment = dict(os.environ, SIGNOFF_MODE=mode)
    with open(log_path, "w") as output:
        finished = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script_path],
                                  stdout=output, stderr=subprocess.STDOUT, env=environment)
    with open(log_path) as source:
        text = source.read()
    if finished.returncode != 0 or "SESSION DONE" not in text:
        raise RuntimeError(f"sta session {label} failed, see {log_path}")
    rows = []
    instances = None
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "INSTANCES":
            instances = fields[1:]
        elif fields[0] in ("PIN", "PORT"):
            if len(fields) != 4:
                raise RuntimeError(f"{label}: unparsed line {line!r}")
            rows.append((fields[0], fields[1], float(fields[2]), float(fields[3])))
    if not instances:
        raise RuntimeError(f"{label}: no tile instances linked")
    return rows


def main():
    parser = argparse.ArgumentParser(
        description="Hold slack across the levels at the top's side of each tile pin and at the top's own "
                    "endpoints, from flat sessions in sta, as a list for the top's flat hold stage.")
    parser.add_argument("--top", nargs=3, required=True, metavar=("MODULE", "NETLIST", "SPEF"))
    parser.add_argument("--block", nargs=3, required=True, metavar=("MODULE", "NETLIST", "SPEF"))
    parser.add_argument("--view", nargs=2, action="append", required=True, metavar=("CORNER", "LIBERTY"),
                        help="the block's timing view at a corner, for the top's own session")
    parser.add_argument("--mode", nargs=2, action="append", required=True, metavar=("MODE", "SDC"))
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--target", type=float, required=True, help="hold slack (ps) that each pin must reach")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--out", required=True, help="folder for the sessions' scripts and logs")
    parser.add_argument("--list", required=True, help="the list of pins: kind, pin, corner, mode, hold, setup")
    arguments = parser.parse_args()

    out_dir = os.path.abspath(arguments.out)
    os.makedirs(out_dir, exist_ok=True)
    top, top_netlist, top_spef = arguments.top[0], *(os.path.abspath(path) for path in arguments.top[1:])
    block, block_netlist, block_spef = arguments.block[0], *(os.path.abspath(path) for path in arguments.block[1:])
    for path in [top_netlist, top_spef, block_netlist, block_spef] + [sdc for _, sdc in arguments.mode] + \
            [path for corner in arguments.corners for path in liberty_files(corner)]:
        if not os.path.exists(path):
            raise SystemExit(f"flat needs: missing {path}")

    views = {corner: os.path.abspath(path) for corner, path in arguments.view}
    for corner in arguments.corners:
        if corner not in views or not os.path.exists(views[corner]):
            raise SystemExit(f"flat needs: no timing view of {block} at {corner}")

    # The top's own sessions first: each writes the top's constraints as it resolved them, and the flat
    # session reads those, so that its port delays count from the top register that the top's sign-off and
    # its hand-off SDC name, as the project's flat timing check does.
    resolved = {}
    with ThreadPoolExecutor(max_workers=max(1, min(arguments.threads, 4))) as pool:
        futures = {}
        for corner in arguments.corners:
            for mode, sdc in arguments.mode:
                label = f"{corner}_{mode}_top"
                path = os.path.join(out_dir, f"{label}_resolved.sdc")
                if os.path.exists(path):
                    os.remove(path)
                script = os.path.join(out_dir, f"{label}.tcl")
                with open(script, "w") as output:
                    output.write(resolve_script(corner, top, top_netlist, top_spef, views[corner],
                                                os.path.abspath(sdc), path))
                resolved[(corner, mode)] = path
                futures[label] = pool.submit(run_plain, label, script, os.path.join(out_dir, f"{label}.log"), mode, 1)
        for label, future in futures.items():
            try:
                future.result()
            except RuntimeError as error:
                print(f"FAIL {error}")
                return 1
    for path in resolved.values():
        if not os.path.exists(path):
            print(f"FAIL no resolved constraints in {path}")
            return 1

    sessions = {}
    for corner in arguments.corners:
        for mode, sdc in arguments.mode:
            label = f"{corner}_{mode}"
            script = os.path.join(out_dir, f"{label}.tcl")
            with open(script, "w") as output:
                output.write(session_script(corner, top, [block_netlist, top_netlist], top_spef,
                                            {block: block_spef}, resolved[(corner, mode)],
                                            arguments.target + LISTED_RANGE))
            sessions[label] = (corner, mode, script)
    count = len(sessions)
    threads = max(1, arguments.threads // count)
    failed = False
    rows = []
    with ThreadPoolExecutor(max_workers=count) as pool:
        futures = {label: pool.submit(run_session, label, script, os.path.join(out_dir, f"{label}.log"), mode, threads)
                   for label, (corner, mode, script) in sessions.items()}
        for label, future in futures.items():
            corner, mode, _ = sessions[label]
            try:
                for kind, pin, hold, setup in future.result():
                    rows.append((kind, pin, corner, mode, hold, setup))
            except RuntimeError as error:
                print(f"FAIL {error}")
                failed = True
    if failed:
        return 1
    with open(arguments.list, "w") as output:
        output.write(f"# flat hold and setup slack (ps) at the top's side of tile pins and at the top's endpoints, "
                     f"written by scripts/flat_needs.py; pins within {LISTED_RANGE:.0f} ps of the "
                     f"{arguments.target:.1f} ps target\n")
        for row in sorted(rows, key=lambda row: (row[1], row[2], row[3])):
            output.write("{} {} {} {} {:.2f} {:.2f}\n".format(*row))
    for corner in arguments.corners:
        for mode, _ in arguments.mode:
            short = [row for row in rows if row[2] == corner and row[3] == mode and row[4] < arguments.target]
            worst = min((row[4] for row in short), default=None)
            print(f"flat needs {corner} {mode}: {len(short)} pins under {arguments.target:.1f} ps"
                  + (f", worst {worst:.1f} ps" if short else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
