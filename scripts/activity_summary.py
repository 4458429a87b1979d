#!/usr/bin/env python3
import argparse
import os
import re
import statistics
import sys

# sign-off's activity of the workload run: one line a pin or port, its
# transitions per second and the share of time it is high
ENTRY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
CLOCK = re.compile(r"^SIGNOFF clock (\S+) (\S+) (\d+)$", re.M)
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$", re.M)

# flop groups by instance name and clock. Synthesis names the link stages'
# forward registers into the stops' east-bound inputs after the top's net
# (eb_in_flit, eight flits of 160 bits), and the fabric pipeline's last stage
# after its port.
LINK = re.compile(r"^(g_(lower|upper)\[\d+\]\.u_c?cw_link|u_west_c?cw_link)\.|^eb_in_flit\[")
FLIT_BIT = re.compile(r"(?:^|\.)(?:out_flit|eb_in_flit)\[(\d+)\]")
FLIT_WIDTH = 160
DATA_WIDTH = 128
FABRIC = re.compile(r"^u_fabric_pipe\.|^fbus_out\[")


def data_bit(instance):
    match = FLIT_BIT.search(instance)
    return bool(LINK.search(instance) and match and int(match.group(1)) % FLIT_WIDTH < DATA_WIDTH)


GROUPS = (
    ("ring link flops", LINK.search, "ring_clk"),
    ("of which flit data bits", data_bit, "ring_clk"),
    ("fabric flops", FABRIC.search, "fabric_clk"),
)
OUTPUT_PINS = ("QN", "Q")


def fail(message):
    print(f"activity: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path, what):
    if not os.path.exists(path):
        fail(f"no {what}: {path} is not there")
    with open(path) as source:
        return source.read()


def main():
    parser = argparse.ArgumentParser(description="Toggle rates of the flops in sign-off's activity of the workload run.")
    parser.add_argument("run", help="a sign-off run folder of the top, e.g. build/signoff/ers_top")
    arguments = parser.parse_args()
    run = os.path.abspath(arguments.run)

    activity = read_text(os.path.join(run, "activity", "activity.tcl"), "activity of the workload run")
    bench = read_text(os.path.join(run, "activity", "run.log"), "log of the workload run")
    command = read_text(os.path.join(run, "activity", "run.log.cmd"), "command of the workload run")
    power = read_text(os.path.join(run, "power", "power.log"), "log of the power session")
    unannotated = read_text(os.path.join(run, "power", "unannotated.txt"), "list of unannotated pins").split()

    pins = {}
    for line in activity.splitlines():
        match = ENTRY.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            pins[name] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith("set "):
            fail(f"unparsed line {line[:120]!r}")
    if not pins:
        fail("activity.tcl sets no activity")

    clocks = {name: (float(period), int(cycles)) for name, period, cycles in CLOCK.findall(bench)}
    figures = dict(FIGURE.findall(bench))
    counted = re.findall(r"^PINS (\d+)$", power, re.M)
    if not counted:
        fail("the power session's log gives no pin count")
    plusargs = " ".join(word for word in command.split() if word.startswith("+") and "so_" not in word
                        and "verilator" not in word)

    print(f"activity of {run}, bench run {plusargs}")
    for name, (period, cycles) in sorted(clocks.items()):
        print(f"clock {name}: {period * 1000:.0f} ps, {cycles} cycles in the run")
    if "virus_start_ns" in figures and "virus_end_ns" in figures and "ring_clk" in clocks:
        window = float(figures["virus_end_ns"]) - float(figures["virus_start_ns"])
        period, cycles = clocks["ring_clk"]
        print(f"virus window {figures['virus_start_ns']} to {figures['virus_end_ns']} ns, "
              f"{100 * window / (period * cycles):.0f}% of the run; the activity covers the whole run, "
              f"reset and fill included")
    print(f"annotated: {len(pins)} pins and ports in activity.tcl; the power session annotated "
          f"{int(counted[-1]) - len(unannotated)} of its {counted[-1]} cell pins, {len(unannotated)} left out")

    # output toggles per cycle of the flop's clock
    flops = {}
    for name in pins:
        instance, _, pin = name.rpartition(".")
        if pin in OUTPUT_PINS and f"{instance}.CLK" in pins:
            flops[instance] = pins[name]
    for label, member, clock in GROUPS:
        if clock not in clocks:
            fail(f"the workload run gives no period of {clock}")
        period = clocks[clock][0] * 1e-9
        rates = sorted(density * period for instance, (density, _) in flops.items() if member(instance))
        if not rates:
            fail(f"no {label} in activity.tcl")
        print(f"{label}: {len(rates)} flops on {clock}, output toggles per cycle mean {statistics.mean(rates):.3f}, "
              f"min {rates[0]:.3f}, median {statistics.median(rates):.3f}, max {rates[-1]:.3f}; "
              f"{sum(rate >= 0.5 for rate in rates)} toggle at least every other cycle")


if __name__ == "__main__":
    main()
