#!/usr/bin/env python3
import os
import sys

PERIOD_PS = 943
CYCLES = 60
PATTERN = int("5a5aa5a5" * 4, 16)
LINKS = [f"g_lower[{i}].u_{way}_link" for i in range(3) for way in ("cw", "ccw")] + \
        [f"g_upper[{i}].u_{way}_link" for i in range(4, 7) for way in ("cw", "ccw")] + \
        ["u_west_cw_link", "u_west_ccw_link"]


def write_trace(path, links, data):
    lines = ["$timescale 1ps $end", "$scope module ers_top_vcd $end", "$scope module bench $end",
             "$scope module dut $end", "$var wire 1 ! ring_clk $end", "$var wire 160 \" eb_out_flit[0] [159:0] $end"]
    for index, name in enumerate(links):
        for scope in name.split("."):
            lines.append(f"$scope module {scope} $end")
        lines.append(f"$var wire 160 l{index} out_flit [159:0] $end")
        lines += ["$upscope $end"] * len(name.split("."))
    lines += ["$upscope $end"] * 3 + ["$enddefinitions $end"]
    for cycle in range(CYCLES):
        lines += [f"#{cycle * PERIOD_PS + 472}", "1!"]
        for index in range(len(links)):
            lines.append(f"b{data(cycle, index):b} l{index}")
        lines += [f"#{cycle * PERIOD_PS + 943}", "0!"]
    with open(path, "w") as sink:
        sink.write("\n".join(lines) + "\n")


def write_log(path, figures):
    with open(path, "w") as sink:
        sink.write("".join(f"FIGURE {name} {value}\n" for name, value in figures))


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    header = 0x1234 << 128
    alternating = lambda cycle, index: header | (PATTERN ^ (-(cycle + index & 1) & ((1 << 128) - 1)))
    window = [("virus_start_ns", 5.0), ("virus_end_ns", 50.0)]

    # the link stages alternate every cycle
    write_trace(f"{out}/good.vcd", LINKS, alternating)
    write_log(f"{out}/good.log", window)

    # every flit carries the same data, as a source that ignores its slot might send
    write_trace(f"{out}/flat.vcd", LINKS, lambda cycle, index: header | PATTERN)
    write_log(f"{out}/flat.log", window)

    # a link stage renamed out of the trace
    write_trace(f"{out}/missing_link.vcd", LINKS[:-1], alternating)
    write_log(f"{out}/missing_link.log", window)

    # a log of another run, without the virus window
    write_trace(f"{out}/no_window.vcd", LINKS, alternating)
    write_log(f"{out}/no_window.log", [("stop_gbps", 135.7)])


if __name__ == "__main__":
    main()
