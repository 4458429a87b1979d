#!/usr/bin/env python3
import os
import sys

CHAINS = 2
TILE_FLOPS = 3


def tile_netlist():
    lines = ["module case_stop (ring_clk, scan_en, data, scan_in, scan_out);",
             "  input ring_clk;",
             "  input scan_en;",
             "  input data;",
             f"  input [{CHAINS - 1}:0] scan_in;",
             f"  output [{CHAINS - 1}:0] scan_out;",
             "  wire clock;"]
    lines += [f"  wire q_{chain}_{flop};" for chain in range(CHAINS) for flop in range(TILE_FLOPS)]
    lines.append("  BUFx4_ASAP7_75t_R clock_buffer (.A(ring_clk), .Y(clock));")
    for chain in range(CHAINS):
        previous = f"scan_in[{chain}]"
        for flop in range(TILE_FLOPS):
            lines.append(f"  SDFHx1_ASAP7_75t_R flop_{chain}_{flop} (.CLK(clock), .D(data), .SE(scan_en), "
                         f".SI({previous}), .QN(q_{chain}_{flop}));")
            previous = f"q_{chain}_{flop}"
        lines.append(f"  BUFx2_ASAP7_75t_R out_buffer_{chain} (.A({previous}), .Y(scan_out[{chain}]));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# chain k: a flop of the top, a lockup latch, stop 0's chain k, a latch, stop 1's chain k, a flop
def top_netlist(case):
    lines = ["module case_top (ring_clk, scan_en, test_mode, scan_in, scan_out);",
             "  input ring_clk;",
             "  input scan_en;",
             "  input test_mode;",
             f"  input [{CHAINS - 1}:0] scan_in;",
             f"  output [{CHAINS - 1}:0] scan_out;",
             "  wire clock;"]
    for chain in range(CHAINS):
        lines += [f"  wire head_{chain};", f"  wire tail_{chain};"]
        lines += [f"  wire latch_{stop}_{chain};" for stop in range(2)]
        lines += [f"  wire stop{stop}_out_{chain};" for stop in range(2)]
    lines.append("  BUFx4_ASAP7_75t_R clock_buffer (.A(ring_clk), .Y(clock));")

    stop_inputs = {stop: {chain: f"latch_{stop}_{chain}" for chain in range(CHAINS)} for stop in range(2)}
    stop_outputs = {stop: {chain: f"stop{stop}_out_{chain}" for chain in range(CHAINS)} for stop in range(2)}
    latch_inputs = {(0, chain): f"head_{chain}" for chain in range(CHAINS)}
    latch_inputs.update({(1, chain): f"stop0_out_{chain}" for chain in range(CHAINS)})
    tails = {chain: f"stop1_out_{chain}" for chain in range(CHAINS)}
    latches = [(stop, chain) for stop in range(2) for chain in range(CHAINS)]
    if case == "no_lockup":
        stop_inputs[1][1] = "stop0_out_1"
        latches.remove((1, 1))
    if case == "crossed":
        stop_inputs[1] = {0: "latch_1_1", 1: "latch_1_0"}
        tails = {0: "stop1_out_1", 1: "stop1_out_0"}

    for chain in range(CHAINS):
        lines.append(f"  SDFHx1_ASAP7_75t_R head_flop_{chain} (.CLK(clock), .D(1'b0), .SE(scan_en), "
                     f".SI(scan_in[{chain}]), .QN(head_{chain}));")
    for stop, chain in latches:
        lines.append(f"  DLLx1_ASAP7_75t_R lockup_{stop}_{chain} (.CLK(clock), .D({latch_inputs[(stop, chain)]}), "
                     f".Q(latch_{stop}_{chain}));")
    for stop in range(2):
        inputs = ", ".join(stop_inputs[stop][chain] for chain in reversed(range(CHAINS)))
        outputs = ", ".join(stop_outputs[stop][chain] for chain in reversed(range(CHAINS)))
        lines.append(f"  case_stop u_stop{stop} (.ring_clk(clock), .scan_en(scan_en), .data(1'b0), "
                     f".scan_in({{{inputs}}}), .scan_out({{{outputs}}}));")
    for chain in range(CHAINS):
        lines.append(f"  SDFHx1_ASAP7_75t_R tail_flop_{chain} (.CLK(clock), .D(1'b0), .SE(scan_en), "
                     f".SI({tails[chain]}), .QN(tail_{chain}));")
        lines.append(f"  BUFx2_ASAP7_75t_R out_buffer_{chain} (.A(tail_{chain}), .Y(scan_out[{chain}]));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_cases.py OUT_DIR")
    for case in ("top_good", "top_no_lockup", "top_crossed"):
        folder = os.path.join(sys.argv[1], case)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "stop.v"), "w") as output:
            output.write(tile_netlist())
        with open(os.path.join(folder, "top.v"), "w") as output:
            output.write(top_netlist(case.removeprefix("top_")))


main()
